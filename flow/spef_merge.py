#!/usr/bin/env python3
"""Merge a SPEF of estimated nets into an extracted SPEF.

usage: spef_merge.py EXTRACTED.spef NETS.txt ESTIMATED.spef OUT.spef

OUT is EXTRACTED without the *D_NET sections of the nets listed in NETS.txt
(one net name a line, as the database names it), followed by those nets'
*D_NET sections from ESTIMATED, whose name-map references (*123, *123:A),
if it has a name map, are written out as names, and whose capacitances and
resistances are scaled to EXTRACTED's units (OpenROAD writes its estimates
in FF and KOHM without a name map, its extraction in PF and OHM with one).

The repair stage's last round reads OUT as the only SPEF: a read_spef of
a SPEF that lacks some nets leaves those nets with no parasitics at all,
so an estimate followed by a partial SPEF gave the edited nets no wires.
Names are compared with their backslash escapes removed. It exits 1 when
EXTRACTED has no name map, when the two files' dividers or delimiters
differ or a unit is unknown, or when a listed net has no section in
ESTIMATED.
"""
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
SYNTAX = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
CAPACITANCE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
REF = re.compile(r"^\*(\d+)((?::\S*)?)$")


def plain(name):
    return name.replace("\\", "")


def unit(units, key, table, path):
    """The size in SI of a unit line such as '*C_UNIT 1 PF'."""
    fields = units.get(key, "").split()
    if len(fields) != 3 or fields[2].upper() not in table:
        sys.exit(f"spef_merge: unknown {key} in {path}: {units.get(key)}")
    return float(fields[1]) * table[fields[2].upper()]


def number(text, scale):
    return f"{float(text) * scale:.6g}"


def read_header_and_map(path, need_map):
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
    if need_map and not names:
        sys.exit("spef_merge: no *NAME_MAP in " + path)
    return units, names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, listing, estimated, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    units_x, names_x = read_header_and_map(extracted, True)
    units_e, names_e = read_header_and_map(estimated, False)
    for key in SYNTAX:
        if units_x.get(key) != units_e.get(key):
            sys.exit(f"spef_merge: {key} differs: {units_x.get(key)} against {units_e.get(key)}")
    c_scale = unit(units_e, "*C_UNIT", CAPACITANCE, estimated) / unit(units_x, "*C_UNIT", CAPACITANCE, extracted)
    r_scale = unit(units_e, "*R_UNIT", RESISTANCE, estimated) / unit(units_x, "*R_UNIT", RESISTANCE, extracted)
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
            section = ""
            for line in spef:
                if line.startswith("*D_NET"):
                    token = line.split()[1]
                    name = names_e.get(token, token)
                    copying = plain(name) in wanted
                    section = "*D_NET"
                    if copying:
                        added.add(plain(name))
                if not copying:
                    continue
                fields = line.split()
                for index, field in enumerate(fields):
                    match = REF.match(field)
                    if match and field.split(":")[0] in names_e:
                        fields[index] = names_e[field.split(":")[0]] + match.group(2)
                if fields and fields[0] in ("*CONN", "*CAP", "*RES"):
                    section = fields[0]
                elif fields and fields[0] == "*D_NET":
                    fields[2] = number(fields[2], c_scale)
                elif fields and section == "*CAP" and fields[0].isdigit():
                    fields[-1] = number(fields[-1], c_scale)
                elif fields and section == "*RES" and fields[0].isdigit():
                    fields[-1] = number(fields[-1], r_scale)
                elif fields and section == "*CONN" and "*L" in fields:
                    at = fields.index("*L") + 1
                    fields[at] = number(fields[at], c_scale)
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
