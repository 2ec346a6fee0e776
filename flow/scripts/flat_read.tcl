# Flat netlist of the chip with its parasitics and constraints

# Sourced by flat_sta.tcl and setup_swap.tcl, with MODE, CORNER, OUT_DIR, PART_NETLIST and TOP_NETLIST set.
# Leaves with_spef, ideal and unannotated for the caller.

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set part_netlist $::env(PART_NETLIST)
set top_netlist $::env(TOP_NETLIST)
file mkdir $out

# NO_SPEF and IDEAL_CLOCKS serve only to try the script on placed netlists, and such a session fails.
set with_spef [expr {![info exists ::env(NO_SPEF)] || $::env(NO_SPEF) eq ""}]
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) ne ""}]
puts "flat_sta: $mode at $corner, [expr {$with_spef ? {with} : {WITHOUT}}] parasitics,\
 [expr {$ideal ? {ideal} : {propagated}}] clocks"

# Check the inputs before reading any
switch $corner {
    ss { set libs $::env(LIB_FILES) }
    ff { set libs $::env(FAST_LIB_FILES) }
    default { error "flat_sta: corner $corner is neither ss nor ff" }
}
set sdc flow/constraints/aarhus_eq.$mode.sdc
set inputs [list $part_netlist $top_netlist $sdc {*}$libs {*}$::env(MACRO_LIBS)]
if {$with_spef} {
    # The kit has one set of extraction rules, so both corners read one SPEF a level.
    set part_spef [file rootname $part_netlist].spef
    set top_spef [file rootname $top_netlist].spef
    if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
        set part_spef $::env(PART_SPEF)
    }
    if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
        set top_spef $::env(TOP_SPEF)
    }
    lappend inputs $part_spef $top_spef
}
foreach path $inputs {
    if {![file readable $path]} {
        error "flat_sta: $path not found"
    }
}

# Read the cells, then the macros at both corners
# The macros have one typical view, which both corners read.
# OpenSTA lacks suppress_message, so the kit's list of quieted Liberty warnings is read only in openroad.
if {[info commands suppress_message] ne ""} {
    source $::env(PLATFORM)/liberty_suppressions.tcl
}
foreach lib $libs {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Link the top with the partition netlist under every copy
read_verilog $part_netlist
read_verilog $top_netlist
link_design aarhus_eq
set copies {u_sc0 u_sc1 u_sc2 u_sc3}
foreach copy $copies {
    set inst [get_cells -quiet $copy]
    if {$inst eq "" || [get_property $inst ref_name] ne "subcarrier_eq" || ![get_property $inst is_hierarchical]} {
        error "flat_sta: $copy is not linked to the subcarrier_eq netlist"
    }
}

# Refuse cells that have no timing view
# Taps and other physical cells have no Liberty view and connect to no net, so only those pass.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne ""} continue
    if {[llength [get_pins -quiet -of_objects $inst]]} {
        lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
puts "flat_sta: [llength [get_cells -hierarchical *]] instances, [llength $unlinked] without a timing view"
if {[llength $unlinked]} {
    error "flat_sta: no timing view for [lrange $unlinked 0 4]"
}

# Read the parasitics of the top, then of each copy
# The order matters: a top SPEF read after the copies' replaces the stitched networks of every net
# that crosses a partition pin, which left 706 drivers partly unannotated in a trial.
if {$with_spef} {
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $part_spef
    }
}

# Read the constraints
# The top's SDC sets the 5% derate and doubles it for the tap banks. The partition's SDC doubles
# it for the delay lines, which the top's SDC does not name, so that is added here.
set ::clock_tree_built [expr {!$ideal}]
read_sdc $sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# Count the loaded drivers without parasitics
# Unused inputs and repair buffers left without loads have no wire to extract, so a driver counts
# only where its net reaches another pin. Every counted driver fails the session.
set unannotated 0
if {$with_spef} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set handle [open $out/unannotated.rpt w]
    puts $handle $text
    close $handle
    set lines [split [string trim $text] "\n"]
    set partial_at [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {![regexp {^Found \d+ unannotated drivers} [lindex $lines 0]] || $partial_at < 0} {
        error "flat_sta: unparsed parasitic annotation report: [lindex $lines 0]"
    }
    regexp {^Found (\d+)} [lindex $lines $partial_at] -> partial
    set dangling 0
    foreach name [lrange $lines 1 [expr {$partial_at - 1}]] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            error "flat_sta: unannotated driver $name not found"
        }
        set reached 0
        if {$net ne "" && $net ne "NULL"} {
            set reached [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        }
        if {$reached > 0} {
            incr unannotated
        } else {
            incr dangling
        }
    }
    puts "flat_sta: $unannotated loaded drivers without parasitics and $partial with some loads outside them,\
 $dangling more drive nothing; see $out/unannotated.rpt"
    incr unannotated $partial
}

