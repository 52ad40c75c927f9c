include = "signoff/lqg_slice.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco1/synth/lqg_slice.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every access is a 32-bit word, so the byte address bits 1 and 0 are ignored, as the interface document states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the resets are held from the pins while shifting"

[[coverage.exclude]]
module = "axi_slave"
text = ["end else if (can_issue) begin"]
reason = "the else arm needs ack high while req is low at an axi_clk edge, but the core drops ack at the clk edge between the two axi_clk edges after req falls"

[[coverage.exclude]]
module = "mac_lane"
text = ["assign measurement_next = rounded_overflow ? (rounded[24] ? MEASUREMENT_MIN : MEASUREMENT_MAX)"]
reason = "rounding adds 0 or 1 to a value of at least -2^23, so it never overflows below the 24-bit range"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[decks]
extra_rules = false

# Release 1.1 as a functional ECO on the routed database of release 1.0. The
# layout's start cells keep their places and the clock tree keeps its cells;
# the new flops join it as sinks. The removed cells are those that
# flow/eco1.tcl lists in build/eco1/flow/6_final_removed.txt: release 1.0's
# read multiplexer of csr and the gates that fed only it.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_csr.saturated*", "u_kalman.u_lane*.command_saturated*",
    "_142547_", "_142548_", "_142549_", "_142932_", "_152861_", "_167176_", "_167177_", "_167179_",
    "_167796_", "_190935_", "_191081_", "_191083_", "_191187_", "_191188_", "_191193_", "_191194_",
    "_191195_", "_191197_", "_191198_", "_191199_", "_191200_", "_191203_", "_191204_", "_191205_",
    "_191209_", "_191210_", "_191218_", "_191227_", "_212440_", "_212441_", "_212684_", "_212860_",
    "_212861_", "_212878_", "_212911_", "_212912_", "_212913_", "_213037_", "_213038_", "_213039_",
    "_213040_", "_213041_", "_213042_", "_213043_", "_213044_", "_213045_", "_213046_", "_213047_",
    "_213048_", "_213049_", "_213050_", "_213051_", "_213052_", "_213053_", "_213054_", "_213055_",
    "_213056_", "_213057_", "_213058_", "_213059_", "_213060_", "_213061_", "_213062_", "_213063_",
    "_213064_", "_213065_", "_213198_", "_213213_", "_213239_", "_222251_", "_222252_", "_222333_",
    "_229441_", "_240024_", "_240158_", "_240175_", "_240177_", "_246150_", "_246161_", "_246162_",
    "_246164_", "_246166_", "_246168_", "_246170_", "_246172_", "_246174_", "_246176_", "_246178_",
    "_246180_", "_246182_", "_246184_", "_246185_", "_246186_", "_246187_", "_246188_", "_246189_",
    "_246190_", "_246191_", "_246192_", "_246193_", "_246194_", "_246195_", "_246196_", "_246197_",
    "_246198_", "_246199_", "_246200_", "_246201_", "_246202_", "_246203_", "_246204_", "_246205_",
    "_246206_", "_246207_", "_246208_", "_246209_", "_246210_", "_246211_", "_246212_", "_246213_",
    "_246214_", "_246215_", "_246216_", "_246292_", "_250050_", "rebuffer36102", "rebuffer36103",
    "rebuffer48452", "rebuffer57382", "fanout61151", "fanout62950", "fanout63000", "fanout63045",
    "hold63213", "hold63255", "hold63294", "hold63301"
]
reason = "the 39 new flops are sinks on leaf nets of the clk tree, and the listed cells drove only the register read path that the patch replaces, so the ECO swept them"

# bounds on the ECO from the patch's synthesized size of 384 cells (345 gates
# and 39 flops): buffers, splits and delay cells may add half of that again,
# and each patch cell may touch up to four nets (runs/eco1.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 576

[[goal]]
figure = "nets_rerouted"
max = 1536

# planted faults on the patched copy: make eco1-sources applies the patches
# of eco/ again after the fault's patch, so that the bench reads the fault
[[fault]]
name = "early_measurement_load"
patch = "tests/faults/early_measurement_load.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
name = "saturation_tie"
patch = "tests/faults/eco1_saturation_tie.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
name = "saturation_low"
patch = "tests/faults/eco1_saturation_low.patch"
build = "make eco1-sources"
fails = "bench"
