# Repair, legalization and placed timing

read_db $::env(OUT_DIR)/stitch.odb
source flow/scripts/kit.tcl
source flow/scripts/layer_rc.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
read_sdc $::env(SDC_FUNC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDFL*}
set reports $::env(OUT_DIR)/reports
file mkdir $reports

# Buffer long and heavy nets
estimate_parasitics -placement
# Give scan_en a driver of its own and lift the mode constants while repairing. repair_design
# leaves nets at a port and nets under case analysis alone, which left the enable's 4,865 pins
# at a 55 ns slew.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_root -net_name scan_en_tree
# Give each constant load a tie cell beside it
# One tie cell drove ten buffers across the top, at 903 ps of slew (run signoff-top-1).
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
# Buffer the top's inputs
# Seventeen AXI inputs met decode logic with no buffer (run signoff-top-1). The partition's
# inputs each meet a register, and its views should not change for this.
if {$::env(LEVEL) eq "aarhus_eq"} {
    buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC_FUNC)

# Record the paths as the RTL gives them
report_checks -path_delay max -group_path_count 300 -format full > $reports/setup_before_repair.rpt
report_worst_slack -max > $reports/summary_before_repair.rpt
report_tns >> $reports/summary_before_repair.rpt

# Repair setup at the placement estimate
repair_timing -setup -setup_margin 0 -max_passes 5 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of scan flops and new buffers
global_connect
estimate_parasitics -placement

# Constraint checks
check_setup -verbose > $reports/check_setup.rpt
report_checks -unconstrained -path_delay max -format end -group_path_count 1000 > $reports/unconstrained.rpt

# Timing at the slow corner
report_checks -path_delay max -group_path_count 300 -fields {fanout capacitance slew} -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_checks -path_delay max -group_path_count 500 -format end > $reports/setup_ends.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

# Report the mode signals' slew
set enables [get_pins */SE]
set worst 0.0
foreach pin $enables {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
set mode_slew [get_property [get_ports test_mode] slew_max]
foreach pin [get_pins -of_objects [get_nets test_mode]] {
    set mode_slew [expr {max($mode_slew, [get_property $pin slew_max])}]
}
set enables_report [open $reports/enables.rpt w]
puts $enables_report [format "scan_en %d pins worst slew %.1f ps" [llength $enables] $worst]
puts $enables_report [format "test_mode port and loads worst slew %.1f ps" $mode_slew]
close $enables_report
puts "place: [exec cat $reports/enables.rpt]"
puts "place: [exec cat $reports/summary.rpt]"

write_db $::env(OUT_DIR)/place.odb

# Partition views for the top
if {$::env(LEVEL) eq "subcarrier_eq"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/abstract.lef
    write_timing_model -library_name subcarrier_eq_ss -cell_name subcarrier_eq $::env(OUT_DIR)/abstract_ss.lib
}
