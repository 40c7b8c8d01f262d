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
CELL_LIBRARY = "sky130_fd_sc_hd__"
MODES = ["func", "shift"]
SHOWN = 5

# Models against flat timing
# The limit covers linear interpolation between the tables' index points at every port condition, measured at
# up to 11.2 ps on a 0.66 ns setup (limit 11.6 ps) and 0.5 ps on a clock-to-output delay against flat timing
# at the neighbouring index points. A model that is already off at its own index points, as the delay
# calculation on a long port net can make it, fails.
TOLERANCE_NS = 0.005
TOLERANCE_FRACTION = 0.01
TRANSITION_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD_VARIABLE = "total_output_net_capacitance"
KINDS = {"setup": "setup", "hold": "hold", "output_late": "late clock-to-output",
         "output_early": "early clock-to-output"}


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
        handle.write(f"# Constraints of {Path(arguments.input).name} for the timing models, without port drivers\n")
        handle.write(f"# Generated by scripts/views_check.py model-sdc from {arguments.input}\n")
        handle.write("\n".join(kept) + "\n")
    print(f"views_check: wrote {arguments.output}, {dropped} set_driving_cell commands dropped")


# Commands of a model's constraints that the model does not carry: the port budgets, which the top sets, the
# clock uncertainty, which the top applies on its own, and delay bounds, which Liberty cannot express
FLAT_DROPPED = ("set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_max_delay", "set_min_delay")


def flat_sdc(arguments):
    commands = sdc_commands(read_text(arguments.input))
    dropped = {name: 0 for name in FLAT_DROPPED}
    kept = []
    for command in commands:
        name = command.split()[0]
        if name in dropped:
            dropped[name] += 1
        else:
            kept.append(command)
    for name in ("set_input_delay", "set_output_delay", "set_clock_uncertainty"):
        if not dropped[name]:
            raise CheckError(f"{arguments.input} has no {name} to drop")
    with open(arguments.output, "w") as handle:
        handle.write(f"# Constraints of {Path(arguments.input).name} for flat timing against the models\n")
        handle.write(f"# Generated by scripts/views_check.py flat-sdc from {arguments.input}\n")
        handle.write("\n".join(kept) + "\n")
    print(f"views_check: wrote {arguments.output} without "
          + ", ".join(f"{count} {name}" for name, count in dropped.items()))


def sdc_derates(path):
    """Design-wide early and late derates of an SDC file."""
    derates = {}
    for command in sdc_commands(read_text(path)):
        words = command.split()
        if words[0] != "set_timing_derate" or any("[" in word for word in words):
            continue
        if len(words) != 3 or words[1] not in ("-early", "-late"):
            raise CheckError(f"{path}: cannot apply '{command}' to the clock-to-output tables")
        derates[words[1][1:]] = float(words[2])
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path} has no design-wide early and late derates")
    return derates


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
            "supplies": supplies, "ranges": table_ranges(path, library, cells[0])}


def table_ranges(path, library, cell):
    """Range of each table variable that every timing table of the cell covers, as {variable: (low, high)}."""
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    ranges = {}

    def visit(group):
        for child in group["groups"]:
            if group["type"] == "timing" and child["name"] != "scalar":
                template = templates.get(child["name"])
                if template is None:
                    raise CheckError(f"{path}: table {child['type']} uses no known template ({child['name']})")
                for axis in (1, 2, 3):
                    variable = template["attributes"].get(f"variable_{axis}")
                    if variable is None:
                        continue
                    index = child["attributes"].get(f"index_{axis}") or template["attributes"].get(f"index_{axis}")
                    values = [float(value) for value in index[0][0].split(",")]
                    low, high = ranges.get(variable, (float("-inf"), float("inf")))
                    ranges[variable] = (max(low, min(values)), min(high, max(values)))
            visit(child)

    visit(cell)
    if not ranges:
        raise CheckError(f"{path}: no timing tables")
    return ranges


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


