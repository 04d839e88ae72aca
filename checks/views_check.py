#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from content import changed

TOP_CHAINS = 8
LANES = 8
LANE_CHAINS = 4


def finish(result, name, failures, measured):
    lines = [f"{name}: {line}" for line in measured]
    lines += [f"{name}: FAIL {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL {name}: {len(failures)} faults")
    else:
        lines.append(f"ok {name}")
    text = "\n".join(lines) + "\n"
    Path(result).write_text(text)
    print(text, end="")
    return 1 if failures else 0


# timing: the top on the lane's views against the flat block

def read_rows(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("setup\t"):
        raise SystemExit(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("views", "flat"):
            raise SystemExit(f"{path}:{number}: unparsed row")
        setup, corner, check, group, wns, endpoint = fields
        if wns != "-" and not re.fullmatch(r"-?\d+\.\d", wns):
            raise SystemExit(f"{path}:{number}: unparsed slack {wns}")
        rows[(setup, corner, check, group)] = (None if wns == "-" else float(wns), endpoint)
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def check_timing(args):
    rows = {}
    failures = []
    for path in args.rows:
        if not Path(path).is_file():
            failures.append(f"no result in {path}")
            continue
        rows.update(read_rows(path))

    measured = []
    keys = sorted({key[1:] for key in rows})
    for corner, check, group in keys:
        views = rows.get(("views", corner, check, group))
        flat = rows.get(("flat", corner, check, group))
        if views is None or flat is None:
            failures.append(f"{check} {group} at {corner}: measured in one setup only")
            continue
        if views[0] is None and flat[0] is None:
            continue
        if views[0] is None or flat[0] is None:
            failures.append(f"{check} {group} at {corner}: views {views[0]}, flat {flat[0]}, paths in one setup only")
            continue
        difference = views[0] - flat[0]
        verdict = "ok" if abs(difference) <= args.tolerance else "FAIL"
        line = (f"{check} {group} at {corner}: views {views[0]:.1f} ps, flat {flat[0]:.1f} ps, "
                f"difference {difference:+.1f} ps against {args.tolerance:.1f}")
        if verdict == "ok":
            measured.append(line)
        else:
            failures.append(line)
    if not keys:
        failures.append("no timing rows")
    return finish(args.output, "timing", failures, measured)


# Liberty: ports, clocks and the corners' order

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;?)', re.S)
    root = {"type": "root", "name": "", "attrs": {}, "complex": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise SystemExit(f"Liberty: unparsed text near {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {},
                     "complex": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
            if not stack:
                raise SystemExit("Liberty: unbalanced braces")
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["complex"].setdefault(match.group(6), []).append(match.group(7))
    if len(stack) != 1:
        raise SystemExit("Liberty: unclosed group")
    return root


def liberty_pins(path):
    root = liberty_groups(Path(path).read_text())
    cells = [cell for library in root["children"] for cell in library["children"] if cell["type"] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def add(group):
        arcs = {}
        for timing in group["children"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            values = []
            for table in timing["children"]:
                if table["type"] in ("cell_rise", "cell_fall"):
                    for value in table["complex"].get("values", []):
                        values += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
            key = (timing["attrs"].get("related_pin", ""), kind)
            if values:
                arcs[key] = min(values + [arcs.get(key, float("inf"))])
            else:
                arcs.setdefault(key, None)
        pins[group["name"]] = {"direction": group["attrs"].get("direction", ""),
                               "clock": group["attrs"].get("clock", "") == "true", "arcs": arcs}

    for group in cells[0]["children"]:
        if group["type"] == "pin":
            add(group)
        elif group["type"] == "bus":
            for pin in group["children"]:
                if pin["type"] == "pin":
                    add(pin)
    return pins


def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    end = text.find("endmodule", start.start())
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                text[start.start():end], re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"{path}: no ports in {module}")
    return ports


def check_liberty(args):
    failures = []
    measured = []
    ports = netlist_ports(args.netlist, args.module)
    connected = {net for _, pins in read_netlist(args.netlist, args.module).values() for net in pins.values()}
    views = {}
    for path in args.view:
        corner = re.search(r"_(SS|TT|FF)\.lib$", path)
        if not corner:
            raise SystemExit(f"{path}: no corner in the file name")
        views[corner.group(1)] = liberty_pins(path)
    if sorted(views) != ["FF", "SS", "TT"]:
        raise SystemExit(f"views of {sorted(views)}, not SS, TT and FF")

    for corner, pins in views.items():
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(port for port in set(ports) & set(pins) if pins[port]["direction"] != ports[port])
        if missing:
            failures.append(f"{corner}: {len(missing)} ports of the netlist have no pin, among them {missing[:4]}")
        if extra:
            failures.append(f"{corner}: {len(extra)} pins are no port of the netlist, among them {extra[:4]}")
        if turned:
            failures.append(f"{corner}: {len(turned)} pins have another direction, among them {turned[:4]}")
        for clock in args.clock:
            if clock not in pins or not pins[clock]["clock"]:
                failures.append(f"{corner}: {clock} is not a clock pin")
        related = {related for pin in pins.values() for related, _ in pin["arcs"]}
        untimed = sorted(port for port in set(ports) & set(pins) if not pins[port]["arcs"] and port not in related)
        open_ports = [port for port in untimed if port not in connected]
        held = [port for port in untimed if port in connected and any(fnmatch(port, pattern) for pattern in args.untimed)]
        lost = sorted(set(untimed) - set(open_ports) - set(held))
        if lost:
            failures.append(f"{corner}: {len(lost)} connected ports have no arc, among them {lost[:4]}")
        measured.append(f"{corner}: {len(pins)} pins for {len(ports)} ports, without an arc {len(open_ports)} "
                        f"unconnected ports and {len(held)} test pins ({' '.join(held)})")

    # clock to output at each corner, arc by arc
    ratios = []
    for port, pin in views["SS"].items():
        for key, slow in pin["arcs"].items():
            if key[1] not in ("rising_edge", "falling_edge") or slow is None:
                continue
            fast = views["FF"].get(port, {}).get("arcs", {}).get(key)
            typical = views["TT"].get(port, {}).get("arcs", {}).get(key)
            if fast is None or typical is None:
                failures.append(f"{port}: the arc from {key[0]} is missing at FF or TT")
                continue
            ratios.append((fast / slow, port, key[0], slow, typical, fast))
            if not fast < typical < slow:
                failures.append(f"{port} from {key[0]}: clock to output {slow:.1f} ps at SS, {typical:.1f} at TT, "
                                f"{fast:.1f} at FF, not falling from SS to FF")
    if not ratios:
        failures.append("no clock-to-output arc in the SS view")
    else:
        ratio, port, clock, slow, typical, fast = max(ratios)
        measured.append(f"{len(ratios)} clock-to-output arcs, FF at most {ratio:.2f} of SS "
                        f"({port} from {clock}: {slow:.1f}, {typical:.1f}, {fast:.1f} ps at SS, TT, FF)")
    return finish(args.output, f"liberty {args.module}", failures, measured)


# LEF: pins and supply against the routed layout

def lef_pins(path):
    macro = None
    size = None
    pins = {}
    current = None
    layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and current is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = {"direction": "", "use": "", "shapes": set()}
            pins[words[1]] = current
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and current is not None and len(words) > 1 and words[1] in pins:
            current = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1].lower()
        elif current is not None and words[0] == "USE":
            current["use"] = words[1].lower()
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            values = [float(value) for value in words[-4:]]
            current["shapes"].add((layer, *[round(value, 3) for value in values]))
        elif current is not None and words[0] not in ("PORT", "END", "CLASS", "SHAPE"):
            raise SystemExit(f"{path}:{number}: unparsed pin line")
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro or size")
    return macro, size, pins


def check_lef(args):
    failures = []
    measured = []
    macro, size, lef = lef_pins(args.lef)
    outline = None
    layout = {}
    straps = {}
    for number, line in enumerate(Path(args.rows).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "outline" and len(fields) == 3:
            outline = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 5 and fields[4] == "none":
            layout.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": set()})
        elif fields[0] == "pin" and len(fields) == 9:
            pin = layout.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": set()})
            pin["shapes"].add((fields[4], *[round(float(value), 3) for value in fields[5:9]]))
        elif fields[0] == "strap" and len(fields) == 7:
            straps.setdefault(fields[1], set()).add((fields[2], *[round(float(value), 3) for value in fields[3:7]]))
        else:
            raise SystemExit(f"{args.rows}:{number}: unparsed row")
    if outline is None or not layout:
        raise SystemExit(f"{args.rows}: no outline or no pins")

    if outline != size:
        failures.append(f"outline {size[0]} x {size[1]} um in the LEF, {outline[0]} x {outline[1]} um routed")
    signals = {name for name, pin in layout.items() if pin["use"] not in ("power", "ground")}
    supplies = {name for name, pin in layout.items() if pin["use"] in ("power", "ground")}
    missing = sorted(signals - set(lef))
    extra = sorted(set(lef) - signals - supplies)
    if missing:
        failures.append(f"{len(missing)} routed pins are not in the LEF, among them {missing[:4]}")
    if extra:
        failures.append(f"{len(extra)} LEF pins are not routed, among them {extra[:4]}")

    moved = []
    for name in sorted(signals & set(lef)):
        if lef[name]["direction"] != layout[name]["direction"]:
            failures.append(f"{name}: {lef[name]['direction']} in the LEF, {layout[name]['direction']} routed")
        if lef[name]["shapes"] != layout[name]["shapes"]:
            moved.append(name)
            if len(moved) <= 4:
                failures.append(f"{name}: LEF {sorted(lef[name]['shapes'])} against routed {sorted(layout[name]['shapes'])}")
    if len(moved) > 4:
        failures.append(f"{len(moved)} pins differ in layer or shape in all")
    layers = sorted({shape[0] for name in signals & set(lef) for shape in lef[name]["shapes"]})
    measured.append(f"{macro}: {len(signals & set(lef))} signal pins on {' '.join(layers)}, "
                    f"{len(signals & set(lef)) - len(moved)} with the routed layer and shapes")

    # The supply pins are the straps on the level's top supply layer.
    for name in sorted(supplies):
        if name not in lef:
            failures.append(f"supply {name} is not in the LEF")
            continue
        shapes = lef[name]["shapes"]
        routed = {shape for shape in straps.get(name, set()) if shape[0] == args.supply_layer}
        layers = sorted({shape[0] for shape in shapes})
        if layers != [args.supply_layer]:
            failures.append(f"supply {name} on {' '.join(layers) or 'no layer'} in the LEF, not {args.supply_layer}")
        if not routed:
            failures.append(f"supply {name} has no routed strap on {args.supply_layer}")
        elif shapes != routed:
            failures.append(f"supply {name}: {len(shapes - routed)} LEF shapes are no routed strap and "
                            f"{len(routed - shapes)} straps on {args.supply_layer} are not in the LEF")
        else:
            measured.append(f"{macro}: {name} on {args.supply_layer}, {len(shapes)} shapes, each a routed strap")
    if not supplies:
        failures.append("the layout has no supply pins")
    return finish(args.output, f"lef {macro}", failures, measured)


# chain map: against the netlists' own scan paths

def read_netlist(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {module}")
    body = text[start.start():text.find("endmodule", start.start())]
    body = re.sub(r"//[^\n]*", "", body)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instance = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    cells = {}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            if words and words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            continue
        match = instance.match(statement)
        if not match:
            raise SystemExit(f"{path}: unparsed statement {statement.strip()[:80]!r}")
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                bits = [name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = name(net)
        cells[name(match.group(2))] = (match.group(1), pins)
    return cells


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def drivers(cells, outputs_of):
    found = {}
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in outputs_of.get(cell, ()):
                found[net] = (instance, cell, pin)
    return found


def reaches(net, cells, driven, port):
    for _ in range(64):
        if net == port:
            return True
        if net not in driven:
            return False
        instance, cell, pin = driven[net]
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return False
        net = cells[instance][1]["A"]
    return False


# back from a scan output to its scan input, through buffers, inverters, the scan_en gate and lanes
def trace(cells, driven, out_port, in_port, lanes):
    steps = []
    inversions = 0
    net = out_port
    for _ in range(200000):
        if net == in_port:
            return list(reversed(steps)), inversions
        if net not in driven:
            raise ValueError(f"net {net} has no driver and is not {in_port}")
        instance, cell, pin = driven[net]
        inputs = cells[instance][1]
        if re.match(r"(BUF|HB)", cell):
            net = inputs["A"]
        elif re.match(r"(CK)?INV", cell):
            inversions += 1
            net = inputs["A"]
        elif re.match(r"AND2x", cell):
            free = [pin for pin in ("A", "B") if not reaches(inputs[pin], cells, driven, "scan_en")]
            if len(free) != 1:
                raise ValueError(f"{instance} gates the chain, but not with scan_en alone")
            net = inputs[free[0]]
        elif cell.startswith("SDFH") and pin == "QN":
            inversions += 1
            steps.append(("flop", instance))
            net = inputs["SI"]
        elif cell in lanes and re.fullmatch(r"scan_out\[\d+\]", pin):
            chain = int(pin[9:-1])
            steps.append(("lane", instance, chain))
            net = inputs[f"scan_in[{chain}]"]
        else:
            raise ValueError(f"{instance} ({cell}, pin {pin}) drives the chain")
    raise ValueError("no scan input after 200000 steps")


def read_block_map(path):
    chains = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            if (len(words) != 9 or words[2] != "group" or not words[1].isdigit() or not words[3].isdigit()
                    or not words[7].isdigit() or words[8] not in ("inverting", "non-inverting")):
                raise SystemExit(f"{path}:{number}: unparsed chain line")
            current = {"chain": int(words[1]), "group": int(words[3]), "partition": words[4],
                       "scan_in": words[5], "scan_out": words[6], "length": int(words[7]),
                       "polarity": words[8], "flops": []}
            chains.append(current)
        elif line.startswith("  ") and len(words) == 1 and current is not None:
            current["flops"].append(words[0].replace("\\", ""))
        else:
            raise SystemExit(f"{path}:{number}: unparsed line")
    return chains


def check_chains(args):
    failures = []
    measured = []
    chains = read_block_map(args.map)
    lane_cells = read_netlist(args.lane_netlist, "iris_lane")
    top_cells = read_netlist(args.top_netlist, "iris_vpu")
    lane_outputs = {"iris_lane": {port for port, direction in netlist_ports(args.lane_netlist, "iris_lane").items()
                                  if direction == "output"}}
    lane_driven = drivers(lane_cells, {})
    top_driven = drivers(top_cells, lane_outputs)

    lane_chains = {}
    for chain in range(LANE_CHAINS):
        try:
            steps, inversions = trace(lane_cells, lane_driven, f"scan_out[{chain}]", f"scan_in[{chain}]", set())
        except ValueError as error:
            raise SystemExit(f"lane chain {chain}: {error}")
        lane_chains[chain] = ([step[1] for step in steps], inversions)

    expected = []
    for chain in range(TOP_CHAINS + LANES * LANE_CHAINS):
        try:
            steps, inversions = trace(top_cells, top_driven, f"scan_out[{chain}]", f"scan_in[{chain}]", {"iris_lane"})
        except ValueError as error:
            raise SystemExit(f"chain {chain}: {error}")
        flops = []
        partitions = set()
        for step in steps:
            if step[0] == "flop":
                flops.append(step[1])
                partitions.add("top")
            else:
                local, local_inversions = lane_chains[step[2]]
                flops += [f"{step[1]}/{flop}" for flop in local]
                inversions += local_inversions
                partitions.add(step[1])
        if len(partitions) != 1:
            failures.append(f"chain {chain} crosses {sorted(partitions)}")
        partition = partitions.pop() if partitions else "none"
        group = 0 if partition == "top" else int(partition.removeprefix("u_lane")) // 2
        expected.append({"chain": chain, "group": group, "partition": partition, "scan_in": f"scan_in[{chain}]",
                         "scan_out": f"scan_out[{chain}]", "length": len(flops),
                         "polarity": "inverting" if inversions % 2 else "non-inverting", "flops": flops})

    if [entry["chain"] for entry in chains] != list(range(len(expected))):
        failures.append(f"the map lists chains {[entry['chain'] for entry in chains][:6]}..., "
                        f"not 0 to {len(expected) - 1} in order")
    for entry, netlist in zip(chains, expected):
        for field in ("group", "partition", "scan_in", "scan_out", "length", "polarity"):
            if entry[field] != netlist[field]:
                failures.append(f"chain {entry['chain']}: {field} {entry[field]} in the map, {netlist[field]} in the netlists")
        if len(entry["flops"]) != entry["length"]:
            failures.append(f"chain {entry['chain']}: {len(entry['flops'])} flops listed for a length of {entry['length']}")
        elif entry["flops"] != netlist["flops"]:
            first = next(index for index, (a, b) in enumerate(zip(entry["flops"] + [""], netlist["flops"] + [""])) if a != b)
            failures.append(f"chain {entry['chain']}: flop {first} from scan_in is "
                            f"{(entry['flops'] + ['none'])[first]} in the map, {(netlist['flops'] + ['none'])[first]} in the netlists")
    lengths = sorted({entry["length"] for entry in expected})
    measured.append(f"{len(expected)} chains traced through the netlists, {sum(e['length'] for e in expected)} flops, "
                    f"lengths {' '.join(map(str, lengths))}")

    # the maps that the shift simulation reads, one for the top and one for every lane
    with open(args.top_map, "w") as out:
        for entry in chains[:TOP_CHAINS]:
            out.write(f"chain {entry['chain']} {entry['scan_in']} {entry['scan_out']} {entry['length']}\n")
            out.writelines(f"  {flop}\n" for flop in entry["flops"])
    with open(args.lane_map, "w") as out:
        for local in range(LANE_CHAINS):
            lane_entries = [entry for entry in chains if entry["chain"] % LANE_CHAINS == local and entry["chain"] >= TOP_CHAINS]
            first = lane_entries[0] if lane_entries else None
            for entry in lane_entries:
                prefix = f"{entry['partition']}/"
                if [flop.removeprefix(prefix) for flop in entry["flops"]] != [flop.removeprefix(f"{first['partition']}/") for flop in first["flops"]]:
                    failures.append(f"chain {entry['chain']} differs from chain {first['chain']}, "
                                    "although every lane is the same netlist")
            if first:
                out.write(f"chain {local} scan_in[{local}] scan_out[{local}] {first['length']}\n")
                out.writelines(f"  {flop.removeprefix(first['partition'] + '/')}\n" for flop in first["flops"])
    return finish(args.output, "chain map", failures, measured)


def check_scan_table(args):
    failures = []
    chains = read_block_map(args.map)
    log = Path(args.log)
    if not log.is_file():
        raise SystemExit(f"{log}: no simulation log")
    simulated = {}
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"chain\s+(\d+) group (\d) length\s+(\d+) (inverting|non-inverting)\s+shifts\s+(\d+) bits compared\s+(\d+)",
                             line.strip())
        if match:
            simulated[int(match.group(1))] = match.groups()[1:]
    if not re.search(r"^BENCH PASS$", log.read_text(), re.M):
        failures.append(f"the shift simulation did not pass ({log})")
    if len(simulated) != len(chains):
        failures.append(f"the simulation shifted {len(simulated)} chains, the map lists {len(chains)}")
    for entry in chains:
        found = simulated.get(entry["chain"])
        if found is None:
            failures.append(f"chain {entry['chain']} was not shifted")
            continue
        group, length, polarity, shifts, compared = found
        if (int(group), int(length), polarity) != (entry["group"], entry["length"], entry["polarity"]):
            failures.append(f"chain {entry['chain']}: group {group}, length {length}, {polarity} shifted, "
                            f"group {entry['group']}, length {entry['length']}, {entry['polarity']} in the map")
    compared = [int(found[4]) for found in simulated.values()]
    measured = [f"{len(simulated)} chains shifted, {min(compared, default=0)} to {max(compared, default=0)} bits compared a chain"]
    return finish(args.output, "scan simulation", failures, measured)


def check_fresh(args):
    failures = []
    measured = []
    for manifest in args.manifest:
        if not Path(manifest).is_file():
            failures.append(f"{manifest} is missing, run make views")
            continue
        try:
            stale = changed(manifest)
        except ValueError as error:
            failures.append(str(error))
            continue
        failures += [f"{line} since the views of {Path(manifest).parent} were written, run make views" for line in stale]
        if not stale:
            measured.append(f"every source of {Path(manifest).parent} is as the views were written from")
    for view in args.view:
        if not Path(view).is_file() or Path(view).stat().st_size == 0:
            failures.append(f"{view} is missing")
    return finish(args.output, "fresh", failures, measured)


def summary(args):
    failed = 0
    print("check            verdict  basis")
    for path in args.results:
        file = Path(path)
        lines = file.read_text().splitlines() if file.is_file() else []
        stem = file.stem
        if not lines or not re.match(r"^(ok|FAIL) ", lines[-1]):
            print(f"{stem:<16} FAIL     no result in {path}")
            failed += 1
            continue
        verdict = lines[-1].split()[0]
        basis = "estimate, rests on the typical-only SRAM view" if stem in args.estimate else "exact"
        print(f"{stem:<16} {verdict:<8} {basis}")
        failed += verdict == "FAIL"
    if failed:
        print(f"FAIL {failed} of {len(args.results)} view checks")
        return 1
    print(f"ok all {len(args.results)} view checks")
    return 0


# sdc: the view's plain constraints against the project's, port by port

# the helper's commands, where a command stands: not inside a name such as u_pib.source[14]
HELPER_WORDS = re.compile(r"(?:^|\[|;)\s*(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\b")


def read_port_rows(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("level\tmode\tconstraints\t"):
        raise SystemExit(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[2] not in ("view", "project"):
            raise SystemExit(f"{path}:{number}: unparsed row")
        for slack in fields[5:]:
            if slack != "-" and not re.fullmatch(r"-?\d+\.\d+", slack):
                raise SystemExit(f"{path}:{number}: unparsed slack {slack}")
        level, mode, constraints, corner, port = fields[:5]
        rows[(constraints, level, mode, corner, port)] = [None if slack == "-" else float(slack) for slack in fields[5:]]
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def largest_difference(rows, key, failures):
    ports = sorted(port for (constraints, *rest, port) in rows if constraints == "view" and tuple(rest) == key)
    others = {port for (constraints, *rest, port) in rows if constraints == "project" and tuple(rest) == key}
    if set(ports) != others:
        failures.append(f"{' '.join(key)}: the view and the project's constraints time different ports")
    largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    for port in ports:
        if port not in others:
            continue
        for check, one, other in zip(("setup", "hold"), rows[("view", *key, port)], rows[("project", *key, port)]):
            if (one is None) != (other is None):
                failures.append(f"{' '.join(key)} {port}: {check} timed under {'view' if other is None else 'project'} only")
            elif one is not None and abs(one - other) > abs(largest[check][0]):
                largest[check] = (one - other, port)
    return largest, len(ports)


def check_sdc(args):
    failures = []
    measured = []
    for path in args.sdc:
        if not Path(path).is_file():
            failures.append(f"no view constraints {path}")
            continue
        lines = Path(path).read_text().splitlines()
        corner = Path(path).stem.rsplit("_", 1)[-1]
        if not lines or not lines[0].startswith("# written by "):
            failures.append(f"{path}: the first line does not name its generator")
        elif f" for corner {corner}," not in lines[0]:
            failures.append(f"{path}: the first line does not name corner {corner}")
        for number, line in enumerate(lines, 1):
            found = HELPER_WORDS.search(line)
            if found:
                failures.append(f"{path}:{number}: names {found.group(1)}, which the chip team's timer lacks")

    rows = {}
    for path in args.rows:
        if not Path(path).is_file():
            failures.append(f"no result in {path}")
            continue
        rows.update(read_port_rows(path))

    keys = sorted({tuple(key[1:4]) for key in rows})
    for key in keys:
        if {constraints for (constraints, *rest, _) in rows if tuple(rest) == key} != {"view", "project"}:
            continue
        largest, ports = largest_difference(rows, key, failures)
        for check, (difference, port) in largest.items():
            line = (f"{' '.join(key)} {check}: {ports} ports, view against the project's constraints at {key[2]} alone "
                    f"{difference:+.3f} ps at most ({port}), against {args.tolerance:g}")
            (measured if abs(difference) <= args.tolerance else failures).append(line)
    if not keys:
        failures.append("no view timing rows")
    for level, mode in sorted({key[:2] for key in keys}):
        for corner in args.corner:
            for constraints in ("view", "project"):
                if not any(key[:4] == (constraints, level, mode, corner) for key in rows):
                    failures.append(f"{level} {mode} {corner}: not timed on the {constraints}'s constraints")
    return finish(args.output, "sdc", failures, measured)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("rows", nargs="+")
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("-o", dest="output", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--module", required=True)
    liberty.add_argument("--clock", action="append", required=True)
    liberty.add_argument("--view", action="append", required=True)
    liberty.add_argument("--untimed", action="append", default=[])
    liberty.add_argument("-o", dest="output", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("rows")
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("-o", dest="output", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("map")
    chains.add_argument("--top-netlist", required=True)
    chains.add_argument("--lane-netlist", required=True)
    chains.add_argument("--top-map", required=True)
    chains.add_argument("--lane-map", required=True)
    chains.add_argument("-o", dest="output", required=True)

    table = commands.add_parser("scan-table")
    table.add_argument("map")
    table.add_argument("log")
    table.add_argument("-o", dest="output", required=True)

    fresh = commands.add_parser("fresh")
    fresh.add_argument("--manifest", action="append", required=True)
    fresh.add_argument("--view", action="append", default=[])
    fresh.add_argument("-o", dest="output", required=True)

    sdc = commands.add_parser("sdc")
    sdc.add_argument("rows", nargs="+")
    sdc.add_argument("--sdc", action="append", default=[], required=True)
    sdc.add_argument("--corner", action="append", required=True)
    sdc.add_argument("--tolerance", type=float, required=True)
    sdc.add_argument("-o", dest="output", required=True)

    result = commands.add_parser("summary")
    result.add_argument("results", nargs="+")
    result.add_argument("--estimate", action="append", default=[])

    args = parser.parse_args()
    handler = {"timing": check_timing, "liberty": check_liberty, "lef": check_lef, "chains": check_chains,
               "scan-table": check_scan_table, "fresh": check_fresh, "sdc": check_sdc,
               "summary": summary}[args.command]
    return handler(args)


if __name__ == "__main__":
    sys.exit(main())
