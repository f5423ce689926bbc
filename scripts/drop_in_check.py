"""Compare the derivative's abstract with the mainline's, so that it drops into the mainline's slot.

Both LEF views must have the same size and the same pins, each with the same direction, use and shapes on the
same layers. Obstructions are not compared, since the macros differ.
"""
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL {path}: {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        sys.exit(f"FAIL {path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    sys.exit(f"FAIL {path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"FAIL {path}: pin {name} has a {words[0]}, which this check does not read")
        if not shapes:
            sys.exit(f"FAIL {path}: pin {name} has no shape")
        pins[name] = (direction and direction.group(1), use and use.group(1) or "SIGNAL", sorted(shapes))
    if len(pins) != len(re.findall(r"^\s*PIN\s", text, re.M)):
        sys.exit(f"FAIL {path}: a PIN block could not be read")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mainline", help="the mainline's LEF view")
    parser.add_argument("derivative", help="the derivative's LEF view")
    args = parser.parse_args()

    name, size, pins = read_lef(args.mainline)
    other_name, other_size, other_pins = read_lef(args.derivative)
    failed = []
    if other_name != name:
        failed.append(f"FAIL name: {other_name}, not {name}")
    if other_size != size:
        failed.append(f"FAIL size: {other_size[0]} x {other_size[1]} um, not {size[0]} x {size[1]} um")
    for pin in sorted(set(pins) - set(other_pins)):
        failed.append(f"FAIL pin {pin} missing")
    for pin in sorted(set(other_pins) - set(pins)):
        failed.append(f"FAIL pin {pin} added")
    for pin in sorted(set(pins) & set(other_pins)):
        direction, use, shapes = pins[pin]
        other_direction, other_use, other_shapes = other_pins[pin]
        if (direction, use) != (other_direction, other_use):
            failed.append(f"FAIL pin {pin} is {other_direction} {other_use}, not {direction} {use}")
        elif shapes != other_shapes:
            failed.append(f"FAIL pin {pin} moved: {len(other_shapes)} shapes differ from the mainline's {len(shapes)}"
                          f", first at {other_shapes[0]} against {shapes[0]} (layer and nm)")
    for line in failed:
        print(line)
    signals = sum(1 for pin in pins.values() if pin[1] == "SIGNAL")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} drop-in: {size[0]} x {size[1]} um, {len(pins)} pins ({signals} signal) compared, "
          f"{len(failed)} differences")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
