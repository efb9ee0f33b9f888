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
# The top's M8 straps cross every lane at the same heights (mesh pitch 26.16 um,
# 9 to a lane pitch), with a via stack to every lane M5 strap of the same net.
# The lane is fed only at those points.
[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0 }
sources.VDD = [
    ["M5", 2.892, 18.820], ["M5", 8.268, 18.820], ["M5", 13.644, 18.820], ["M5", 19.020, 18.820], ["M5", 24.396, 18.820], ["M5", 29.772, 18.820], ["M5", 35.148, 18.820], ["M5", 40.524, 18.820], ["M5", 45.900, 18.820], ["M5", 51.276, 18.820], ["M5", 56.652, 18.820], ["M5", 62.028, 18.820], ["M5", 67.404, 18.820], ["M5", 72.780, 18.820], ["M5", 78.156, 18.820], ["M5", 83.532, 18.820], ["M5", 88.908, 18.820], ["M5", 94.284, 18.820], ["M5", 99.660, 18.820], ["M5", 105.036, 18.820], ["M5", 110.412, 18.820], ["M5", 115.788, 18.820], ["M5", 121.164, 18.820], ["M5", 126.540, 18.820], ["M5", 131.916, 18.820], ["M5", 137.292, 18.820], ["M5", 142.668, 18.820], ["M5", 148.044, 18.820],
    ["M5", 2.892, 44.980], ["M5", 8.268, 44.980], ["M5", 13.644, 44.980], ["M5", 19.020, 44.980], ["M5", 24.396, 44.980], ["M5", 29.772, 44.980], ["M5", 35.148, 44.980], ["M5", 40.524, 44.980], ["M5", 45.900, 44.980], ["M5", 51.276, 44.980], ["M5", 56.652, 44.980], ["M5", 62.028, 44.980], ["M5", 67.404, 44.980], ["M5", 72.780, 44.980], ["M5", 78.156, 44.980], ["M5", 83.532, 44.980], ["M5", 88.908, 44.980], ["M5", 94.284, 44.980], ["M5", 99.660, 44.980], ["M5", 105.036, 44.980], ["M5", 110.412, 44.980], ["M5", 115.788, 44.980], ["M5", 121.164, 44.980], ["M5", 126.540, 44.980], ["M5", 131.916, 44.980], ["M5", 137.292, 44.980], ["M5", 142.668, 44.980], ["M5", 148.044, 44.980],
    ["M5", 2.892, 71.140], ["M5", 8.268, 71.140], ["M5", 13.644, 71.140], ["M5", 19.020, 71.140], ["M5", 24.396, 71.140], ["M5", 29.772, 71.140], ["M5", 35.148, 71.140], ["M5", 40.524, 71.140], ["M5", 45.900, 71.140], ["M5", 51.276, 71.140], ["M5", 56.652, 71.140], ["M5", 62.028, 71.140], ["M5", 67.404, 71.140], ["M5", 72.780, 71.140], ["M5", 78.156, 71.140], ["M5", 83.532, 71.140], ["M5", 88.908, 71.140], ["M5", 94.284, 71.140], ["M5", 99.660, 71.140], ["M5", 105.036, 71.140], ["M5", 110.412, 71.140], ["M5", 115.788, 71.140], ["M5", 121.164, 71.140], ["M5", 126.540, 71.140], ["M5", 131.916, 71.140], ["M5", 137.292, 71.140], ["M5", 142.668, 71.140], ["M5", 148.044, 71.140],
    ["M5", 2.892, 97.300], ["M5", 8.268, 97.300], ["M5", 13.644, 97.300], ["M5", 19.020, 97.300], ["M5", 24.396, 97.300], ["M5", 29.772, 97.300], ["M5", 35.148, 97.300], ["M5", 40.524, 97.300], ["M5", 45.900, 97.300], ["M5", 51.276, 97.300], ["M5", 56.652, 97.300], ["M5", 62.028, 97.300], ["M5", 67.404, 97.300], ["M5", 72.780, 97.300], ["M5", 78.156, 97.300], ["M5", 83.532, 97.300], ["M5", 88.908, 97.300], ["M5", 94.284, 97.300], ["M5", 99.660, 97.300], ["M5", 105.036, 97.300], ["M5", 110.412, 97.300], ["M5", 115.788, 97.300], ["M5", 121.164, 97.300], ["M5", 126.540, 97.300], ["M5", 131.916, 97.300], ["M5", 137.292, 97.300], ["M5", 142.668, 97.300], ["M5", 148.044, 97.300],
    ["M5", 2.892, 123.460], ["M5", 8.268, 123.460], ["M5", 13.644, 123.460], ["M5", 19.020, 123.460], ["M5", 24.396, 123.460], ["M5", 29.772, 123.460], ["M5", 35.148, 123.460], ["M5", 40.524, 123.460], ["M5", 45.900, 123.460], ["M5", 51.276, 123.460], ["M5", 56.652, 123.460], ["M5", 62.028, 123.460], ["M5", 67.404, 123.460], ["M5", 72.780, 123.460], ["M5", 78.156, 123.460], ["M5", 83.532, 123.460], ["M5", 88.908, 123.460], ["M5", 94.284, 123.460], ["M5", 99.660, 123.460], ["M5", 105.036, 123.460], ["M5", 110.412, 123.460], ["M5", 115.788, 123.460], ["M5", 121.164, 123.460], ["M5", 126.540, 123.460], ["M5", 131.916, 123.460], ["M5", 137.292, 123.460], ["M5", 142.668, 123.460], ["M5", 148.044, 123.460],
    ["M5", 2.892, 149.620], ["M5", 8.268, 149.620], ["M5", 13.644, 149.620], ["M5", 19.020, 149.620], ["M5", 24.396, 149.620], ["M5", 29.772, 149.620], ["M5", 35.148, 149.620], ["M5", 40.524, 149.620], ["M5", 45.900, 149.620], ["M5", 51.276, 149.620], ["M5", 56.652, 149.620], ["M5", 62.028, 149.620], ["M5", 67.404, 149.620], ["M5", 72.780, 149.620], ["M5", 78.156, 149.620], ["M5", 83.532, 149.620], ["M5", 88.908, 149.620], ["M5", 94.284, 149.620], ["M5", 99.660, 149.620], ["M5", 105.036, 149.620], ["M5", 110.412, 149.620], ["M5", 115.788, 149.620], ["M5", 121.164, 149.620], ["M5", 126.540, 149.620], ["M5", 131.916, 149.620], ["M5", 137.292, 149.620], ["M5", 142.668, 149.620], ["M5", 148.044, 149.620],
    ["M5", 2.892, 175.780], ["M5", 8.268, 175.780], ["M5", 13.644, 175.780], ["M5", 19.020, 175.780], ["M5", 24.396, 175.780], ["M5", 29.772, 175.780], ["M5", 35.148, 175.780], ["M5", 40.524, 175.780], ["M5", 45.900, 175.780], ["M5", 51.276, 175.780], ["M5", 56.652, 175.780], ["M5", 62.028, 175.780], ["M5", 67.404, 175.780], ["M5", 72.780, 175.780], ["M5", 78.156, 175.780], ["M5", 83.532, 175.780], ["M5", 88.908, 175.780], ["M5", 94.284, 175.780], ["M5", 99.660, 175.780], ["M5", 105.036, 175.780], ["M5", 110.412, 175.780], ["M5", 115.788, 175.780], ["M5", 121.164, 175.780], ["M5", 126.540, 175.780], ["M5", 131.916, 175.780], ["M5", 137.292, 175.780], ["M5", 142.668, 175.780], ["M5", 148.044, 175.780],
    ["M5", 2.892, 201.940], ["M5", 8.268, 201.940], ["M5", 13.644, 201.940], ["M5", 19.020, 201.940], ["M5", 24.396, 201.940], ["M5", 29.772, 201.940], ["M5", 35.148, 201.940], ["M5", 40.524, 201.940], ["M5", 45.900, 201.940], ["M5", 51.276, 201.940], ["M5", 56.652, 201.940], ["M5", 62.028, 201.940], ["M5", 67.404, 201.940], ["M5", 72.780, 201.940], ["M5", 78.156, 201.940], ["M5", 83.532, 201.940], ["M5", 88.908, 201.940], ["M5", 94.284, 201.940], ["M5", 99.660, 201.940], ["M5", 105.036, 201.940], ["M5", 110.412, 201.940], ["M5", 115.788, 201.940], ["M5", 121.164, 201.940], ["M5", 126.540, 201.940], ["M5", 131.916, 201.940], ["M5", 137.292, 201.940], ["M5", 142.668, 201.940], ["M5", 148.044, 201.940],
]
sources.VSS = [
    ["M5", 2.700, 5.740], ["M5", 8.076, 5.740], ["M5", 13.452, 5.740], ["M5", 18.828, 5.740], ["M5", 24.204, 5.740], ["M5", 29.580, 5.740], ["M5", 34.956, 5.740], ["M5", 40.332, 5.740], ["M5", 45.708, 5.740], ["M5", 51.084, 5.740], ["M5", 56.460, 5.740], ["M5", 61.836, 5.740], ["M5", 67.212, 5.740], ["M5", 72.588, 5.740], ["M5", 77.964, 5.740], ["M5", 83.340, 5.740], ["M5", 88.716, 5.740], ["M5", 94.092, 5.740], ["M5", 99.468, 5.740], ["M5", 104.844, 5.740], ["M5", 110.220, 5.740], ["M5", 115.596, 5.740], ["M5", 120.972, 5.740], ["M5", 126.348, 5.740], ["M5", 131.724, 5.740], ["M5", 137.100, 5.740], ["M5", 142.476, 5.740], ["M5", 147.852, 5.740],
    ["M5", 2.700, 31.900], ["M5", 8.076, 31.900], ["M5", 13.452, 31.900], ["M5", 18.828, 31.900], ["M5", 24.204, 31.900], ["M5", 29.580, 31.900], ["M5", 34.956, 31.900], ["M5", 40.332, 31.900], ["M5", 45.708, 31.900], ["M5", 51.084, 31.900], ["M5", 56.460, 31.900], ["M5", 61.836, 31.900], ["M5", 67.212, 31.900], ["M5", 72.588, 31.900], ["M5", 77.964, 31.900], ["M5", 83.340, 31.900], ["M5", 88.716, 31.900], ["M5", 94.092, 31.900], ["M5", 99.468, 31.900], ["M5", 104.844, 31.900], ["M5", 110.220, 31.900], ["M5", 115.596, 31.900], ["M5", 120.972, 31.900], ["M5", 126.348, 31.900], ["M5", 131.724, 31.900], ["M5", 137.100, 31.900], ["M5", 142.476, 31.900], ["M5", 147.852, 31.900],
    ["M5", 2.700, 58.060], ["M5", 8.076, 58.060], ["M5", 13.452, 58.060], ["M5", 18.828, 58.060], ["M5", 24.204, 58.060], ["M5", 29.580, 58.060], ["M5", 34.956, 58.060], ["M5", 40.332, 58.060], ["M5", 45.708, 58.060], ["M5", 51.084, 58.060], ["M5", 56.460, 58.060], ["M5", 61.836, 58.060], ["M5", 67.212, 58.060], ["M5", 72.588, 58.060], ["M5", 77.964, 58.060], ["M5", 83.340, 58.060], ["M5", 88.716, 58.060], ["M5", 94.092, 58.060], ["M5", 99.468, 58.060], ["M5", 104.844, 58.060], ["M5", 110.220, 58.060], ["M5", 115.596, 58.060], ["M5", 120.972, 58.060], ["M5", 126.348, 58.060], ["M5", 131.724, 58.060], ["M5", 137.100, 58.060], ["M5", 142.476, 58.060], ["M5", 147.852, 58.060],
    ["M5", 2.700, 84.220], ["M5", 8.076, 84.220], ["M5", 13.452, 84.220], ["M5", 18.828, 84.220], ["M5", 24.204, 84.220], ["M5", 29.580, 84.220], ["M5", 34.956, 84.220], ["M5", 40.332, 84.220], ["M5", 45.708, 84.220], ["M5", 51.084, 84.220], ["M5", 56.460, 84.220], ["M5", 61.836, 84.220], ["M5", 67.212, 84.220], ["M5", 72.588, 84.220], ["M5", 77.964, 84.220], ["M5", 83.340, 84.220], ["M5", 88.716, 84.220], ["M5", 94.092, 84.220], ["M5", 99.468, 84.220], ["M5", 104.844, 84.220], ["M5", 110.220, 84.220], ["M5", 115.596, 84.220], ["M5", 120.972, 84.220], ["M5", 126.348, 84.220], ["M5", 131.724, 84.220], ["M5", 137.100, 84.220], ["M5", 142.476, 84.220], ["M5", 147.852, 84.220],
    ["M5", 2.700, 110.380], ["M5", 8.076, 110.380], ["M5", 13.452, 110.380], ["M5", 18.828, 110.380], ["M5", 24.204, 110.380], ["M5", 29.580, 110.380], ["M5", 34.956, 110.380], ["M5", 40.332, 110.380], ["M5", 45.708, 110.380], ["M5", 51.084, 110.380], ["M5", 56.460, 110.380], ["M5", 61.836, 110.380], ["M5", 67.212, 110.380], ["M5", 72.588, 110.380], ["M5", 77.964, 110.380], ["M5", 83.340, 110.380], ["M5", 88.716, 110.380], ["M5", 94.092, 110.380], ["M5", 99.468, 110.380], ["M5", 104.844, 110.380], ["M5", 110.220, 110.380], ["M5", 115.596, 110.380], ["M5", 120.972, 110.380], ["M5", 126.348, 110.380], ["M5", 131.724, 110.380], ["M5", 137.100, 110.380], ["M5", 142.476, 110.380], ["M5", 147.852, 110.380],
    ["M5", 2.700, 136.540], ["M5", 8.076, 136.540], ["M5", 13.452, 136.540], ["M5", 18.828, 136.540], ["M5", 24.204, 136.540], ["M5", 29.580, 136.540], ["M5", 34.956, 136.540], ["M5", 40.332, 136.540], ["M5", 45.708, 136.540], ["M5", 51.084, 136.540], ["M5", 56.460, 136.540], ["M5", 61.836, 136.540], ["M5", 67.212, 136.540], ["M5", 72.588, 136.540], ["M5", 77.964, 136.540], ["M5", 83.340, 136.540], ["M5", 88.716, 136.540], ["M5", 94.092, 136.540], ["M5", 99.468, 136.540], ["M5", 104.844, 136.540], ["M5", 110.220, 136.540], ["M5", 115.596, 136.540], ["M5", 120.972, 136.540], ["M5", 126.348, 136.540], ["M5", 131.724, 136.540], ["M5", 137.100, 136.540], ["M5", 142.476, 136.540], ["M5", 147.852, 136.540],
    ["M5", 2.700, 162.700], ["M5", 8.076, 162.700], ["M5", 13.452, 162.700], ["M5", 18.828, 162.700], ["M5", 24.204, 162.700], ["M5", 29.580, 162.700], ["M5", 34.956, 162.700], ["M5", 40.332, 162.700], ["M5", 45.708, 162.700], ["M5", 51.084, 162.700], ["M5", 56.460, 162.700], ["M5", 61.836, 162.700], ["M5", 67.212, 162.700], ["M5", 72.588, 162.700], ["M5", 77.964, 162.700], ["M5", 83.340, 162.700], ["M5", 88.716, 162.700], ["M5", 94.092, 162.700], ["M5", 99.468, 162.700], ["M5", 104.844, 162.700], ["M5", 110.220, 162.700], ["M5", 115.596, 162.700], ["M5", 120.972, 162.700], ["M5", 126.348, 162.700], ["M5", 131.724, 162.700], ["M5", 137.100, 162.700], ["M5", 142.476, 162.700], ["M5", 147.852, 162.700],
    ["M5", 2.700, 188.860], ["M5", 8.076, 188.860], ["M5", 13.452, 188.860], ["M5", 18.828, 188.860], ["M5", 24.204, 188.860], ["M5", 29.580, 188.860], ["M5", 34.956, 188.860], ["M5", 40.332, 188.860], ["M5", 45.708, 188.860], ["M5", 51.084, 188.860], ["M5", 56.460, 188.860], ["M5", 61.836, 188.860], ["M5", 67.212, 188.860], ["M5", 72.588, 188.860], ["M5", 77.964, 188.860], ["M5", 83.340, 188.860], ["M5", 88.716, 188.860], ["M5", 94.092, 188.860], ["M5", 99.468, 188.860], ["M5", 104.844, 188.860], ["M5", 110.220, 188.860], ["M5", 115.596, 188.860], ["M5", 120.972, 188.860], ["M5", 126.348, 188.860], ["M5", 131.724, 188.860], ["M5", 137.100, 188.860], ["M5", 142.476, 188.860], ["M5", 147.852, 188.860],
    ["M5", 2.700, 215.020], ["M5", 8.076, 215.020], ["M5", 13.452, 215.020], ["M5", 18.828, 215.020], ["M5", 24.204, 215.020], ["M5", 29.580, 215.020], ["M5", 34.956, 215.020], ["M5", 40.332, 215.020], ["M5", 45.708, 215.020], ["M5", 51.084, 215.020], ["M5", 56.460, 215.020], ["M5", 61.836, 215.020], ["M5", 67.212, 215.020], ["M5", 72.588, 215.020], ["M5", 77.964, 215.020], ["M5", 83.340, 215.020], ["M5", 88.716, 215.020], ["M5", 94.092, 215.020], ["M5", 99.468, 215.020], ["M5", 104.844, 215.020], ["M5", 110.220, 215.020], ["M5", 115.596, 215.020], ["M5", 120.972, 215.020], ["M5", 126.348, 215.020], ["M5", 131.724, 215.020], ["M5", 137.100, 215.020], ["M5", 142.476, 215.020], ["M5", 147.852, 215.020],
]
# END lane power sources
