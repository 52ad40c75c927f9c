#!/usr/bin/env python3
"""Usage: eqcheck_job.py [--golden GATES] NETLIST FOLDER [HINTS..]

Writes FOLDER/job.yaml, which proves NETLIST against FOLDER/reference.v, and
FOLDER/netlist.v, a copy of NETLIST without the scan outputs. The reference
lacks them too, since the chains are stitched after synthesis. With --golden,
the job proves NETLIST against FOLDER/golden.v, a copy of the gate netlist
GATES without the scan outputs, in place of the reference.
"""
import os
import re
import sys

arguments = sys.argv[1:]
golden = None
if arguments[:1] == ["--golden"]:
    golden = arguments[1]
    arguments = arguments[2:]
if len(arguments) < 2:
    sys.exit(__doc__)
netlist, folder = arguments[:2]
hints = arguments[2:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib")
libraries = ["sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    f"RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib" for size in ("512x64", "256x64", "256x48")
]

def without_scan_outputs(source, target):
    text = open(source).read()
    header_end = text.index(";")
    header = re.sub(r",\s*scan_out\b", "", text[:header_end])
    body = text[header_end:]
    body, declarations = re.subn(r"\n\s*output\s+\[15:0\]\s+scan_out;", "\n  wire [15:0] scan_out_open;", body)
    if declarations != 1:
        sys.exit(f"{source}: no declaration of scan_out found")
    body = re.sub(r"\bscan_out\[", "scan_out_open[", body)
    with open(os.path.join(folder, target), "w") as copy:
        copy.write(header + body)


without_scan_outputs(netlist, "netlist.v")
golden_inputs = "['eq/reference.v', 'eq/reference.v.boxes']"
candidate_inputs = "['eq/netlist.v', 'eq/reference.v.boxes']"
golden_cells = "coarse_cells: true\n"
if golden:
    without_scan_outputs(golden, "golden.v")
    golden_inputs = "['eq/golden.v']"
    candidate_inputs = "['eq/netlist.v']"
    golden_cells = ""

job = f"""input_paths:
  - {golden_inputs}
  - {candidate_inputs}
verilog_design1_top: 'lqg_slice'
verilog_design2_top: 'lqg_slice'
liberty_files: [{", ".join(f"'{os.path.join(platform, name)}'" for name in libraries)}]
mode: replace
golden_x: free
{golden_cells}clock: ['clk', 'axi_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: [{', '.join(repr(hint) for hint in hints)}]
report_json: 'eq/report.json'
log_file: 'eq/eqcheck.log'
budget_wall_s: 3600
threads: {os.environ.get("THREADS", "8")}
"""
with open(os.path.join(folder, "job.yaml"), "w") as out:
    out.write(job)
