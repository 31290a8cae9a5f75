"""Clock side of the failing setup paths: skew, derate and clock branches.

Reads the report of scripts/setup_paths.tcl (report_checks, full_clock_expanded, at SS
with the sign-off derates of 0.95 early and 1.05 late) and gives, for each path launched
by a register, the launch and capture clock arrivals, the reconvergence credit, the
nominal skew and the part of the slack that the derate takes on the two clock paths
below their common point. Any path that cannot be read stops the script.
"""
import collections
import re
import statistics
import sys

LATE, EARLY = 1.05, 0.95
PIN = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+) \(")


def clock_arrival(section, register):
    """Arrival at a register's clock pin in a section, and the clock gates passed"""
    gates = []
    for line in section.splitlines():
        match = PIN.match(line)
        if not match:
            continue
        inst, pin = match.group(3), match.group(4)
        if inst == register and pin in ("CLK", "wclk", "rclk", "clk"):
            return float(match.group(2)), gates
        if pin == "GCLK":
            gates.append(inst)
    return None, gates


def main(path, period):
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"setup_paths: no path in {path}")
    rows, from_ports = [], 0
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", block)
        halves = block.split("data arrival time")
        if not end or not slack or len(halves) != 3:
            sys.exit(f"setup_paths: cannot read the path from {start}")
        launch, gates_l = clock_arrival(halves[0], start)
        capture, gates_c = clock_arrival(halves[1], end.group(1))
        if capture is None:
            sys.exit(f"setup_paths: no capture clock pin on the path to {end.group(1)}")
        if launch is None:
            if "(input port" not in block.split("\n", 1)[0]:
                sys.exit(f"setup_paths: no launch clock pin on the path from {start}")
            from_ports += 1
            continue
        credit = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", halves[1])
        credit = float(credit.group(1)) if credit else 0.0
        capture -= period
        nominal_launch, nominal_capture = launch / LATE, capture / EARLY
        derate = (launch - nominal_launch) + (nominal_capture - capture) - credit
        rows.append(dict(slack=float(slack.group(1)), launch=launch, capture=capture,
                         credit=credit, skew=nominal_launch - nominal_capture, derate=derate,
                         branch=(gates_l[-1] if gates_l else "free", gates_c[-1] if gates_c else "free")))
    print(f"setup_paths: {len(blocks)} failing endpoints, {from_ports} launched from input ports, "
          f"{len(rows)} from registers")
    if not rows:
        sys.exit("setup_paths: no path launched from a register")
    for key, label in (("launch", "launch clock arrival (late)"), ("capture", "capture clock arrival (early)"),
                       ("credit", "reconvergence credit"), ("skew", "nominal skew, launch after capture"),
                       ("derate", "derate on the clock paths below the common point")):
        values = [row[key] for row in rows]
        print(f"  {label:50s} mean {statistics.mean(values):6.1f}  least {min(values):6.1f}  most {max(values):6.1f} ps")
    print(f"  endpoints that would pass without the clock paths' derate: "
          f"{sum(1 for row in rows if row['slack'] + row['derate'] >= 0)}; "
          f"worst slack then {min(row['slack'] + row['derate'] for row in rows):.1f} ps")
    print("  launch branch -> capture branch (last clock gate on each clock path), paths, worst slack, mean nominal skew:")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["branch"]].append(row)
    for (first, second), members in sorted(groups.items(), key=lambda item: -len(item[1]))[:12]:
        print(f"    {first} -> {second}: {len(members)}, {min(m['slack'] for m in members):.1f}, "
              f"{statistics.mean(m['skew'] for m in members):.1f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: setup_paths.py REPORT PERIOD_PS")
    main(sys.argv[1], float(sys.argv[2]))
