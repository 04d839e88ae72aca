#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

from content import changed, digest, read_manifest

LEVELS = ("iris_lane", "iris_vpu", "flat")
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")
SECTIONS = ("total", "group", "port", "clock", "paths")
IR_SESSIONS = ("lane_func", "lane_shift", "top_func", "top_shift")
BUMP_CLUSTER_UM = 20.0


class Missing(Exception):
    pass


def inputs(args):
    """Fail where a final file is missing, or where a stage's inputs no longer hold the content its
    outputs were made from, so that the level is being rebuilt."""
    failures = []
    for name, results in args.level:
        directory = Path(results)
        for suffix in ("odb", "v", "spef"):
            final = directory / f"6_final.{suffix}"
            if not final.is_file() or final.stat().st_size == 0:
                failures.append(f"FAIL {name}: {final} is missing")
            else:
                print(f"ok   {name}: {final}")
    for stamp in args.stamp:
        if not Path(stamp).is_file():
            failures.append(f"FAIL {stamp} is missing")
            continue
        try:
            stale = changed(stamp)
        except ValueError as error:
            failures.append(f"FAIL {error}")
            continue
        failures += [f"FAIL {line} since {stamp} was written, so the level is being rebuilt" for line in stale]
        if not stale:
            print(f"ok   {stamp}: every input as its stage read it")
    for pair in args.view:
        view, source = pair.split("=")
        if not Path(view).is_file() or not Path(source).is_file():
            failures.append(f"FAIL {view if not Path(view).is_file() else source} is missing")
        elif digest(view) != digest(source):
            failures.append(f"FAIL {view} differs from {source}")
        else:
            print(f"ok   {view} equals {source}")
    for failure in failures:
        print(failure)
    return 1 if failures else 0


def read_table(path):
    if not path.is_file() or not path.read_text().strip():
        raise Missing(f"no result in {path}")
    lines = path.read_text().splitlines()
    return [line.split("\t") for line in lines[1:] if line.strip()]


def signed(value):
    try:
        return f"{float(value):+.1f}"
    except ValueError:
        return value


# timing

NUMBER = r"-?\d+(\.\d+)?"
# the fields of each section's rows, one pattern a field
ROW_FORMS = {
    "total": [r"setup|hold", NUMBER, NUMBER, r"\d+", r"\S.*"],
    "group": [r"\S+", r"\S+", r"setup|hold", NUMBER, NUMBER, r"\d+", r"\S.*"],
    "port": [r"\S+", r"input|output", r"setup|hold|held", rf"-|{NUMBER}|(max|min) {NUMBER}", rf"-|{NUMBER}",
             rf"-|{NUMBER}", r"\d+", r"\S.*"],
    "clock": [r"\S.*", r"\S.*", r"\S.*", r"ok|FAIL|info|test"],
    "clock-note": [r"\S.*"],
    "paths": [r"setup|hold", r"[1-9]\d*"],
}


def session_stem(reports, level, mode, corner):
    if level == "flat":
        return reports / "flat" / f"timing_report_{mode}_{corner}"
    return reports / level / f"{mode}_{corner}"


def session_rows(reports, level, mode, corner):
    stem = session_stem(reports, level, mode, corner)
    rows = read_table(stem.with_suffix(".tsv"))
    report = stem.with_suffix(".rpt")
    if not report.is_file() or not re.search(r"slack \((MET|VIOLATED)\)", report.read_text()):
        raise Missing(f"no whole path in {report}")
    found = {}
    for fields in rows:
        form = ROW_FORMS.get(fields[3]) if len(fields) > 3 else None
        if (fields[:3] != [level, mode, corner] or form is None or len(fields) != 4 + len(form)
                or not all(re.fullmatch(pattern, value) for pattern, value in zip(form, fields[4:]))):
            raise Missing(f"unparsed row in {stem}.tsv: {' '.join(fields)}")
        found.setdefault(fields[3], []).append(fields[4:])
    for section in SECTIONS:
        if section == "clock" and level == "flat" and mode == "capture":
            continue
        if not found.get(section):
            raise Missing(f"no {section} rows in {stem}.tsv")
    if sorted(fields[0] for fields in found["total"]) != ["hold", "setup"]:
        raise Missing(f"no single setup and hold total in {stem}.tsv")
    return found


def timing(reports):
    sessions = {}
    failures = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                try:
                    sessions[level, mode, corner] = session_rows(reports, level, mode, corner)
                except (Missing, ValueError) as error:
                    failures.append(f"FAIL {level} {mode} {corner}: {error}")
    return sessions, failures


