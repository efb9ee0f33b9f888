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

# Power sources
# BEGIN cluster power sources, written by scripts/cluster_ir_sources.py
# The chip's Pad straps feed the M9 mesh (pitch 26.88 um) through V9 where they cross an M9
# strap of their rail. They lie over every second M8 strap of their rail, VSS and VDD in turn.
[power]
sources.VDD = [
    ["M9", 22.960, 50.380], ["M9", 49.840, 50.380], ["M9", 76.720, 50.380], ["M9", 103.600, 50.380], ["M9", 130.480, 50.380], ["M9", 157.360, 50.380], ["M9", 184.240, 50.380], ["M9", 211.120, 50.380], ["M9", 238.000, 50.380], ["M9", 264.880, 50.380], ["M9", 291.760, 50.380], ["M9", 318.640, 50.380], ["M9", 345.520, 50.380],
    ["M9", 22.960, 104.140], ["M9", 49.840, 104.140], ["M9", 76.720, 104.140], ["M9", 103.600, 104.140], ["M9", 130.480, 104.140], ["M9", 157.360, 104.140], ["M9", 184.240, 104.140], ["M9", 211.120, 104.140], ["M9", 238.000, 104.140], ["M9", 264.880, 104.140], ["M9", 291.760, 104.140], ["M9", 318.640, 104.140], ["M9", 345.520, 104.140],
    ["M9", 22.960, 157.900], ["M9", 49.840, 157.900], ["M9", 76.720, 157.900], ["M9", 103.600, 157.900], ["M9", 130.480, 157.900], ["M9", 157.360, 157.900], ["M9", 184.240, 157.900], ["M9", 211.120, 157.900], ["M9", 238.000, 157.900], ["M9", 264.880, 157.900], ["M9", 291.760, 157.900], ["M9", 318.640, 157.900], ["M9", 345.520, 157.900],
    ["M9", 22.960, 211.660], ["M9", 49.840, 211.660], ["M9", 76.720, 211.660], ["M9", 103.600, 211.660], ["M9", 130.480, 211.660], ["M9", 157.360, 211.660], ["M9", 184.240, 211.660], ["M9", 211.120, 211.660], ["M9", 238.000, 211.660], ["M9", 264.880, 211.660], ["M9", 291.760, 211.660], ["M9", 318.640, 211.660], ["M9", 345.520, 211.660],
    ["M9", 22.960, 265.420], ["M9", 49.840, 265.420], ["M9", 76.720, 265.420], ["M9", 103.600, 265.420], ["M9", 130.480, 265.420], ["M9", 157.360, 265.420], ["M9", 184.240, 265.420], ["M9", 211.120, 265.420], ["M9", 238.000, 265.420], ["M9", 264.880, 265.420], ["M9", 291.760, 265.420], ["M9", 318.640, 265.420], ["M9", 345.520, 265.420],
    ["M9", 22.960, 319.180], ["M9", 49.840, 319.180], ["M9", 76.720, 319.180], ["M9", 103.600, 319.180], ["M9", 130.480, 319.180], ["M9", 157.360, 319.180], ["M9", 184.240, 319.180], ["M9", 211.120, 319.180], ["M9", 238.000, 319.180], ["M9", 264.880, 319.180], ["M9", 291.760, 319.180], ["M9", 318.640, 319.180], ["M9", 345.520, 319.180],
    ["M9", 22.960, 372.940], ["M9", 49.840, 372.940], ["M9", 76.720, 372.940], ["M9", 103.600, 372.940], ["M9", 130.480, 372.940], ["M9", 157.360, 372.940], ["M9", 184.240, 372.940], ["M9", 211.120, 372.940], ["M9", 238.000, 372.940], ["M9", 264.880, 372.940], ["M9", 291.760, 372.940], ["M9", 318.640, 372.940], ["M9", 345.520, 372.940],
    ["M9", 22.960, 426.700], ["M9", 49.840, 426.700], ["M9", 76.720, 426.700], ["M9", 103.600, 426.700], ["M9", 130.480, 426.700], ["M9", 157.360, 426.700], ["M9", 184.240, 426.700], ["M9", 211.120, 426.700], ["M9", 238.000, 426.700], ["M9", 264.880, 426.700], ["M9", 291.760, 426.700], ["M9", 318.640, 426.700], ["M9", 345.520, 426.700],
    ["M9", 22.960, 480.460], ["M9", 49.840, 480.460], ["M9", 76.720, 480.460], ["M9", 103.600, 480.460], ["M9", 130.480, 480.460], ["M9", 157.360, 480.460], ["M9", 184.240, 480.460], ["M9", 211.120, 480.460], ["M9", 238.000, 480.460], ["M9", 264.880, 480.460], ["M9", 291.760, 480.460], ["M9", 318.640, 480.460], ["M9", 345.520, 480.460],
    ["M9", 22.960, 534.220], ["M9", 49.840, 534.220], ["M9", 76.720, 534.220], ["M9", 103.600, 534.220], ["M9", 130.480, 534.220], ["M9", 157.360, 534.220], ["M9", 184.240, 534.220], ["M9", 211.120, 534.220], ["M9", 238.000, 534.220], ["M9", 264.880, 534.220], ["M9", 291.760, 534.220], ["M9", 318.640, 534.220], ["M9", 345.520, 534.220],
    ["M9", 22.960, 587.980], ["M9", 49.840, 587.980], ["M9", 76.720, 587.980], ["M9", 103.600, 587.980], ["M9", 130.480, 587.980], ["M9", 157.360, 587.980], ["M9", 184.240, 587.980], ["M9", 211.120, 587.980], ["M9", 238.000, 587.980], ["M9", 264.880, 587.980], ["M9", 291.760, 587.980], ["M9", 318.640, 587.980], ["M9", 345.520, 587.980],
    ["M9", 22.960, 641.740], ["M9", 49.840, 641.740], ["M9", 76.720, 641.740], ["M9", 103.600, 641.740], ["M9", 130.480, 641.740], ["M9", 157.360, 641.740], ["M9", 184.240, 641.740], ["M9", 211.120, 641.740], ["M9", 238.000, 641.740], ["M9", 264.880, 641.740], ["M9", 291.760, 641.740], ["M9", 318.640, 641.740], ["M9", 345.520, 641.740],
    ["M9", 22.960, 695.500], ["M9", 49.840, 695.500], ["M9", 76.720, 695.500], ["M9", 103.600, 695.500], ["M9", 130.480, 695.500], ["M9", 157.360, 695.500], ["M9", 184.240, 695.500], ["M9", 211.120, 695.500], ["M9", 238.000, 695.500], ["M9", 264.880, 695.500], ["M9", 291.760, 695.500], ["M9", 318.640, 695.500], ["M9", 345.520, 695.500],
    ["M9", 22.960, 749.260], ["M9", 49.840, 749.260], ["M9", 76.720, 749.260], ["M9", 103.600, 749.260], ["M9", 130.480, 749.260], ["M9", 157.360, 749.260], ["M9", 184.240, 749.260], ["M9", 211.120, 749.260], ["M9", 238.000, 749.260], ["M9", 264.880, 749.260], ["M9", 291.760, 749.260], ["M9", 318.640, 749.260], ["M9", 345.520, 749.260],
    ["M9", 22.960, 803.020], ["M9", 49.840, 803.020], ["M9", 76.720, 803.020], ["M9", 103.600, 803.020], ["M9", 130.480, 803.020], ["M9", 157.360, 803.020], ["M9", 184.240, 803.020], ["M9", 211.120, 803.020], ["M9", 238.000, 803.020], ["M9", 264.880, 803.020], ["M9", 291.760, 803.020], ["M9", 318.640, 803.020], ["M9", 345.520, 803.020],
    ["M9", 22.960, 856.780], ["M9", 49.840, 856.780], ["M9", 76.720, 856.780], ["M9", 103.600, 856.780], ["M9", 130.480, 856.780], ["M9", 157.360, 856.780], ["M9", 184.240, 856.780], ["M9", 211.120, 856.780], ["M9", 238.000, 856.780], ["M9", 264.880, 856.780], ["M9", 291.760, 856.780], ["M9", 318.640, 856.780], ["M9", 345.520, 856.780],
    ["M9", 22.960, 910.540], ["M9", 49.840, 910.540], ["M9", 76.720, 910.540], ["M9", 103.600, 910.540], ["M9", 130.480, 910.540], ["M9", 157.360, 910.540], ["M9", 184.240, 910.540], ["M9", 211.120, 910.540], ["M9", 238.000, 910.540], ["M9", 264.880, 910.540], ["M9", 291.760, 910.540], ["M9", 318.640, 910.540], ["M9", 345.520, 910.540],
    ["M9", 22.960, 964.300], ["M9", 49.840, 964.300], ["M9", 76.720, 964.300], ["M9", 103.600, 964.300], ["M9", 130.480, 964.300], ["M9", 157.360, 964.300], ["M9", 184.240, 964.300], ["M9", 211.120, 964.300], ["M9", 238.000, 964.300], ["M9", 264.880, 964.300], ["M9", 291.760, 964.300], ["M9", 318.640, 964.300], ["M9", 345.520, 964.300],
]
sources.VSS = [
    ["M9", 9.520, 10.060], ["M9", 36.400, 10.060], ["M9", 63.280, 10.060], ["M9", 90.160, 10.060], ["M9", 117.040, 10.060], ["M9", 143.920, 10.060], ["M9", 170.800, 10.060], ["M9", 197.680, 10.060], ["M9", 224.560, 10.060], ["M9", 251.440, 10.060], ["M9", 278.320, 10.060], ["M9", 305.200, 10.060], ["M9", 332.080, 10.060], ["M9", 358.960, 10.060],
    ["M9", 9.520, 63.820], ["M9", 36.400, 63.820], ["M9", 63.280, 63.820], ["M9", 90.160, 63.820], ["M9", 117.040, 63.820], ["M9", 143.920, 63.820], ["M9", 170.800, 63.820], ["M9", 197.680, 63.820], ["M9", 224.560, 63.820], ["M9", 251.440, 63.820], ["M9", 278.320, 63.820], ["M9", 305.200, 63.820], ["M9", 332.080, 63.820], ["M9", 358.960, 63.820],
    ["M9", 9.520, 117.580], ["M9", 36.400, 117.580], ["M9", 63.280, 117.580], ["M9", 90.160, 117.580], ["M9", 117.040, 117.580], ["M9", 143.920, 117.580], ["M9", 170.800, 117.580], ["M9", 197.680, 117.580], ["M9", 224.560, 117.580], ["M9", 251.440, 117.580], ["M9", 278.320, 117.580], ["M9", 305.200, 117.580], ["M9", 332.080, 117.580], ["M9", 358.960, 117.580],
    ["M9", 9.520, 171.340], ["M9", 36.400, 171.340], ["M9", 63.280, 171.340], ["M9", 90.160, 171.340], ["M9", 117.040, 171.340], ["M9", 143.920, 171.340], ["M9", 170.800, 171.340], ["M9", 197.680, 171.340], ["M9", 224.560, 171.340], ["M9", 251.440, 171.340], ["M9", 278.320, 171.340], ["M9", 305.200, 171.340], ["M9", 332.080, 171.340], ["M9", 358.960, 171.340],
    ["M9", 9.520, 225.100], ["M9", 36.400, 225.100], ["M9", 63.280, 225.100], ["M9", 90.160, 225.100], ["M9", 117.040, 225.100], ["M9", 143.920, 225.100], ["M9", 170.800, 225.100], ["M9", 197.680, 225.100], ["M9", 224.560, 225.100], ["M9", 251.440, 225.100], ["M9", 278.320, 225.100], ["M9", 305.200, 225.100], ["M9", 332.080, 225.100], ["M9", 358.960, 225.100],
    ["M9", 9.520, 278.860], ["M9", 36.400, 278.860], ["M9", 63.280, 278.860], ["M9", 90.160, 278.860], ["M9", 117.040, 278.860], ["M9", 143.920, 278.860], ["M9", 170.800, 278.860], ["M9", 197.680, 278.860], ["M9", 224.560, 278.860], ["M9", 251.440, 278.860], ["M9", 278.320, 278.860], ["M9", 305.200, 278.860], ["M9", 332.080, 278.860], ["M9", 358.960, 278.860],
    ["M9", 9.520, 332.620], ["M9", 36.400, 332.620], ["M9", 63.280, 332.620], ["M9", 90.160, 332.620], ["M9", 117.040, 332.620], ["M9", 143.920, 332.620], ["M9", 170.800, 332.620], ["M9", 197.680, 332.620], ["M9", 224.560, 332.620], ["M9", 251.440, 332.620], ["M9", 278.320, 332.620], ["M9", 305.200, 332.620], ["M9", 332.080, 332.620], ["M9", 358.960, 332.620],
    ["M9", 9.520, 386.380], ["M9", 36.400, 386.380], ["M9", 63.280, 386.380], ["M9", 90.160, 386.380], ["M9", 117.040, 386.380], ["M9", 143.920, 386.380], ["M9", 170.800, 386.380], ["M9", 197.680, 386.380], ["M9", 224.560, 386.380], ["M9", 251.440, 386.380], ["M9", 278.320, 386.380], ["M9", 305.200, 386.380], ["M9", 332.080, 386.380], ["M9", 358.960, 386.380],
    ["M9", 9.520, 440.140], ["M9", 36.400, 440.140], ["M9", 63.280, 440.140], ["M9", 90.160, 440.140], ["M9", 117.040, 440.140], ["M9", 143.920, 440.140], ["M9", 170.800, 440.140], ["M9", 197.680, 440.140], ["M9", 224.560, 440.140], ["M9", 251.440, 440.140], ["M9", 278.320, 440.140], ["M9", 305.200, 440.140], ["M9", 332.080, 440.140], ["M9", 358.960, 440.140],
    ["M9", 9.520, 493.900], ["M9", 36.400, 493.900], ["M9", 63.280, 493.900], ["M9", 90.160, 493.900], ["M9", 117.040, 493.900], ["M9", 143.920, 493.900], ["M9", 170.800, 493.900], ["M9", 197.680, 493.900], ["M9", 224.560, 493.900], ["M9", 251.440, 493.900], ["M9", 278.320, 493.900], ["M9", 305.200, 493.900], ["M9", 332.080, 493.900], ["M9", 358.960, 493.900],
    ["M9", 9.520, 547.660], ["M9", 36.400, 547.660], ["M9", 63.280, 547.660], ["M9", 90.160, 547.660], ["M9", 117.040, 547.660], ["M9", 143.920, 547.660], ["M9", 170.800, 547.660], ["M9", 197.680, 547.660], ["M9", 224.560, 547.660], ["M9", 251.440, 547.660], ["M9", 278.320, 547.660], ["M9", 305.200, 547.660], ["M9", 332.080, 547.660], ["M9", 358.960, 547.660],
    ["M9", 9.520, 601.420], ["M9", 36.400, 601.420], ["M9", 63.280, 601.420], ["M9", 90.160, 601.420], ["M9", 117.040, 601.420], ["M9", 143.920, 601.420], ["M9", 170.800, 601.420], ["M9", 197.680, 601.420], ["M9", 224.560, 601.420], ["M9", 251.440, 601.420], ["M9", 278.320, 601.420], ["M9", 305.200, 601.420], ["M9", 332.080, 601.420], ["M9", 358.960, 601.420],
    ["M9", 9.520, 655.180], ["M9", 36.400, 655.180], ["M9", 63.280, 655.180], ["M9", 90.160, 655.180], ["M9", 117.040, 655.180], ["M9", 143.920, 655.180], ["M9", 170.800, 655.180], ["M9", 197.680, 655.180], ["M9", 224.560, 655.180], ["M9", 251.440, 655.180], ["M9", 278.320, 655.180], ["M9", 305.200, 655.180], ["M9", 332.080, 655.180], ["M9", 358.960, 655.180],
    ["M9", 9.520, 708.940], ["M9", 36.400, 708.940], ["M9", 63.280, 708.940], ["M9", 90.160, 708.940], ["M9", 117.040, 708.940], ["M9", 143.920, 708.940], ["M9", 170.800, 708.940], ["M9", 197.680, 708.940], ["M9", 224.560, 708.940], ["M9", 251.440, 708.940], ["M9", 278.320, 708.940], ["M9", 305.200, 708.940], ["M9", 332.080, 708.940], ["M9", 358.960, 708.940],
    ["M9", 9.520, 762.700], ["M9", 36.400, 762.700], ["M9", 63.280, 762.700], ["M9", 90.160, 762.700], ["M9", 117.040, 762.700], ["M9", 143.920, 762.700], ["M9", 170.800, 762.700], ["M9", 197.680, 762.700], ["M9", 224.560, 762.700], ["M9", 251.440, 762.700], ["M9", 278.320, 762.700], ["M9", 305.200, 762.700], ["M9", 332.080, 762.700], ["M9", 358.960, 762.700],
    ["M9", 9.520, 816.460], ["M9", 36.400, 816.460], ["M9", 63.280, 816.460], ["M9", 90.160, 816.460], ["M9", 117.040, 816.460], ["M9", 143.920, 816.460], ["M9", 170.800, 816.460], ["M9", 197.680, 816.460], ["M9", 224.560, 816.460], ["M9", 251.440, 816.460], ["M9", 278.320, 816.460], ["M9", 305.200, 816.460], ["M9", 332.080, 816.460], ["M9", 358.960, 816.460],
    ["M9", 9.520, 870.220], ["M9", 36.400, 870.220], ["M9", 63.280, 870.220], ["M9", 90.160, 870.220], ["M9", 117.040, 870.220], ["M9", 143.920, 870.220], ["M9", 170.800, 870.220], ["M9", 197.680, 870.220], ["M9", 224.560, 870.220], ["M9", 251.440, 870.220], ["M9", 278.320, 870.220], ["M9", 305.200, 870.220], ["M9", 332.080, 870.220], ["M9", 358.960, 870.220],
    ["M9", 9.520, 923.980], ["M9", 36.400, 923.980], ["M9", 63.280, 923.980], ["M9", 90.160, 923.980], ["M9", 117.040, 923.980], ["M9", 143.920, 923.980], ["M9", 170.800, 923.980], ["M9", 197.680, 923.980], ["M9", 224.560, 923.980], ["M9", 251.440, 923.980], ["M9", 278.320, 923.980], ["M9", 305.200, 923.980], ["M9", 332.080, 923.980], ["M9", 358.960, 923.980],
]
# END cluster power sources

[[allow]]
what = "unread_input"
names = ["str_in_data[120]", "str_in_data[121]", "str_in_data[122]", "str_in_data[123]", "str_in_data[124]", "str_in_data[125]", "str_in_data[126]", "str_in_data[127]", "str_in_data[248]", "str_in_data[249]", "str_in_data[250]", "str_in_data[251]", "str_in_data[252]", "str_in_data[253]", "str_in_data[254]", "str_in_data[255]", "str_in_data[376]", "str_in_data[377]", "str_in_data[378]", "str_in_data[379]", "str_in_data[380]", "str_in_data[381]", "str_in_data[382]", "str_in_data[383]", "str_in_data[504]", "str_in_data[505]", "str_in_data[506]", "str_in_data[507]", "str_in_data[508]", "str_in_data[509]", "str_in_data[510]", "str_in_data[511]"]
reason = "bits 127:120 of each string slot carry nothing that a lane uses (specification, Input word), so the distributor's pin registers keep no flop for them"
