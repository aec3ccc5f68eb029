#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : two abstracts of one macro must agree
# ============================================================================

# Usage: lef_compare.py REFERENCE.lef CANDIDATE.lef
# Compares class, origin, size, site, and every pin (direction, use, shape
# layers and rectangles) and obstruction of each macro. Prints each
# difference and exits 1 on any, or when a file holds no macro. A pin's
# antenna areas describe the wires inside the macro, which an ECO may
# reroute: they are listed as notes, and the top's antenna check judges them.

import re
import sys


def parse(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macro = macros.setdefault(words[1], {"head": {}, "pins": {}, "obs": []})
            continue
        if macro is None:
            continue
        if key == "END" and len(words) > 1 and words[1] in macros and pin is None:
            macro = None
            continue
        if key == "PIN":
            pin = macro["pins"].setdefault(words[1], {"head": {}, "shapes": []})
            section = "pin"
            continue
        if key == "END" and pin is not None and len(words) > 1:
            pin = None
            section = None
            continue
        if key == "OBS":
            section = "obs"
            continue
        if key == "PORT":
            continue
        if key == "END":
            if section == "obs":
                section = None
            continue
        if key == "LAYER":
            layer = words[1]
            continue
        if key in ("RECT", "POLYGON"):
            shape = (layer, key, tuple(words[1:]))
            if section == "pin" and pin is not None:
                pin["shapes"].append(shape)
            elif section == "obs":
                macro["obs"].append(shape)
            else:
                raise SystemExit("%s: shape outside a pin or obstruction: %s" % (path, line))
            continue
        target = pin["head"] if pin is not None else macro["head"]
        target[key] = tuple(words[1:])
    return macros


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__ or "usage: lef_compare.py REFERENCE CANDIDATE")
    ref, new = parse(sys.argv[1]), parse(sys.argv[2])
    if not ref or not new:
        print("FAIL  no macro read from %s" % (sys.argv[1] if not ref else sys.argv[2]))
        return 1
    diffs = []
    notes = []
    for name in sorted(set(ref) | set(new)):
        if name not in ref or name not in new:
            diffs.append("macro %s is in one file only" % name)
            continue
        a, b = ref[name], new[name]
        for key in sorted(set(a["head"]) | set(b["head"])):
            if a["head"].get(key) != b["head"].get(key):
                diffs.append("%s %s: %s against %s" % (name, key, a["head"].get(key), b["head"].get(key)))
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                diffs.append("%s pin %s is in one file only" % (name, pin))
                continue
            pa, pb = a["pins"][pin], b["pins"][pin]
            for key in sorted(set(pa["head"]) | set(pb["head"])):
                if pa["head"].get(key) == pb["head"].get(key):
                    continue
                line = "%s pin %s %s: %s against %s" % (name, pin, key, " ".join(pa["head"].get(key, ("-",))),
                                                      " ".join(pb["head"].get(key, ("-",))))
                (notes if key.startswith("ANTENNA") else diffs).append(line)
            if sorted(pa["shapes"]) != sorted(pb["shapes"]):
                diffs.append("%s pin %s: shapes differ" % (name, pin))
        if sorted(a["obs"]) != sorted(b["obs"]):
            diffs.append("%s obstructions differ (%d against %d shapes)" % (name, len(a["obs"]), len(b["obs"])))
        pins = len(a["pins"])
        shapes = sum(len(p["shapes"]) for p in a["pins"].values())
    for line in notes:
        print("note  " + line)
    for line in diffs:
        print("FAIL  " + line)
    if diffs:
        print("lef_compare: %d differences" % len(diffs))
        return 1
    print("lef_compare: PASS, %d macro(s) equal: %d pins, %d pin shapes, %d obstruction shapes; "
          "%d antenna figures differ" % (len(ref), pins, shapes, len(a["obs"]), len(notes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
