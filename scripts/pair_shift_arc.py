#!/usr/bin/env python3
"""Copy of a Liberty view with one pin's late clock-to-output arc shifted, a bad input of the model check.

    pair_shift_arc.py VIEW OUT PIN NS
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    view, out, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(view) as file:
        lines = file.read().split("\n")

    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        sys.exit(f"pair_shift_arc: no pin {pin} in {view}")
    pin_end = start
    depth = 0
    while True:
        depth += lines[pin_end].count("{") - lines[pin_end].count("}")
        if depth == 0:
            break
        pin_end += 1
    index = start + 1
    shifted = 0
    while index < pin_end and not shifted:
        if re.match(r"\s*timing\s*\(\)\s*\{", lines[index]):
            end = index
            depth = 0
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
            group = "\n".join(lines[index : end + 1])
            if "rising_edge" in group and "sdf_cond" not in group:
                inside = False
                for number in range(index, end + 1):
                    line = lines[number]
                    if re.match(r"\s*cell_(rise|fall)\s*\(", line):
                        inside = True
                    if inside and '"' in line:
                        parts = line.split('"')
                        for part in range(1, len(parts), 2):
                            parts[part] = ",".join(f"{float(value) + shift:.5f}" for value in parts[part].split(","))
                        lines[number] = '"'.join(parts)
                        shifted += 1
                    if inside and "}" in line:
                        inside = False
            index = end
        index += 1
    if not shifted:
        sys.exit(f"pair_shift_arc: no late clock-to-output arc at {pin} in {view}")
    with open(out, "w") as file:
        file.write("\n".join(lines))
    print(f"pair_shift_arc: {pin} late arc shifted by {shift} ns in {out}")


if __name__ == "__main__":
    main()
