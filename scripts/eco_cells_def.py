#!/usr/bin/env python3
"""Write a DEF of the ECO's layout that keeps only its macros and the cells
that the ECO added, for a picture of where the ECO placed them.

usage: eco_cells_def.py START.def ECO.def OUT.def
       eco_cells_def.py --prefix PREFIX LAYOUT.def OUT.def

A cell is added when its name is in ECO.def and not in START.def, or, with
--prefix, when its name starts with PREFIX; fill and decap cells are left out. Pins, nets and special nets are dropped. The script
prints the counts, and fails if it finds no added cell or no macro.
"""
import sys

DROPPED = ('PINS', 'NETS', 'SPECIALNETS')


def components(path):
    """Return the header lines before COMPONENTS and the entries, each a list of lines."""
    header, entries, inside = [], [], False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not inside and fields[:1] == ['COMPONENTS']:
                inside = True
            elif inside and fields[:2] == ['END', 'COMPONENTS']:
                return header, entries
            elif inside:
                if fields[:1] == ['-']:
                    entries.append([line])
                elif entries:
                    entries[-1].append(line)
            else:
                header.append(line)
    sys.exit(f'eco_cells_def: no COMPONENTS section in {path}')


def without_sections(lines):
    kept, section = [], None
    for line in lines:
        fields = line.split()
        if section is None and fields[:1] and fields[0] in DROPPED:
            section = fields[0]
        elif section is not None and fields[:2] == ['END', section]:
            section = None
        elif section is None:
            kept.append(line)
    return kept


def main():
    arguments = sys.argv[1:]
    prefix = None
    if arguments[:1] == ['--prefix'] and len(arguments) == 4:
        prefix = arguments[1]
        eco, out = arguments[2:]
        old = set()
    elif len(arguments) == 3:
        start, eco, out = arguments
        old = {entry[0].split()[1] for entry in components(start)[1]}
    else:
        sys.exit(__doc__)
    header, entries = components(eco)
    macros, added = [], []
    for entry in entries:
        name, master = entry[0].split()[1:3]
        if master.startswith('RM_IHPSG13'):
            macros.append(entry)
        elif 'fill' in master.lower() or 'decap' in master.lower():
            continue
        elif (prefix is None and name not in old) or (prefix is not None and name.startswith(prefix)):
            added.append(entry)
    with open(out, 'w') as handle:
        handle.writelines(without_sections(header))
        handle.write(f'COMPONENTS {len(macros) + len(added)} ;\n')
        for entry in macros + added:
            handle.writelines(entry)
        handle.write('END COMPONENTS\nEND DESIGN\n')
    print(f'eco_cells_def: {len(added)} added cells and {len(macros)} macros in {out}')
    if not added or not macros:
        sys.exit('eco_cells_def: FAIL, no added cell or no macro found')


if __name__ == '__main__':
    main()
