# dict_cluster sign-off configuration
include = "signoff/dict_cluster.limits.toml"
design = "designs/dict_cluster.json"

# Eight lanes flattened into most checks
patience = 4

# Flow results
[files]
synth = "build/dict_cluster/results/asap7/dict_cluster/base/1_2_yosys.v"
odb = "build/dict_cluster/results/asap7/dict_cluster/base/6_final.odb"
gds = "build/dict_cluster/results/asap7/dict_cluster/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dict_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dict_cluster/shift.sdc"]

# core_ready is sampled with the string credits, so it takes their budget
[[timing.port]]
name = ["core_ready"]
modes = ["func"]
output_ns = [0.0, 0.380]

# Scan chain ends in functional operation: a short clk budget for the route
# along the spine to the far lanes, and the ring budget on the ring_clk chains
[[timing.port]]
name = ["scan_in[0]", "scan_in[2]", "scan_in[4]", "scan_in[6]", "scan_in[8]", "scan_in[10]", "scan_in[12]", "scan_in[14]", "scan_in[16]", "scan_out[0]", "scan_out[2]", "scan_out[4]", "scan_out[6]", "scan_out[8]", "scan_out[10]", "scan_out[12]", "scan_out[14]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]", "scan_in[9]", "scan_in[11]", "scan_in[13]", "scan_in[15]", "scan_in[17]", "scan_out[1]", "scan_out[3]", "scan_out[5]", "scan_out[7]", "scan_out[9]", "scan_out[11]", "scan_out[13]", "scan_out[15]", "scan_out[17]"]
modes = ["func"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]

# Hardened lane, eight copies, with the hand-off views of the routed lane
[[macro]]
name = "dict_lane"
lef = "build/dict_lane/handoff/dict_lane.lef"
gds = "build/dict_lane/results/asap7/dict_lane/base/6_final.gds"
lib = { slow = "build/dict_lane/handoff/dict_lane_slow.lib", typical = "build/dict_lane/handoff/dict_lane_typical.lib", fast = "build/dict_lane/handoff/dict_lane_fast.lib" }

# SRAM macros inside the lanes
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis; the RTL ties the spine's scan_out bits to 0"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a 2-flop synchronizer in its own clock domain"
