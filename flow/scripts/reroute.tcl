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
    # At the top the router stopped on a pin of a net that was not touched, with no access point
    # (DRT-1231, run whatif-reroute-1). That net loses its wires too, and the route starts again.
    for {set attempt 1} {1} {incr attempt} {
        # The error's message is only its code, so the router's log is read for the pin.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= 5 || ![regexp {Pin (\S+)/(\w+) does not have access point} $log -> inst_name pin_name]} {
            error "reroute: $message"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "reroute: instance $inst_name of DRT-1231 not found"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
            error "reroute: the net on $inst_name/$pin_name cannot be routed again"
        }
        odb::dbWire_destroy [$net getWire]
        lappend names [$net getName]
        puts "reroute: [$net getName] too, for $inst_name/$pin_name without access point"
    }
    if { ![design_is_routed] } {
        error "reroute: unrouted nets remain"
    }
    puts "reroute: [llength $names] nets routed again"
}