PIN_GROUP = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_GROUP = re.compile(r"\btiming\s*\(\s*\)\s*\{")
DELAY_TABLE = re.compile(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start, path):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError(f"{path}: unbalanced braces")


def edit_output_delays(path, change):
    """Liberty text with each clock-to-output delay value replaced by change(pin, early, value).

    The models keep the early delays in the rising_edge groups that carry an sdf_cond, and the late ones in those
    without."""
    text = read_text(path)
    edits = []
    counts = {"early": 0, "late": 0}
    for pin in PIN_GROUP.finditer(text):
        pin_end = group_end(text, pin.end() - 1, path)
        for timing in TIMING_GROUP.finditer(text, pin.end(), pin_end):
            timing_end = group_end(text, timing.end() - 1, path)
            body = text[timing.start():timing_end]
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", body):
                continue
            early = "sdf_cond" in body

            def number(match, name=pin.group(1), early=early):
                value = float(match.group())
                changed = change(name, early, value)
                return match.group() if changed == value else f"{changed:.5f}"

            new_body = DELAY_TABLE.sub(lambda table: table.group(1) + NUMBER.sub(number, table.group(2))
                                       + table.group(3), body)
            if new_body != body:
                counts["early" if early else "late"] += 1
                edits.append((timing.start(), timing_end, new_body))
    pieces, done = [], 0
    for start, end, new_body in edits:
        pieces += [text[done:start], new_body]
        done = end
    return "".join(pieces) + text[done:], counts


def derate_model(arguments):
    """Scale a model's clock-to-output delays by the derates of the constraints that it was written from."""
    derates = sdc_derates(arguments.sdc)
    text, counts = edit_output_delays(arguments.input,
                                      lambda pin, early, value: value * derates["early" if early else "late"])
    if not counts["late"] or counts["early"] != counts["late"]:
        raise CheckError(f"{arguments.input}: {counts['late']} late and {counts['early']} early clock-to-output "
                         "groups, expected as many of each")
    note = (f"/* Clock-to-output delays scaled by the early ({derates['early']:g}) and late ({derates['late']:g}) "
            f"derates of {Path(arguments.sdc).name} by scripts/views_check.py derate-model */\n")
    first_line = text.index("\n") + 1 if text.startswith("/*") else 0
    Path(arguments.output).write_text(text[:first_line] + note + text[first_line:])
    print(f"views_check: wrote {arguments.output}, {counts['late']} late clock-to-output groups scaled by "
          f"{derates['late']:g} and {counts['early']} early ones by {derates['early']:g}")


def plant_delay(arguments):
    """Copy a Liberty model with the late clock-to-output delays of one pin shifted."""
    text, counts = edit_output_delays(arguments.input, lambda pin, early, value:
                                      value + arguments.shift if pin == arguments.pin and not early else value)
    if not counts["late"]:
        raise CheckError(f"{arguments.input} has no late clock-to-output delays on pin {arguments.pin}")
    Path(arguments.output).write_text(text)
    print(f"views_check: wrote {arguments.output} with the late clock-to-output delays of {arguments.pin} "
          f"shifted by {arguments.shift:+g} ns")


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


def model_name(mode, corner):
    return f"spx_{corner}" if mode == "func" else f"spx_{mode}_{corner}"


def timing_table(facts, corner, condition):
    """Timing facts of a corner under one port condition as {(kind, port, clock): ns}."""
    table = {}
    for fact_corner, fact_condition, kind, port, clock, value in facts_of(facts, "timing"):
        if kind not in KINDS:
            raise CheckError(f"unknown timing figure {kind} of {port}")
        if fact_corner == corner and fact_condition == condition:
            table[(kind, port, clock)] = float(value)
    return table


def port_conditions(facts):
    """Port conditions of a timing session as {name: (input transition ns, output load pF)}."""
    return {name: (float(transition), float(load)) for name, transition, load, _ in facts_of(facts, "conditions")}


