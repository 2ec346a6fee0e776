# Scan enable free for the flow's repairs

# The functional SDC holds scan_en at 0, so the flow repaired no hold path from it, and eight scan
# enable pins came out 3.3 ps short of hold at FF in shift (run signoff-part-2). Here scan_en is
# a functional input with the ports' minimum delay, so hold repair covers it and the shift paths
# into SI. Its maximum delay is 0, because the enable settles over many scan cycles and its
# setup is judged in shift mode alone. Signoff reads the SDC as written.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 0 [get_ports scan_en]
