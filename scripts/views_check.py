#!/usr/bin/env python3
"""Hand-off views of the block: helpers and readback."""
import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_macros_frozen as def_reader  # noqa: E402

CORNERS = {
    "ss_100C_1v60": {"temperature": 100.0, "voltage": 1.60},
    "tt_025C_1v80": {"temperature": 25.0, "voltage": 1.80},
    "ff_n40C_1v95": {"temperature": -40.0, "voltage": 1.95},
}
CLOCKS = ["core_clk", "reg_clk"]
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
SIGNAL_OBSTRUCTIONS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
MACRO = "sky130_sram_"
SHOWN = 5


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} not found")
    return Path(path).read_text()


# Netlist ports

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_ports(path):
    """Port bits of module spx as {name: direction}, its buses, and its instances as {name: master}."""
    text = read_text(path)
    start = text.find("module spx ")
    if start < 0:
        raise CheckError(f"{path} has no module spx")
    header_end = text.find(" wire ", start)
    header = text[start:header_end if header_end > 0 else len(text)]
    ports = {}
    for direction, high, low, name in PORT.findall(header):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: no ports in module spx")
    buses = {}
    for direction, high, low, name in PORT.findall(header):
        buses[name] = (direction, high, low)
    instances = {name: master for master, name in INSTANCE.findall(text[header_end:])
                 if master not in ("module", "input", "output", "inout", "wire", "assign")}
    return ports, buses, instances


# LEF

