include = "signoff/lqg_slice_133.limits.toml"
design = "eco/design_23.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/release23/synth/lqg_slice.v"
def = "build/release23/fill/6_final.def"
gds = "build/release23/fill/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test.sdc"]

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
reason = "test_mode bypasses the reset synchronizers, so in shift and capture the resets act on the registers straight from their pins"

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
density = true

# Release 2.3 is release 2.1's flow run again on the mended function, in the
# outline and with the pins of release 1.2, so that it drops into the same row
[frozen]
start = "build/release12/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a new implementation of the 133 MHz grade with spare cells on the mended function, which keeps release 1.2's ports, pins, pin order and outline, so that it abuts its neighbours in the same row"

# planted faults on the patched copy: make release23-sources applies the
# patches of eco/, eco/release22 and eco/release23 again after the fault's
# patch, so that the bench reads the fault
[[fault]]
name = "early_measurement_load"
patch = "tests/faults/early_measurement_load.patch"
build = "make release23-sources"
fails = "bench"

[[fault]]
name = "saturation_tie"
patch = "tests/faults/eco1_saturation_tie.patch"
build = "make release23-sources"
fails = "bench"

[[fault]]
name = "saturation_low"
patch = "tests/faults/eco1_saturation_low.patch"
build = "make release23-sources"
fails = "bench"

[[fault]]
name = "stale_beats"
patch = "tests/faults/release22_stale_beats.patch"
build = "make release23-sources"
fails = "bench"

[[fault]]
name = "restart_cut"
patch = "tests/faults/release22_restart_cut.patch"
build = "make release23-sources"
fails = "bench"

[[fault]]
name = "stale_staging"
patch = "tests/faults/release23_stale_staging.patch"
build = "make release23-sources"
fails = "bench"
