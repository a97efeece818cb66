#!/usr/bin/env python3
"""Outline and pins of a block's abstract against those of the block it replaces.

    lef_compare.py REFERENCE.lef NEW.lef

Class, origin, size, symmetry and every pin (direction, use and port shapes) must be equal; the
obstructions are only compared and summarized. Exits 1 on any difference, or on a file with no macro.
"""
import re
import sys


def read_macro(path):
    text = open(path).read()
    found = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"{path}: no MACRO block")
    body = found.group(2)
    header = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "FOREIGN"):
        match = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = match.group(1) if match else None
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        words = " ".join(pin_body.split())
        pins[name] = words
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    shapes = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith(("RECT", "POLYGON")):
                shapes.setdefault(layer, []).append(" ".join(line.split()))
    return found.group(1), header, pins, shapes


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, new = (read_macro(path) for path in sys.argv[1:])
    faults = []
    if reference[0] != new[0]:
        faults.append(f"macro name {reference[0]} against {new[0]}")
    for key, value in reference[1].items():
        if new[1][key] != value:
            faults.append(f"{key} {value} against {new[1][key]}")
    missing = sorted(set(reference[2]) - set(new[2]))
    extra = sorted(set(new[2]) - set(reference[2]))
    changed = sorted(name for name in set(reference[2]) & set(new[2]) if reference[2][name] != new[2][name])
    for label, names in (("missing", missing), ("added", extra), ("changed", changed)):
        if names:
            faults.append(f"{len(names)} pins {label}: {' '.join(names[:8])}")
    print(f"Outline: size {new[1]['SIZE']}, origin {new[1]['ORIGIN']}; pins: {len(new[2])} against {len(reference[2])}")
    layers = sorted(set(reference[3]) | set(new[3]))
    same = [layer for layer in layers if reference[3].get(layer) == new[3].get(layer)]
    differ = [layer for layer in layers if layer not in same]
    print(f"Obstructions: equal on {' '.join(same) or 'no layer'}; different on {' '.join(differ) or 'no layer'}")
    for layer in differ:
        print(f"  {layer}: {len(reference[3].get(layer, []))} shapes against {len(new[3].get(layer, []))}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("LEF compare: " + ("FAIL" if faults else "PASS") + f" ({sys.argv[2]} against {sys.argv[1]})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
