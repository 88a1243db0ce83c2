#!/usr/bin/env python3
"""Merge a SPEF of estimated nets into an extracted SPEF.

usage: spef_merge.py EXTRACTED.spef NETS.txt ESTIMATED.spef OUT.spef

OUT is EXTRACTED without the *D_NET sections of the nets listed in NETS.txt
(one net name a line, as the database names it), followed by those nets'
*D_NET sections from ESTIMATED, whose name-map references (*123, *123:A)
are written out as names, so that the two name maps need not agree.

The repair stage's last round reads OUT as the only SPEF: a read_spef of
a SPEF that lacks some nets leaves those nets with no parasitics at all,
so an estimate followed by a partial SPEF gave the edited nets no wires.
Names are compared with their backslash escapes removed. It exits 1 when a
file has no name map, when the two files' units differ, or when a listed
net has no section in ESTIMATED.
"""
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
REF = re.compile(r"^\*(\d+)((?::\S*)?)$")


def plain(name):
    return name.replace("\\", "")


def read_header_and_map(path):
    """Returns ({unit line key: line}, {'*N': name}) of a SPEF."""
    units = {}
    names = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] in UNITS:
                units[fields[0]] = " ".join(fields)
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and len(fields) == 2 and REF.match(fields[0]):
                names[fields[0]] = fields[1]
    if not names:
        sys.exit("spef_merge: no *NAME_MAP in " + path)
    return units, names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, listing, estimated, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    units_x, names_x = read_header_and_map(extracted)
    units_e, names_e = read_header_and_map(estimated)
    if units_x != units_e:
        sys.exit(f"spef_merge: units differ: {units_x} against {units_e}")
    dropped = 0
    kept = 0
    with open(extracted) as spef, open(target, "w") as out:
        skipping = False
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = names_x.get(token, token)
                skipping = plain(name) in wanted
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        added = set()
        with open(estimated) as spef:
            copying = False
            for line in spef:
                if line.startswith("*D_NET"):
                    token = line.split()[1]
                    name = names_e.get(token, token)
                    copying = plain(name) in wanted
                    if copying:
                        added.add(plain(name))
                if copying:
                    fields = line.split()
                    for index, field in enumerate(fields):
                        match = REF.match(field)
                        if match and field.split(":")[0] in names_e:
                            fields[index] = names_e[field.split(":")[0]] + match.group(2)
                    out.write(" ".join(fields) + "\n")
                    if line.startswith("*END"):
                        out.write("\n")
                        copying = False
    missing = sorted(wanted - added)
    print(f"spef_merge: {dropped} extracted nets dropped, {kept} kept, {len(added)} estimated nets added")
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets have no estimate: {' '.join(missing[:20])}")


if __name__ == "__main__":
    main()
