#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 0.63
SHARES = {"top": 1.0, "lane": 2.0}
TOTAL = 3.0
MODES = ("func", "shift")
BUMP_POINT_UM = 2.0      # a source point as wide as the M9 strap under it
POINTS_PER_BUMP = 25     # five points on each of the five straps under a pad
RAILS = ("VDD", "VSS")

FLOP = re.compile(r"^\s*(?:SDFH|DFFHQN)\w*\s+\\?(\S+?)\$_\w+\s*\(")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) ([\d.]+)$")


def netlist_flops(netlist):
    flops = []
    for line in Path(netlist).read_text().splitlines():
        match = FLOP.match(line)
        if match:
            name = match.group(1)
            bit = BIT.match(name)
            flops.append((bit.group(1), int(bit.group(2))) if bit else (name, None))
    if not flops:
        raise SystemExit(f"FAIL no flops in {netlist}")
    return flops


def read_header(stream, scopes):
    signals = {scope: {} for scope in scopes}
    widths = {}
    path = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            widths[words[3]] = int(words[2])
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                low = int(words[5].strip("[]").split(":")[-1])
            for scope in scopes:
                depth = len(scope.split("."))
                if ".".join(path[:depth]) == scope:
                    signals[scope][".".join(path[depth:] + [words[4]])] = (words[3], low)
        elif words[0] == "$enddefinitions":
            return signals, widths
    raise SystemExit("FAIL the VCD has no definitions")


