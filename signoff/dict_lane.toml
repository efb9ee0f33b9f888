# dict_lane sign-off configuration
include = "signoff/dict_lane.limits.toml"
design = "designs/dict_lane.json"
patience = 2

# Flow results
[files]
synth = "build/dict_lane/results/asap7/dict_lane/base/1_2_yosys.v"
odb = "build/dict_lane/results/asap7/dict_lane/base/6_final.odb"
gds = "build/dict_lane/results/asap7/dict_lane/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dict_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dict_lane/shift.sdc"]

# Port budgets, derived from the top's plan in the lane budget document
[[timing.port]]
name = ["str_in_*", "res_out_*", "rst_n", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["page_in*", "page_out*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n", "scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 2.100]
output_ns = [0.0, 2.100]

# Every port during scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# The top's repeaters at the lane pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# SRAM macros: the kit's abstract and typical Liberty, with the project's models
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
reason = "scan flops are swapped and stitched after synthesis; the RTL ties scan_out to 0"

# Column and unused bits of the input word
[[allow]]
what = "unread_input"
names = ["str_in_data[116]", "str_in_data[117]", "str_in_data[118]", "str_in_data[120]", "str_in_data[121]", "str_in_data[122]", "str_in_data[123]", "str_in_data[124]", "str_in_data[125]", "str_in_data[126]", "str_in_data[127]"]
reason = "the lane reads bits 115:0 (string bytes and length) and bit 119 (close) of the input word; bits 118:116 carry the column, which only the spine uses to steer the word, and bits 127:120 are ignored (specification, Input word), so the input register keeps no flop for them"

# Resets and toggles of the ring to core crossing, each through a 2-stage dict_sync
[[crossing]]
scheme = "synchroniser"
from = ["rst_n_q", "u_crossing.crossing_reset", "u_crossing.core_xreset", "u_crossing.request_toggle", "u_crossing.acknowledge_toggle"]
reason = "core reset into ring_clk, ring_xreset (net crossing_reset) into clk, core_xreset back into ring_clk, and the request and acknowledge toggles; the toggle synchronizers are cleared by the crossing reset of their own side"

# Ring request fields into the core
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_address", "u_ring_node.access_data"]
to = ["u_registers.scratch", "u_registers.stripes", "u_crossing.access_read_data"]
reason = "loaded from the packet before request_toggle changes and held until the access is answered; the core uses them only with core_access, which follows the request synchronizer"

# Read data back to the ring
[[crossing]]
scheme = "qualified"
from = ["u_crossing.access_read_data"]
to = ["u_ring_node.response_data"]
reason = "loaded with core_access and held until the next request; the ring node takes it only on access_done, which follows the acknowledge synchronizer"

# SRAM power at the specification's estimates, and the top's via stacks
# BEGIN lane power sources, written by scripts/lane_ir_sources.py
# The top's M8 straps cross every lane at the same heights (mesh pitch 26.88 um,
# 9 to a lane pitch), with a via stack to every lane M5 pin of the same net.
# The lane is fed only at those points.
[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0 }
sources.VDD = [
    ["M5", 2.988, 19.180], ["M5", 5.676, 19.180], ["M5", 8.364, 19.180], ["M5", 11.052, 19.180], ["M5", 13.740, 19.180], ["M5", 16.428, 19.180], ["M5", 19.116, 19.180], ["M5", 21.264, 19.180], ["M5", 22.608, 19.180], ["M5", 23.952, 19.180], ["M5", 25.296, 19.180], ["M5", 26.640, 19.180], ["M5", 27.984, 19.180], ["M5", 29.328, 19.180], ["M5", 30.672, 19.180], ["M5", 32.016, 19.180], ["M5", 33.360, 19.180], ["M5", 34.704, 19.180], ["M5", 36.048, 19.180], ["M5", 37.932, 19.180], ["M5", 40.620, 19.180], ["M5", 43.308, 19.180], ["M5", 45.996, 19.180], ["M5", 48.684, 19.180], ["M5", 51.372, 19.180], ["M5", 54.060, 19.180], ["M5", 56.748, 19.180], ["M5", 58.512, 19.180], ["M5", 59.856, 19.180], ["M5", 61.200, 19.180], ["M5", 62.544, 19.180], ["M5", 63.888, 19.180], ["M5", 65.232, 19.180], ["M5", 66.576, 19.180], ["M5", 67.920, 19.180], ["M5", 69.264, 19.180], ["M5", 70.608, 19.180], ["M5", 71.952, 19.180], ["M5", 73.296, 19.180], ["M5", 75.564, 19.180], ["M5", 78.252, 19.180], ["M5", 80.940, 19.180], ["M5", 83.628, 19.180], ["M5", 86.316, 19.180], ["M5", 89.004, 19.180], ["M5", 91.692, 19.180], ["M5", 94.380, 19.180], ["M5", 97.068, 19.180], ["M5", 99.756, 19.180], ["M5", 102.444, 19.180], ["M5", 105.132, 19.180], ["M5", 107.820, 19.180], ["M5", 110.508, 19.180], ["M5", 113.196, 19.180], ["M5", 115.884, 19.180], ["M5", 118.572, 19.180], ["M5", 122.928, 19.180], ["M5", 124.272, 19.180], ["M5", 125.616, 19.180], ["M5", 126.960, 19.180], ["M5", 128.304, 19.180], ["M5", 129.648, 19.180], ["M5", 130.992, 19.180], ["M5", 132.336, 19.180], ["M5", 133.680, 19.180], ["M5", 135.024, 19.180], ["M5", 136.368, 19.180], ["M5", 137.712, 19.180], ["M5", 139.056, 19.180], ["M5", 140.400, 19.180], ["M5", 141.744, 19.180], ["M5", 143.088, 19.180], ["M5", 144.432, 19.180], ["M5", 145.776, 19.180], ["M5", 147.120, 19.180], ["M5", 148.464, 19.180], ["M5", 149.808, 19.180], ["M5", 151.152, 19.180], ["M5", 152.496, 19.180], ["M5", 153.840, 19.180],
    ["M5", 2.988, 46.060], ["M5", 5.676, 46.060], ["M5", 8.364, 46.060], ["M5", 11.052, 46.060], ["M5", 13.740, 46.060], ["M5", 16.428, 46.060], ["M5", 19.116, 46.060], ["M5", 21.264, 46.060], ["M5", 22.608, 46.060], ["M5", 23.952, 46.060], ["M5", 25.296, 46.060], ["M5", 26.640, 46.060], ["M5", 27.984, 46.060], ["M5", 29.328, 46.060], ["M5", 30.672, 46.060], ["M5", 32.016, 46.060], ["M5", 33.360, 46.060], ["M5", 34.704, 46.060], ["M5", 36.048, 46.060], ["M5", 37.932, 46.060], ["M5", 40.620, 46.060], ["M5", 43.308, 46.060], ["M5", 45.996, 46.060], ["M5", 48.684, 46.060], ["M5", 51.372, 46.060], ["M5", 54.060, 46.060], ["M5", 56.748, 46.060], ["M5", 58.512, 46.060], ["M5", 59.856, 46.060], ["M5", 61.200, 46.060], ["M5", 62.544, 46.060], ["M5", 63.888, 46.060], ["M5", 65.232, 46.060], ["M5", 66.576, 46.060], ["M5", 67.920, 46.060], ["M5", 69.264, 46.060], ["M5", 70.608, 46.060], ["M5", 71.952, 46.060], ["M5", 73.296, 46.060], ["M5", 75.564, 46.060], ["M5", 78.252, 46.060], ["M5", 80.940, 46.060], ["M5", 83.628, 46.060], ["M5", 86.316, 46.060], ["M5", 89.004, 46.060], ["M5", 91.692, 46.060], ["M5", 94.380, 46.060], ["M5", 97.068, 46.060], ["M5", 99.756, 46.060], ["M5", 102.444, 46.060], ["M5", 105.132, 46.060], ["M5", 107.820, 46.060], ["M5", 110.508, 46.060], ["M5", 113.196, 46.060], ["M5", 115.884, 46.060], ["M5", 118.572, 46.060], ["M5", 122.928, 46.060], ["M5", 124.272, 46.060], ["M5", 125.616, 46.060], ["M5", 126.960, 46.060], ["M5", 128.304, 46.060], ["M5", 129.648, 46.060], ["M5", 130.992, 46.060], ["M5", 132.336, 46.060], ["M5", 133.680, 46.060], ["M5", 135.024, 46.060], ["M5", 136.368, 46.060], ["M5", 137.712, 46.060], ["M5", 139.056, 46.060], ["M5", 140.400, 46.060], ["M5", 141.744, 46.060], ["M5", 143.088, 46.060], ["M5", 144.432, 46.060], ["M5", 145.776, 46.060], ["M5", 147.120, 46.060], ["M5", 148.464, 46.060], ["M5", 149.808, 46.060], ["M5", 151.152, 46.060], ["M5", 152.496, 46.060], ["M5", 153.840, 46.060],
    ["M5", 2.988, 72.940], ["M5", 5.676, 72.940], ["M5", 8.364, 72.940], ["M5", 11.052, 72.940], ["M5", 13.740, 72.940], ["M5", 16.428, 72.940], ["M5", 19.116, 72.940], ["M5", 21.264, 72.940], ["M5", 22.608, 72.940], ["M5", 23.952, 72.940], ["M5", 25.296, 72.940], ["M5", 26.640, 72.940], ["M5", 27.984, 72.940], ["M5", 29.328, 72.940], ["M5", 30.672, 72.940], ["M5", 32.016, 72.940], ["M5", 33.360, 72.940], ["M5", 34.704, 72.940], ["M5", 36.048, 72.940], ["M5", 37.932, 72.940], ["M5", 40.620, 72.940], ["M5", 43.308, 72.940], ["M5", 45.996, 72.940], ["M5", 48.684, 72.940], ["M5", 51.372, 72.940], ["M5", 54.060, 72.940], ["M5", 56.748, 72.940], ["M5", 58.512, 72.940], ["M5", 59.856, 72.940], ["M5", 61.200, 72.940], ["M5", 62.544, 72.940], ["M5", 63.888, 72.940], ["M5", 65.232, 72.940], ["M5", 66.576, 72.940], ["M5", 67.920, 72.940], ["M5", 69.264, 72.940], ["M5", 70.608, 72.940], ["M5", 71.952, 72.940], ["M5", 73.296, 72.940], ["M5", 75.564, 72.940], ["M5", 78.252, 72.940], ["M5", 80.940, 72.940], ["M5", 83.628, 72.940], ["M5", 86.316, 72.940], ["M5", 89.004, 72.940], ["M5", 91.692, 72.940], ["M5", 94.380, 72.940], ["M5", 97.068, 72.940], ["M5", 99.756, 72.940], ["M5", 102.444, 72.940], ["M5", 105.132, 72.940], ["M5", 107.820, 72.940], ["M5", 110.508, 72.940], ["M5", 113.196, 72.940], ["M5", 115.884, 72.940], ["M5", 118.572, 72.940], ["M5", 122.928, 72.940], ["M5", 124.272, 72.940], ["M5", 125.616, 72.940], ["M5", 126.960, 72.940], ["M5", 128.304, 72.940], ["M5", 129.648, 72.940], ["M5", 130.992, 72.940], ["M5", 132.336, 72.940], ["M5", 133.680, 72.940], ["M5", 135.024, 72.940], ["M5", 136.368, 72.940], ["M5", 137.712, 72.940], ["M5", 139.056, 72.940], ["M5", 140.400, 72.940], ["M5", 141.744, 72.940], ["M5", 143.088, 72.940], ["M5", 144.432, 72.940], ["M5", 145.776, 72.940], ["M5", 147.120, 72.940], ["M5", 148.464, 72.940], ["M5", 149.808, 72.940], ["M5", 151.152, 72.940], ["M5", 152.496, 72.940], ["M5", 153.840, 72.940],
    ["M5", 2.988, 99.820], ["M5", 5.676, 99.820], ["M5", 8.364, 99.820], ["M5", 11.052, 99.820], ["M5", 13.740, 99.820], ["M5", 16.428, 99.820], ["M5", 19.116, 99.820], ["M5", 21.264, 99.820], ["M5", 22.608, 99.820], ["M5", 23.952, 99.820], ["M5", 25.296, 99.820], ["M5", 26.640, 99.820], ["M5", 27.984, 99.820], ["M5", 29.328, 99.820], ["M5", 30.672, 99.820], ["M5", 32.016, 99.820], ["M5", 33.360, 99.820], ["M5", 34.704, 99.820], ["M5", 36.048, 99.820], ["M5", 37.932, 99.820], ["M5", 40.620, 99.820], ["M5", 43.308, 99.820], ["M5", 45.996, 99.820], ["M5", 48.684, 99.820], ["M5", 51.372, 99.820], ["M5", 54.060, 99.820], ["M5", 56.748, 99.820], ["M5", 58.512, 99.820], ["M5", 59.856, 99.820], ["M5", 61.200, 99.820], ["M5", 62.544, 99.820], ["M5", 63.888, 99.820], ["M5", 65.232, 99.820], ["M5", 66.576, 99.820], ["M5", 67.920, 99.820], ["M5", 69.264, 99.820], ["M5", 70.608, 99.820], ["M5", 71.952, 99.820], ["M5", 73.296, 99.820], ["M5", 75.564, 99.820], ["M5", 78.252, 99.820], ["M5", 80.940, 99.820], ["M5", 83.628, 99.820], ["M5", 86.316, 99.820], ["M5", 89.004, 99.820], ["M5", 91.692, 99.820], ["M5", 94.380, 99.820], ["M5", 97.068, 99.820], ["M5", 99.756, 99.820], ["M5", 102.444, 99.820], ["M5", 105.132, 99.820], ["M5", 107.820, 99.820], ["M5", 110.508, 99.820], ["M5", 113.196, 99.820], ["M5", 115.884, 99.820], ["M5", 118.572, 99.820], ["M5", 122.928, 99.820], ["M5", 124.272, 99.820], ["M5", 125.616, 99.820], ["M5", 126.960, 99.820], ["M5", 128.304, 99.820], ["M5", 129.648, 99.820], ["M5", 130.992, 99.820], ["M5", 132.336, 99.820], ["M5", 133.680, 99.820], ["M5", 135.024, 99.820], ["M5", 136.368, 99.820], ["M5", 137.712, 99.820], ["M5", 139.056, 99.820], ["M5", 140.400, 99.820], ["M5", 141.744, 99.820], ["M5", 143.088, 99.820], ["M5", 144.432, 99.820], ["M5", 145.776, 99.820], ["M5", 147.120, 99.820], ["M5", 148.464, 99.820], ["M5", 149.808, 99.820], ["M5", 151.152, 99.820], ["M5", 152.496, 99.820], ["M5", 153.840, 99.820],
    ["M5", 2.988, 126.700], ["M5", 5.676, 126.700], ["M5", 8.364, 126.700], ["M5", 11.052, 126.700], ["M5", 13.740, 126.700], ["M5", 16.428, 126.700], ["M5", 19.116, 126.700], ["M5", 21.264, 126.700], ["M5", 22.608, 126.700], ["M5", 23.952, 126.700], ["M5", 25.296, 126.700], ["M5", 26.640, 126.700], ["M5", 27.984, 126.700], ["M5", 29.328, 126.700], ["M5", 30.672, 126.700], ["M5", 32.016, 126.700], ["M5", 33.360, 126.700], ["M5", 34.704, 126.700], ["M5", 36.048, 126.700], ["M5", 37.932, 126.700], ["M5", 40.620, 126.700], ["M5", 43.308, 126.700], ["M5", 45.996, 126.700], ["M5", 48.684, 126.700], ["M5", 51.372, 126.700], ["M5", 54.060, 126.700], ["M5", 56.748, 126.700], ["M5", 58.512, 126.700], ["M5", 59.856, 126.700], ["M5", 61.200, 126.700], ["M5", 62.544, 126.700], ["M5", 63.888, 126.700], ["M5", 65.232, 126.700], ["M5", 66.576, 126.700], ["M5", 67.920, 126.700], ["M5", 69.264, 126.700], ["M5", 70.608, 126.700], ["M5", 71.952, 126.700], ["M5", 73.296, 126.700], ["M5", 75.564, 126.700], ["M5", 78.252, 126.700], ["M5", 80.940, 126.700], ["M5", 83.628, 126.700], ["M5", 86.316, 126.700], ["M5", 89.004, 126.700], ["M5", 91.692, 126.700], ["M5", 94.380, 126.700], ["M5", 97.068, 126.700], ["M5", 99.756, 126.700], ["M5", 102.444, 126.700], ["M5", 105.132, 126.700], ["M5", 107.820, 126.700], ["M5", 110.508, 126.700], ["M5", 113.196, 126.700], ["M5", 115.884, 126.700], ["M5", 118.572, 126.700], ["M5", 122.928, 126.700], ["M5", 124.272, 126.700], ["M5", 125.616, 126.700], ["M5", 126.960, 126.700], ["M5", 128.304, 126.700], ["M5", 129.648, 126.700], ["M5", 130.992, 126.700], ["M5", 132.336, 126.700], ["M5", 133.680, 126.700], ["M5", 135.024, 126.700], ["M5", 136.368, 126.700], ["M5", 137.712, 126.700], ["M5", 139.056, 126.700], ["M5", 140.400, 126.700], ["M5", 141.744, 126.700], ["M5", 143.088, 126.700], ["M5", 144.432, 126.700], ["M5", 145.776, 126.700], ["M5", 147.120, 126.700], ["M5", 148.464, 126.700], ["M5", 149.808, 126.700], ["M5", 151.152, 126.700], ["M5", 152.496, 126.700], ["M5", 153.840, 126.700],
    ["M5", 2.988, 153.580], ["M5", 5.676, 153.580], ["M5", 8.364, 153.580], ["M5", 11.052, 153.580], ["M5", 13.740, 153.580], ["M5", 16.428, 153.580], ["M5", 19.116, 153.580], ["M5", 21.264, 153.580], ["M5", 22.608, 153.580], ["M5", 23.952, 153.580], ["M5", 25.296, 153.580], ["M5", 26.640, 153.580], ["M5", 27.984, 153.580], ["M5", 29.328, 153.580], ["M5", 30.672, 153.580], ["M5", 32.016, 153.580], ["M5", 33.360, 153.580], ["M5", 34.704, 153.580], ["M5", 36.048, 153.580], ["M5", 37.932, 153.580], ["M5", 40.620, 153.580], ["M5", 43.308, 153.580], ["M5", 45.996, 153.580], ["M5", 48.684, 153.580], ["M5", 51.372, 153.580], ["M5", 54.060, 153.580], ["M5", 56.748, 153.580], ["M5", 58.512, 153.580], ["M5", 59.856, 153.580], ["M5", 61.200, 153.580], ["M5", 62.544, 153.580], ["M5", 63.888, 153.580], ["M5", 65.232, 153.580], ["M5", 66.576, 153.580], ["M5", 67.920, 153.580], ["M5", 69.264, 153.580], ["M5", 70.608, 153.580], ["M5", 71.952, 153.580], ["M5", 73.296, 153.580], ["M5", 75.564, 153.580], ["M5", 78.252, 153.580], ["M5", 80.940, 153.580], ["M5", 83.628, 153.580], ["M5", 86.316, 153.580], ["M5", 89.004, 153.580], ["M5", 91.692, 153.580], ["M5", 94.380, 153.580], ["M5", 97.068, 153.580], ["M5", 99.756, 153.580], ["M5", 102.444, 153.580], ["M5", 105.132, 153.580], ["M5", 107.820, 153.580], ["M5", 110.508, 153.580], ["M5", 113.196, 153.580], ["M5", 115.884, 153.580], ["M5", 118.572, 153.580], ["M5", 122.928, 153.580], ["M5", 124.272, 153.580], ["M5", 125.616, 153.580], ["M5", 126.960, 153.580], ["M5", 128.304, 153.580], ["M5", 129.648, 153.580], ["M5", 130.992, 153.580], ["M5", 132.336, 153.580], ["M5", 133.680, 153.580], ["M5", 135.024, 153.580], ["M5", 136.368, 153.580], ["M5", 137.712, 153.580], ["M5", 139.056, 153.580], ["M5", 140.400, 153.580], ["M5", 141.744, 153.580], ["M5", 143.088, 153.580], ["M5", 144.432, 153.580], ["M5", 145.776, 153.580], ["M5", 147.120, 153.580], ["M5", 148.464, 153.580], ["M5", 149.808, 153.580], ["M5", 151.152, 153.580], ["M5", 152.496, 153.580], ["M5", 153.840, 153.580],
    ["M5", 2.988, 180.460], ["M5", 5.676, 180.460], ["M5", 8.364, 180.460], ["M5", 11.052, 180.460], ["M5", 13.740, 180.460], ["M5", 16.428, 180.460], ["M5", 19.116, 180.460], ["M5", 21.264, 180.460], ["M5", 22.608, 180.460], ["M5", 23.952, 180.460], ["M5", 25.296, 180.460], ["M5", 26.640, 180.460], ["M5", 27.984, 180.460], ["M5", 29.328, 180.460], ["M5", 30.672, 180.460], ["M5", 32.016, 180.460], ["M5", 33.360, 180.460], ["M5", 34.704, 180.460], ["M5", 36.048, 180.460], ["M5", 37.932, 180.460], ["M5", 40.620, 180.460], ["M5", 43.308, 180.460], ["M5", 45.996, 180.460], ["M5", 48.684, 180.460], ["M5", 51.372, 180.460], ["M5", 54.060, 180.460], ["M5", 56.748, 180.460], ["M5", 58.512, 180.460], ["M5", 59.856, 180.460], ["M5", 61.200, 180.460], ["M5", 62.544, 180.460], ["M5", 63.888, 180.460], ["M5", 65.232, 180.460], ["M5", 66.576, 180.460], ["M5", 67.920, 180.460], ["M5", 69.264, 180.460], ["M5", 70.608, 180.460], ["M5", 71.952, 180.460], ["M5", 73.296, 180.460], ["M5", 75.564, 180.460], ["M5", 78.252, 180.460], ["M5", 80.940, 180.460], ["M5", 83.628, 180.460], ["M5", 86.316, 180.460], ["M5", 89.004, 180.460], ["M5", 91.692, 180.460], ["M5", 94.380, 180.460], ["M5", 97.068, 180.460], ["M5", 99.756, 180.460], ["M5", 102.444, 180.460], ["M5", 105.132, 180.460], ["M5", 107.820, 180.460], ["M5", 110.508, 180.460], ["M5", 113.196, 180.460], ["M5", 115.884, 180.460], ["M5", 118.572, 180.460], ["M5", 122.928, 180.460], ["M5", 124.272, 180.460], ["M5", 125.616, 180.460], ["M5", 126.960, 180.460], ["M5", 128.304, 180.460], ["M5", 129.648, 180.460], ["M5", 130.992, 180.460], ["M5", 132.336, 180.460], ["M5", 133.680, 180.460], ["M5", 135.024, 180.460], ["M5", 136.368, 180.460], ["M5", 137.712, 180.460], ["M5", 139.056, 180.460], ["M5", 140.400, 180.460], ["M5", 141.744, 180.460], ["M5", 143.088, 180.460], ["M5", 144.432, 180.460], ["M5", 145.776, 180.460], ["M5", 147.120, 180.460], ["M5", 148.464, 180.460], ["M5", 149.808, 180.460], ["M5", 151.152, 180.460], ["M5", 152.496, 180.460], ["M5", 153.840, 180.460],
    ["M5", 2.988, 207.340], ["M5", 5.676, 207.340], ["M5", 8.364, 207.340], ["M5", 11.052, 207.340], ["M5", 13.740, 207.340], ["M5", 16.428, 207.340], ["M5", 19.116, 207.340], ["M5", 21.264, 207.340], ["M5", 22.608, 207.340], ["M5", 23.952, 207.340], ["M5", 25.296, 207.340], ["M5", 26.640, 207.340], ["M5", 27.984, 207.340], ["M5", 29.328, 207.340], ["M5", 30.672, 207.340], ["M5", 32.016, 207.340], ["M5", 33.360, 207.340], ["M5", 34.704, 207.340], ["M5", 36.048, 207.340], ["M5", 37.932, 207.340], ["M5", 40.620, 207.340], ["M5", 43.308, 207.340], ["M5", 45.996, 207.340], ["M5", 48.684, 207.340], ["M5", 51.372, 207.340], ["M5", 54.060, 207.340], ["M5", 56.748, 207.340], ["M5", 58.512, 207.340], ["M5", 59.856, 207.340], ["M5", 61.200, 207.340], ["M5", 62.544, 207.340], ["M5", 63.888, 207.340], ["M5", 65.232, 207.340], ["M5", 66.576, 207.340], ["M5", 67.920, 207.340], ["M5", 69.264, 207.340], ["M5", 70.608, 207.340], ["M5", 71.952, 207.340], ["M5", 73.296, 207.340], ["M5", 75.564, 207.340], ["M5", 78.252, 207.340], ["M5", 80.940, 207.340], ["M5", 83.628, 207.340], ["M5", 86.316, 207.340], ["M5", 89.004, 207.340], ["M5", 91.692, 207.340], ["M5", 94.380, 207.340], ["M5", 97.068, 207.340], ["M5", 99.756, 207.340], ["M5", 102.444, 207.340], ["M5", 105.132, 207.340], ["M5", 107.820, 207.340], ["M5", 110.508, 207.340], ["M5", 113.196, 207.340], ["M5", 115.884, 207.340], ["M5", 118.572, 207.340], ["M5", 122.928, 207.340], ["M5", 124.272, 207.340], ["M5", 125.616, 207.340], ["M5", 126.960, 207.340], ["M5", 128.304, 207.340], ["M5", 129.648, 207.340], ["M5", 130.992, 207.340], ["M5", 132.336, 207.340], ["M5", 133.680, 207.340], ["M5", 135.024, 207.340], ["M5", 136.368, 207.340], ["M5", 137.712, 207.340], ["M5", 139.056, 207.340], ["M5", 140.400, 207.340], ["M5", 141.744, 207.340], ["M5", 143.088, 207.340], ["M5", 144.432, 207.340], ["M5", 145.776, 207.340], ["M5", 147.120, 207.340], ["M5", 148.464, 207.340], ["M5", 149.808, 207.340], ["M5", 151.152, 207.340], ["M5", 152.496, 207.340], ["M5", 153.840, 207.340],
]
sources.VSS = [
    ["M5", 2.700, 5.740], ["M5", 5.388, 5.740], ["M5", 8.076, 5.740], ["M5", 10.764, 5.740], ["M5", 13.452, 5.740], ["M5", 16.140, 5.740], ["M5", 18.828, 5.740], ["M5", 20.592, 5.740], ["M5", 21.936, 5.740], ["M5", 23.280, 5.740], ["M5", 24.624, 5.740], ["M5", 25.968, 5.740], ["M5", 27.312, 5.740], ["M5", 28.656, 5.740], ["M5", 30.000, 5.740], ["M5", 31.344, 5.740], ["M5", 32.688, 5.740], ["M5", 34.032, 5.740], ["M5", 35.376, 5.740], ["M5", 37.644, 5.740], ["M5", 40.332, 5.740], ["M5", 43.020, 5.740], ["M5", 45.708, 5.740], ["M5", 48.396, 5.740], ["M5", 51.084, 5.740], ["M5", 53.772, 5.740], ["M5", 56.460, 5.740], ["M5", 57.840, 5.740], ["M5", 59.184, 5.740], ["M5", 60.528, 5.740], ["M5", 61.872, 5.740], ["M5", 63.216, 5.740], ["M5", 64.560, 5.740], ["M5", 65.904, 5.740], ["M5", 67.248, 5.740], ["M5", 68.592, 5.740], ["M5", 69.936, 5.740], ["M5", 71.280, 5.740], ["M5", 72.624, 5.740], ["M5", 75.276, 5.740], ["M5", 77.964, 5.740], ["M5", 80.652, 5.740], ["M5", 83.340, 5.740], ["M5", 86.028, 5.740], ["M5", 88.716, 5.740], ["M5", 91.404, 5.740], ["M5", 94.092, 5.740], ["M5", 96.780, 5.740], ["M5", 99.468, 5.740], ["M5", 102.156, 5.740], ["M5", 104.844, 5.740], ["M5", 107.532, 5.740], ["M5", 110.220, 5.740], ["M5", 112.908, 5.740], ["M5", 115.596, 5.740], ["M5", 118.284, 5.740], ["M5", 122.256, 5.740], ["M5", 123.600, 5.740], ["M5", 124.944, 5.740], ["M5", 126.288, 5.740], ["M5", 127.632, 5.740], ["M5", 128.976, 5.740], ["M5", 130.320, 5.740], ["M5", 131.664, 5.740], ["M5", 133.008, 5.740], ["M5", 134.352, 5.740], ["M5", 135.696, 5.740], ["M5", 137.040, 5.740], ["M5", 138.384, 5.740], ["M5", 139.728, 5.740], ["M5", 141.072, 5.740], ["M5", 142.416, 5.740], ["M5", 143.760, 5.740], ["M5", 145.104, 5.740], ["M5", 146.448, 5.740], ["M5", 147.792, 5.740], ["M5", 149.136, 5.740], ["M5", 150.480, 5.740], ["M5", 151.824, 5.740], ["M5", 153.168, 5.740],
    ["M5", 2.700, 32.620], ["M5", 5.388, 32.620], ["M5", 8.076, 32.620], ["M5", 10.764, 32.620], ["M5", 13.452, 32.620], ["M5", 16.140, 32.620], ["M5", 18.828, 32.620], ["M5", 20.592, 32.620], ["M5", 21.936, 32.620], ["M5", 23.280, 32.620], ["M5", 24.624, 32.620], ["M5", 25.968, 32.620], ["M5", 27.312, 32.620], ["M5", 28.656, 32.620], ["M5", 30.000, 32.620], ["M5", 31.344, 32.620], ["M5", 32.688, 32.620], ["M5", 34.032, 32.620], ["M5", 35.376, 32.620], ["M5", 37.644, 32.620], ["M5", 40.332, 32.620], ["M5", 43.020, 32.620], ["M5", 45.708, 32.620], ["M5", 48.396, 32.620], ["M5", 51.084, 32.620], ["M5", 53.772, 32.620], ["M5", 56.460, 32.620], ["M5", 57.840, 32.620], ["M5", 59.184, 32.620], ["M5", 60.528, 32.620], ["M5", 61.872, 32.620], ["M5", 63.216, 32.620], ["M5", 64.560, 32.620], ["M5", 65.904, 32.620], ["M5", 67.248, 32.620], ["M5", 68.592, 32.620], ["M5", 69.936, 32.620], ["M5", 71.280, 32.620], ["M5", 72.624, 32.620], ["M5", 75.276, 32.620], ["M5", 77.964, 32.620], ["M5", 80.652, 32.620], ["M5", 83.340, 32.620], ["M5", 86.028, 32.620], ["M5", 88.716, 32.620], ["M5", 91.404, 32.620], ["M5", 94.092, 32.620], ["M5", 96.780, 32.620], ["M5", 99.468, 32.620], ["M5", 102.156, 32.620], ["M5", 104.844, 32.620], ["M5", 107.532, 32.620], ["M5", 110.220, 32.620], ["M5", 112.908, 32.620], ["M5", 115.596, 32.620], ["M5", 118.284, 32.620], ["M5", 122.256, 32.620], ["M5", 123.600, 32.620], ["M5", 124.944, 32.620], ["M5", 126.288, 32.620], ["M5", 127.632, 32.620], ["M5", 128.976, 32.620], ["M5", 130.320, 32.620], ["M5", 131.664, 32.620], ["M5", 133.008, 32.620], ["M5", 134.352, 32.620], ["M5", 135.696, 32.620], ["M5", 137.040, 32.620], ["M5", 138.384, 32.620], ["M5", 139.728, 32.620], ["M5", 141.072, 32.620], ["M5", 142.416, 32.620], ["M5", 143.760, 32.620], ["M5", 145.104, 32.620], ["M5", 146.448, 32.620], ["M5", 147.792, 32.620], ["M5", 149.136, 32.620], ["M5", 150.480, 32.620], ["M5", 151.824, 32.620], ["M5", 153.168, 32.620],
    ["M5", 2.700, 59.500], ["M5", 5.388, 59.500], ["M5", 8.076, 59.500], ["M5", 10.764, 59.500], ["M5", 13.452, 59.500], ["M5", 16.140, 59.500], ["M5", 18.828, 59.500], ["M5", 20.592, 59.500], ["M5", 21.936, 59.500], ["M5", 23.280, 59.500], ["M5", 24.624, 59.500], ["M5", 25.968, 59.500], ["M5", 27.312, 59.500], ["M5", 28.656, 59.500], ["M5", 30.000, 59.500], ["M5", 31.344, 59.500], ["M5", 32.688, 59.500], ["M5", 34.032, 59.500], ["M5", 35.376, 59.500], ["M5", 37.644, 59.500], ["M5", 40.332, 59.500], ["M5", 43.020, 59.500], ["M5", 45.708, 59.500], ["M5", 48.396, 59.500], ["M5", 51.084, 59.500], ["M5", 53.772, 59.500], ["M5", 56.460, 59.500], ["M5", 57.840, 59.500], ["M5", 59.184, 59.500], ["M5", 60.528, 59.500], ["M5", 61.872, 59.500], ["M5", 63.216, 59.500], ["M5", 64.560, 59.500], ["M5", 65.904, 59.500], ["M5", 67.248, 59.500], ["M5", 68.592, 59.500], ["M5", 69.936, 59.500], ["M5", 71.280, 59.500], ["M5", 72.624, 59.500], ["M5", 75.276, 59.500], ["M5", 77.964, 59.500], ["M5", 80.652, 59.500], ["M5", 83.340, 59.500], ["M5", 86.028, 59.500], ["M5", 88.716, 59.500], ["M5", 91.404, 59.500], ["M5", 94.092, 59.500], ["M5", 96.780, 59.500], ["M5", 99.468, 59.500], ["M5", 102.156, 59.500], ["M5", 104.844, 59.500], ["M5", 107.532, 59.500], ["M5", 110.220, 59.500], ["M5", 112.908, 59.500], ["M5", 115.596, 59.500], ["M5", 118.284, 59.500], ["M5", 122.256, 59.500], ["M5", 123.600, 59.500], ["M5", 124.944, 59.500], ["M5", 126.288, 59.500], ["M5", 127.632, 59.500], ["M5", 128.976, 59.500], ["M5", 130.320, 59.500], ["M5", 131.664, 59.500], ["M5", 133.008, 59.500], ["M5", 134.352, 59.500], ["M5", 135.696, 59.500], ["M5", 137.040, 59.500], ["M5", 138.384, 59.500], ["M5", 139.728, 59.500], ["M5", 141.072, 59.500], ["M5", 142.416, 59.500], ["M5", 143.760, 59.500], ["M5", 145.104, 59.500], ["M5", 146.448, 59.500], ["M5", 147.792, 59.500], ["M5", 149.136, 59.500], ["M5", 150.480, 59.500], ["M5", 151.824, 59.500], ["M5", 153.168, 59.500],
    ["M5", 2.700, 86.380], ["M5", 5.388, 86.380], ["M5", 8.076, 86.380], ["M5", 10.764, 86.380], ["M5", 13.452, 86.380], ["M5", 16.140, 86.380], ["M5", 18.828, 86.380], ["M5", 20.592, 86.380], ["M5", 21.936, 86.380], ["M5", 23.280, 86.380], ["M5", 24.624, 86.380], ["M5", 25.968, 86.380], ["M5", 27.312, 86.380], ["M5", 28.656, 86.380], ["M5", 30.000, 86.380], ["M5", 31.344, 86.380], ["M5", 32.688, 86.380], ["M5", 34.032, 86.380], ["M5", 35.376, 86.380], ["M5", 37.644, 86.380], ["M5", 40.332, 86.380], ["M5", 43.020, 86.380], ["M5", 45.708, 86.380], ["M5", 48.396, 86.380], ["M5", 51.084, 86.380], ["M5", 53.772, 86.380], ["M5", 56.460, 86.380], ["M5", 57.840, 86.380], ["M5", 59.184, 86.380], ["M5", 60.528, 86.380], ["M5", 61.872, 86.380], ["M5", 63.216, 86.380], ["M5", 64.560, 86.380], ["M5", 65.904, 86.380], ["M5", 67.248, 86.380], ["M5", 68.592, 86.380], ["M5", 69.936, 86.380], ["M5", 71.280, 86.380], ["M5", 72.624, 86.380], ["M5", 75.276, 86.380], ["M5", 77.964, 86.380], ["M5", 80.652, 86.380], ["M5", 83.340, 86.380], ["M5", 86.028, 86.380], ["M5", 88.716, 86.380], ["M5", 91.404, 86.380], ["M5", 94.092, 86.380], ["M5", 96.780, 86.380], ["M5", 99.468, 86.380], ["M5", 102.156, 86.380], ["M5", 104.844, 86.380], ["M5", 107.532, 86.380], ["M5", 110.220, 86.380], ["M5", 112.908, 86.380], ["M5", 115.596, 86.380], ["M5", 118.284, 86.380], ["M5", 122.256, 86.380], ["M5", 123.600, 86.380], ["M5", 124.944, 86.380], ["M5", 126.288, 86.380], ["M5", 127.632, 86.380], ["M5", 128.976, 86.380], ["M5", 130.320, 86.380], ["M5", 131.664, 86.380], ["M5", 133.008, 86.380], ["M5", 134.352, 86.380], ["M5", 135.696, 86.380], ["M5", 137.040, 86.380], ["M5", 138.384, 86.380], ["M5", 139.728, 86.380], ["M5", 141.072, 86.380], ["M5", 142.416, 86.380], ["M5", 143.760, 86.380], ["M5", 145.104, 86.380], ["M5", 146.448, 86.380], ["M5", 147.792, 86.380], ["M5", 149.136, 86.380], ["M5", 150.480, 86.380], ["M5", 151.824, 86.380], ["M5", 153.168, 86.380],
    ["M5", 2.700, 113.260], ["M5", 5.388, 113.260], ["M5", 8.076, 113.260], ["M5", 10.764, 113.260], ["M5", 13.452, 113.260], ["M5", 16.140, 113.260], ["M5", 18.828, 113.260], ["M5", 20.592, 113.260], ["M5", 21.936, 113.260], ["M5", 23.280, 113.260], ["M5", 24.624, 113.260], ["M5", 25.968, 113.260], ["M5", 27.312, 113.260], ["M5", 28.656, 113.260], ["M5", 30.000, 113.260], ["M5", 31.344, 113.260], ["M5", 32.688, 113.260], ["M5", 34.032, 113.260], ["M5", 35.376, 113.260], ["M5", 37.644, 113.260], ["M5", 40.332, 113.260], ["M5", 43.020, 113.260], ["M5", 45.708, 113.260], ["M5", 48.396, 113.260], ["M5", 51.084, 113.260], ["M5", 53.772, 113.260], ["M5", 56.460, 113.260], ["M5", 57.840, 113.260], ["M5", 59.184, 113.260], ["M5", 60.528, 113.260], ["M5", 61.872, 113.260], ["M5", 63.216, 113.260], ["M5", 64.560, 113.260], ["M5", 65.904, 113.260], ["M5", 67.248, 113.260], ["M5", 68.592, 113.260], ["M5", 69.936, 113.260], ["M5", 71.280, 113.260], ["M5", 72.624, 113.260], ["M5", 75.276, 113.260], ["M5", 77.964, 113.260], ["M5", 80.652, 113.260], ["M5", 83.340, 113.260], ["M5", 86.028, 113.260], ["M5", 88.716, 113.260], ["M5", 91.404, 113.260], ["M5", 94.092, 113.260], ["M5", 96.780, 113.260], ["M5", 99.468, 113.260], ["M5", 102.156, 113.260], ["M5", 104.844, 113.260], ["M5", 107.532, 113.260], ["M5", 110.220, 113.260], ["M5", 112.908, 113.260], ["M5", 115.596, 113.260], ["M5", 118.284, 113.260], ["M5", 122.256, 113.260], ["M5", 123.600, 113.260], ["M5", 124.944, 113.260], ["M5", 126.288, 113.260], ["M5", 127.632, 113.260], ["M5", 128.976, 113.260], ["M5", 130.320, 113.260], ["M5", 131.664, 113.260], ["M5", 133.008, 113.260], ["M5", 134.352, 113.260], ["M5", 135.696, 113.260], ["M5", 137.040, 113.260], ["M5", 138.384, 113.260], ["M5", 139.728, 113.260], ["M5", 141.072, 113.260], ["M5", 142.416, 113.260], ["M5", 143.760, 113.260], ["M5", 145.104, 113.260], ["M5", 146.448, 113.260], ["M5", 147.792, 113.260], ["M5", 149.136, 113.260], ["M5", 150.480, 113.260], ["M5", 151.824, 113.260], ["M5", 153.168, 113.260],
    ["M5", 2.700, 140.140], ["M5", 5.388, 140.140], ["M5", 8.076, 140.140], ["M5", 10.764, 140.140], ["M5", 13.452, 140.140], ["M5", 16.140, 140.140], ["M5", 18.828, 140.140], ["M5", 20.592, 140.140], ["M5", 21.936, 140.140], ["M5", 23.280, 140.140], ["M5", 24.624, 140.140], ["M5", 25.968, 140.140], ["M5", 27.312, 140.140], ["M5", 28.656, 140.140], ["M5", 30.000, 140.140], ["M5", 31.344, 140.140], ["M5", 32.688, 140.140], ["M5", 34.032, 140.140], ["M5", 35.376, 140.140], ["M5", 37.644, 140.140], ["M5", 40.332, 140.140], ["M5", 43.020, 140.140], ["M5", 45.708, 140.140], ["M5", 48.396, 140.140], ["M5", 51.084, 140.140], ["M5", 53.772, 140.140], ["M5", 56.460, 140.140], ["M5", 57.840, 140.140], ["M5", 59.184, 140.140], ["M5", 60.528, 140.140], ["M5", 61.872, 140.140], ["M5", 63.216, 140.140], ["M5", 64.560, 140.140], ["M5", 65.904, 140.140], ["M5", 67.248, 140.140], ["M5", 68.592, 140.140], ["M5", 69.936, 140.140], ["M5", 71.280, 140.140], ["M5", 72.624, 140.140], ["M5", 75.276, 140.140], ["M5", 77.964, 140.140], ["M5", 80.652, 140.140], ["M5", 83.340, 140.140], ["M5", 86.028, 140.140], ["M5", 88.716, 140.140], ["M5", 91.404, 140.140], ["M5", 94.092, 140.140], ["M5", 96.780, 140.140], ["M5", 99.468, 140.140], ["M5", 102.156, 140.140], ["M5", 104.844, 140.140], ["M5", 107.532, 140.140], ["M5", 110.220, 140.140], ["M5", 112.908, 140.140], ["M5", 115.596, 140.140], ["M5", 118.284, 140.140], ["M5", 122.256, 140.140], ["M5", 123.600, 140.140], ["M5", 124.944, 140.140], ["M5", 126.288, 140.140], ["M5", 127.632, 140.140], ["M5", 128.976, 140.140], ["M5", 130.320, 140.140], ["M5", 131.664, 140.140], ["M5", 133.008, 140.140], ["M5", 134.352, 140.140], ["M5", 135.696, 140.140], ["M5", 137.040, 140.140], ["M5", 138.384, 140.140], ["M5", 139.728, 140.140], ["M5", 141.072, 140.140], ["M5", 142.416, 140.140], ["M5", 143.760, 140.140], ["M5", 145.104, 140.140], ["M5", 146.448, 140.140], ["M5", 147.792, 140.140], ["M5", 149.136, 140.140], ["M5", 150.480, 140.140], ["M5", 151.824, 140.140], ["M5", 153.168, 140.140],
    ["M5", 2.700, 167.020], ["M5", 5.388, 167.020], ["M5", 8.076, 167.020], ["M5", 10.764, 167.020], ["M5", 13.452, 167.020], ["M5", 16.140, 167.020], ["M5", 18.828, 167.020], ["M5", 20.592, 167.020], ["M5", 21.936, 167.020], ["M5", 23.280, 167.020], ["M5", 24.624, 167.020], ["M5", 25.968, 167.020], ["M5", 27.312, 167.020], ["M5", 28.656, 167.020], ["M5", 30.000, 167.020], ["M5", 31.344, 167.020], ["M5", 32.688, 167.020], ["M5", 34.032, 167.020], ["M5", 35.376, 167.020], ["M5", 37.644, 167.020], ["M5", 40.332, 167.020], ["M5", 43.020, 167.020], ["M5", 45.708, 167.020], ["M5", 48.396, 167.020], ["M5", 51.084, 167.020], ["M5", 53.772, 167.020], ["M5", 56.460, 167.020], ["M5", 57.840, 167.020], ["M5", 59.184, 167.020], ["M5", 60.528, 167.020], ["M5", 61.872, 167.020], ["M5", 63.216, 167.020], ["M5", 64.560, 167.020], ["M5", 65.904, 167.020], ["M5", 67.248, 167.020], ["M5", 68.592, 167.020], ["M5", 69.936, 167.020], ["M5", 71.280, 167.020], ["M5", 72.624, 167.020], ["M5", 75.276, 167.020], ["M5", 77.964, 167.020], ["M5", 80.652, 167.020], ["M5", 83.340, 167.020], ["M5", 86.028, 167.020], ["M5", 88.716, 167.020], ["M5", 91.404, 167.020], ["M5", 94.092, 167.020], ["M5", 96.780, 167.020], ["M5", 99.468, 167.020], ["M5", 102.156, 167.020], ["M5", 104.844, 167.020], ["M5", 107.532, 167.020], ["M5", 110.220, 167.020], ["M5", 112.908, 167.020], ["M5", 115.596, 167.020], ["M5", 118.284, 167.020], ["M5", 122.256, 167.020], ["M5", 123.600, 167.020], ["M5", 124.944, 167.020], ["M5", 126.288, 167.020], ["M5", 127.632, 167.020], ["M5", 128.976, 167.020], ["M5", 130.320, 167.020], ["M5", 131.664, 167.020], ["M5", 133.008, 167.020], ["M5", 134.352, 167.020], ["M5", 135.696, 167.020], ["M5", 137.040, 167.020], ["M5", 138.384, 167.020], ["M5", 139.728, 167.020], ["M5", 141.072, 167.020], ["M5", 142.416, 167.020], ["M5", 143.760, 167.020], ["M5", 145.104, 167.020], ["M5", 146.448, 167.020], ["M5", 147.792, 167.020], ["M5", 149.136, 167.020], ["M5", 150.480, 167.020], ["M5", 151.824, 167.020], ["M5", 153.168, 167.020],
    ["M5", 2.700, 193.900], ["M5", 5.388, 193.900], ["M5", 8.076, 193.900], ["M5", 10.764, 193.900], ["M5", 13.452, 193.900], ["M5", 16.140, 193.900], ["M5", 18.828, 193.900], ["M5", 20.592, 193.900], ["M5", 21.936, 193.900], ["M5", 23.280, 193.900], ["M5", 24.624, 193.900], ["M5", 25.968, 193.900], ["M5", 27.312, 193.900], ["M5", 28.656, 193.900], ["M5", 30.000, 193.900], ["M5", 31.344, 193.900], ["M5", 32.688, 193.900], ["M5", 34.032, 193.900], ["M5", 35.376, 193.900], ["M5", 37.644, 193.900], ["M5", 40.332, 193.900], ["M5", 43.020, 193.900], ["M5", 45.708, 193.900], ["M5", 48.396, 193.900], ["M5", 51.084, 193.900], ["M5", 53.772, 193.900], ["M5", 56.460, 193.900], ["M5", 57.840, 193.900], ["M5", 59.184, 193.900], ["M5", 60.528, 193.900], ["M5", 61.872, 193.900], ["M5", 63.216, 193.900], ["M5", 64.560, 193.900], ["M5", 65.904, 193.900], ["M5", 67.248, 193.900], ["M5", 68.592, 193.900], ["M5", 69.936, 193.900], ["M5", 71.280, 193.900], ["M5", 72.624, 193.900], ["M5", 75.276, 193.900], ["M5", 77.964, 193.900], ["M5", 80.652, 193.900], ["M5", 83.340, 193.900], ["M5", 86.028, 193.900], ["M5", 88.716, 193.900], ["M5", 91.404, 193.900], ["M5", 94.092, 193.900], ["M5", 96.780, 193.900], ["M5", 99.468, 193.900], ["M5", 102.156, 193.900], ["M5", 104.844, 193.900], ["M5", 107.532, 193.900], ["M5", 110.220, 193.900], ["M5", 112.908, 193.900], ["M5", 115.596, 193.900], ["M5", 118.284, 193.900], ["M5", 122.256, 193.900], ["M5", 123.600, 193.900], ["M5", 124.944, 193.900], ["M5", 126.288, 193.900], ["M5", 127.632, 193.900], ["M5", 128.976, 193.900], ["M5", 130.320, 193.900], ["M5", 131.664, 193.900], ["M5", 133.008, 193.900], ["M5", 134.352, 193.900], ["M5", 135.696, 193.900], ["M5", 137.040, 193.900], ["M5", 138.384, 193.900], ["M5", 139.728, 193.900], ["M5", 141.072, 193.900], ["M5", 142.416, 193.900], ["M5", 143.760, 193.900], ["M5", 145.104, 193.900], ["M5", 146.448, 193.900], ["M5", 147.792, 193.900], ["M5", 149.136, 193.900], ["M5", 150.480, 193.900], ["M5", 151.824, 193.900], ["M5", 153.168, 193.900],
    ["M5", 2.700, 220.780], ["M5", 5.388, 220.780], ["M5", 8.076, 220.780], ["M5", 10.764, 220.780], ["M5", 13.452, 220.780], ["M5", 16.140, 220.780], ["M5", 18.828, 220.780], ["M5", 20.592, 220.780], ["M5", 21.936, 220.780], ["M5", 23.280, 220.780], ["M5", 24.624, 220.780], ["M5", 25.968, 220.780], ["M5", 27.312, 220.780], ["M5", 28.656, 220.780], ["M5", 30.000, 220.780], ["M5", 31.344, 220.780], ["M5", 32.688, 220.780], ["M5", 34.032, 220.780], ["M5", 35.376, 220.780], ["M5", 37.644, 220.780], ["M5", 40.332, 220.780], ["M5", 43.020, 220.780], ["M5", 45.708, 220.780], ["M5", 48.396, 220.780], ["M5", 51.084, 220.780], ["M5", 53.772, 220.780], ["M5", 56.460, 220.780], ["M5", 57.840, 220.780], ["M5", 59.184, 220.780], ["M5", 60.528, 220.780], ["M5", 61.872, 220.780], ["M5", 63.216, 220.780], ["M5", 64.560, 220.780], ["M5", 65.904, 220.780], ["M5", 67.248, 220.780], ["M5", 68.592, 220.780], ["M5", 69.936, 220.780], ["M5", 71.280, 220.780], ["M5", 72.624, 220.780], ["M5", 75.276, 220.780], ["M5", 77.964, 220.780], ["M5", 80.652, 220.780], ["M5", 83.340, 220.780], ["M5", 86.028, 220.780], ["M5", 88.716, 220.780], ["M5", 91.404, 220.780], ["M5", 94.092, 220.780], ["M5", 96.780, 220.780], ["M5", 99.468, 220.780], ["M5", 102.156, 220.780], ["M5", 104.844, 220.780], ["M5", 107.532, 220.780], ["M5", 110.220, 220.780], ["M5", 112.908, 220.780], ["M5", 115.596, 220.780], ["M5", 118.284, 220.780], ["M5", 122.256, 220.780], ["M5", 123.600, 220.780], ["M5", 124.944, 220.780], ["M5", 126.288, 220.780], ["M5", 127.632, 220.780], ["M5", 128.976, 220.780], ["M5", 130.320, 220.780], ["M5", 131.664, 220.780], ["M5", 133.008, 220.780], ["M5", 134.352, 220.780], ["M5", 135.696, 220.780], ["M5", 137.040, 220.780], ["M5", 138.384, 220.780], ["M5", 139.728, 220.780], ["M5", 141.072, 220.780], ["M5", 142.416, 220.780], ["M5", 143.760, 220.780], ["M5", 145.104, 220.780], ["M5", 146.448, 220.780], ["M5", 147.792, 220.780], ["M5", 149.136, 220.780], ["M5", 150.480, 220.780], ["M5", 151.824, 220.780], ["M5", 153.168, 220.780],
]
# END lane power sources
