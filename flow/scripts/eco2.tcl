# Second timing repair on the routed top

# The first repair stage routes the whole level again after its edits, and that route moved what
# it had repaired (eco-top-1: FF hold +12.1 ps before the route, -8.2 ps after; a lockup latch
# input of u_sc0 at 381 ps of slew at SS that was not over before). It also leaves out the shift
# mode, where inputs timed from the scan clock's port mean missed hold at the registers behind the
# AXI clock gate by up to 41 ps at SS. This stage repairs each mode and corner in a session of its
# own, with 25 ps of hold margin against the route's shifts, and the last session routes the level
# again.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set tag ${corner}_${mode}
read_db $::env(OUT_DIR)/$::env(ECO_IN).odb
set reports $::env(OUT_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Read the corner
source $::env(PLATFORM)/liberty_suppressions.tcl
if {$corner eq "ss"} {
    set libs [concat $::env(LIB_FILES) $::env(MACRO_LIBS)]
} else {
    set libs [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS_FF)]
}
foreach lib $libs {
    read_liberty $lib
}
source flow/scripts/layer_rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Read the mode's constraints
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $::env(SDC_FUNC)
    source flow/scripts/scan_free.tcl
} else {
    read_sdc $::env(SDC_SHIFT)
}
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}

# Extract the routed wires
# Nets that an earlier session changed have no wires yet, and so no parasitics here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco2_${tag}.spef
read_spef $::env(OUT_DIR)/eco2_${tag}.spef
file delete $::env(OUT_DIR)/eco2_${tag}.spef

proc report_eco2 {stage} {
    global reports tag
    set handle [open $reports/eco2_${tag}_$stage.rpt w]
    puts $handle "$tag setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    close $handle
    report_check_types -max_slew -max_capacitance -violators > $reports/eco2_${tag}_electrical_$stage.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco2_${tag}_setup_$stage.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/eco2_${tag}_hold_$stage.rpt
    puts "eco2: $stage [exec cat $reports/eco2_${tag}_$stage.rpt]"
}
report_eco2 before

# Note every cell and its master, to legalize only what the repair adds or resizes
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Sharp edges at the partitions' inputs
# The partition was closed behind a BUFx2 at each input, and its timing view does not show how a
# slow edge at a pin slows its first cell: the lockup latches' long nets into u_sc2 reached its pins
# at 180 to 300 ps of slew, which made its first hold buffer 120 to 140 ps slow, and flat timing
# read setup 60 ps worse than the top's own (flat-sta-4). Each net whose slew at a partition input
# exceeds ECO_PIN_SLEW at SS gets a buffer beside its driver.
proc buffer_partition_inputs {limit} {
    global reports tag
    set block [ord::get_db_block]
    set nets {}
    set lines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "subcarrier_eq"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                dict set nets [$net getName] $net
                lappend lines [format "%-40s %-40s %6.1f ps slew %8.1f ps setup slack" [$net getName] \
                    [get_full_name $pin] $slew [get_property $pin slack_max]]
            }
        }
    }
    set handle [open $reports/eco2_${tag}_pin_edges.rpt w]
    puts $handle [join $lines "\n"]
    close $handle
    set count 0
    dict for {name net} $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "subcarrier_eq"} continue
        lassign [$driver getAvgXY] ok x y
        if {!$ok} continue
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -net [get_nets $name] -buffer_cell BUFx6f_ASAP7_75t_L \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name pin_edge_buf -net_name pin_edge_net
        incr count
    }
    puts "eco2: [dict size $nets] nets over $limit ps at a partition input, $count buffered at their drivers"
}

# Repair slew at SS in func, and hold in every session
if {$tag eq "ss_func"} {
    buffer_partition_inputs $::env(ECO_PIN_SLEW)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the new and resized cells around the others
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
        set before [dict get $masters $name]
        regsub {_ASAP7_75t_(L|R|SL)$} $before {} before_stem
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
        if {$before_stem eq $stem} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
    }
    lappend changed $inst
}
if {[llength $changed]} {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Take the wires off every net of a changed cell
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: $tag, [llength $changed] cells added or resized, wires taken off [dict size $nets] nets"

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "eco2: [llength $unrouted] nets without wires"
if {!$::env(ECO_ROUTE)} {
    write_db $::env(OUT_DIR)/$::env(ECO_OUT).odb
    exit
}

# Route the level again
# A detailed route of only the nets without wires, among the others' wires, met 350,000
# violations at a fifth of its first pass, both after incremental global routes in each session
# (eco2-top-1) and after a full global route (eco2-top-2). Every signal wire is therefore taken
# off and the level routed again, as in the eco stage.
if {[llength $unrouted]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -congestion_iterations 50 -congestion_report_file $reports/eco2_congestion.rpt -allow_congestion
    detailed_route -output_drc $reports/eco2_drc.rpt -drc_report_iter_step 5 -verbose 1
    if { ![design_is_routed] } {
        error "eco2: unrouted nets remain"
    }
}
# Write the database ahead of extraction, which drops the router's patches
write_db $::env(OUT_DIR)/$::env(ECO_OUT).odb

# Timing on the extracted wires after repair
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco2_${tag}_after.spef
read_spef $::env(OUT_DIR)/eco2_${tag}_after.spef
report_eco2 after