def slack_table(sessions, misses):
    lines = ["Slack (ps), setup WNS / hold WNS, with failing endpoints where there are any", ""]
    header = ["level"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
    table = [header]
    for level in LEVELS:
        cells = [level]
        for mode in MODES:
            for corner in CORNERS:
                totals = {fields[0]: fields for fields in sessions[level, mode, corner]["total"]}
                text = []
                for check in ("setup", "hold"):
                    _, wns, _, failing, endpoint = totals[check]
                    text.append(signed(wns) + (f" ({failing})" if int(failing) else ""))
                    if int(failing):
                        misses.append(f"{level} {mode} {corner} {check}: {signed(wns)} ps, {failing} endpoints, "
                                      f"worst {endpoint}")
                cells.append(" / ".join(text))
        table.append(cells)
    return lines + layout(table)


def port_table(sessions, level, misses):
    """Worst setup at SS and worst hold at either corner of each interface, by mode."""
    worst = {}
    budgets = {}
    held = set()
    for mode in MODES:
        for corner in CORNERS:
            for fields in sessions[level, mode, corner]["port"]:
                interface, direction, check, budget, wns, _, failing, port = fields
                key = (interface, direction)
                if check == "held":
                    held.add(key + (mode,))
                    continue
                if int(failing):
                    misses.append(f"{level} {mode} {corner} {interface} {direction} {check}: {wns} ps at {port}")
                if wns == "-" or (check == "setup" and corner != "SS"):
                    continue
                if check == "setup" and mode == "func":
                    budgets[key] = budget
                entry = worst.setdefault(key + (mode, check), (float(wns), port))
                if float(wns) < entry[0]:
                    worst[key + (mode, check)] = (float(wns), port)
    keys = []
    for fields in sessions[level, "func", "SS"]["port"]:
        if tuple(fields[:2]) not in keys:
            keys.append(tuple(fields[:2]))
    table = [["interface", "dir", "func budget", "func setup", "func hold", "shift setup", "shift hold",
              "capture setup", "capture hold"]]
    for key in keys:
        cells = [key[0], key[1][:3], budgets.get(key, "-")]
        for mode in MODES:
            for check in ("setup", "hold"):
                if key + (mode,) in held:
                    cells.append("held")
                elif key + (mode, check) in worst:
                    cells.append(signed(worst[key + (mode, check)][0]))
                else:
                    cells.append("-")
        table.append(cells)
    return layout(table)


def clock_lines(sessions, misses):
    lines = []
    for level in ("iris_lane", "iris_vpu"):
        rows = sessions[level, "func", "SS"]["clock"]
        latency = [fields for fields in rows if fields[0].startswith("clk latency")]
        skew = [fields for fields in rows if fields[0] == "clk skew"]
        if not latency or not skew:
            raise Missing(f"no latency of clk in the {level} report")
        where = "its registers" if level == "iris_lane" else "its registers, the lanes' through their views"
        lines.append(f"{level} alone, func SS: clk pin to {where} {latency[0][1]} ps, spread {skew[0][1]} ps")
    for mode, corner in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        figures = {fields[0]: fields for fields in sessions["flat", mode, corner]["clock"]}
        for fields in figures.values():
            if fields[3] == "FAIL":
                misses.append(f"flat {mode} {corner} {fields[0]}: {fields[1]} ps against {fields[2]}")
        if mode == "func":
            insertion = figures.get("insertion, clk pin to flop")
            skew = figures.get("skew over all flops")
            if not insertion or not skew:
                raise Missing(f"no insertion or skew in the flat {mode} {corner} report")
            lines.append(f"flat, func {corner}: insertion {insertion[1]} ps (at most 600), skew {skew[1]} ps "
                         f"(at most 100)")
        else:
            spacing = [fields for name, fields in figures.items() if name.startswith("edges of group")]
            if len(spacing) != 4:
                raise Missing(f"no group edge spacing in the flat {mode} {corner} report")
            least = min(spacing, key=lambda fields: float(fields[1]))
            lines.append(f"flat, shift {corner}: group edges at least {least[1]} ps apart ({least[0][9:]}, "
                         f"at least 2000)")
    return lines


# IR drop

def bump_map(directory):
    """Bumps of each rail, from the source points that the sessions used.

    The points of one bump lie within its 16 um pad, and bumps of one rail are 50 um apart, so
    points closer than BUMP_CLUSTER_UM in both directions belong to one bump. A bump is placed by
    its south-west point, since the points of the north row are cut back at the straps' end.
    """
    found = {}
    for net in ("VDD", "VSS"):
        path = directory / f"{net}.csv"
        if not path.is_file():
            raise Missing(f"no bump points in {path}")
        points = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            try:
                x, y, size, volts = (float(value) for value in line.split(","))
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed line")
            points.append((x, y))
        bumps = []
        for x, y in points:
            for bump in bumps:
                if abs(bump[0][0] - x) < BUMP_CLUSTER_UM and abs(bump[0][1] - y) < BUMP_CLUSTER_UM:
                    bump.append((x, y))
                    break
            else:
                bumps.append([(x, y)])
        if not bumps:
            raise Missing(f"no bump points in {path}")
        corners = [(min(p[0] for p in bump), min(p[1] for p in bump)) for bump in bumps]
        columns = sorted({round(x, 2) for x, _ in corners})
        rows = sorted({round(y, 2) for _, y in corners})
        found[net] = {
            "points": len(points), "bumps": len(bumps), "columns": len(columns), "rows": len(rows),
            "pitch": sorted({round(b - a, 2) for a, b in zip(columns, columns[1:])}
                            | {round(b - a, 2) for a, b in zip(rows, rows[1:])}),
            "straps": sorted({len({round(p[0], 2) for p in bump}) for bump in bumps}),
            "first": (columns[0], rows[0]),
        }
    return found


def ir(args):
    directory = Path(args.rows)
    out = Path(args.output)
    failures = []
    text = []

    # the layouts the drop was solved on
    solved_on = directory / "layouts.sha256"
    try:
        solved = read_manifest(solved_on) if solved_on.is_file() else {}
    except ValueError as error:
        failures.append(f"FAIL {error}")
        solved = {}
    for name in args.layout:
        if name not in solved:
            failures.append(f"FAIL {solved_on} does not name {name}")
        elif not Path(name).is_file() or digest(name) != solved[name]:
            failures.append(f"FAIL the drop in {directory} was solved on another {name}")

    run = subprocess.run([sys.executable, str(Path(__file__).parent / "ir_drop.py"), "sum"]
                         + [str(directory / f"{session}.rows") for session in IR_SESSIONS],
                         capture_output=True, text=True)
    summed = run.stdout
    # A rail over its limit is a result. Missing or unreadable rows are not.
    failures += [line for line in summed.splitlines() if line.startswith(("FAIL no ", "FAIL unparsed"))]
    rails = [line.split() for line in summed.splitlines()
             if re.match(r"^(func|shift)\s+(VDD|VSS)\s", line)]
    if len(rails) != 4 or any(len(fields) != 9 for fields in rails):
        failures.append("FAIL the drop sum gave no row for every mode and rail")

    try:
        bumps = bump_map(Path(args.bumps))
    except Missing as error:
        failures.append(f"FAIL {error}")
        bumps = {}

    # The points must make the map that the generator writes.
    check = subprocess.run([sys.executable, args.bump_generator, args.bump_config, "--check"],
                           capture_output=True, text=True)
    generator = check.stdout.strip()
    if check.returncode:
        failures.append(generator or f"FAIL {args.bump_generator} --check stopped")
    for net, entry in bumps.items():
        written = re.search(rf"{net} (\d+) columns x (\d+) rows = (\d+) bumps", generator)
        if not written:
            failures.append(f"FAIL {args.bump_generator} gives no {net} bump count")
        elif tuple(map(int, written.groups())) != (entry["columns"], entry["rows"], entry["bumps"]):
            failures.append(f"FAIL {net}: {entry['columns']} x {entry['rows']} = {entry['bumps']} bumps fed to the "
                            f"sessions, against {written.group(0)} in the map")

    activity = Path(args.activity)
    if not activity.is_file():
        failures.append(f"FAIL {activity} is missing")
        source = ""
    else:
        header = activity.read_text().splitlines()[0]
        source = f"{activity}, {header.split(' from ', 1)[-1]}"

    if failures:
        for failure in failures:
            print(failure)
        return 1

    text.append("Static IR drop at 1.25 times each mode's peak, lane and top added per rail")
    text.append("")
    text.extend(summed.rstrip().splitlines())
    text.append("")
    text.append("Bump map, as the top's sessions were fed")
    for net, entry in bumps.items():
        text.append(f"  {net}: {entry['bumps']} bumps in {entry['columns']} columns and {entry['rows']} rows on a "
                    f"{'/'.join(map(str, entry['pitch']))} um pitch, each over {'/'.join(map(str, entry['straps']))} "
                    f"M9 straps, {entry['points']} source points, the first bump's south-west point at ({entry['first'][0]}, "
                    f"{entry['first'][1]}) um")
    text.append(f"  {generator}")
    text.append("")
    text.append("Activity")
    text.append(f"  func: {source}")
    text.append("  shift: every flop output and input port toggles with probability 0.5 a cycle of the test clock")

    out.write_text("\n".join(text) + "\n")
    table = out.with_suffix(".tsv")
    with open(table, "w") as stream:
        stream.write("mode\trail\ttop_mv\ttop_pct\tlane_mv\tlane_pct\tsum_mv\tsum_pct\tverdict\n")
        for fields in rails:
            stream.write("\t".join(fields) + "\n")
        for net, entry in bumps.items():
            stream.write(f"bumps\t{net}\t{entry['bumps']}\t{entry['columns']}\t{entry['rows']}\t"
                         f"{entry['points']}\t{'/'.join(map(str, entry['pitch']))}\t"
                         f"{'/'.join(map(str, entry['straps']))}\t-\n")
        stream.write(f"activity\t{source}\n")
    print(f"{out}: drop of {len(rails)} rails, {len(bumps)} bump maps")
    return 0


def ir_lines(path, misses):
    if not path.is_file():
        raise Missing(f"no result in {path}")
    lines = ["Static IR drop at 1.25 times the peak (mV and % of 0.63 V; shares: top 1%, lane 2%, sum 3%)", ""]
    table = [["mode", "rail", "top", "lane", "sum", "verdict"]]
    bumps = []
    activity = ""
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] in ("func", "shift") and len(fields) == 9:
            table.append([fields[0], fields[1], f"{fields[2]} ({fields[3]}%)", f"{fields[4]} ({fields[5]}%)",
                          f"{fields[6]} ({fields[7]}%)", fields[8]])
            if fields[8] != "ok":
                misses.append(f"IR drop {fields[0]} {fields[1]}: {fields[7]}%")
        elif fields[0] == "bumps" and len(fields) == 9:
            bumps.append(f"{fields[1]} {fields[2]} bumps ({fields[3]} x {fields[4]}, {fields[6]} um pitch, "
                         f"{fields[7]} M9 straps each)")
        elif fields[0] == "activity":
            activity = fields[1]
        else:
            raise Missing(f"unparsed row in {path}: {line}")
    if len(table) != 5 or len(bumps) != 2 or not activity:
        raise Missing(f"{path} lacks a rail, a bump map or the activity")
    lines += layout(table)
    lines.append(f"bumps: {', '.join(bumps)}")
    lines.append(f"func activity: {activity}")
    return lines


