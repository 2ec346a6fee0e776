# Top power grid

read_db $::env(OUT_DIR)/floorplan.odb
source flow/scripts/kit.tcl
source flow/scripts/layer_rc.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps on a 50 um checkerboard over the L
# Each bump column and row carries one VDD and one VSS strap, 1.5 um either side of the bump
# centres, so every bump sits on a strap of its own rail on M8 and on M9.
set pitch 50.0
set first 25.0
set beside 1.5
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $unit}]
set height [expr {double([$die yMax]) / $unit}]
set bumps {VDD {} VSS {}}
for {set i 0} {$first + $i * $pitch < $width} {incr i} {
    for {set j 0} {$first + $j * $pitch < $height} {incr j} {
        set x [expr {$first + $i * $pitch}]
        set y [expr {$first + $j * $pitch}]
        if {$y > $height / 2 && $x > $width / 2} {
            continue
        }
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        dict lappend bumps $net [list $x $y]
    }
}
# Rails and straps of the hub and channels
# The M6 pitch is 2.7 um so that a 4 um channel holds straps of both rails for its rows.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# Mesh above the partitions
# M8 and M9 carry power alone, so their straps are wide and stand on the bump rows and columns.
set strap_m7 $::env(STRAP_M7)
set strap_top $::env(STRAP_TOP)
# The first pair starts within a pitch of the core's edge, not at the first bump, so that the
# south and west edges also lie under straps (their cells dropped most in run signoff-top-1).
set offset [expr {fmod($first - $beside - $strap_top / 2, $::env(PITCH_TOP))}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7 -spacing 0.5 -pitch $::env(PITCH_M7) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $strap_top -spacing [expr {2 * $beside - $strap_top}] -pitch $::env(PITCH_TOP) -offset $offset
add_pdn_stripe -grid core -layer M9 -width $strap_top -spacing [expr {2 * $beside - $strap_top}] -pitch $::env(PITCH_TOP) -offset $offset

# Connections
# The M6 to M7 and M8 to M9 cuts get wider pitches than pdngen's own, which break the
# via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions join from M7 onto their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells subcarrier_eq -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tap banks join from M5 onto their M4 bars
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Feed each bump onto its own rail's M9 strap under the pad
# The points follow the strap's centre line over 12 um of the pad, so the drop analysis and
# signoff see the pad's spread rather than a single point.
set m9 [[$block getTech] findLayer M9]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m9} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                [expr {double([$box yMin]) / $unit}] [expr {double([$box yMax]) / $unit}]]
        }
    }
    set voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
    set file [open $::env(OUT_DIR)/bumps_$net.loc w]
    foreach bump [dict get $bumps $net] {
        lassign $bump x y
        set best ""
        foreach strap $straps {
            lassign $strap centre low high
            if {$y < $low || $y > $high} continue
            if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
                set best $strap
            }
        }
        if {$best eq "" || abs([lindex $best 0] - $x) > 6.0} {
            error "pdn: no $net strap on M9 under the bump at ($x, $y)"
        }
        lassign $best centre low high
        # Keep the points in pairs about the bump, where the strap ends inside the pad
        foreach step {-6 -3 0 3 6} {
            if {$y - abs($step) < $low + 0.5 || $y + abs($step) > $high - 0.5} continue
            puts $file [format "%.3f, %.3f, 1, %.2f" $centre [expr {$y + $step}] $voltage]
        }
    }
    close $file
    puts "pdn: [llength [dict get $bumps $net]] $net bumps, fed on their own M9 straps"
}

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $::env(OUT_DIR)/pdn.odb
