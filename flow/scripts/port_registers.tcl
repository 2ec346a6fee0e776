# Output registers beside their pins

# The channels' symbol pipelines are chains of two-pin nets, so the global placer gains nothing by
# moving their last stage toward the pin: slice 2's forty output registers stayed beside u_sc2,
# 350 um from their pins on the spine, and sym_data[114] missed output setup by 18.8 ps behind
# 365 ps of wire (signoff-top-12). Each output's register, with the inverters and buffers
# between it and the pin, moves next to the pin when it lies more than 50 um away.
# Detailed placement legalizes them, and the stages behind get repeaters from repair_design.

read_db $::env(OUT_DIR)/global.odb
set port_reach 50.0
set port_inset 2.0
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_regs 0
set moved_cells 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    # Walk back through buffers and inverters to the register
    set chain {}
    set register ""
    while {$net ne "NULL"} {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        # Stop at a fork: a cell that feeds more than the chain stays where the placer put it
        if {$driver eq "" || $sinks > 1} break
        set master [[$driver getMaster] getName]
        if {[$driver findITerm CLK] ne "NULL"} {
            set register $driver
            break
        }
        if {![regexp {^(BUF|INV)} $master]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$register eq "" || [$register getPlacementStatus] ne "PLACED"} continue
    # Pin centre, pulled inside the core
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {int($port_inset * $unit)}]
    set x [expr {min(max($pin_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($pin_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    lassign [$register getLocation] reg_x reg_y
    set distance [expr {(abs($reg_x - $x) + abs($reg_y - $y)) / double($unit)}]
    if {$distance <= $port_reach} continue
    foreach inst [concat [list $register] $chain] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved_cells
    }
    incr moved_regs
    puts [format "port_registers: %s from %.1f um away, %d cells" [$bterm getName] $distance [expr {[llength $chain] + 1}]]
}
puts "port_registers: $moved_regs output registers moved beside their pins, $moved_cells cells"
write_db $::env(OUT_DIR)/global.odb