def sdc_clocks(path):
    """Clock periods that an SDC file creates, as {name: ns}."""
    clocks = {}
    for command in sdc_commands(read_text(path)):
        if command.startswith("create_clock "):
            name = re.search(r"-name\s+(\S+)", command)
            period = re.search(r"-period\s+(\S+)", command)
            if not name or not period:
                raise CheckError(f"{path}: cannot read '{command[:80]}'")
            clocks[name.group(1)] = float(period.group(1))
    if sorted(clocks) != sorted(CLOCKS):
        raise CheckError(f"{path} creates clocks {sorted(clocks)}, expected {' and '.join(CLOCKS)}")
    return clocks


def session_clocks(facts):
    return {name: float(period) for name, period in facts_of(facts, "clock")}


def compare_timing(report, name, model, flat, messages):
    """Check each model figure against flat timing; give the worst difference of each kind."""
    misses = list(messages)
    outside = []
    worst = {}
    for key in sorted(set(model) | set(flat)):
        kind, port, clock = key
        what = f"{KINDS[kind]} of {port} on {clock}"
        if key not in model:
            misses.append(f"{what}: {flat[key]:.4f} ns in flat timing, none through the model")
            continue
        if key not in flat:
            misses.append(f"{what}: {model[key]:.4f} ns through the model, none in flat timing")
            continue
        difference = model[key] - flat[key]
        limit = TOLERANCE_NS + TOLERANCE_FRACTION * abs(flat[key])
        if abs(difference) > limit:
            outside.append((-abs(difference), f"{what}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns, off by "
                            f"{difference:+.4f} ns against {limit:.4f} ns"))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, limit)
    misses += [text for _, text in sorted(outside)]
    misses += [f"no {KINDS[kind]} figure compared" for kind in KINDS if kind not in worst]
    counts = {kind: sum(1 for key in set(model) & set(flat) if key[0] == kind) for kind in KINDS}
    report.check(name, not misses,
                 ", ".join(f"{counts[kind]} {KINDS[kind]}" for kind in KINDS) + " figures; worst "
                 + ", ".join(f"{KINDS[kind]} {worst[kind][0] * 1000:+.1f} ps ({worst[kind][1]})"
                             for kind in KINDS if kind in worst), misses)
    return worst


