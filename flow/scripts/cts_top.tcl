# Top clock tree

read_db $::env(OUT_DIR)/place.odb

# Read the slow and fast corners, each with its own partition view
source $::env(PLATFORM)/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
foreach lib $::env(MACRO_LIBS_FF) {
    read_liberty -corner ff $lib
}

# Estimate wires
source flow/scripts/layer_rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS)
read_sdc $::env(SDC_FUNC)
source flow/scripts/scan_free.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Take the tap banks and the partitions off the clock
# The tree builder would put the banks on the partitions' macro tree, and it balanced the
# partitions' pins, not their registers, with the top's registers (run cts-top-4: u_sc3's
# registers 650 ps after the top's mean). Both go back on the register tree once it is built.
# The AXI clock gate stays on, since the tree builder balances the gated tree against its
# parent only while the gate is connected (run cts-top-2).
set hung {}
set partitions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64"} {
        set iterm [$inst findITerm clk]
    } elseif {$master eq "subcarrier_eq"} {
        set iterm [$inst findITerm clk]
    } else {
        continue
    }
    if {$master eq "subcarrier_eq"} {
        lappend partitions $iterm
    } else {
        lappend hung [list $iterm [$iterm getNet]]
    }
    puts "cts: [$inst getName] off [[$iterm getNet] getName]"
    $iterm disconnect
}