def activity(args):
    for name in (args.vcd, args.log, args.lane, args.top):
        if not Path(name).is_file():
            raise SystemExit(f"FAIL {name} is missing")
    stream_ns = {}
    for line in Path(args.log).read_text().splitlines():
        match = FIGURE.match(line.strip())
        if match:
            stream_ns[match.group(1)] = float(match.group(2))
    if len(stream_ns) != 2:
        raise SystemExit(f"FAIL {args.log} gives no start and end of the FMA stream")
    period_ps = args.period_ns * 1000.0
    start_ps = stream_ns["workload_start_ns"] * 1000.0
    end_ps = stream_ns["workload_end_ns"] * 1000.0
    window_ps = args.window * period_ps
    levels = [("lane", args.lane_scope, args.lane), ("top", args.top_scope, args.top)]

    with open(args.vcd) as stream:
        signals, widths = read_header(stream, [scope for _, scope, _ in levels])

        # each flop bit of each level, by VCD code
        watched = {}
        units = {}
        for level, scope, netlist in levels:
            flops = netlist_flops(netlist)
            module = "iris_lane" if level == "lane" else "iris_vpu"
            unmatched = []
            for name, bit in flops:
                unit = (level, name.split(".")[0] if "." in name else module)
                units[unit] = units.get(unit, 0) + 1
                # a one-bit element of an unpacked array is a signal of its own
                if bit is not None and f"{name}[{bit}]" in signals[scope]:
                    name, bit = f"{name}[{bit}]", None
                if name not in signals[scope]:
                    unmatched.append(name)
                    continue
                code, low = signals[scope][name]
                index = 0 if bit is None else bit - low
                if not 0 <= index < widths[code]:
                    unmatched.append(f"{name}[{bit}]")
                    continue
                watched.setdefault(code, []).append((widths[code] - 1 - index, unit))
            if unmatched:
                raise SystemExit(f"FAIL {len(unmatched)} of {len(flops)} flops of {netlist} not found under "
                                 f"{scope}, among them {unmatched[:3]}")

        # toggles of each unit in each window of the stream
        last = {}
        toggles = {}
        time = 0.0
        for line in stream:
            if line[0] == "#":
                time = float(line[1:])
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            bits = watched.get(code)
            if bits is None:
                continue
            value = value.rjust(widths[code], "0" if value[0] in "01" else value[0])
            previous = last.get(code)
            last[code] = value
            if previous is None or not start_ps <= time < end_ps:
                continue
            slot = int((time - start_ps) // window_ps)
            for position, unit in bits:
                if value[position] != previous[position]:
                    toggles[slot, unit] = toggles.get((slot, unit), 0) + 1

    # The window of the most register toggles of a level is its peak, and each unit takes its own
    # rate in that window.
    slots = int((end_ps - start_ps) // window_ps)
    rows = []
    for level, _, _ in levels:
        level_units = [unit for unit in units if unit[0] == level]
        flops = sum(units[unit] for unit in level_units)
        totals = [sum(toggles.get((slot, unit), 0) for unit in level_units) for slot in range(slots)]
        peak = max(range(slots), key=lambda slot: totals[slot])
        mean = sum(totals) / slots / args.window / flops
        rows.append((level, "all", flops, totals[peak] / args.window / flops, mean))
        for unit in sorted(level_units):
            rows.append((level, unit[1], units[unit], toggles.get((peak, unit), 0) / args.window / units[unit], None))

    with open(args.output, "w") as out:
        out.write(f"# written by checks/ir_drop.py activity from the dump of the workload run, "
                  f"toggles of each flop a {args.period_ns} ns cycle in the {args.window}-cycle window of "
                  f"the FMA stream that toggles the most flops of its level\n")
        out.write("level\tunit\tflops\tactivity\n")
        for level, unit, count, rate, mean in rows:
            out.write(f"{level}\t{unit}\t{count}\t{rate:.4f}\n")
            if mean is not None:
                print(f"{level}: {count} flops, {rate:.4f} in the peak window, {mean:.4f} over the stream")
    return 0


def sources(args):
    if not Path(args.config).is_file():
        raise SystemExit(f"FAIL {args.config} is missing")
    config = tomllib.loads(Path(args.config).read_text())
    points = config.get("power", {}).get("sources", {})
    out_dir = Path(args.output)
    out_dir.mkdir(parents=True, exist_ok=True)
    for net, volts in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        if not points.get(net):
            raise SystemExit(f"FAIL {args.config} gives no {net} sources")
        lines = []
        for layer, x, y in points[net]:
            if layer != "M9":
                raise SystemExit(f"FAIL a {net} source of {args.config} is on {layer}, not on M9")
            line = f"{x:.3f}, {y:.3f}, {BUMP_POINT_UM}, {volts}"
            if line not in lines:
                lines.append(line)
        # The self-test keeps the first bump alone, its points on the five straps.
        if args.bumps:
            lines = lines[:POINTS_PER_BUMP * args.bumps]
        (out_dir / f"{net}.csv").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} source points")
    return 0


def print_table(table):
    widths = [max(len(fields[column]) for fields in table) for column in range(len(table[0]))]
    for fields in table:
        print("  ".join(value.ljust(width) for value, width in zip(fields, widths)).rstrip())


def sum_rows(args):
    worst = {}
    measured = []
    notes = []
    failures = []
    for name in args.rows:
        path = Path(name)
        if not path.is_file() or not path.read_text().strip():
            failures.append(f"FAIL no result in {name}")
            continue
        lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
        for fields in lines[1:]:
            if fields[0] == "note":
                notes.append(fields[1])
                continue
            try:
                level, mode, rail = fields[0], fields[1], fields[2]
                drop_mv, power_mw = float(fields[3]), float(fields[5])
            except (IndexError, ValueError):
                failures.append(f"FAIL unparsed row in {name}: {' '.join(fields)}")
                continue
            if level not in SHARES or mode not in MODES or rail not in RAILS or drop_mv < 0 or power_mw <= 0:
                failures.append(f"FAIL unparsed row in {name}: {' '.join(fields)}")
                continue
            measured.append(fields)
            worst[level, mode, rail] = max(worst.get((level, mode, rail), 0.0), drop_mv)

    if measured:
        print_table([["level", "mode", "rail", "drop (mV)", "drop (%)", "power (mW)", "worst at"]] + measured)
    for note in notes:
        print(note)
    print()

    table = [["mode", "rail", "top (mV)", "top (%)", "lane (mV)", "lane (%)", "sum (mV)", "sum (%)", "verdict"]]
    for mode in MODES:
        for rail in RAILS:
            drops = {level: worst.get((level, mode, rail)) for level in SHARES}
            for level, drop in drops.items():
                if drop is None:
                    failures.append(f"FAIL no {level} drop for {mode} on {rail}")
            if None in drops.values():
                table.append([mode, rail] + ["-"] * 6 + ["FAIL"])
                continue
            percent = {level: 100.0 * drop / (1000.0 * SUPPLY_V) for level, drop in drops.items()}
            total = sum(drops.values())
            total_percent = sum(percent.values())
            misses = [level for level in SHARES if percent[level] > SHARES[level]]
            verdict = "ok" if total_percent <= TOTAL and not misses else "FAIL"
            if verdict == "FAIL":
                failures.append(f"FAIL {mode} {rail}: {total_percent:.2f}% against {TOTAL:.0f}%"
                                + "".join(f", {level} {percent[level]:.2f}% against {SHARES[level]:.0f}%"
                                          for level in misses))
            table.append([mode, rail, f"{drops['top']:.2f}", f"{percent['top']:.2f}", f"{drops['lane']:.2f}",
                          f"{percent['lane']:.2f}", f"{total:.2f}", f"{total_percent:.2f}", verdict])
    print_table(table)
    print(f"limits: top {SHARES['top']:.0f}%, lane {SHARES['lane']:.0f}%, sum {TOTAL:.0f}% of {SUPPLY_V} V")

    for failure in failures:
        print(failure)
    if failures:
        return 1
    print("ok every rail within its shares and the sum")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    measure = commands.add_parser("activity")
    measure.add_argument("vcd")
    measure.add_argument("--log", required=True)
    measure.add_argument("--lane", required=True)
    measure.add_argument("--top", required=True)
    measure.add_argument("--lane-scope", default="iris_vpu_tb.dut.u_lane0")
    measure.add_argument("--top-scope", default="iris_vpu_tb.dut")
    measure.add_argument("--period-ns", type=float, default=1.176)
    measure.add_argument("--window", type=int, default=32)
    measure.add_argument("-o", "--output", required=True)

    feed = commands.add_parser("sources")
    feed.add_argument("config")
    feed.add_argument("-o", "--output", required=True)
    feed.add_argument("--bumps", type=int, default=0)

    total = commands.add_parser("sum")
    total.add_argument("rows", nargs="+")

    args = parser.parse_args()
    return {"activity": activity, "sources": sources, "sum": sum_rows}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
