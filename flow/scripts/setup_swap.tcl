# Threshold-voltage swaps for setup and hold on flat paths

# The top's hold repair in shift pads the scan paths into the partitions, and the top's own timing,
# which reads each partition as a timing view, misses how slowly a partition's first cell switches
# behind a slow pin (flat timing read setup 25 to 90 ps worse there; runs signoff-top-6 and
# flat-sta-4). SWAP_STEP=setup times the chip at SS in func and swaps top cells on each path
# under SWAP_SETUP_MARGIN to SLVT, the slowest cell first, one a path and round. SWAP_STEP=hold
# times it at FF in MODE and takes back each swap whose cell has a path under SWAP_HOLD_MARGIN of
# hold, flat or on the top with the views. The SLVT flavour has the same outline and pins, so the
# routing stands, and finish.tcl applies the list from slew_swap.txt. SWAP_STEP=flathold chooses hold swaps on the flat chip at FF
# (see there); the later steps keep them (HOLD_SWAPS).

# Read the chip flat, or the top with the partition's views (SWAP_VIEW=top), which is how sign-off
# times the top's ports: their budgets count from the mean of the top's own registers, and flat
# timing takes the mean over the partitions' registers too (sym_data[90] read +29.6 ps flat and
# -4.8 ps at sign-off in final-top-2).
if {[info exists ::env(SWAP_VIEW)] && $::env(SWAP_VIEW) eq "top"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set out $::env(OUT_DIR)
    file mkdir $out
    puts "setup_swap: top with the partition's views, $mode at $corner"
    switch $corner {
        ss { set libs $::env(LIB_FILES) }
        ff { set libs $::env(FAST_LIB_FILES) }
        default { error "setup_swap: corner $corner is neither ss nor ff" }
    }
    foreach lib [concat $libs $::env(TOP_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(TOP_NETLIST)
    link_design aarhus_eq
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc flow/constraints/aarhus_eq.$mode.sdc
    set_propagated_clock [all_clocks]
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "setup_swap: unparsed parasitic annotation report"
    }
    puts "setup_swap: $count drivers without parasitics (unloaded ones included)"
} else {
    source [file join [file dirname [info script]] flat_read.tcl]
    if {!$with_spef || $unannotated > 0 || $ideal} {
        error "setup_swap: the flat session needs every loaded net's parasitics and propagated clocks"
    }
}

# One swap list: instance and master a line
proc read_swaps {path} {
    set swaps [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0} continue
        if {[llength $fields] != 2} {
            error "setup_swap: unparsed line in $path: $line"
        }
        # The database escapes brackets in names, OpenSTA does not.
        dict set swaps [string map {"\\[" "[" "\\]" "]"} [lindex $fields 0]] [lindex $fields 1]
    }
    close $handle
    return $swaps
}

proc top_cell {name} {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "setup_swap: top cell $name not found"
    }
    return $cell
}

proc lib_cell {master} {
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] == 0} {
        error "setup_swap: no timing view for $master"
    }
    return [lindex $cell 0]
}

# Swaps that finish.tcl applies anyway, and the hold step's swaps, which later steps keep
set slew_swaps [read_swaps $::env(SLEW_SWAPS)]
dict for {name master} $slew_swaps {
    replace_cell [top_cell $name] [lib_cell $master]
}
puts "setup_swap: [dict size $slew_swaps] slew swaps applied"
set hold_swaps [dict create]
if {[info exists ::env(HOLD_SWAPS)] && $::env(HOLD_SWAPS) ne ""} {
    set hold_swaps [read_swaps $::env(HOLD_SWAPS)]
    dict for {name master} $hold_swaps {
        replace_cell [top_cell $name] [lib_cell $master]
    }
    puts "setup_swap: [dict size $hold_swaps] hold swaps applied"
}

set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)

