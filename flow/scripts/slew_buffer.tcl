# Buffers on wires over the slew limit

# Each load that slew_buffer_pick.tcl lists gets a BUFx6f halfway along the line from its driver,
# legalized with every other cell held in place, and the changed nets are routed among the others'
# wires.
read_db $::env(OUT_DIR)/eco2.odb
set reports $::env(OUT_DIR)/reports
set block [ord::get_db_block]
source $::env(PLATFORM)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
source flow/scripts/layer_rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

set loads {}
set handle [open $::env(OUT_DIR)/slew_buffer.txt]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        lappend loads $line
    }
}
close $handle

if {[llength $loads] == 0} {
    puts "slew_buffer: 0 buffers"
    write_db $::env(OUT_DIR)/slew_buffer.odb
    exit
}

# Every net's guides, which the incremental global route below rewrites for all nets: only the
# changed nets keep new ones, and the others the guides that their wires were routed on.
set guides {}
foreach net [$block getNets] {
    set list {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend list [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set guides [$net getName] $list
}

# One buffer halfway along each line, with every other cell held in place
global_route -start_incremental
set old {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend old $inst
    }
}
set index 0
foreach item $loads {
    lassign $item load driver
    set points {}
    foreach name [list $load $driver] {
        # The database escapes the brackets of instance names
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
        if {$iterm eq "NULL"} {
            error "slew_buffer: pin $name not found"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "slew_buffer: pin $name has no shape"
        }
        lappend points $x $y
    }
    lassign $points lx ly dx dy
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {($lx + $dx) / 2.0 / $units}] [expr {($ly + $dy) / 2.0 / $units}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $load] -location $location \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts "slew_buffer: slew_buffer_$index at $location um for $load"
    incr index
}
detailed_placement
foreach inst $old {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the changed nets among the others
set changed {}
foreach inst [$block getInsts] {
    if {![string match slew_buffer_* [$inst getName]]} continue
    puts "slew_buffer: [$inst getName] placed at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/slew_buffer_congestion.rpt
set restored 0
dict for {name list} $guides {
    if {[dict exists $changed $name]} continue
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach item $list {
        lassign $item layer via_layer x0 y0 x1 y1 congested term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
    }
    incr restored
}
puts "slew_buffer: guides of $restored nets restored, [dict size $changed] nets with new guides"
detailed_route -output_drc $reports/slew_buffer_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "slew_buffer: unrouted nets remain"
}
puts "slew_buffer: $index buffers"

# Write the database ahead of extraction, which drops the router's patches
write_db $::env(OUT_DIR)/slew_buffer.odb

# Slew on the extracted wires after
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_max_transition 300 [current_design]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/slew_buffer_after.spef
read_spef $::env(OUT_DIR)/slew_buffer_after.spef
report_check_types -max_slew -violators > $reports/slew_buffer_after.rpt
foreach item $loads {
    set pin [get_pins [lindex $item 0]]
    puts "slew_buffer: after [lindex $item 0] [format %.1f [get_property $pin slew_max]] ps"
}
