# Flat timing of the chip

source [file join [file dirname [info script]] flat_read.tcl]

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -format full_clock_expanded \
    > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -format full_clock_expanded \
    > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt

# Refuse a session without timed paths
foreach report {setup hold} {
    set handle [open $out/$report.rpt]
    set text [read $handle]
    close $handle
    if {![regexp {slack \((VIOLATED|MET)\)} $text]} {
        error "flat_sta: no $report path in $out/$report.rpt"
    }
}

# Judge the slack, the parasitics and the clocks
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set failed {}
if {$setup_wns < 0} {
    lappend failed setup
}
if {$hold_wns < 0} {
    lappend failed hold
}
if {!$with_spef} {
    lappend failed "no parasitics"
} elseif {$unannotated > 0} {
    lappend failed "unannotated drivers"
}
if {$ideal} {
    lappend failed "ideal clocks"
}

# Summarize in one line
set line [format "%s %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps, %s, %s clocks" \
    [expr {[llength $failed] ? "FAIL" : "PASS"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    [expr {$with_spef ? "$unannotated unannotated" : "no parasitics"}] [expr {$ideal ? "ideal" : "propagated"}]]
if {[llength $failed]} {
    append line " (failed on [join $failed {, }])"
}
set handle [open $out/summary.txt w]
puts $handle $line
close $handle
puts "flat_sta: $line"
