# The top with the block flat or as a view, behind a slow clock edge
# Prints one line a check: the endpoint, min or max, and the slack in ps.

foreach f [glob $::env(PLATFORM)/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ,SIMPLE}_LVT_FF_nldm_*.lib*] { read_liberty $f }
if {$::env(VIEW) eq "flat"} {
    read_verilog tests/cases/view_slew/blk.v
} else {
    read_liberty $::env(VIEW)
}
read_verilog tests/cases/view_slew/top.v
link_design top
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
# 40 fF on the clock net gives the block's clock pin a slow edge
set_load 40 [get_nets c1]
source tests/unit/view/derate.sdc
foreach {through to} {u/din[0] {} {} f2/D} {
    foreach delay {min max} {
        if {$through ne ""} {
            set ends [find_timing_paths -through [get_pins $through] -path_delay $delay]
        } else {
            set ends [find_timing_paths -to [get_pins $to] -path_delay $delay]
        }
        if {[llength $ends] != 1} {
            error "view test: no $delay path at $through$to"
        }
        puts [format "check %s %s %.2f" $through$to $delay [get_property [lindex $ends 0] slack]]
    }
}
