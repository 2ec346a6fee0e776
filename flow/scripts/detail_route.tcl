# Detailed route

read_db $::env(OUT_DIR)/groute.odb
set reports $::env(OUT_DIR)/reports
file mkdir $reports
if { ![grt::have_routes] } {
    error "detail_route: groute.odb holds no global routes"
}

# Route
# M1 holds the rails; the top of the signal stack is the level's own.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
    -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so this reports none by construction.
check_antennas -report_file $reports/route_antennas.log
if { ![design_is_routed] } {
    error "detail_route: unrouted nets remain"
}
report_design_area
write_db $::env(OUT_DIR)/route.odb
