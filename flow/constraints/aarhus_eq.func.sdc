# Aarhus-EQ top, functional mode

source /opt/signoff/sdc.tcl

# Mode
# Hold the test clock mux on core_clk, because test_mode is 0 in operation.
set_case_analysis 0 [get_ports test_mode]
# Hold every scan mux and clock gate test pin off, because scan_en is 0 in operation.
set_case_analysis 0 [get_ports scan_en]

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# The gate passes one core_clk pulse in two, enabled by axi_phase, so axi_clk is declared on the
# gate output with edges 1, 2 and 5 of core_clk. Paths between the two clocks are then timed as
# single-cycle core paths.
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects [get_cells u_axi_clock_gate*] -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tap banks have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Reset and AXI phase
# axi_aclk changes on rising edges of core_clk at the pins and is sampled by axi_phase, so it
# gets no more than half a period.
set_input_delay {*}$core -max 470 [get_ports {core_rst_n axi_aclk}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n axi_aclk}]

# Samples
set_input_delay {*}$core -max 330 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core -max 470 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# Reference tone
set_input_delay {*}$core -max 400 [get_ports {tone_data[*] tone_valid}]
set_input_delay {*}$core -min 0 [get_ports {tone_data[*] tone_valid}]

# Symbols
set_output_delay {*}$core -max 470 [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$core -min 0 [get_ports {sym_data[*] sym_valid}]

# AXI4-Lite
set axi_inputs [get_ports {axi_aresetn s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 940 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 940 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan data
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
# Scan paths
# No register takes a scan path while scan_en is 0, so these have no setup check in func and are
# timed for setup in shift; their hold stays timed here. The bench holds scan_en low whenever
# test_mode is low and toggles scan_in in every cycle (tb/aarhus_eq_tb.sv).
# scan_in reaches only the scan inputs of u_sc3's first chain flops.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The lockup latches drive only the next partition's scan_in pins and the scan inputs of the top's
# first chain flops. They open on the falling edge, so in func their paths had half a cycle, which
# the hold buffers for shift overran (flat -30.8 ps into u_sc2, final-top-7).
set_false_path -setup -from [get_cells {u_scan_lockup_*}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
