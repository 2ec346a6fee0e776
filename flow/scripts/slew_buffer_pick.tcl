# Loads whose slew the wire makes

# The second repair stage routes the top again after its repairs, and that route can leave a long
# net whose wire alone makes the slew at its load: run signoff-top-16 read 327.5 ps against 320 ps
# at a flop that an SLVT BUFx16f drives round u_sc3, which no flavour swap mends. This session
# lists each load pin over 300 ps at SS whose driver's own slew is under half of the pin's, and
# slew_buffer.tcl buffers them. The list is made in a session of its own, since extraction drops
# the router's patches from the database in memory.
read_db $::env(OUT_DIR)/eco2.odb
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# Slow corner, functional constraints
source $::env(PLATFORM)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/slew_buffer_before.spef
read_spef $::env(OUT_DIR)/slew_buffer_before.spef
file delete $::env(OUT_DIR)/slew_buffer_before.spef

# Load pins over 300 ps whose slew the wire makes
set_max_transition 300 [current_design]
report_check_types -max_slew -violators > $reports/slew_buffer_before.rpt
set loads {}
set handle [open $reports/slew_buffer_before.rpt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_clock]} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver_slew [get_property [lindex $drivers 0] slew_max]
    puts "slew_buffer: $name [format %.1f $slew] ps, driver [get_full_name [lindex $drivers 0]] [format %.1f $driver_slew] ps"
    if {$driver_slew < $slew / 2} {
        lappend loads [list $name [get_full_name [lindex $drivers 0]]]
    }
}
close $handle

set handle [open $::env(OUT_DIR)/slew_buffer.txt w]
foreach item $loads {
    puts $handle $item
}
close $handle
puts "slew_buffer_pick: [llength $loads] loads"
