#!/usr/bin/env python3
"""Count the cells in the fan-in of the control registers of a placed DEF.

Usage: control_cells.py PLACED.def [LEVELS]

The control registers are those of the host interface, the registers, the
frame sequencer, the command pipe outside its data stages and the Kalman
memory control outside its data words. Their fan-in is walked back through
at most LEVELS cells (8 by default), up to registers, memories and ties.
"""
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONTROL = re.compile(r"^(u_axi|u_csr|u_frame)\.|^u_cmd\.(?!.*(_data|g_slot))|^u_kalman\.[^.]*$")
DATA_WORDS = re.compile(r"_dout|_wdata|_previous")


def read_def(path):
    masters = {}
    drivers = {}
    pins = defaultdict(dict)
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                record += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*- (\S+)", record)
                if match:
                    net = match.group(1)
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0]):
                        if inst == "PIN":
                            continue
                        pins[inst][pin] = net
                        if pin in OUTPUTS:
                            drivers[net] = inst
                record = ""
    if not masters or not drivers:
        raise SystemExit(f"control_cells: no components or nets in {path}")
    return masters, drivers, pins


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    levels = int(sys.argv[2]) if len(sys.argv) == 3 else 8
    masters, drivers, pins = read_def(sys.argv[1])
    registers = [name for name, master in masters.items()
                 if "dfrbp" in master and CONTROL.search(name) and not DATA_WORDS.search(name)]
    counts = Counter()
    seen = set()
    for register in registers:
        stack = [(pins[register].get("D"), 0)]
        while stack:
            net, depth = stack.pop()
            if net is None or depth >= levels:
                continue
            inst = drivers.get(net)
            if inst is None or inst in seen:
                continue
            master = masters[inst]
            if "dfrbp" in master or master.startswith("RM_") or "tie" in master:
                continue
            seen.add(inst)
            counts[master] += 1
            stack.extend((other, depth + 1) for pin, other in pins[inst].items() if pin not in OUTPUTS)
    total = sum(counts.values())
    print(f"{len(registers)} control registers, {total} cells in their fan-in within {levels} levels")
    for master, count in counts.most_common():
        print(f"{master:24s} {count:6d} {100.0 * count / total:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
