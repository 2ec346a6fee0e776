# Reroute of named nets

# The file lists nets whose wires break a rule that the detailed router's last pass did not
# report. Each loses its wires and is routed again on its guides among the others.
set reroute_file flow/reroute/$::env(LEVEL).txt
if {[file exists $reroute_file]} {
    set block [ord::get_db_block]
    set handle [open $reroute_file]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names [lindex [split $line " "] 0]
    }
    close $handle
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "reroute: net $name not found"
        }
        if {[llength [$net getGuides]] == 0} {
            error "reroute: net $name has no guides"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "reroute: $name"
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1
    if { ![design_is_routed] } {
        error "reroute: unrouted nets remain"
    }
    puts "reroute: [llength $names] nets routed again"
}