switch $::env(SWAP_STEP) {
    setup {
        if {$mode ne "func" || $corner ne "ss"} {
            error "setup_swap: the setup step runs in func at ss"
        }
        set swaps [dict create]
        if {[info exists ::env(SWAP_IN)] && $::env(SWAP_IN) ne ""} {
            set swaps [read_swaps $::env(SWAP_IN)]
            dict for {name master} $swaps {
                replace_cell [top_cell $name] [lib_cell $master]
            }
        }
        set before [worst_slack -max]
        set taken [dict size $swaps]
        for {set round 1} {$round <= 40} {incr round} {
            set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
                -endpoint_path_count 1]
            if {[llength $paths] == 0} break
            set picked 0
            foreach path $paths {
                # The top's cells on the data path with their delays
                set best ""
                set best_delay -1
                set previous ""
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    set arrival [get_property $point arrival]
                    set delay [expr {$previous eq "" ? 1e6 : $arrival - $previous}]
                    set previous $arrival
                    # A port has no '/' in its name, and OpenSTA crashed on its properties.
                    if {[string first / [get_full_name $pin]] < 0} continue
                    if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
                    set inst [get_cells -of_objects $pin]
                    set name [get_full_name $inst]
                    if {[string first / $name] >= 0 || [dict exists $swaps $name] || [dict exists $hold_swaps $name]} continue
                    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem]} continue
                    if {[llength [get_lib_cells -quiet */${stem}SL]] == 0} continue
                    if {$delay > $best_delay} {
                        set best $inst
                        set best_delay $delay
                        set best_master ${stem}SL
                    }
                }
                if {$best eq ""} continue
                set name [get_full_name $best]
                dict set swaps $name $best_master
                replace_cell $best [lib_cell $best_master]
                incr picked
            }
            puts "setup_swap: round $round, [llength $paths] paths under $setup_margin ps, $picked swaps,\
 worst [format %.1f [worst_slack -max]] ps"
            if {$picked == 0} break
        }
        set after [worst_slack -max]
        set left [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
        puts [format "setup_swap: func ss setup WNS %.1f ps before, %.1f ps after %d swaps (%d new), %d endpoints still under %s ps" \
            $before $after [dict size $swaps] [expr {[dict size $swaps] - $taken}] [llength $left] $setup_margin]
        report_checks -path_delay max -group_path_count 20 -format end > $out/setup_after.rpt
    }
    hold {
        if {$corner ne "ff"} {
            error "setup_swap: the hold step runs at ff"
        }
        set swaps [read_swaps $::env(SWAP_IN)]
        set originals [dict create]
        set before [worst_slack -min]
        dict for {name master} $swaps {
            set inst [top_cell $name]
            dict set originals $name [get_property $inst ref_name]
            replace_cell $inst [lib_cell $master]
        }
        set reverted 0
        dict for {name master} $swaps {
            set inst [top_cell $name]
            set worst ""
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst ne "" && $worst < $hold_margin} {
                replace_cell $inst [lib_cell [dict get $originals $name]]
                dict unset swaps $name
                incr reverted
                puts [format "setup_swap: %s back to %s, hold %.1f ps in %s at %s" $name [dict get $originals $name] \
                    $worst $mode $corner]
            }
        }
        puts [format "setup_swap: %s ff hold WNS %.1f ps before, %.1f ps with %d swaps, %d taken back" \
            $mode $before [worst_slack -min] [dict size $swaps] $reverted]
        report_checks -path_delay min -group_path_count 20 -format end > $out/hold_after.rpt
    }
    flathold {
        # A partition's clock pin hangs at the end of a top chain whose last wire the partition's view
        # does not see: flat, u_sc3's root buffer switched 97 ps at FF behind 30 fF of wire, and hold
        # into u_sc3 read -12.2 ps flat against +7.0 ps at the top (flat-sta-6). The step first takes
        # the capturing partition's chain (u_scN_clkbuf_*, named so by cts_top.tcl) to SLVT, which
        # clocks that partition about 8 ps earlier, then slows the top cells on each path left,
        # launching register first, by one flavour (SLVT to LVT, LVT to RVT). Same outlines and
        # pins, so the routing stands.
        if {[info exists ::env(SWAP_VIEW)] || $corner ne "ff"} {
            error "setup_swap: the flat hold step runs flat at ff"
        }
        set hold_margin $::env(SWAP_FLAT_HOLD_MARGIN)
        set before [worst_slack -min]
        set taken [dict size $hold_swaps]
        set chains {}
        for {set round 1} {$round <= 20} {incr round} {
            set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 \
                -endpoint_path_count 1]
            if {[llength $paths] == 0} break
            set picked 0
            foreach path $paths {
                # The capturing partition's chain first
                set end [get_full_name [get_property $path endpoint]]
                set copy [lindex [split $end /] 0]
                if {[string first / $end] > 0 && [get_property [get_cells $copy] is_hierarchical]} {
                    set chain [get_cells -quiet ${copy}_clkbuf_*]
                    if {[llength $chain] == 0} {
                        error "setup_swap: no top clock chain ${copy}_clkbuf_* for $copy"
                    }
                    if {[lsearch $chains $copy] < 0} {
                        lappend chains $copy
                        foreach inst $chain {
                            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem]} continue
                            dict set hold_swaps [get_full_name $inst] ${stem}SL
                            replace_cell $inst [lib_cell ${stem}SL]
                            incr picked
                        }
                        continue
                    }
                }
                # Then the first top cell on the data path that can be slowed
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[string first / [get_full_name $pin]] < 0} continue
                    if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
                    set inst [get_cells -of_objects $pin]
                    set name [get_full_name $inst]
                    if {[string first / $name] >= 0 || [dict exists $hold_swaps $name]} continue
                    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $inst ref_name] -> stem flavour]} continue
                    set slower [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
                    if {[llength [get_lib_cells -quiet */$slower]] == 0} continue
                    dict set hold_swaps $name $slower
                    replace_cell $inst [lib_cell $slower]
                    incr picked
                    break
                }
            }
            puts "setup_swap: round $round, [llength $paths] paths under $hold_margin ps of hold, $picked swaps,\
 worst [format %.1f [worst_slack -min]] ps"
            if {$picked == 0} break
        }
        set left [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1]
        puts [format "setup_swap: flat %s ff hold WNS %.1f ps before, %.1f ps after %d hold swaps (%d new), %d endpoints still under %s ps" \
            $mode $before [worst_slack -min] [dict size $hold_swaps] [expr {[dict size $hold_swaps] - $taken}] [llength $left] $hold_margin]
        report_checks -path_delay min -group_path_count 20 -format end > $out/hold_after.rpt
        set swaps $hold_swaps
    }
    default {
        error "setup_swap: SWAP_STEP is $::env(SWAP_STEP), not setup, hold or flathold"
    }
}

set handle [open $::env(SWAP_OUT) w]
dict for {name master} $swaps {
    puts $handle "[string map {"[" "\\[" "]" "\\]"} $name] $master"
}
close $handle
