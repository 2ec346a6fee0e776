# Timing view of one corner

read_db $::env(OUT_DIR)/final.odb
source $::env(PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# Read the macros of the same corner
switch $::env(VIEW_CORNER) {
    ss { set macro_libs $::env(MACRO_LIBS) }
    tt { set macro_libs $::env(MACRO_LIBS_TT) }
    ff { set macro_libs $::env(MACRO_LIBS_FF) }
    default { error "timing_view: unknown corner $::env(VIEW_CORNER)" }
}
foreach lib $macro_libs {
    read_liberty $lib
}

read_sdc $::env(OUT_DIR)/views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/final.spef
report_checks -path_delay min_max -format end > $::env(OUT_DIR)/reports/view_$::env(VIEW_CORNER).rpt
set name $::env(LEVEL)_$::env(VIEW_CORNER)

# Models at several clock slews, joined, with the derates in their checks
set view_derate $::env(VIEW_DERATE)
set view_slews $::env(VIEW_CLOCK_SLEWS)
set view_cell $::env(LEVEL)
set view_out $::env(OUT_DIR)/$name.lib
set view_report $::env(OUT_DIR)/reports/view_$::env(VIEW_CORNER)_derate.rpt
source flow/scripts/view_join.tcl
