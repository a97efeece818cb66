#!/usr/bin/env python3
"""Outline and pins of a block's abstract against those of the block it replaces.

    lef_compare.py REFERENCE.lef NEW.lef [--moved-edges]

Class, origin, size, symmetry and every pin (direction, use and port shapes) must be equal; the
obstructions are only compared and summarized. With --moved-edges the size may differ, and each
pin's shapes may move by one offset shared by every pin on its edge, so the order along each edge
is kept. Exits 1 on any difference, or on a file with no macro.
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


def pin_shapes(words):
    """Layer and rectangle of each port shape, and the rest of the pin's text."""
    shapes = [(layer, tuple(float(v) for v in rect))
              for layer, *rect in re.findall(r"LAYER (\S+) ; RECT (\S+) (\S+) (\S+) (\S+) ;", words)]
    rest = re.sub(r"RECT \S+ \S+ \S+ \S+ ;", "RECT ;", words)
    return shapes, rest


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if y2 >= height - 1e-6:
        return "north"
    if y1 <= 1e-6:
        return "south"
    if x1 <= 1e-6:
        return "west"
    if x2 >= width - 1e-6:
        return "east"
    return "inside"


def moved_pins(reference, new, faults):
    """Pins that keep their shapes and edge, moved by one offset for each edge."""
    ref_width, ref_height = (float(v) for v in reference[1]["SIZE"].split(" BY "))
    width, height = (float(v) for v in new[1]["SIZE"].split(" BY "))
    offsets = {}
    changed = []
    supplies = 0
    for name in sorted(set(reference[2]) & set(new[2])):
        if re.search(r"USE (POWER|GROUND) ;", reference[2][name]):
            # The supply grid follows the outline, so only the pin's use is compared
            supplies += 1
            if re.search(r"USE \S+ ;", new[2][name]).group(0) != re.search(r"USE \S+ ;", reference[2][name]).group(0):
                changed.append(name)
            continue
        ref_shapes, ref_rest = pin_shapes(reference[2][name])
        shapes, rest = pin_shapes(new[2][name])
        if rest != ref_rest or len(shapes) != len(ref_shapes) or not shapes:
            changed.append(name)
            continue
        for (ref_layer, ref_rect), (layer, rect) in zip(ref_shapes, shapes):
            edge = edge_of(ref_rect, ref_width, ref_height)
            if layer != ref_layer or edge_of(rect, width, height) != edge:
                changed.append(name)
                break
            dx = round(rect[0] - ref_rect[0], 4)
            dy = round((rect[1] - ref_rect[1]) if edge != "north" else (rect[1] - ref_rect[1] - (height - ref_height)), 4)
            if round(rect[2] - rect[0] - (ref_rect[2] - ref_rect[0]), 4) or round(rect[3] - rect[1] - (ref_rect[3] - ref_rect[1]), 4):
                changed.append(name)
                break
            offsets.setdefault(edge, {}).setdefault((dx, dy), []).append(name)
    for edge, moves in sorted(offsets.items()):
        count = sum(len(names) for names in moves.values())
        if len(moves) != 1:
            faults.append(f"{edge} edge: pins moved by {len(moves)} different offsets")
        for (dx, dy), names in moves.items():
            print(f"Pins on the {edge} edge: {len(names)} of {count} moved by x {dx:+.3f} um, y {dy:+.3f} um")
    print(f"Supply pins: {supplies}, their shapes not compared")
    return changed


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    options = [a for a in sys.argv[1:] if a.startswith("--")]
    if len(arguments) != 2 or options not in ([], ["--moved-edges"]):
        raise SystemExit(__doc__)
    reference, new = (read_macro(path) for path in arguments)
    faults = []
    if reference[0] != new[0]:
        faults.append(f"macro name {reference[0]} against {new[0]}")
    for key, value in reference[1].items():
        if options and key == "SIZE":
            continue
        if new[1][key] != value:
            faults.append(f"{key} {value} against {new[1][key]}")
    missing = sorted(set(reference[2]) - set(new[2]))
    extra = sorted(set(new[2]) - set(reference[2]))
    if options:
        print(f"Size {reference[1]['SIZE']} against {new[1]['SIZE']}")
        changed = moved_pins(reference, new, faults)
    else:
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
    print("LEF compare: " + ("FAIL" if faults else "PASS") + f" ({arguments[1]} against {arguments[0]})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