def check(arguments):
    views = Path(arguments.views)
    readback = views / "readback"
    report = Report()
    print(f"views_check: readback of {views} against {arguments.def_file}", flush=True)
    print("views_check: read by the timing tool: spx.lef with the technology LEF, the three Liberty models of each "
          "mode under a wrapper, spx.v with each SPEF and spx.func.sdc, spx.v with spx.shift.sdc, spx.v with each "
          "SPEF and each mode's model constraints for flat timing; read here: spx.pg.v, the LEF, Liberty and SDC "
          "text, spx.pins.csv, spx.gds, spx.macro_power.csv", flush=True)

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
    macro_facts = read_facts(readback / "macro.func.txt")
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
    outputs = [port for port, direction in ports.items() if direction == "output" and port not in constant_outputs]
    inputs = [port for port, direction in ports.items()
              if direction == "input" and port not in untimed_inputs and port not in CLOCKS]
    scan_inputs = [port for port in inputs if port.startswith("scan_in[")]
    scan_outputs = [port for port in outputs if port.startswith("scan_out[")]
    figures = {}
    models = {}
    mode_conditions = {}
    for mode in MODES:
        mode_facts = macro_facts if mode == "func" else read_facts(readback / f"macro.{mode}.txt")
        for corner, conditions in CORNERS.items():
            name = model_name(mode, corner)
            path = views / f"{name}.lib"
            model = liberty_cell(path)
            models[(mode, corner)] = model
            found = {pin_name: {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(pin["direction"],
                                                                                            pin["direction"])
                     for pin_name, pin in model["pins"].items()}
            compare_ports(report, f"{path.name} pins as written", netlist_directions, found)
            seen = {pin_name: {"input": "INPUT", "output": "OUTPUT", "bidirectional": "INOUT"}.get(direction,
                                                                                                  direction)
                    for seen_corner, pin_name, direction in facts_of(mode_facts, "lib_pin") if seen_corner == corner}
            compare_ports(report, f"{path.name} pins in the timing session", netlist_directions, seen)
            report.check(f"{path.name} corner", model["library"] == name
                         and model["temperature"] == conditions["temperature"]
                         and model["voltage"] == conditions["voltage"]
                         and model["supplies"] == {"vccd1": "primary_power", "vssd1": "primary_ground"},
                         f"library {model['library']}, {model['temperature']:g} C, {model['voltage']:g} V, "
                         f"supplies {model['supplies']}")
            misses = [f"{clock} is no clock pin" for clock in CLOCKS if not model["pins"].get(clock, {}).get("clock")]
            if mode == "func":
                for clock in CLOCKS:
                    for kind in ("setup_rising", "hold_rising", "rising_edge"):
                        if not any((clock, kind) in pin["arcs"] for pin in model["pins"].values()):
                            misses.append(f"no {kind} arc related to {clock}")
                checked_inputs = inputs
                checked_outputs = outputs
            else:
                checked_inputs = scan_inputs
                checked_outputs = scan_outputs
            for port in checked_inputs:
                kinds = {arc[1] for arc in model["pins"].get(port, {}).get("arcs", ()) if arc[0] in CLOCKS}
                needed = {"setup_rising"} | (set() if port in hold_free else {"hold_rising"})
                if not needed <= kinds:
                    misses.append(f"{port} lacks {' '.join(sorted(needed - kinds))} to {'/'.join(CLOCKS)}")
            for port in checked_outputs:
                arcs = model["pins"].get(port, {}).get("arcs", ())
                if not any(arc[0] in CLOCKS and arc[1] == "rising_edge" for arc in arcs):
                    misses.append(f"{port} has no clock-to-output arc "
                                  f"({' '.join(sorted({arc[0] for arc in arcs})) or 'no arcs'})")
            counts = {kind: sum(1 for pin in model["pins"].values() for arc in pin["arcs"] if arc[1] == kind)
                      for kind in ("setup_rising", "hold_rising", "rising_edge")}
            report.check(f"{path.name} arcs", not misses,
                         f"{counts['setup_rising']} setup, {counts['hold_rising']} hold and {counts['rising_edge']} "
                         "clock-to-output groups", misses)

            # Libraries of the session that wrote the model
            libraries = facts_of(read_facts(views / "work" / f"{name}.libraries.txt"), "library")
            cells = [library for library, _ in libraries if library.startswith(CELL_LIBRARY)]
            others = [library for library, _ in libraries
                      if not library.startswith(CELL_LIBRARY) and not library.startswith(MACRO)]
            report.check(f"{path.name} written at one corner", cells == [CELL_LIBRARY + corner] and not others,
                         f"session libraries {', '.join(library for library, _ in libraries)}")

        messages = facts_of(mode_facts, "message")
        odd = [f"{what}: {text}" for what, text in messages
               if not re.search(r"pin (\S+) of spx has no timing group", text)
               or re.search(r"pin (\S+) of spx", text).group(1) not in constant_outputs]
        report.check(f"Liberty and link messages ({mode})", not odd,
                     f"{len(messages)} messages, all on constant outputs" if not odd else f"{len(messages)} messages",
                     odd)

        # Clocks and port conditions of the timing sessions
        flat_facts = {corner: read_facts(readback / f"flat.{mode}.{corner}.txt") for corner in CORNERS}
        clocks = sdc_clocks(views / f"spx.{mode}.sdc")
        clock_misses = [f"{session}: clocks {found}" for session, found in
                        [(f"macro.{mode}", session_clocks(mode_facts))]
                        + [(f"flat.{mode}.{corner}", session_clocks(facts)) for corner, facts in flat_facts.items()]
                        if found.keys() != clocks.keys()
                        or any(abs(found[name] - period) > 1e-4 for name, period in clocks.items())]
        report.check(f"clocks of the {mode} timing sessions", not clock_misses,
                     ", ".join(f"{name} {period:g} ns" for name, period in clocks.items())
                     + f" as spx.{mode}.sdc creates them", clock_misses)
        grid = port_conditions(mode_facts)
        transitions = sorted({transition for transition, _ in grid.values()})
        loads = sorted({load for _, load in grid.values()})
        condition_misses = []
        if len(transitions) < 2 or len(loads) < 2 or len(grid) != len(transitions) * len(loads):
            condition_misses.append(f"{len(grid)} conditions on {len(transitions)} transitions and "
                                    f"{len(loads)} loads, expected a grid of at least two of each")
        for corner in CORNERS:
            ranges = models[(mode, corner)]["ranges"]
            for variable, values in [(variable, transitions) for variable in TRANSITION_VARIABLES] + \
                    [(LOAD_VARIABLE, loads)]:
                low, high = ranges.get(variable, (None, None))
                if low is None:
                    condition_misses.append(f"{model_name(mode, corner)}.lib has no {variable} axis")
                elif not all(low <= value <= high for value in values):
                    condition_misses.append(f"{model_name(mode, corner)}.lib: {variable} from {low:g} to {high:g}, "
                                            f"conditions {' '.join(f'{value:g}' for value in values)}")
            if port_conditions(flat_facts[corner]) != grid:
                condition_misses.append(f"flat.{mode}.{corner}: {sorted(port_conditions(flat_facts[corner]))}, "
                                        f"through the models {sorted(grid)}")
        report.check(f"port conditions of the {mode} timing sessions", not condition_misses,
                     f"input transitions {' and '.join(f'{value:g}' for value in transitions)} ns, output loads "
                     f"{' and '.join(f'{value * 1000:g}' for value in loads)} fF, inside the index ranges of each "
                     "model's tables", condition_misses)

        # Timing through the models at a top level
        model_timing = {(corner, condition): timing_table(mode_facts, corner, condition)
                        for corner in CORNERS for condition in grid}
        wanted = [("output_late", port) for port in checked_outputs] + \
            [("output_early", port) for port in checked_outputs] + \
            [("setup", port) for port in checked_inputs] + \
            [("hold", port) for port in checked_inputs if port not in hold_free]
        timing_misses = []
        for (corner, condition), table in model_timing.items():
            timed = {(kind, port) for kind, port, _ in table}
            absent = [f"{KINDS[kind]} of {port}" for kind, port in wanted if (kind, port) not in timed]
            if absent:
                timing_misses.append(f"{corner} at {condition}: {len(absent)} figures missing, such as "
                                     f"{', '.join(absent[:SHOWN])}")
        if mode == "func":
            arc_clocks = {fact[0]: fact[2:] for fact in facts_of(mode_facts, "arc_clocks")}
            timing_misses += [f"{port} has no arc to {' or '.join(CLOCKS)} in the timing session"
                              for port in outputs + inputs if not arc_clocks.get(port)]
        report.check(f"timing paths through the {mode} models", not timing_misses,
                     f"{len(checked_outputs)} outputs and {len(checked_inputs)} inputs timed at each corner under "
                     f"{len(grid)} port conditions", timing_misses)

        # Models against flat timing of the routed netlist, at each corner under each port condition
        for corner in CORNERS:
            flat_messages = [f"{what}: {text}" for what, text in facts_of(flat_facts[corner], "message")]
            for condition in grid:
                figures[(mode, corner, condition)] = compare_timing(
                    report, f"{model_name(mode, corner)}.lib against flat timing at {condition}",
                    model_timing[(corner, condition)], timing_table(flat_facts[corner], corner, condition),
                    flat_messages)
        mode_conditions[mode] = grid

    print("views_check: port conditions at the top level, clocks propagated from the ports: "
          + "; ".join(f"{name} (input transition {transition:g} ns, output load {load:g} pF)"
                      for name, (transition, load) in mode_conditions["func"].items()))
    print(f"views_check: model minus flat timing, worst by corner and port condition; tolerance "
          f"{TOLERANCE_NS * 1000:g} ps + {TOLERANCE_FRACTION:.0%} of the flat figure")
    print(f"  {'mode':6} {'corner':14} {'condition':18}" + "".join(f" {KINDS[kind]:>30}" for kind in KINDS))
    for (mode, corner, condition), worst in figures.items():
        cells = []
        for kind in KINDS:
            if kind in worst:
                difference, port, _ = worst[kind]
                cells.append(f"{difference * 1000:+8.1f} ps {port:>18}")
            else:
                cells.append(f"{'none':>30}")
        print(f"  {mode:6} {corner:14} {condition:18}" + "".join(f" {cell:>30}" for cell in cells))
    print("views_check: figures through the models at a top level")
    print(f"  {'mode':6} {'corner':14} {'condition':18} {'clock-to-output early':>26} {'clock-to-output late':>26} "
          f"{'setup needed':>26} {'hold needed':>26}")
    for mode in MODES:
        mode_facts = macro_facts if mode == "func" else read_facts(readback / f"macro.{mode}.txt")
        for corner in CORNERS:
            for condition in mode_conditions[mode]:
                table = timing_table(mode_facts, corner, condition)
                scan_only = mode != "func"
                cells = []
                for kind, pick in (("output_early", min), ("output_late", max), ("setup", max), ("hold", max)):
                    values = {port: value for (fact_kind, port, _), value in table.items() if fact_kind == kind
                              and (not scan_only or port.startswith("scan_"))}
                    port = pick(values, key=values.get) if values else None
                    cells.append(f"{values[port]:8.3f} ns {port:>14}" if port else f"{'none':>26}")
                print(f"  {mode:6} {corner:14} {condition:18} " + " ".join(f"{cell:>26}" for cell in cells)
                      + ("  (scan ports)" if scan_only else ""))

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
    for name in [f"spx.{mode}.sdc" for mode in MODES] + [f"spx.{mode}.model.sdc" for mode in MODES]:
        commands = sdc_commands(read_text(views / name))
        bad = [command[:80] for command in commands
               if command.split()[0] == "source" or "/opt/signoff" in command or "at_mean_arrival" in command]
        if name.endswith(".model.sdc"):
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

    reset_bounds = sorted({float(command.split()[-1]) for command in func_sdc if command.startswith("set_max_delay")
                           and {"core_rst_n", "reg_rst_n"} & set(ports_named(command))})
    not_compared = ["Liberty values between and beyond the port conditions",
                    f"the resets' {' and '.join(f'{bound:g}' for bound in reset_bounds) or 'missing'} ns bound, "
                    "which the models do not carry",
                    "SPEF values against the sign-off's extraction", "GDS layers beyond the top cell and outline"]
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
    command = commands.add_parser("flat-sdc", help="drop what a model does not carry from its constraints")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=flat_sdc)
    command = commands.add_parser("derate-model", help="scale a model's clock-to-output delays by the derates")
    command.add_argument("--sdc", required=True, help="constraints that the model was written from")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=derate_model)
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
    command = commands.add_parser("plant-delay", help="copy a Liberty model with one pin's late clock-to-output "
                                  "shifted")
    command.add_argument("input")
    command.add_argument("pin")
    command.add_argument("shift", type=float, help="ns")
    command.add_argument("output")
    command.set_defaults(run=plant_delay)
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