def lef_macro(path, name="spx"):
    """Size, pins and obstructions of one macro of a LEF file."""
    tokens = re.sub(r"#[^\n]*", "", read_text(path)).split()
    try:
        position = next(index for index in range(len(tokens) - 1)
                        if tokens[index] == "MACRO" and tokens[index + 1] == name)
    except StopIteration:
        raise CheckError(f"{path} has no MACRO {name}") from None
    macro = {"size": None, "pins": {}, "obstructions": {}}
    index = position + 2
    pin = None
    in_obstruction = False
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == name and pin is None:
            return macro
        if word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 5
            continue
        if word == "PIN" and pin is None and not in_obstruction:
            pin = {"name": tokens[index + 1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
            index += 2
            continue
        if word == "OBS":
            in_obstruction = True
            index += 1
            continue
        if word == "END":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if pin is not None and following == pin["name"]:
                pin, layer = None, None
                index += 2
            elif in_obstruction and pin is None and following != name:
                in_obstruction, layer = False, None
                index += 1
            else:
                index += 1
            continue
        if word == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[index + 1]
        elif word == "USE" and pin is not None:
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, 0)
        elif word == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            if in_obstruction:
                macro["obstructions"][layer] = macro["obstructions"].get(layer, 0) + 1
            elif pin is not None:
                pin["shapes"].append((layer, box))
            index += 6
            continue
        index += 1
    raise CheckError(f"{path}: MACRO {name} has no END")


def trim_lef(arguments):
    """Copy an abstract without its met5 obstruction, once the DEF shows met5 carries only the supplies."""
    layer_nets = set()
    section = None
    net = None
    with open(arguments.def_file) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                section = None
            elif section:
                if words[0] == "-" and len(words) > 1:
                    net = words[1]
                if SUPPLY_LAYER in words:
                    layer_nets.add((section, net))
    signal = sorted(name for section, name in layer_nets if section == "NETS")
    special = sorted(name for section, name in layer_nets if section == "SPECIALNETS")
    if signal or set(special) - set(SUPPLIES):
        raise CheckError(f"{arguments.def_file}: {SUPPLY_LAYER} carries {', '.join((signal + special)[:SHOWN])}, "
                         f"so its obstruction must stay")
    print(f"views_check: {SUPPLY_LAYER} in {arguments.def_file} carries only {', '.join(special)}")

    lines = read_text(arguments.input).splitlines(keepends=True)
    kept = []
    in_obstruction = False
    dropping = False
    removed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = dropping = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            dropping = words[1] == SUPPLY_LAYER
        if dropping:
            removed += 1
            continue
        kept.append(line)
    if not removed:
        raise CheckError(f"{arguments.input} has no {SUPPLY_LAYER} obstruction to take out")
    note = (f"# {SUPPLY_LAYER} obstruction taken out by scripts/views_check.py trim-lef: {SUPPLY_LAYER} holds only "
            f"the {' and '.join(SUPPLIES)} straps, which are pins\n")
    at = 1 if kept and kept[0].startswith("#") else 0
    kept.insert(at, note)
    Path(arguments.output).write_text("".join(kept))
    print(f"views_check: wrote {arguments.output} without the {SUPPLY_LAYER} obstruction ({removed} lines)")


# SDC

def sdc_commands(text):
    """Commands of an SDC file with continued lines joined, and comments apart."""
    commands, current = [], ""
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            commands.append(current.strip())
        current = ""
    if current.strip():
        raise CheckError("the SDC ends inside a continued line")
    return commands


def model_sdc(arguments):
    text = read_text(arguments.input)
    commands = sdc_commands(text)
    kept = [command for command in commands if not command.startswith("set_driving_cell ")]
    dropped = len(commands) - len(kept)
    if not dropped:
        raise CheckError(f"{arguments.input} has no set_driving_cell to drop")
    with open(arguments.output, "w") as handle:
        handle.write("# Functional constraints for the timing models, without port drivers\n")
        handle.write(f"# Generated by scripts/views_check.py model-sdc from {arguments.input}\n")
        handle.write("\n".join(kept) + "\n")
    print(f"views_check: wrote {arguments.output}, {dropped} set_driving_cell commands dropped")


def ports_named(command):
    names = re.findall(r"get_ports\s+\{([^}]*)\}", command) + re.findall(r"get_ports\s+([^\s\[\]{}]+)\]", command)
    return [name for group in names for name in group.split()]


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_groups(path):
    """Liberty text as nested groups: {'type', 'name', 'attributes', 'groups'}."""
    text = read_text(path)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    statement = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: cannot read Liberty near '{text[position:position + 40]}'")
            break
        position = match.end()
        if match.group(0).strip().startswith("/*") or match.group(0).strip() in ("", "\\"):
            continue
        token = match.group(2) or (match.group(1) if match.group(1) is not None else match.group(3))
        quoted = match.group(1) is not None
        if token == "{" and not quoted:
            if "(" not in statement:
                raise CheckError(f"{path}: group without a name near '{' '.join(statement[:4])}'")
            kind = statement[0]
            inside = statement[statement.index("(") + 1:len(statement) - 1 - statement[::-1].index(")")]
            group = {"type": kind, "name": "".join(word for word in inside if word != ","),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            statement = []
        elif token == "}" and not quoted:
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            statement = []
        elif token == ";" and not quoted:
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attributes"][statement[0]] = " ".join(statement[2:])
            elif statement and "(" in statement:
                stack[-1]["attributes"].setdefault(statement[0], []).append(statement[2:-1])
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise CheckError(f"{path}: the file ends inside a group")
    return root


def liberty_cell(path):
    root = liberty_groups(path)
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if [cell["name"] for cell in cells] != ["spx"]:
        raise CheckError(f"{path}: cells {[cell['name'] for cell in cells]}, expected spx alone")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                arcs = set()
                for timing in child["groups"]:
                    if timing["type"] == "timing":
                        arcs.add((timing["attributes"].get("related_pin", ""),
                                  timing["attributes"].get("timing_type", "combinational")))
                pins[child["name"]] = {"direction": child["attributes"].get("direction"),
                                       "clock": child["attributes"].get("clock") == "true", "arcs": arcs}
            elif child["type"] == "bus":
                collect(child)

    collect(cells[0])
    supplies = {group["name"]: group["attributes"].get("pg_type") for group in cells[0]["groups"]
                if group["type"] == "pg_pin"}
    return {"library": library["name"], "temperature": float(library["attributes"].get("nom_temperature", "nan")),
            "voltage": float(library["attributes"].get("nom_voltage", "nan")), "pins": pins,
            "supplies": supplies}


def plant_pin(arguments):
    """Copy a Liberty model with one pin group taken out."""
    text = read_text(arguments.input)
    match = re.search(r'\n(\s*)pin\("?' + re.escape(arguments.pin) + r'"?\)\s*\{', text)
    if not match:
        raise CheckError(f"{arguments.input} has no pin {arguments.pin}")
    depth, position = 0, match.end() - 1
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    Path(arguments.output).write_text(text[:match.start()] + text[position + 1:])
    print(f"views_check: wrote {arguments.output} without pin {arguments.pin}")


# Wrapper netlist

def wrapper(arguments):
    _, buses, _ = netlist_ports(arguments.netlist)
    names = list(buses)
    lines = ["// Top-level wrapper of spx for the readback of its views",
             f"// Generated by scripts/views_check.py wrapper from {arguments.netlist}",
             "module spx_top (", "    " + ",\n    ".join(names) + ");"]
    for name, (direction, high, low) in buses.items():
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append("  spx u_spx (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"views_check: wrote {arguments.output} with {len(names)} ports")


# Macro power

def macro_power(arguments):
    report = json.loads(read_text(arguments.report))
    layout = def_reader.Layout(arguments.def_file)
    recorded = report.get("inputs", {}).get(arguments.def_file)
    if recorded is None:
        raise CheckError(f"{arguments.report} records no {arguments.def_file}: the sign-off ran on another layout")
    if recorded != sha256(arguments.def_file):
        raise CheckError(f"{arguments.report} was made from another {arguments.def_file}: run the sign-off again")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise CheckError(f"{arguments.report}: the power check is {power and power.get('status')}")
    total = power.get("figures", {}).get("macro_power_mw", {}).get("value")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if total is None or run is None:
        raise CheckError(f"{arguments.report}: the power check has no macro_power_mw or total item")
    allowances = tomllib.loads(read_text(arguments.limits)).get("power", {}).get("macro_mw", {})

    rows = {}
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise CheckError(f"{arguments.instances}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            if row["cell"].startswith(MACRO):
                rows[row["instance"]] = row
    placed = {name: master for name, (master, *_) in layout.macros.items()}
    if set(rows) != set(placed):
        raise CheckError(f"{arguments.instances} lists macros {sorted(rows)}, the DEF places {sorted(placed)}")

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/views_check.py power from {arguments.instances}, {arguments.report} "
                     f"and {arguments.limits}\n")
        handle.write(f"# Sign-off power check: {run}; macro_power_mw {total:.3f}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "master", "internal_mw", "switching_mw", "leakage_mw", "liberty_total_mw",
                         "allowance_mw"])
        sums = [0.0] * 5
        for name in sorted(rows):
            row = rows[name]
            allowance = allowances.get(row["cell"])
            if allowance is None:
                raise CheckError(f"{arguments.limits} has no power.macro_mw for {row['cell']}")
            values = [float(row[key]) * 1000.0 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            values.append(float(allowance))
            sums = [total_value + value for total_value, value in zip(sums, values)]
            writer.writerow([name, row["cell"]] + [f"{value:.4f}" for value in values])
        writer.writerow(["all", f"{len(rows)} macros"] + [f"{value:.4f}" for value in sums])
    print(f"views_check: wrote {arguments.output}, {len(rows)} macros, Liberty total {sums[3]:.3f} mW, "
          f"allowance {sums[4]:.1f} mW, sign-off macro_power_mw {total:.3f}")


# Readback

class Report:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, name, ok, detail, misses=()):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        for miss in list(misses)[:SHOWN]:
            print(f"  {miss}")
        if len(misses) > SHOWN:
            print(f"  and {len(misses) - SHOWN} more")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def read_facts(path):
    facts = []
    for line in read_text(path).splitlines():
        if line:
            facts.append(line.split("\t"))
    if ["done", Path(path).stem] not in facts:
        raise CheckError(f"{path} is incomplete: its session did not finish")
    return facts


def facts_of(facts, kind):
    return [fact[1:] for fact in facts if fact[0] == kind]


def compare_ports(report, name, expected, found):
    missing = [f"{port} ({direction}) missing" for port, direction in expected.items() if port not in found]
    differing = [f"{port}: {direction}, netlist {expected[port]}" for port, direction in found.items()
                 if port in expected and direction != expected[port]]
    extra = [f"{port} not in the netlist" for port in found if port not in expected]
    misses = missing + differing + extra
    report.check(name, not misses, f"{len(found)} pins against {len(expected)} netlist ports, "
                 f"{len(missing)} missing, {len(differing)} of another direction, {len(extra)} extra", misses)


def check(arguments):
    views = Path(arguments.views)
    readback = views / "readback"
    report = Report()
    print(f"views_check: readback of {views} against {arguments.def_file}", flush=True)
    print("views_check: read by the timing tool: spx.lef with the technology LEF, the three Liberty models under a "
          "wrapper, spx.v with each SPEF and spx.func.sdc, spx.v with spx.shift.sdc; read here: spx.pg.v, the "
          "LEF, Liberty and SDC text, spx.pins.csv, spx.gds, spx.macro_power.csv", flush=True)

    # Layout and netlists
    layout = def_reader.Layout(arguments.def_file)
    units = layout.units
    xs, ys = zip(*layout.die)
    die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    ports, _, instances = netlist_ports(views / "spx.v")
    pg_ports, _, pg_instances = netlist_ports(views / "spx.pg.v")
    netlist_directions = {port: {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
                          for port, direction in ports.items()}
    expected_pg = dict(ports, **{supply: "inout" for supply in SUPPLIES})
    pg_misses = [f"{port}: {pg_ports.get(port)}, expected {direction}" for port, direction in expected_pg.items()
                 if pg_ports.get(port) != direction] + [f"{port} extra" for port in pg_ports if port not in expected_pg]
    pg_misses += [f"{name} ({master}) missing or of another master" for name, master in instances.items()
                  if pg_instances.get(name) != master]
    extra = {}
    for name, master in pg_instances.items():
        if name not in instances:
            extra[master] = extra.get(master, 0) + 1
    pg_misses += [f"{master} also stands in the netlist for timing" for master in extra
                  if master in set(instances.values())]
    report.check("netlists", not pg_misses,
                 f"{len(ports)} ports and {len(instances)} instances; with supplies {len(pg_ports)} ports and "
                 f"{len(pg_instances)} instances, the rest being "
                 + ", ".join(f"{count} {master}" for master, count in sorted(extra.items())), pg_misses)
    signal_pins = {name for name in layout.pins if name not in SUPPLIES}
    report.check("netlist ports against the DEF", signal_pins == set(ports),
                 f"{len(ports)} ports, {len(signal_pins)} signal pins in the DEF",
                 sorted(signal_pins ^ set(ports)))

    # LEF abstract, as read by the timing session and as written
    macro_facts = read_facts(readback / "macro.txt")
    lef_seen = {name: io_type for name, io_type, _ in facts_of(macro_facts, "lef_pin")}
    compare_ports(report, "LEF pins in the timing session",
                  dict(netlist_directions, **{supply: "INOUT" for supply in SUPPLIES}), lef_seen)
    macro = lef_macro(views / "spx.lef")
    size_ok = macro["size"] and abs(macro["size"][0] - (die[2] - die[0])) < 1e-6 \
        and abs(macro["size"][1] - (die[3] - die[1])) < 1e-6
    report.check("LEF size", bool(size_ok), f"{macro['size']} against the die {die}")
    for supply, use in SUPPLIES.items():
        pin = macro["pins"].get(supply)
        shapes = [shape for shape in pin["shapes"] if shape[0] == SUPPLY_LAYER] if pin else []
        def_shapes = [shape for _, port_shapes in layout.pins.get(supply, ()) for shape in port_shapes
                      if shape[1][:1] == (SUPPLY_LAYER,)]
        ok = pin is not None and pin["use"] == use and pin["direction"] == "INOUT" and shapes \
            and len(shapes) == len(def_shapes)
        report.check(f"LEF supply pin {supply}", bool(ok),
                     f"USE {pin and pin['use']}, {len(shapes)} {SUPPLY_LAYER} straps as pin shapes, "
                     f"{len(def_shapes)} in the DEF")
    layers = macro["obstructions"]
    missing_layers = [layer for layer in SIGNAL_OBSTRUCTIONS if not layers.get(layer)]
    report.check("LEF obstructions", not missing_layers and SUPPLY_LAYER not in layers,
                 f"on {' '.join(sorted(layers))}; {SUPPLY_LAYER} {'closed' if SUPPLY_LAYER in layers else 'open'}",
                 [f"no obstruction on {layer}" for layer in missing_layers])

    # LEF pin shapes against the DEF pins
    shape_misses = []
    for name, ports_of_pin in layout.pins.items():
        box = def_reader.pin_box(ports_of_pin)
        pin = macro["pins"].get(name)
        if box is None or pin is None or not pin["shapes"]:
            shape_misses.append(f"{name}: {'unplaced in the DEF' if box is None else 'no LEF shapes'}")
            continue
        lef_box = (min(shape[1][0] for shape in pin["shapes"]), min(shape[1][1] for shape in pin["shapes"]),
                   max(shape[1][2] for shape in pin["shapes"]), max(shape[1][3] for shape in pin["shapes"]))
        def_box = tuple(value / units for value in box)
        if any(abs(a - b) > 1e-6 for a, b in zip(lef_box, def_box)):
            shape_misses.append(f"{name}: LEF {lef_box}, DEF {def_box}")
    report.check("LEF pin shapes against the DEF", not shape_misses,
                 f"{len(layout.pins)} pins compared by outline", shape_misses)

    # Liberty models, as written and as read
    func_sdc = sdc_commands(read_text(views / "spx.func.sdc"))
    constant_inputs = {name for command in func_sdc if command.startswith("set_case_analysis")
                       for name in ports_named(command)}
    hold_free = {name for command in func_sdc if command.startswith("set_false_path") and "-hold" in command
                 for name in ports_named(command)}
    allowed = tomllib.loads(read_text(arguments.config)).get("allow", [])
    unread_inputs = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry["names"]}
    constant_outputs = {port for entry in allowed if entry.get("what") == "constant_output" for name in entry["names"]
                        for port in ports if port == name or port.startswith(name + "[")}
    untimed_inputs = constant_inputs | unread_inputs
    print(f"views_check: inputs without checks {' '.join(sorted(untimed_inputs))}; without hold "
          f"{' '.join(sorted(hold_free))}; outputs without arcs {' '.join(sorted(constant_outputs))}")
    for corner, conditions in CORNERS.items():
        path = views / f"spx_{corner}.lib"
        model = liberty_cell(path)
        found = {name: {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(pin["direction"], pin["direction"])
                 for name, pin in model["pins"].items()}
        compare_ports(report, f"{path.name} pins as written", netlist_directions, found)
        seen = {name: {"input": "INPUT", "output": "OUTPUT", "bidirectional": "INOUT"}.get(direction, direction)
                for seen_corner, name, direction in facts_of(macro_facts, "lib_pin") if seen_corner == corner}
        compare_ports(report, f"{path.name} pins in the timing session", netlist_directions, seen)
        report.check(f"{path.name} corner", model["library"] == f"spx_{corner}"
                     and model["temperature"] == conditions["temperature"] and model["voltage"] == conditions["voltage"]
                     and model["supplies"] == {"vccd1": "primary_power", "vssd1": "primary_ground"},
                     f"library {model['library']}, {model['temperature']:g} C, {model['voltage']:g} V, "
                     f"supplies {model['supplies']}")
        misses = []
        for clock in CLOCKS:
            if not model["pins"].get(clock, {}).get("clock"):
                misses.append(f"{clock} is no clock pin")
            for kind in ("setup_rising", "hold_rising", "rising_edge"):
                if not any((clock, kind) in pin["arcs"] for pin in model["pins"].values()):
                    misses.append(f"no {kind} arc related to {clock}")
        for name, pin in model["pins"].items():
            related = {arc[0] for arc in pin["arcs"]}
            kinds = {arc[1] for arc in pin["arcs"] if arc[0] in CLOCKS}
            if name in CLOCKS:
                continue
            if pin["direction"] == "input" and name not in untimed_inputs:
                needed = {"setup_rising"} | (set() if name in hold_free else {"hold_rising"})
                if not needed <= kinds:
                    misses.append(f"{name} lacks {' '.join(sorted(needed - kinds))} to {'/'.join(CLOCKS)}")
            if pin["direction"] == "output" and name not in constant_outputs and "rising_edge" not in kinds:
                misses.append(f"{name} has no clock-to-output arc ({' '.join(sorted(related)) or 'no arcs'})")
        counts = {kind: sum(1 for pin in model["pins"].values() for arc in pin["arcs"] if arc[1] == kind)
                  for kind in ("setup_rising", "hold_rising", "rising_edge")}
        report.check(f"{path.name} arcs", not misses,
                     f"{counts['setup_rising']} setup, {counts['hold_rising']} hold and {counts['rising_edge']} "
                     "clock-to-output groups", misses)
    messages = [fact for fact in facts_of(macro_facts, "message")]
    odd = [f"{what}: {text}" for what, text in messages
           if not re.search(r"pin (\S+) of spx has no timing group", text)
           or re.search(r"pin (\S+) of spx", text).group(1) not in constant_outputs]
    report.check("Liberty and link messages", not odd,
                 f"{len(messages)} messages, all on constant outputs" if not odd else f"{len(messages)} messages",
                 odd)

    # Timing figures of the models at a top level
    figures = []
    outputs = [port for port, direction in ports.items() if direction == "output" and port not in constant_outputs]
    inputs = [port for port, direction in ports.items()
              if direction == "input" and port not in untimed_inputs | hold_free and port not in CLOCKS]
    figure_misses = []
    for corner in CORNERS:
        rows = [fact for fact in facts_of(macro_facts, "clock_to_output") if fact[0] == corner]
        late, early, holds = {}, {}, {}
        for row in rows:
            table, pick = (late, max) if row[1] == "max" else (early, min)
            table[row[2]] = pick(table.get(row[2], float(row[4])), float(row[4]))
        for fact in facts_of(macro_facts, "hold"):
            if fact[0] == corner:
                port = fact[1].split("/", 1)[1]
                holds[port] = max(holds.get(port, float(fact[3])), float(fact[3]))
        for kind, table, wanted in (("late clock-to-output", late, outputs), ("early clock-to-output", early, outputs),
                                    ("hold", holds, inputs)):
            absent = [port for port in wanted if port not in table]
            if absent:
                figure_misses.append(f"{corner}: {len(absent)} ports without a {kind} path, such as "
                                     f"{' '.join(absent[:SHOWN])}")
        if late and early and holds:
            worst_hold = max(holds, key=holds.get)
            figures.append((corner, min(early.values()), min(early, key=early.get), max(late.values()),
                            max(late, key=late.get), holds[worst_hold], worst_hold))
    arc_clocks = {fact[0]: fact[2:] for fact in facts_of(macro_facts, "arc_clocks")}
    figure_misses += [f"{port} has no arc to {' or '.join(CLOCKS)} in the timing session"
                      for port in outputs + inputs if not arc_clocks.get(port)]
    report.check("timing paths through the models", not figure_misses,
                 f"{len(outputs)} outputs and {len(inputs)} inputs timed at each corner", figure_misses)
    conditions = facts_of(macro_facts, "conditions")
    print(f"views_check: figures at a top level, {conditions[0][0] if conditions else 'conditions unknown'}")
    print(f"  {'corner':14} {'clock-to-output min':>22} {'clock-to-output max':>22} {'hold needed':>20}")
    for corner, early_value, early_port, late_value, late_port, hold_value, hold_port in figures:
        print(f"  {corner:14} {early_value:8.3f} ns {early_port:>11} {late_value:8.3f} ns {late_port:>11} "
              f"{hold_value:7.3f} ns {hold_port:>10}")

    # Parasitics and stand-alone constraints on the netlist
    for corner in CORNERS:
        facts = read_facts(readback / f"netlist.{corner}.txt")
        unannotated = int(facts_of(facts, "unannotated")[0][1])
        partial = int(facts_of(facts, "partially_unannotated")[0][1])
        pins = facts_of(facts, "unannotated_pin")
        loaded = [f"{pin} drives {loads} loads" for _, pin, loads in pins if int(loads)]
        report.check(f"spx.{corner}.spef", len(pins) == unannotated and len(loaded) <= arguments.unannotated
                     and partial == 0,
                     f"{unannotated} drivers without parasitics, {len(loaded)} of them with loads (at most "
                     f"{arguments.unannotated}), {partial} in part", loaded)
        messages = facts_of(facts, "message")
        slacks = {kind: value for _, kind, value in facts_of(facts, "slack")}
        report.check(f"spx.v, spx.{corner}.spef and spx.func.sdc read at {corner}", not messages,
                     f"{len(messages)} messages; worst setup {slacks.get('setup')} ns, hold {slacks.get('hold')} ns",
                     [f"{what}: {text}" for what, text in messages])
    shift_facts = read_facts(readback / "shift.txt")
    messages = facts_of(shift_facts, "message")
    slacks = {kind: value for _, kind, value in facts_of(shift_facts, "slack")}
    report.check("spx.v, spx.tt_025C_1v80.spef and spx.shift.sdc read at tt_025C_1v80", not messages,
                 f"{len(messages)} messages; worst setup {slacks.get('setup')} ns, hold {slacks.get('hold')} ns",
                 [f"{what}: {text}" for what, text in messages])
    for name in ("spx.func.sdc", "spx.shift.sdc", "spx.model.sdc"):
        commands = sdc_commands(read_text(views / name))
        bad = [command[:80] for command in commands
               if command.split()[0] == "source" or "/opt/signoff" in command or "at_mean_arrival" in command]
        if name == "spx.model.sdc":
            bad += [command[:80] for command in commands if command.startswith("set_driving_cell")]
        budgets = {}
        for command in commands:
            if command.startswith(("set_input_delay", "set_output_delay")):
                side = "min" if " -min" in command else "max" if " -max" in command else "both"
                for port in ports_named(command):
                    budgets.setdefault(port, set()).update({"min", "max"} if side == "both" else {side})
            elif command.startswith("set_max_delay"):
                for port in ports_named(command):
                    budgets.setdefault(port, set()).update({"min", "max"})
        held = {name for command in commands if command.startswith("set_case_analysis")
                for name in ports_named(command)}
        open_ports = [port for port in ports if port not in CLOCKS and port not in held
                      and budgets.get(port) != {"min", "max"}]
        report.check(f"{name} stands alone", not bad and not open_ports,
                     f"{len(commands)} commands, no source or sign-off helper, budgets or a delay bound on "
                     f"{len(budgets)} ports, {len(held)} ports held", bad + [f"{port} has no min and max budget"
                                                                              for port in open_ports])

    # Pin order against the DEF
    with open(views / "spx.pins.csv") as handle:
        first = handle.readline()
        rows = list(csv.DictReader(handle)) if arguments.def_file in first else None
    if rows is None:
        report.check("pin order", False, f"spx.pins.csv was not written from {arguments.def_file}: {first.strip()}")
    else:
        listed = {row["pin"]: row for row in rows}
        misses = [f"{name} missing" for name in layout.pins if name not in listed]
        misses += [f"{name} not in the DEF" for name in listed if name not in layout.pins]
        for name, edge, order, layer, x, y in def_reader.pin_table(layout):
            row = listed.get(name)
            if row and (row["edge"], int(row["order"]), row["layer"], row["x_um"], row["y_um"]) != \
                    (edge, order, layer, def_reader.microns(x, units), def_reader.microns(y, units)):
                where = f"({def_reader.microns(x, units)}, {def_reader.microns(y, units)})"
                misses.append(f"{name}: {row['edge']} {row['order']} {row['layer']} ({row['x_um']}, {row['y_um']}), "
                              f"DEF {edge} {order} {layer} {where}")
        edges = {}
        for row in rows:
            edges.setdefault(row["edge"], []).append(row)
        report.check("pin order", not misses, f"{len(rows)} rows for {len(layout.pins)} DEF pins, "
                     + ", ".join(f"{edge} {len(members)}" for edge, members in sorted(edges.items())), misses)

    # Layout stream
    gds = views / "spx.gds"
    same = Path(gds).is_file() and sha256(gds) == sha256(arguments.gds_source)
    report.check("GDS copy", same, f"{gds} {'equals' if same else 'differs from'} {arguments.gds_source}")
    try:
        import klayout.db as db
    except ImportError:
        report.check("GDS read", False, "the klayout module is missing")
    else:
        stream = db.Layout()
        stream.read(str(gds))
        tops = [cell.name for cell in stream.top_cells()]
        box = stream.top_cells()[0].dbbox() if tops else None
        outline = box and (box.left, box.bottom, box.right, box.top)
        report.check("GDS read", tops == ["spx"] and outline == die,
                     f"top cells {tops}, outline {outline} against the die {die}")

    # Macro power
    power = views / "spx.macro_power.csv"
    if not power.is_file():
        report.check("macro power", False, f"{power} was not written")
    else:
        with open(power) as handle:
            power_rows = list(csv.reader(line for line in handle if not line.startswith("#")))
        listed = {row[0] for row in power_rows[1:] if row[0] != "all"}
        placed = set(layout.macros)
        report.check("macro power", listed == placed, f"{len(listed)} macros listed, {len(placed)} placed")

    not_compared = ["Liberty table values against the flat routed timing",
                    "SPEF values against the sign-off's extraction", "GDS layers beyond the top cell and outline",
                    "shift-mode timing models (none written)"]
    print("views_check: not compared: " + "; ".join(not_compared))
    print(f"views_check: {report.passed} passed, {len(report.failed)} failed"
          + (f" ({', '.join(report.failed)})" if report.failed else ""))
    if report.failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trim-lef", help="take the met5 obstruction out of an abstract")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=trim_lef)
    command = commands.add_parser("model-sdc", help="drop the port drivers from a written SDC")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=model_sdc)
    command = commands.add_parser("wrapper", help="write a top level that instantiates spx")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=wrapper)
    command = commands.add_parser("power", help="write the macro power figures of a sign-off run")
    command.add_argument("--report", required=True)
    command.add_argument("--instances", required=True)
    command.add_argument("--limits", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("output")
    command.set_defaults(run=macro_power)
    command = commands.add_parser("plant-pin", help="copy a Liberty model with one pin taken out")
    command.add_argument("input")
    command.add_argument("pin")
    command.add_argument("output")
    command.set_defaults(run=plant_pin)
    command = commands.add_parser("check", help="judge the readback of a views folder")
    command.add_argument("--views", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--gds-source", required=True)
    command.add_argument("--config", required=True, help="sign-off configuration with the allow lists")
    command.add_argument("--unannotated", type=int, required=True,
                         help="most drivers with loads that a SPEF may leave without parasitics")
    command.set_defaults(run=check)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (CheckError, def_reader.ParseError, OSError, ValueError, KeyError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
