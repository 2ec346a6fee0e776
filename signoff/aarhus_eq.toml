# Aarhus-EQ top level
include = ["signoff/aarhus_eq.limits.toml", "signoff/aarhus_eq.bumps.toml"]
design = "design.json"

[vars]
partition = "build/flow/subcarrier_eq"

[files]
synth = "build/flow/aarhus_eq/synth.v"
odb = "build/flow/aarhus_eq/final.odb"
gds = "build/flow/aarhus_eq/final.gds"

# Budgets of the ports that the specification leaves open
[[timing.port]]
name = "axi_aclk"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "axi_aresetn"
modes = ["func"]
input_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in func, timed like the sample ports so that no endpoint is left unconstrained
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

# Power virus: the workload run's sustained window, cycles 248 to 1848, without reset and read-back
[power]
workload = "test=workload"
from_ns = 270.0
to_ns = 1750.0

[[mode]]
name = "func"
sdc = ["flow/constraints/aarhus_eq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aarhus_eq.shift.sdc"]

# Tap banks, with a Liberty copy that has no power groups
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/flow/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

# Delay lines inside every partition copy
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/flow/lib/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# Hardened partition
[[macro]]
name = "subcarrier_eq"
lef = "$partition/subcarrier_eq.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/subcarrier_eq_ss.lib", typical = "$partition/subcarrier_eq_tt.lib", fast = "$partition/subcarrier_eq_ff.lib" }

# Response bit 0 and the ignored AXI inputs
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (the interface's AXI4-Lite section), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb"]
reason = "the slave takes only aligned 32-bit accesses and writes all four bytes, so the two low address bits and the byte strobes are not read"

# Lockup latches where the chains enter and leave each partition
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "each chain crosses between the top's and a partition's clock tree through a latch open while the source clock is low, which gives shift half a cycle of hold margin"

# Scan data in func, which the SDC times for hold only
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_sc3.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan inputs of u_sc3's first chain flops, which take it only while scan_en is 1; in func scan_en is held at 0, so no register takes it, its setup is timed in shift and its hold in both modes"

# Scan flops and chains come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after global placement"