# Partition insertion delay from its slow view, the mean of its earliest and latest register
set view [open [lsearch -inline $::env(MACRO_LIBS) *subcarrier_eq_ss.lib]]
set text [read $view]
close $view
set delays {}
set armed 0
foreach line [split $text "\n"] {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
        set armed 1
    } elseif {$armed && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
        lappend delays $value
        set armed 0
    }
}
if {[llength $delays] != 2} {
    error "cts: expected a min and a max clock tree path in the partition view, found $delays"
}
set insertion [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
puts "cts: partition insertion [format %.1f $insertion] ps at SS"

# Drive the root from a buffer at the clock port and a stronger mux
# The 140 um from the south edge to the mux took 113 ps behind the port's BUFx2, and the
# AO22x1 another 103 ps (run cts-top-5).
estimate_parasitics -placement
insert_buffer -net core_clk -buffer_cell BUFx12_ASAP7_75t_L -buffer_name core_clk_port_buf -net_name core_clk_port
replace_cell u_core_clock_mux.u_mux AO22x2_ASAP7_75t_R
# The wider mux overlaps the fixed select inverter until both are legalized again.
foreach name {u_core_clock_mux.u_mux u_core_clock_mux.u_select_inv} {
    [$block findInst $name] setPlacementStatus PLACED
}

# Build the tree from the root mux at the junction of the spine and the hub
# The top's registers lie in the channels between the partitions, so the tree avoids placing
# its branch points over them, which left 150 um wires to leaf clusters (run cts-top-5).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} -sink_clustering_enable \
    -dont_use_dummy_load -obstruction_aware

# Hang each bank on the nearest register leaf of the root's own tree
proc behind_gate {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
foreach entry $hung {
    set iterm [lindex $entry 0]
    set box [$iterm getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [behind_gate $net]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set leaf $net
        }
    }
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName] on [$leaf getName], [expr {$best / 1000.0}] um from a register"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the banks' clock pins
foreach entry $hung {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name [$inst getName]_clkbuf -net_name [$inst getName]_clk
}
estimate_parasitics -placement

# Move each bank's buffer up the tree to the registers' mean arrival
set mean [mean_clock_arrival core_clk ss]
foreach entry $hung {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set own_delay [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - \
        [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set iterm [$buffer findITerm A]
    set sink_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set target [expr {$mean - $own_delay}]
    set net [$iterm getNet]
    set best $net
    set best_error [expr {abs([get_property $sink_pin arrival_max_rise] - $target)}]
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
    estimate_parasitics -placement
    puts "cts: [$inst getName] on [$best getName], own delay [format %.1f $own_delay] ps, target [format %.1f $target] ps,\
        pin at [format %.1f [get_property $sink_pin arrival_max_rise]] ps"
}

# Drive each partition from the root mux by a chain of its own
# Hung on the register tree, the partitions' pins came 50 to 190 ps after their target, because
# the wire from a tree net to a far pin was long (run cts-top-6). Each chain runs from the mux
# along the channels to the pin, and has as many buffers as bring the pin to the registers' mean
# arrival less the partition's insertion delay.
set mux [$block findInst u_core_clock_mux.u_mux]
set source [[$mux findITerm Y] getNet]
lassign [$mux getLocation] root_x root_y
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set target [expr {[mean_clock_arrival core_clk ss] - $insertion}]
set start [get_property [get_pins u_core_clock_mux.u_mux/Y] arrival_max_rise]
set unit [$block getDbUnitsPerMicron]
foreach iterm $partitions {
    set partition [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [$box yMax]
    # Run in the channel 3 um above the pin's edge
    set channel_y [expr {$pin_y + 3 * $unit}]
    set length [expr {abs($channel_y - $root_y) + abs($pin_x - $root_x)}]
    set stages [expr {max(2, int(round(($target - $start) / 35.0)))}]
    set net $source
    for {set stage 1} {$stage <= $stages} {incr stage} {
        # Start beside the mux, then walk the first leg up or down to the channel and along it
        # Started a stage away, the four chains loaded the mux with 45 fF and 216 ps (run cts-top-8).
        set along [expr {$length * ($stage - 1) / double($stages)}]
        set first [expr {abs($channel_y - $root_y)}]
        if {$along <= $first} {
            set x $root_x
            set y [expr {$root_y + ($channel_y > $root_y ? 1 : -1) * $along}]
        } else {
            set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $first)}]
            set y $channel_y
        }
        set name [$partition getName]_clkbuf_$stage
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block [$partition getName]_clk_$stage]
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}
# Give the mux a single load
# The chains and the tree's root buffer, which stands at the centre of the registers, loaded the
# AO22x2 with 41 fF on global-route wires, and it took 208 ps (run cts-top-9).
estimate_parasitics -placement
insert_buffer -net [$source getName] -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name core_root_buf \
    -net_name core_root_fanout
detailed_placement
global_connect
estimate_parasitics -placement
foreach iterm $partitions {
    set name [[$iterm getInst] getName]
    puts "cts: $name through its own chain, pin at [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]] ps,\
        target [format %.1f $target] ps"
}

# Repair clock wires and legalize the buffers
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Trim each partition's chain to the registers' mean arrival less the partition's insertion
# The chains are sized before the root buffer and the wire repair, which moved the registers'
# mean from 647 to 551 ps, so the partitions' pins came 5 to 80 ps late (run cts-top-12).
# A chain loses its last buffer while its pin is over 20 ps late, and gains one while under.
# A far partition's chain is wire-bound: where taking a buffer out gains under 5 ps, it goes
# back and the chain is left (u_sc3 in run cts-top-13).
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc chain_buffer {block master name net iterm x y} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
}
set settled {}
for {set round 0} {$round < 6} {incr round} {
    set target [expr {[mean_clock_arrival core_clk ss] - $insertion}]
    set changed 0
    foreach iterm $partitions {
        set partition [$iterm getInst]
        set name [$partition getName]
        if {$name in $settled} continue
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {[info exists removed($name)]} {
            lassign $removed($name) x y before
            unset removed($name)
            if {$arrival > $before - 5} {
                chain_buffer $block $buffer_master ${name}_clkback_$round [$iterm getNet] $iterm $x $y
                lappend settled $name
                set changed 1
                puts "cts: $name gained [format %.1f [expr {$before - $arrival}]] ps without its last buffer, which goes back"
                continue
            }
        }
        set last [[[$iterm getNet] getFirstOutput] getInst]
        set upstream [[[$last findITerm A] getNet] getFirstOutput]
        if {$arrival > $target + 20 && [string match ${name}_clk* [$last getName]] && $upstream ne "NULL" \
                && [string match ${name}_clk* [[$upstream getInst] getName]]} {
            lassign [$last getLocation] x y
            set output [$iterm getNet]
            set input [[$last findITerm A] getNet]
            $iterm disconnect
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output
            $iterm connect $input
            set removed($name) [list $x $y $arrival]
            puts "cts: $name late by [format %.1f [expr {$arrival - $target}]] ps, chain shortened"
        } elseif {$arrival < $target - 20} {
            set box [$iterm getBBox]
            chain_buffer $block $buffer_master ${name}_clktrim_$round [$iterm getNet] $iterm \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $unit}]
            puts "cts: $name early by [format %.1f [expr {$target - $arrival}]] ps, chain lengthened"
        } else {
            lappend settled $name
            continue
        }
        set changed 1
    }
    if {!$changed} {
        break
    }
    detailed_placement
    global_connect
    estimate_parasitics -placement
}
foreach iterm $partitions {
    set name [[$iterm getInst] getName]
    puts "cts: $name pin at [format %.1f [get_property [get_pins $name/clk] arrival_max_rise]] ps after trimming,\
        target [format %.1f $target] ps"
}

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
# Repair hold with 10 ps above the SDC's uncertainty, since the tap banks' fast-corner figures
# are only estimated.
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

write_db $::env(OUT_DIR)/cts.odb
