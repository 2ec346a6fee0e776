# Fill and final files

read_db $::env(OUT_DIR)/$::env(FINISH_IN).odb
set reports $::env(OUT_DIR)/reports

# Swap the threshold voltages that slew_swap.tcl chose
set handle [open $::env(OUT_DIR)/slew_swap.txt]
foreach line [split [read $handle] "\n"] {
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 2} continue
    set inst [[ord::get_db_block] findInst [lindex $fields 0]]
    set master [[ord::get_db] findMaster [lindex $fields 1]]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "finish: cannot swap [lindex $fields 0] to [lindex $fields 1]"
    }
    $inst swapMaster $master
    puts "finish: [lindex $fields 0] is now [lindex $fields 1]"
}
close $handle

# Route the listed nets again
source flow/scripts/reroute.tcl

# Fill the empty sites
# The placer matches each gap to the threshold voltage of the cells beside it, so every flavour
# needs its own fillers (DPL-0050).
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_DIR)/final.v

# Extract for the views and flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/final.spef
