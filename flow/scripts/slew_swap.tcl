# Threshold-voltage swaps for slew

# Global route repairs slew on estimated wires, and a routed net can still end over the limit
# (one pin at 320.1 ps against 320 ps in run signoff-clean-1). Each net within 20 ps of the
# limit on the extracted wires gets its driver in the SLVT flavour, which has the same outline
# and pins, so the routing stands. Loads that are clock pins are skipped, but a tree buffer whose
# net to the next tree buffer is slow is swapped like any driver, which moves its leaves a few
# picoseconds earlier (two at the top in run route-top-19). The swaps go to slew_swap.txt, which
# finish.tcl applies to the routed database, because extraction drops the router's patches from
# this session's copy.

read_db $::env(OUT_DIR)/$::env(FINISH_IN).odb
source $::env(PLATFORM)/liberty_suppressions.tcl
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/slew_swap.spef
read_spef $::env(OUT_DIR)/slew_swap.spef

# Pins within 20 ps of the kit's 320 ps limit
set_max_transition 300 [current_design]
set report $::env(OUT_DIR)/reports/slew_swap_before.rpt
file mkdir [file dirname $report]
report_check_types -max_slew -violators > $report

set block [ord::get_db_block]
set swaps {}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin is_clock]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
        dict set swaps [$inst getName] ${stem}SL
    }
}
close $handle

set handle [open $::env(OUT_DIR)/slew_swap.txt w]
dict for {name master} $swaps {
    puts $handle "$name $master"
}
close $handle
puts "slew_swap: [dict size $swaps] drivers to SLVT"
