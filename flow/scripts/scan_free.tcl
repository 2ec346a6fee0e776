# Scan enable free for the flow's repairs

# The functional SDC holds scan_en at 0, so the flow repaired no hold path from it, and eight scan
# enable pins came out 3.3 ps short of hold at FF in shift (run signoff-part-2). Here scan_en is
# a functional input with the ports' minimum delay, so hold repair covers it and the shift paths
# into SI. It has no setup path in the flow: the enable settles over many scan cycles, its setup
# is judged in shift mode, and in one functional cycle the partitions' views ask the top for their
# whole enable tree (-2.4 ns at the top's clock tree, run cts-top-13). Signoff reads the SDC as
# written.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
