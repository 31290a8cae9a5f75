#!/usr/bin/env python3
# Pin order of the abstract
"""usage: check_pins_lef.py ABSTRACT.lef [doc/integration.rst]"""

import re
import sys
from collections import defaultdict

TABLE_TITLE = "Pin order"
COLUMNS = ["edge", "interface", "ports", "layer", "from, um", "to, um", "pitch, um", "first track, um"]
EDGES = ("north", "south", "west", "east")
TOLERANCE = 0.0005
FAILURES_SHOWN = 40


def stop(message):
    print(f"check_pins_lef: {message}")
    print("PIN ORDER FAIL")
    sys.exit(1)


# Read the table that follows the section title
def read_table(path):
    lines = open(path).read().splitlines()
    try:
        start = next(i for i in range(len(lines) - 1)
                     if lines[i].strip() == TABLE_TITLE and len(set(lines[i + 1].strip())) == 1
                     and lines[i + 1].strip()[0] in "=-~^")
    except StopIteration:
        stop(f"{path} has no section '{TABLE_TITLE}'")
    try:
        start = next(i for i in range(start, len(lines)) if lines[i].startswith(".. list-table::"))
    except StopIteration:
        stop(f"section '{TABLE_TITLE}' of {path} has no list-table")

    rows = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            if rows and not stripped:
                break
            continue
        if line.startswith("   * - "):
            rows.append([stripped[4:]])
        elif line.startswith("     - "):
            rows[-1].append(stripped[2:])
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + stripped
        else:
            stop(f"unparsed line in the pin order table: {line!r}")
    if not rows or rows[0] != COLUMNS:
        stop(f"the pin order table's columns are {rows[0] if rows else 'missing'}, expected {COLUMNS}")

    table = []
    for cells in rows[1:]:
        if len(cells) != len(COLUMNS):
            stop(f"pin order row {cells} has {len(cells)} cells")
        row = dict(zip(COLUMNS, cells))
        if row["edge"] not in EDGES:
            stop(f"pin order row {row['interface']} names the edge {row['edge']!r}")
        try:
            for key in ("from, um", "to, um", "pitch, um", "first track, um"):
                row[key] = float(row[key])
        except ValueError:
            stop(f"pin order row {row['interface']} has a number that does not parse")
        row["names"] = expand(row["ports"], row["interface"])
        table.append(row)
    return table


# Expand ``name[i]`` and ``name[a:b]`` into pin names
def expand(cell, interface):
    names = []
    for item in [part.strip() for part in cell.split(",")]:
        match = re.fullmatch(r"``([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?``", item)
        if not match:
            stop(f"pin order row {interface}: port {item!r} does not parse")
        base, first, last = match.groups()
        if first is None:
            names.append(base)
        else:
            low, high = sorted((int(first), int(last if last is not None else first)))
            names.extend(f"{base}[{bit}]" for bit in range(low, high + 1))
    return names


