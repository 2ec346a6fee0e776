# Clock tree

read_db $::env(OUT_DIR)/place.odb

# Read the slow and fast corners
source $::env(PLATFORM)/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
# The delay lines have one typical view, so both corners read it and their fast-corner figures
# are estimates.
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# Estimate wires
source flow/scripts/layer_rc.tcl
# Estimate the clock on M3. The kit's clock RC (51 ohm/um) is above what the router gives, but
# the routed clock runs mostly on M2 and M3 (about 40 ohm/um), and a tree balanced on M5 came
# out 51 ps skewed on the worst setup path after global route (run groute-2).
set_wire_rc -clock -layer M3
set_routing_layers -signal $::env(SIGNAL_LAYERS)
read_sdc $::env(SDC_FUNC)
source flow/scripts/scan_free.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# Take the delay lines off the gated clock
# The tree builder would give the delay lines a macro tree of their own behind the clock gate.
# With their pins off, they are clocked from the gate, which hangs on the register tree.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock] || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [$iterm getNet]]
        puts "cts: [get_full_name $pin] off [[$iterm getNet] getName]"
        $iterm disconnect
    }
}

# Take the clock gate off the clock
# The tree builder counts an ICG as a macro sink and balances it on a separate tree (run cts-1),
# so the gate is joined to the nearest register's leaf net after the tree is built.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    lappend gates $iterm
    puts "cts: [$inst getName]/CLK off [[$iterm getNet] getName]"
    $iterm disconnect
}

# Build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable \
    -dont_use_dummy_load

# Hang the delay lines on the gate again
foreach entry $macro_clocks {
    lassign $entry iterm net
    $iterm connect $net
}

# Join each gate to the nearest leaf net
foreach iterm $gates {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf [[$inst findITerm CLK] getNet]
        }
    }
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName]/CLK on [$leaf getName], [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}] um from a register"
}

# Estimate the new clock wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer each delay line's clock pins
# Each pin is 25 fF, and the ICGx1 alone gave them a slew of 1.7 ns (run cts-2). The buffers need
# a parasitics estimate first, or insert_buffer stops with EST-0104 (run cts-3).
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach entry $macro_clocks {
        set iterm [lindex $entry 0]
        if {[$iterm getInst] eq $inst} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $pins]} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -buffer_name [$inst getName]_clkbuf
    }
}

# Move each gate up the tree to meet the registers' mean arrival
# From a leaf, the gate and its buffers clocked the delay lines 160 ps after the registers' mean
# (run cts-4), so each gate is joined to the tree net whose arrival makes up for that delay.
set mean [mean_clock_arrival core_clk ss]
foreach iterm $gates {
    set gate_pin [get_pins [[$iterm getInst] getName]/CLK]
    set gate_delay 0.0
    foreach entry $macro_clocks {
        set iterm_macro [lindex $entry 0]
        set macro_pin [get_pins [[$iterm_macro getInst] getName]/[[$iterm_macro getMTerm] getName]]
        set gate_delay [expr {max($gate_delay, [get_property $macro_pin arrival_max_rise] - [get_property $gate_pin arrival_max_rise])}]
    }
    set target [expr {$mean - $gate_delay}]
    set net [$iterm getNet]
    set best $net
    set best_error [expr {abs([get_property $gate_pin arrival_max_rise] - $target)}]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        set upstream [$net getFirstOutput]
        if {$upstream eq "NULL"} break
        set arrival [get_property [get_pins [[$upstream getInst] getName]/Y] arrival_max_rise]
        if {abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
        }
    }
    $iterm disconnect
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/CLK on [$best getName], gate to delay line [format %.1f $gate_delay] ps, target [format %.1f $target] ps"
}
estimate_parasitics -placement

# Repair clock wires and legalize the buffers
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source flow/scripts/scan_free.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: mean arrival ss [mean_clock_arrival core_clk ss] ps, ff [mean_clock_arrival core_clk ff] ps"

# Record the tree and timing before repair
report_clock_latency -clocks core_clk -scenes ss > $reports/cts_latency_ss.rpt
report_clock_latency -clocks core_clk -scenes ff > $reports/cts_latency_ff.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_worst_slack -max > $reports/cts_summary_before_repair.rpt
report_tns >> $reports/cts_summary_before_repair.rpt
report_worst_slack -min >> $reports/cts_summary_before_repair.rpt
puts "cts: before repair [exec cat $reports/cts_summary_before_repair.rpt]"

# Repair setup, then hold
repair_timing -setup -setup_margin 0 -max_passes 5 -max_utilization 75
# Repair hold with 10 ps above the SDC's uncertainty, since the fast corner's delay lines are
# only estimated.
repair_timing -hold -hold_margin 10 -max_utilization 75

# Legalize and connect the supplies
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Timing at both corners
check_setup -verbose > $reports/cts_check_setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 100 -fields {fanout capacitance slew} -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -scenes ss -group_path_count 20 -format full_clock_expanded > $reports/cts_hold_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded > $reports/cts_hold_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 500 -format end > $reports/cts_setup_ends.rpt
report_clock_skew -setup > $reports/cts_skew_final.rpt
report_clock_skew -hold >> $reports/cts_skew_final.rpt
report_clock_latency -clocks core_clk -scenes ss > $reports/cts_latency_final_ss.rpt
report_worst_slack -max > $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt
puts "cts: [exec cat $reports/cts_summary.rpt]"
puts "cts: mean arrival ss [mean_clock_arrival core_clk ss] ps, ff [mean_clock_arrival core_clk ff] ps"

write_db $::env(OUT_DIR)/cts.odb
