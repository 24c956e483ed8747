#!/usr/bin/env python3
# ============================================================================
# compare_lef_pins.py  Pin map of two LEF views of one block
# ============================================================================
"""Compares the macro size and every pin (direction, use, layers and
rectangles) of two LEF views, and fails on any difference or on a view it
cannot read.

    python3 scripts/compare_lef_pins.py OLD.lef NEW.lef
"""

import re
import sys


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_lef_pins: cannot read {path}: {error}")
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_lef_pins: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                values = line.replace(";", "").split()[1:]
                if layer is None or len(values) != 4:
                    sys.exit(f"compare_lef_pins: unreadable shape of {name} in {path}: {line}")
                shapes.append((layer, tuple(round(float(value), 4) for value in values)))
            elif line.startswith(("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS", "ANTENNA")) or not line:
                continue
            else:
                sys.exit(f"compare_lef_pins: unread line of {name} in {path}: {line}")
        if not shapes:
            sys.exit(f"compare_lef_pins: pin {name} has no shape in {path}")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"compare_lef_pins: no pins in {path}")
    return macro.group(1), (size.group(1), size.group(2)), pins


def main(old_path, new_path):
    old_name, old_size, old_pins = read_lef(old_path)
    new_name, new_size, new_pins = read_lef(new_path)
    differences = []
    if old_name != new_name:
        differences.append(f"macro {old_name} against {new_name}")
    if old_size != new_size:
        differences.append(f"size {' x '.join(old_size)} against {' x '.join(new_size)}")
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            differences.append(f"pin {name} missing from the new view")
        elif name not in old_pins:
            differences.append(f"pin {name} not in the old view")
        elif old_pins[name] != new_pins[name]:
            differences.append(f"pin {name}: {old_pins[name]} against {new_pins[name]}")
    shapes = sum(len(pin[2]) for pin in new_pins.values())
    print(f"old {old_path}: {old_name}, {' x '.join(old_size)} um, {len(old_pins)} pins")
    print(f"new {new_path}: {new_name}, {' x '.join(new_size)} um, {len(new_pins)} pins, {shapes} shapes")
    for line in differences[:50]:
        print(f"FAIL  {line}")
    if differences:
        print(f"compare_lef_pins: FAIL, {len(differences)} differences")
        sys.exit(1)
    print("compare_lef_pins: PASS, size and every pin's direction, use, layers and shapes equal")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
