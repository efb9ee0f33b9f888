# dict_lane sign-off configuration
include = "signoff/dict_lane.limits.toml"
design = "designs/dict_lane.json"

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

# Reset and toggle synchronizers of the ring to core crossing
[[crossing]]
scheme = "synchroniser"
from = ["rst_n_q", "*u_crossing*ring_xreset", "*u_crossing*core_xreset", "*u_crossing*request_toggle", "*u_crossing*acknowledge_toggle"]
reason = "core reset to ring_clk, crossing resets both ways, request and acknowledge toggles, each through a 2-stage dict_sync"

# Held access fields and read data
[[crossing]]
scheme = "qualified"
from = ["access_write", "access_address", "access_data", "access_read_data"]
reason = "held stable from before their toggle changes until the other side has used them"

# SRAM power at the specification's estimates, and the top's via stacks
# The top's M8 straps cross the lane every 27 um per rail (VDD at y = 12 + 27j,
# VSS at y = 25.5 + 27j), with a via stack to every lane M5 strap of the same
# net (pitch 5.376 um). The lane is fed only at those points.
[power]
macro_mw = { fakeram7_256x32 = 2.0, fakeram_256x128 = 6.0, fakeram_256x64 = 4.0, fakeram7_64x256 = 6.0, fakeregfile_64x64 = 2.0 }
sources.VDD = [
    ["M5", 2.892, 12.0], ["M5", 8.268, 12.0], ["M5", 13.644, 12.0], ["M5", 19.020, 12.0], ["M5", 24.396, 12.0], ["M5", 29.772, 12.0], ["M5", 35.148, 12.0], ["M5", 40.524, 12.0], ["M5", 45.900, 12.0], ["M5", 51.276, 12.0], ["M5", 56.652, 12.0], ["M5", 62.028, 12.0], ["M5", 67.404, 12.0], ["M5", 72.780, 12.0], ["M5", 78.156, 12.0], ["M5", 83.532, 12.0], ["M5", 88.908, 12.0], ["M5", 94.284, 12.0], ["M5", 99.660, 12.0], ["M5", 105.036, 12.0], ["M5", 110.412, 12.0], ["M5", 115.788, 12.0], ["M5", 121.164, 12.0], ["M5", 126.540, 12.0], ["M5", 131.916, 12.0], ["M5", 137.292, 12.0], ["M5", 142.668, 12.0], ["M5", 148.044, 12.0],
    ["M5", 2.892, 39.0], ["M5", 8.268, 39.0], ["M5", 13.644, 39.0], ["M5", 19.020, 39.0], ["M5", 24.396, 39.0], ["M5", 29.772, 39.0], ["M5", 35.148, 39.0], ["M5", 40.524, 39.0], ["M5", 45.900, 39.0], ["M5", 51.276, 39.0], ["M5", 56.652, 39.0], ["M5", 62.028, 39.0], ["M5", 67.404, 39.0], ["M5", 72.780, 39.0], ["M5", 78.156, 39.0], ["M5", 83.532, 39.0], ["M5", 88.908, 39.0], ["M5", 94.284, 39.0], ["M5", 99.660, 39.0], ["M5", 105.036, 39.0], ["M5", 110.412, 39.0], ["M5", 115.788, 39.0], ["M5", 121.164, 39.0], ["M5", 126.540, 39.0], ["M5", 131.916, 39.0], ["M5", 137.292, 39.0], ["M5", 142.668, 39.0], ["M5", 148.044, 39.0],
    ["M5", 2.892, 66.0], ["M5", 8.268, 66.0], ["M5", 13.644, 66.0], ["M5", 19.020, 66.0], ["M5", 24.396, 66.0], ["M5", 29.772, 66.0], ["M5", 35.148, 66.0], ["M5", 40.524, 66.0], ["M5", 45.900, 66.0], ["M5", 51.276, 66.0], ["M5", 56.652, 66.0], ["M5", 62.028, 66.0], ["M5", 67.404, 66.0], ["M5", 72.780, 66.0], ["M5", 78.156, 66.0], ["M5", 83.532, 66.0], ["M5", 88.908, 66.0], ["M5", 94.284, 66.0], ["M5", 99.660, 66.0], ["M5", 105.036, 66.0], ["M5", 110.412, 66.0], ["M5", 115.788, 66.0], ["M5", 121.164, 66.0], ["M5", 126.540, 66.0], ["M5", 131.916, 66.0], ["M5", 137.292, 66.0], ["M5", 142.668, 66.0], ["M5", 148.044, 66.0],
    ["M5", 2.892, 93.0], ["M5", 8.268, 93.0], ["M5", 13.644, 93.0], ["M5", 19.020, 93.0], ["M5", 24.396, 93.0], ["M5", 29.772, 93.0], ["M5", 35.148, 93.0], ["M5", 40.524, 93.0], ["M5", 45.900, 93.0], ["M5", 51.276, 93.0], ["M5", 56.652, 93.0], ["M5", 62.028, 93.0], ["M5", 67.404, 93.0], ["M5", 72.780, 93.0], ["M5", 78.156, 93.0], ["M5", 83.532, 93.0], ["M5", 88.908, 93.0], ["M5", 94.284, 93.0], ["M5", 99.660, 93.0], ["M5", 105.036, 93.0], ["M5", 110.412, 93.0], ["M5", 115.788, 93.0], ["M5", 121.164, 93.0], ["M5", 126.540, 93.0], ["M5", 131.916, 93.0], ["M5", 137.292, 93.0], ["M5", 142.668, 93.0], ["M5", 148.044, 93.0],
    ["M5", 2.892, 120.0], ["M5", 8.268, 120.0], ["M5", 13.644, 120.0], ["M5", 19.020, 120.0], ["M5", 24.396, 120.0], ["M5", 29.772, 120.0], ["M5", 35.148, 120.0], ["M5", 40.524, 120.0], ["M5", 45.900, 120.0], ["M5", 51.276, 120.0], ["M5", 56.652, 120.0], ["M5", 62.028, 120.0], ["M5", 67.404, 120.0], ["M5", 72.780, 120.0], ["M5", 78.156, 120.0], ["M5", 83.532, 120.0], ["M5", 88.908, 120.0], ["M5", 94.284, 120.0], ["M5", 99.660, 120.0], ["M5", 105.036, 120.0], ["M5", 110.412, 120.0], ["M5", 115.788, 120.0], ["M5", 121.164, 120.0], ["M5", 126.540, 120.0], ["M5", 131.916, 120.0], ["M5", 137.292, 120.0], ["M5", 142.668, 120.0], ["M5", 148.044, 120.0],
    ["M5", 2.892, 147.0], ["M5", 8.268, 147.0], ["M5", 13.644, 147.0], ["M5", 19.020, 147.0], ["M5", 24.396, 147.0], ["M5", 29.772, 147.0], ["M5", 35.148, 147.0], ["M5", 40.524, 147.0], ["M5", 45.900, 147.0], ["M5", 51.276, 147.0], ["M5", 56.652, 147.0], ["M5", 62.028, 147.0], ["M5", 67.404, 147.0], ["M5", 72.780, 147.0], ["M5", 78.156, 147.0], ["M5", 83.532, 147.0], ["M5", 88.908, 147.0], ["M5", 94.284, 147.0], ["M5", 99.660, 147.0], ["M5", 105.036, 147.0], ["M5", 110.412, 147.0], ["M5", 115.788, 147.0], ["M5", 121.164, 147.0], ["M5", 126.540, 147.0], ["M5", 131.916, 147.0], ["M5", 137.292, 147.0], ["M5", 142.668, 147.0], ["M5", 148.044, 147.0],
    ["M5", 2.892, 174.0], ["M5", 8.268, 174.0], ["M5", 13.644, 174.0], ["M5", 19.020, 174.0], ["M5", 24.396, 174.0], ["M5", 29.772, 174.0], ["M5", 35.148, 174.0], ["M5", 40.524, 174.0], ["M5", 45.900, 174.0], ["M5", 51.276, 174.0], ["M5", 56.652, 174.0], ["M5", 62.028, 174.0], ["M5", 67.404, 174.0], ["M5", 72.780, 174.0], ["M5", 78.156, 174.0], ["M5", 83.532, 174.0], ["M5", 88.908, 174.0], ["M5", 94.284, 174.0], ["M5", 99.660, 174.0], ["M5", 105.036, 174.0], ["M5", 110.412, 174.0], ["M5", 115.788, 174.0], ["M5", 121.164, 174.0], ["M5", 126.540, 174.0], ["M5", 131.916, 174.0], ["M5", 137.292, 174.0], ["M5", 142.668, 174.0], ["M5", 148.044, 174.0],
    ["M5", 2.892, 201.0], ["M5", 8.268, 201.0], ["M5", 13.644, 201.0], ["M5", 19.020, 201.0], ["M5", 24.396, 201.0], ["M5", 29.772, 201.0], ["M5", 35.148, 201.0], ["M5", 40.524, 201.0], ["M5", 45.900, 201.0], ["M5", 51.276, 201.0], ["M5", 56.652, 201.0], ["M5", 62.028, 201.0], ["M5", 67.404, 201.0], ["M5", 72.780, 201.0], ["M5", 78.156, 201.0], ["M5", 83.532, 201.0], ["M5", 88.908, 201.0], ["M5", 94.284, 201.0], ["M5", 99.660, 201.0], ["M5", 105.036, 201.0], ["M5", 110.412, 201.0], ["M5", 115.788, 201.0], ["M5", 121.164, 201.0], ["M5", 126.540, 201.0], ["M5", 131.916, 201.0], ["M5", 137.292, 201.0], ["M5", 142.668, 201.0], ["M5", 148.044, 201.0],
]
sources.VSS = [
    ["M5", 2.700, 25.5], ["M5", 8.076, 25.5], ["M5", 13.452, 25.5], ["M5", 18.828, 25.5], ["M5", 24.204, 25.5], ["M5", 29.580, 25.5], ["M5", 34.956, 25.5], ["M5", 40.332, 25.5], ["M5", 45.708, 25.5], ["M5", 51.084, 25.5], ["M5", 56.460, 25.5], ["M5", 61.836, 25.5], ["M5", 67.212, 25.5], ["M5", 72.588, 25.5], ["M5", 77.964, 25.5], ["M5", 83.340, 25.5], ["M5", 88.716, 25.5], ["M5", 94.092, 25.5], ["M5", 99.468, 25.5], ["M5", 104.844, 25.5], ["M5", 110.220, 25.5], ["M5", 115.596, 25.5], ["M5", 120.972, 25.5], ["M5", 126.348, 25.5], ["M5", 131.724, 25.5], ["M5", 137.100, 25.5], ["M5", 142.476, 25.5], ["M5", 147.852, 25.5],
    ["M5", 2.700, 52.5], ["M5", 8.076, 52.5], ["M5", 13.452, 52.5], ["M5", 18.828, 52.5], ["M5", 24.204, 52.5], ["M5", 29.580, 52.5], ["M5", 34.956, 52.5], ["M5", 40.332, 52.5], ["M5", 45.708, 52.5], ["M5", 51.084, 52.5], ["M5", 56.460, 52.5], ["M5", 61.836, 52.5], ["M5", 67.212, 52.5], ["M5", 72.588, 52.5], ["M5", 77.964, 52.5], ["M5", 83.340, 52.5], ["M5", 88.716, 52.5], ["M5", 94.092, 52.5], ["M5", 99.468, 52.5], ["M5", 104.844, 52.5], ["M5", 110.220, 52.5], ["M5", 115.596, 52.5], ["M5", 120.972, 52.5], ["M5", 126.348, 52.5], ["M5", 131.724, 52.5], ["M5", 137.100, 52.5], ["M5", 142.476, 52.5], ["M5", 147.852, 52.5],
    ["M5", 2.700, 79.5], ["M5", 8.076, 79.5], ["M5", 13.452, 79.5], ["M5", 18.828, 79.5], ["M5", 24.204, 79.5], ["M5", 29.580, 79.5], ["M5", 34.956, 79.5], ["M5", 40.332, 79.5], ["M5", 45.708, 79.5], ["M5", 51.084, 79.5], ["M5", 56.460, 79.5], ["M5", 61.836, 79.5], ["M5", 67.212, 79.5], ["M5", 72.588, 79.5], ["M5", 77.964, 79.5], ["M5", 83.340, 79.5], ["M5", 88.716, 79.5], ["M5", 94.092, 79.5], ["M5", 99.468, 79.5], ["M5", 104.844, 79.5], ["M5", 110.220, 79.5], ["M5", 115.596, 79.5], ["M5", 120.972, 79.5], ["M5", 126.348, 79.5], ["M5", 131.724, 79.5], ["M5", 137.100, 79.5], ["M5", 142.476, 79.5], ["M5", 147.852, 79.5],
    ["M5", 2.700, 106.5], ["M5", 8.076, 106.5], ["M5", 13.452, 106.5], ["M5", 18.828, 106.5], ["M5", 24.204, 106.5], ["M5", 29.580, 106.5], ["M5", 34.956, 106.5], ["M5", 40.332, 106.5], ["M5", 45.708, 106.5], ["M5", 51.084, 106.5], ["M5", 56.460, 106.5], ["M5", 61.836, 106.5], ["M5", 67.212, 106.5], ["M5", 72.588, 106.5], ["M5", 77.964, 106.5], ["M5", 83.340, 106.5], ["M5", 88.716, 106.5], ["M5", 94.092, 106.5], ["M5", 99.468, 106.5], ["M5", 104.844, 106.5], ["M5", 110.220, 106.5], ["M5", 115.596, 106.5], ["M5", 120.972, 106.5], ["M5", 126.348, 106.5], ["M5", 131.724, 106.5], ["M5", 137.100, 106.5], ["M5", 142.476, 106.5], ["M5", 147.852, 106.5],
    ["M5", 2.700, 133.5], ["M5", 8.076, 133.5], ["M5", 13.452, 133.5], ["M5", 18.828, 133.5], ["M5", 24.204, 133.5], ["M5", 29.580, 133.5], ["M5", 34.956, 133.5], ["M5", 40.332, 133.5], ["M5", 45.708, 133.5], ["M5", 51.084, 133.5], ["M5", 56.460, 133.5], ["M5", 61.836, 133.5], ["M5", 67.212, 133.5], ["M5", 72.588, 133.5], ["M5", 77.964, 133.5], ["M5", 83.340, 133.5], ["M5", 88.716, 133.5], ["M5", 94.092, 133.5], ["M5", 99.468, 133.5], ["M5", 104.844, 133.5], ["M5", 110.220, 133.5], ["M5", 115.596, 133.5], ["M5", 120.972, 133.5], ["M5", 126.348, 133.5], ["M5", 131.724, 133.5], ["M5", 137.100, 133.5], ["M5", 142.476, 133.5], ["M5", 147.852, 133.5],
    ["M5", 2.700, 160.5], ["M5", 8.076, 160.5], ["M5", 13.452, 160.5], ["M5", 18.828, 160.5], ["M5", 24.204, 160.5], ["M5", 29.580, 160.5], ["M5", 34.956, 160.5], ["M5", 40.332, 160.5], ["M5", 45.708, 160.5], ["M5", 51.084, 160.5], ["M5", 56.460, 160.5], ["M5", 61.836, 160.5], ["M5", 67.212, 160.5], ["M5", 72.588, 160.5], ["M5", 77.964, 160.5], ["M5", 83.340, 160.5], ["M5", 88.716, 160.5], ["M5", 94.092, 160.5], ["M5", 99.468, 160.5], ["M5", 104.844, 160.5], ["M5", 110.220, 160.5], ["M5", 115.596, 160.5], ["M5", 120.972, 160.5], ["M5", 126.348, 160.5], ["M5", 131.724, 160.5], ["M5", 137.100, 160.5], ["M5", 142.476, 160.5], ["M5", 147.852, 160.5],
    ["M5", 2.700, 187.5], ["M5", 8.076, 187.5], ["M5", 13.452, 187.5], ["M5", 18.828, 187.5], ["M5", 24.204, 187.5], ["M5", 29.580, 187.5], ["M5", 34.956, 187.5], ["M5", 40.332, 187.5], ["M5", 45.708, 187.5], ["M5", 51.084, 187.5], ["M5", 56.460, 187.5], ["M5", 61.836, 187.5], ["M5", 67.212, 187.5], ["M5", 72.588, 187.5], ["M5", 77.964, 187.5], ["M5", 83.340, 187.5], ["M5", 88.716, 187.5], ["M5", 94.092, 187.5], ["M5", 99.468, 187.5], ["M5", 104.844, 187.5], ["M5", 110.220, 187.5], ["M5", 115.596, 187.5], ["M5", 120.972, 187.5], ["M5", 126.348, 187.5], ["M5", 131.724, 187.5], ["M5", 137.100, 187.5], ["M5", 142.476, 187.5], ["M5", 147.852, 187.5],
    ["M5", 2.700, 214.5], ["M5", 8.076, 214.5], ["M5", 13.452, 214.5], ["M5", 18.828, 214.5], ["M5", 24.204, 214.5], ["M5", 29.580, 214.5], ["M5", 34.956, 214.5], ["M5", 40.332, 214.5], ["M5", 45.708, 214.5], ["M5", 51.084, 214.5], ["M5", 56.460, 214.5], ["M5", 61.836, 214.5], ["M5", 67.212, 214.5], ["M5", 72.588, 214.5], ["M5", 77.964, 214.5], ["M5", 83.340, 214.5], ["M5", 88.716, 214.5], ["M5", 94.092, 214.5], ["M5", 99.468, 214.5], ["M5", 104.844, 214.5], ["M5", 110.220, 214.5], ["M5", 115.596, 214.5], ["M5", 120.972, 214.5], ["M5", 126.348, 214.5], ["M5", 131.724, 214.5], ["M5", 137.100, 214.5], ["M5", 142.476, 214.5], ["M5", 147.852, 214.5],
]
