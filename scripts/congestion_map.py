"""Sum a global-route congestion report by layer and by 10 um square of the core.

A development aid for the overflow probe (scripts/congestion.tcl). Usage:
congestion_map.py REPORT. Prints the overflow by direction and the total in each
square (x to the right, y upwards). The global router's own log gives it by layer.
An entry without its overflow or its box stops it with an error.
"""
import re
import sys
from collections import defaultdict

STEP = 10.0
box_re = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
kind_re = re.compile(r"violation type: (\w+) congestion")
ovf_re = re.compile(r"overflow:\s*(\d+)")


def main():
    directions = defaultdict(int)
    direction = None
    squares = defaultdict(int)
    overflow = None
    count = 0
    with open(sys.argv[1]) as report:
        for line in report:
            line = line.strip()
            found = kind_re.search(line)
            if found:
                direction = found.group(1)
                continue
            found = ovf_re.search(line)
            if found:
                overflow = int(found.group(1))
                continue
            found = box_re.search(line)
            if found:
                if overflow is None or direction is None:
                    sys.exit("congestion_map: box without overflow or direction: " + line)
                x0, y0, x1, y1 = (float(v) for v in found.groups())
                directions[direction] += overflow
                squares[(int((x0 + x1) / 2 // STEP), int((y0 + y1) / 2 // STEP))] += overflow
                overflow = None
                direction = None
                count += 1
    if count == 0:
        sys.exit("congestion_map: no congestion entries in " + sys.argv[1])
    print("overflow by direction:", ", ".join(f"{k} {v}" for k, v in sorted(directions.items())),
          "total", sum(directions.values()))
    xs = max(k[0] for k in squares) + 1
    ys = max(k[1] for k in squares) + 1
    print("overflow by 10 um square, north at the top; columns are x = 0, 10, ... um")
    for y in reversed(range(ys)):
        print(f"y {y * STEP:5.0f} " + " ".join(f"{squares.get((x, y), 0):4d}" for x in range(xs)))


main()
