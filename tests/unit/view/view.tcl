# Timing view of the small block, joined over clock slews

foreach f [glob $::env(PLATFORM)/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ,SIMPLE}_LVT_FF_nldm_*.lib*] { read_liberty $f }
read_verilog tests/cases/view_slew/blk.v
link_design blk
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports din*]
set_output_delay 0 -clock clk [get_ports dout]

set out $::env(OUT)
# The plain model, the bad input of the test
write_timing_model -library_name blk_ff -cell_name blk $out/blk_plain.lib

set view_derate tests/unit/view/derate.sdc
set view_slews {0 25 50 100 200}
set view_cell blk
set view_out $out/blk_ff.lib
set view_report $out/blk_ff_derate.rpt
source flow/scripts/view_join.tcl
