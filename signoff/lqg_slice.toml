include = "signoff/lqg_slice.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/lqg_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

# measurement_load one cycle early: the sign-off bench fails on the commands, and the project's own
# runner fails first on its measurement load check, which stands behind the surviving mutant of
# last_stage[7] & measurement_load in coef_bank
[[fault]]
name = "early_measurement_load"
patch = "tests/faults/early_measurement_load.patch"
fails = "bench"

[[fault]]
name = "early_measurement_load_check"
patch = "tests/faults/early_measurement_load.patch"
command = "tests/run_bench.sh frames128"
says = "BENCH FAIL: measurement_load is 1 at bank 0 while its last_stage[7] is 0"
