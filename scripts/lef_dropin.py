#!/usr/bin/env python3
# ============================================================================
# lef_dropin.py  Holds a new abstract to the released one
# ============================================================================
"""
  lef_dropin.py --top tucana_mic --released RELEASED.lef --new NEW.lef

The new abstract is a drop-in replacement when its units, class, origin,
size and symmetry, every pin's name, direction, use and shapes, and the
obstructions equal the released ones. Prints PASS or FAIL lines and a
summary, and exits 1 on any difference or any statement that it does not
read."""

import argparse
import re
import sys

# Statements of a macro, a pin and a port that are compared as written
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS   = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                    "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"}
SHAPE_STATEMENTS = {"RECT", "POLYGON", "VIA"}


class LefError(Exception):
    pass


def statements(path):
    # (line, words) for each statement; END and blocks' headers have no ';'
    with open(path) as handle:
        text = handle.read()
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        for part in [piece.strip() for piece in line.split(";")]:
            if part:
                found.append((number, part.split()))
    return found


def number_text(word):
    # Coordinates compared as numbers, so that 118.8 equals 118.800
    try:
        return repr(round(float(word), 6))
    except ValueError:
        return word


def shape_key(layer, words):
    return (layer, words[0]) + tuple(number_text(word) for word in words[1:])


def read_lef(path, top):
    lef = {"units": None, "macro": {}, "pins": {}, "obstructions": []}
    items = statements(path)
    position = 0

    def take():
        nonlocal position
        if position >= len(items):
            raise LefError(f"{path}: ends inside a block")
        position += 1
        return items[position - 1]

    macro_seen = False
    while position < len(items):
        line, words = take()
        keyword = words[0]
        if keyword == "UNITS":
            while True:
                line, words = take()
                if words == ["END", "UNITS"]:
                    break
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = number_text(words[2])
        elif keyword == "MACRO" and len(words) == 2:
            name = words[1]
            if name != top:
                raise LefError(f"{path}:{line}: macro {name}, expected only {top}")
            macro_seen = True
            while True:
                line, words = take()
                keyword = words[0]
                if words == ["END", top]:
                    break
                if keyword in MACRO_STATEMENTS:
                    lef["macro"][keyword] = tuple(number_text(word) for word in words[1:])
                elif keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in lef["pins"]:
                        raise LefError(f"{path}:{line}: pin {pin} twice")
                    record = {"statements": {}, "shapes": []}
                    while True:
                        line, words = take()
                        if words == ["END", pin]:
                            break
                        if words[0] in PIN_STATEMENTS:
                            record["statements"][words[0]] = tuple(words[1:])
                        elif words == ["PORT"]:
                            port, layer = [], None
                            while True:
                                line, words = take()
                                if words == ["END"]:
                                    break
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] in SHAPE_STATEMENTS and layer is not None:
                                    port.append(shape_key(layer, words))
                                else:
                                    raise LefError(f"{path}:{line}: unread statement in port of {pin}: {' '.join(words)}")
                            record["shapes"].append(tuple(sorted(port)))
                        else:
                            raise LefError(f"{path}:{line}: unread statement in pin {pin}: {' '.join(words)}")
                    record["shapes"] = sorted(record["shapes"])
                    lef["pins"][pin] = record
                elif words == ["OBS"]:
                    layer = None
                    while True:
                        line, words = take()
                        if words == ["END"]:
                            break
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] in SHAPE_STATEMENTS and layer is not None:
                            lef["obstructions"].append(shape_key(layer, words))
                        else:
                            raise LefError(f"{path}:{line}: unread statement in obstructions: {' '.join(words)}")
                else:
                    raise LefError(f"{path}:{line}: unread statement in macro {top}: {' '.join(words)}")
        elif keyword == "MACRO":
            raise LefError(f"{path}:{line}: unread macro header {' '.join(words)}")
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words == ["END", "LIBRARY"]:
            continue
        else:
            raise LefError(f"{path}:{line}: unread statement {' '.join(words)}")

    if not macro_seen:
        raise LefError(f"{path} has no macro {top}")
    if "SIZE" not in lef["macro"]:
        raise LefError(f"{path} gives no size for {top}")
    if not lef["pins"]:
        raise LefError(f"{path} gives {top} no pin")
    lef["obstructions"].sort()
    return lef


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()

    try:
        released = read_lef(arguments.released, arguments.top)
        new = read_lef(arguments.new, arguments.top)
    except (LefError, OSError, IndexError) as error:
        print(f"FAIL read: {error}")
        print(f"Hand-off check {arguments.top} drop-in: 0 passed, 1 failed")
        sys.exit(1)

    failures, passes = 0, 0

    def report(passed, item, text):
        nonlocal failures, passes
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        failures += not passed
        passes += passed

    # Units and macro
    report(released["units"] == new["units"], "units",
           f"{new['units']} database units a micron against {released['units']}")
    for keyword in sorted(set(released["macro"]) | set(new["macro"])):
        before = " ".join(released["macro"].get(keyword, ("absent",)))
        after = " ".join(new["macro"].get(keyword, ("absent",)))
        report(before == after, keyword.lower(), f"{after} against {before}")

    # Pins
    missing = sorted(set(released["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(released["pins"]))
    report(not missing, "pins_missing", f"{len(missing)} released pins missing{': ' + ', '.join(missing[:10]) if missing else ''}")
    report(not added, "pins_added", f"{len(added)} pins added{': ' + ', '.join(added[:10]) if added else ''}")
    differing = []
    for pin in sorted(set(released["pins"]) & set(new["pins"])):
        before, after = released["pins"][pin], new["pins"][pin]
        if before["statements"] != after["statements"]:
            differing.append(f"{pin} ({' '.join(' '.join((key,) + value) for key, value in sorted(after['statements'].items()))}"
                             f" against {' '.join(' '.join((key,) + value) for key, value in sorted(before['statements'].items()))})")
        elif before["shapes"] != after["shapes"]:
            differing.append(f"{pin} (shapes {after['shapes']} against {before['shapes']})")
    common = len(set(released["pins"]) & set(new["pins"]))
    report(not differing, "pins",
           f"{common - len(differing)} of {common} pins identical in direction, use, layer and shapes"
           + (f"; first differing: {'; '.join(differing[:5])}" if differing else ""))

    # Obstructions
    lost = sorted(set(released["obstructions"]) - set(new["obstructions"]))
    gained = sorted(set(new["obstructions"]) - set(released["obstructions"]))
    same = released["obstructions"] == new["obstructions"]
    report(same, "obstructions",
           f"{len(new['obstructions'])} shapes against {len(released['obstructions'])}"
           + ("" if same else f"; {len(lost)} lost, {len(gained)} gained, first: {(lost + gained)[:3]}"))

    print(f"Hand-off check {arguments.top} drop-in: {passes} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