# Read the macro's size and pins
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        key = words[0]
        if key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "use": None, "direction": None, "shapes": []}
            pins[words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "LAYER" and pin:
            layer = words[1]
        elif key == "RECT" and pin:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "OBS":
            in_obs = True
        elif key == "END" and pin and len(words) == 2 and words[1] == pin["name"]:
            pin = None
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN",
                     "CLASS", "PORT", "END", "SITE", "SYMMETRY", "ORIGIN"):
            continue
        else:
            stop(f"{path} line {number} does not parse: {line.strip()}")
    if size is None:
        stop(f"{path} has no SIZE")
    return size, pins


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if abs(y1 - height) < TOLERANCE:
        return "north", (x0 + x1) / 2
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < TOLERANCE:
        return "east", (y0 + y1) / 2
    return "inside", None


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        sys.exit(2)
    lef_path = sys.argv[1]
    doc_path = sys.argv[2] if len(sys.argv) == 3 else "doc/integration.rst"
    print(f"check_pins_lef: abstract {lef_path}")
    print(f"check_pins_lef: order from the table '{TABLE_TITLE}' of {doc_path}")
    table = read_table(doc_path)
    (width, height), pins = read_lef(lef_path)
    print(f"check_pins_lef: {len(pins)} pins on a {width} x {height} um block, {len(table)} interfaces in the table")
    failures = []

    # Find each pin's interface, a bare bus name standing for all its bits
    row_of = {}
    for row in table:
        names = []
        for name in row["names"]:
            bits = [pin for pin in pins if re.fullmatch(re.escape(name) + r"\[\d+\]", pin)]
            names.extend(sorted(bits) if name not in pins and bits else [name])
        row["names"] = names
        for name in row["names"]:
            if name in row_of:
                failures.append(f"{name} stands in both {row_of[name]['interface']} and {row['interface']}")
            row_of[name] = row
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(row_of) - set(signal)):
        failures.append(f"{name} is in the table but not in the abstract")
    for name in sorted(set(signal) - set(row_of)):
        failures.append(f"{name} is in the abstract but in no interface of the table")

    # Check the interfaces come in order along each edge
    previous = {}
    for row in table:
        if row["from, um"] > row["to, um"]:
            failures.append(f"{row['interface']} spans {row['from, um']} to {row['to, um']} um backwards")
        if row["edge"] in previous and row["from, um"] < previous[row["edge"]]["from, um"]:
            failures.append(f"{row['interface']} is listed after {previous[row['edge']]['interface']} but starts before it")
        previous[row["edge"]] = row

    # Check each pin's edge, layer, span and track
    along = defaultdict(list)
    placed = defaultdict(list)
    for name, pin in sorted(signal.items()):
        row = row_of.get(name)
        if row is None:
            continue
        if len(pin["shapes"]) != 1:
            failures.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, width, height)
        if edge != row["edge"]:
            failures.append(f"{name} is on the {edge} edge, not the {row['edge']}")
            continue
        if shape[0] != row["layer"]:
            failures.append(f"{name} is on {shape[0]}, not {row['layer']}")
        if not row["from, um"] - TOLERANCE <= position <= row["to, um"] + TOLERANCE:
            failures.append(f"{name} at {position:.3f} um is outside {row['interface']}, "
                            f"{row['from, um']} to {row['to, um']} um")
        tracks = (position - row["first track, um"]) / row["pitch, um"]
        if abs(tracks - round(tracks)) * row["pitch, um"] > TOLERANCE:
            failures.append(f"{name} at {position:.3f} um is off the {row['pitch, um']} um track grid")
        along[edge].append((position, name, row["pitch, um"]))
        placed[row["interface"]].append(position)

    # Check the spacing along each edge
    for edge, entries in along.items():
        entries.sort()
        for (first, first_name, pitch), (second, second_name, _) in zip(entries, entries[1:]):
            if second - first < pitch - TOLERANCE:
                failures.append(f"{first_name} and {second_name} on the {edge} edge are "
                                f"{second - first:.3f} um apart, under the {pitch} um pitch")

    # Report each interface
    for row in table:
        positions = placed[row["interface"]]
        if positions:
            print(f"check_pins_lef: {row['edge']:5} {row['interface']:22} {len(positions):3} of "
                  f"{len(row['names']):3} pins on {row['layer']}, {min(positions):8.3f} to {max(positions):8.3f} um")
        else:
            print(f"check_pins_lef: {row['edge']:5} {row['interface']:22}   0 of {len(row['names']):3} pins placed")

    # Report the supply pins
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin in pins.values() if pin["use"] == use]
        if not supplies:
            failures.append(f"the abstract has no {use.lower()} pin")
        for pin in supplies:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            print(f"check_pins_lef: supply {pin['name']}: {len(pin['shapes'])} shapes on {', '.join(layers)}")

    for failure in failures[:FAILURES_SHOWN]:
        print(f"check_pins_lef: FAIL {failure}")
    if len(failures) > FAILURES_SHOWN:
        print(f"check_pins_lef: and {len(failures) - FAILURES_SHOWN} more failures")
    print(f"check_pins_lef: {len(failures)} failures")
    print("PIN ORDER PASS" if not failures else "PIN ORDER FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