def layout(table):
    widths = [max(len(fields[column]) for fields in table) for column in range(len(table[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(fields, widths)).rstrip() for fields in table]


def summary(args):
    reports = Path(args.reports)
    sessions, failures = timing(reports)
    misses = []
    text = []
    if not failures:
        try:
            revision = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                                      text=True).stdout.strip() or "unknown"
            text.append(f"Iris-VPU hand-off reports, commit {revision}, on the final layouts:")
            for name in args.layout:
                text.append(f"  {name}, sha256 {digest(name)[:16]}")
            text.append("")
            text += slack_table(sessions, misses)
            text.append("")
            text.append("Port budgets of the block (flat), worst slack in ps: setup at SS, hold at SS or FF")
            text.append("")
            text += port_table(sessions, "flat", misses)
            text.append("")
            text.append("Port budgets of the lane alone")
            text.append("")
            text += port_table(sessions, "iris_lane", misses)
            port_table(sessions, "iris_vpu", misses)
            text.append("")
            text.append("Clock")
            text += clock_lines(sessions, misses)
            text.append("")
            text += ir_lines(Path(args.ir), misses)
        except (Missing, KeyError, ValueError) as error:
            failures.append(f"FAIL {error}")
    if failures:
        for failure in failures:
            print(failure)
        return 1

    text.append("")
    if misses:
        text.append(f"Misses ({len(misses)})")
        text += [f"  {miss}" for miss in misses]
    else:
        text.append("Every timed path, port budget, clock figure and drop is within its limit.")
    Path(args.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("inputs")
    check.add_argument("--level", nargs=2, action="append", default=[], metavar=("NAME", "RESULTS"))
    check.add_argument("--stamp", action="append", default=[])
    check.add_argument("--view", action="append", default=[], metavar="VIEW=SOURCE")

    drop = commands.add_parser("ir")
    drop.add_argument("rows")
    drop.add_argument("--bumps", required=True)
    drop.add_argument("--bump-config", required=True)
    drop.add_argument("--bump-generator", required=True)
    drop.add_argument("--activity", required=True)
    drop.add_argument("--layout", action="append", required=True)
    drop.add_argument("-o", "--output", required=True)

    total = commands.add_parser("summary")
    total.add_argument("reports")
    total.add_argument("--ir", required=True)
    total.add_argument("--layout", action="append", required=True)
    total.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    return {"inputs": inputs, "ir": ir, "summary": summary}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
