#!/usr/bin/env python3
"""Classes of the worst timing paths."""
import argparse
import re
import sys
from pathlib import Path

CLASSES = ["crossing", "scan", "macro read", "macro write", "port", "unit to unit", "other"]
MACRO_PREFIX = "sky130_sram_"

# Paths under the 0.3 ns setup reserve that carry long wires stand to lose most to the kit update's wire capacitance
RESERVE_SLACK = 0.3
RESERVE_WIRE = 500.0

FIELDS = {"Fanout", "Cap", "Slew", "Delay", "Time"}
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
PIN = re.compile(r"(?P<name>\S+) \((?P<cell>[^()]+)\)$")
NET = re.compile(r"(?P<name>\S+) \(net\)$")
CLOCK_EDGE = re.compile(r"clock (?P<clock>\S+) \((rise|fall) edge\)$")
SLACK = re.compile(r"slack \((MET|VIOLATED)\)$")


class Failure(Exception):
    pass


def progress(text):
    print(f"path_classes: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


class TimingPath:
    def __init__(self, number, line):
        self.number = number
        self.line = line
        self.start = self.end = None
        self.start_kind = self.end_kind = ""
        self.group = self.path_type = self.corner = ""
        self.launch = self.capture = ""
        self.launch_latency = self.capture_latency = None
        self.pessimism = 0.0
        self.pins = []
        self.nets = []
        self.arrival = self.required = self.slack = None

    def where(self):
        return f"path {self.number} (line {self.line}, {self.start} to {self.end})"


# Read the report

def split_fields(text, columns, where):
    """Split a table line into its numbers, by header column, and its description."""
    values = {}
    position = 0
    last = -1
    for match in re.finditer(r"\S+", text):
        token = match.group()
        if not NUMBER.match(token):
            position = match.start()
            break
        ends = [(abs(end - match.end()), index) for index, (name, end) in enumerate(columns)]
        distance, index = min(ends)
        if distance > 3 or index <= last:
            raise Failure(f"{where}: value {token} sits under no column of the header")
        values[columns[index][0]] = float(token)
        last = index
    else:
        position = len(text)
    rest = text[position:].strip()
    if rest[:2] in ("^ ", "v "):
        rest = rest[2:].strip()
    return values, rest


def header_columns(text):
    columns = []
    for match in re.finditer(r"\S+", text):
        if match.group() == "Description":
            break
        if match.group() not in FIELDS:
            raise Failure(f"unknown column {match.group()} in the path header")
        columns.append((match.group(), match.end()))
    return columns


def read_report(name):
    lines = Path(name).read_text().splitlines()
    blocks = []
    for number, text in enumerate(lines, 1):
        if text.startswith("Startpoint:"):
            blocks.append([number])
        if blocks:
            blocks[-1].append(text)
    if not blocks:
        raise Failure(f"{name} holds no path")
    paths = [read_path(index, block[0], block[1:]) for index, block in enumerate(blocks, 1)]
    return paths


def read_path(index, first, lines):
    path = TimingPath(index, first)
    row = 0

    # Read the point names and their kinds
    def point(prefix):
        nonlocal row
        text = lines[row]
        if not text.startswith(prefix):
            raise Failure(f"path {index} (line {first + row}): expected '{prefix}', found '{text.strip()}'")
        rest = text[len(prefix):].strip()
        row += 1
        match = re.match(r"(\S+)(?: \((.*)\))?$", rest)
        if not match:
            raise Failure(f"path {index} (line {first + row - 1}): cannot read '{text.strip()}'")
        name, kind = match.group(1), match.group(2)
        if kind is None and row < len(lines) and lines[row].strip().startswith("("):
            kind = lines[row].strip()[1:-1]
            row += 1
        return plain(name), kind or ""

    path.start, path.start_kind = point("Startpoint:")
    path.end, path.end_kind = point("Endpoint:")
    while row < len(lines) and "Description" not in lines[row].split():
        text = lines[row].strip()
        for key, attribute in (("Path Group:", "group"), ("Path Type:", "path_type"), ("Corner:", "corner")):
            if text.startswith(key):
                setattr(path, attribute, text[len(key):].strip())
        row += 1
    if row == len(lines):
        raise Failure(f"{path.where()}: no table header")
    columns = header_columns(lines[row])
    if "Time" not in [name for name, end in columns] or "Delay" not in [name for name, end in columns]:
        raise Failure(f"{path.where()}: the table has no Delay or Time column")
    row += 1

    # Walk the launch clock, data path, capture clock and slack
    phase = "launch"
    edge_seen = latency_seen = external = False
    source = 0.0
    previous = None
    for offset in range(row, len(lines)):
        text = lines[offset]
        where = f"{path.where()} at line {first + offset}"
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        values, description = split_fields(text, columns, where)
        if phase == "launch":
            clock = CLOCK_EDGE.match(description)
            if clock:
                path.launch = clock.group("clock")
                edge_seen = True
            elif description == "clock source latency":
                source = values["Delay"]
            elif description.startswith("clock network delay"):
                path.launch_latency = source + values["Delay"]
                latency_seen = True
            elif description == "input external delay":
                external = True
            elif PIN.match(description):
                if edge_seen and not latency_seen:
                    raise Failure(f"{where}: the clock path is expanded pin by pin; "
                                  "the script reads report_checks' full format")
                phase = "data"
            else:
                raise Failure(f"{where}: unexpected launch line '{description}'")
        if phase == "data":
            if description == "data arrival time":
                path.arrival = values.get("Time")
                if previous is None or previous[0] != "pin":
                    raise Failure(f"{where}: the data path does not end at a pin")
                phase = "capture"
                source = 0.0
                continue
            net = NET.match(description)
            pin = PIN.match(description)
            if net and not values:
                if previous is None or previous[0] != "pin":
                    raise Failure(f"{where}: net {net.group('name')} follows no driver pin")
                path.pins[-1]["driver"] = True
                path.nets.append(plain(net.group("name")))
                previous = ("net", net.group("name"))
            elif pin and "Time" in values:
                if "Delay" not in values and path.pins:
                    raise Failure(f"{where}: pin {pin.group('name')} has no delay")
                path.pins.append({"name": plain(pin.group("name")), "cell": pin.group("cell"),
                                  "delay": values.get("Delay", 0.0), "time": values["Time"],
                                  "fanout": "Fanout" in values, "driver": False, "line": first + offset})
                previous = ("pin", pin.group("name"))
            else:
                raise Failure(f"{where}: unexpected data path line '{description}'")
        elif phase == "capture":
            clock = CLOCK_EDGE.match(description)
            if clock:
                path.capture = clock.group("clock")
            elif description == "clock source latency":
                source = values["Delay"]
            elif description.startswith("clock network delay"):
                path.capture_latency = source + values["Delay"]
            elif description == "clock reconvergence pessimism":
                path.pessimism = values["Delay"]
            elif description == "data required time":
                path.required = values.get("Time")
                phase = "slack"
        elif phase == "slack":
            if SLACK.match(description):
                path.slack = values.get("Time")
                break
    if path.slack is None:
        raise Failure(f"{path.where()}: no slack line (truncated report?)")
    if path.arrival is None or path.required is None:
        raise Failure(f"{path.where()}: no data arrival or required time")
    check_path(path, external, "Fanout" in [name for name, end in columns])
    return path


def check_path(path, external, has_fanout):
    pins = path.pins
    if not pins:
        raise Failure(f"{path.where()}: no pins on the data path")
    if len(pins) > 1 and not path.nets:
        raise Failure(f"{path.where()}: no net lines; report_checks needs -fields {{input_pins net ...}}")

    # Check that drivers, nets and loads alternate
    for before, after in zip(pins, pins[1:]):
        if before["driver"]:
            if after["driver"]:
                raise Failure(f"{path.where()}: net {before['name']} reaches driver {after['name']} with no load pin; "
                              "report_checks needs -fields {input_pins net ...}")
            continue
        same_cell = before["name"].rsplit("/", 1)[0] == after["name"].rsplit("/", 1)[0]
        if not same_cell:
            raise Failure(f"{path.where()}: pins {before['name']} and {after['name']} at line {after['line']} "
                          "are joined by no net; report_checks needs -fields {input_pins net ...}")
    for pin in pins:
        if has_fanout and pin["driver"] and not pin["fanout"]:
            raise Failure(f"{path.where()}: driver {pin['name']} at line {pin['line']} shows no fanout")

    # Check the start pin against the startpoint
    first = pins[0]
    owner = first["name"] if first["cell"] == "in" else first["name"].rsplit("/", 1)[0]
    if owner != path.start:
        raise Failure(f"{path.where()}: the data path starts at {first['name']}, not at the startpoint")
    if external != (first["cell"] == "in"):
        raise Failure(f"{path.where()}: input external delay and input port disagree")

    # Check the sums against the arrival and the slack
    total = sum(pin["delay"] for pin in pins[1:])
    if abs(first["time"] + total - path.arrival) > 0.001 * len(pins) + 0.001:
        raise Failure(f"{path.where()}: increments add up to {first['time'] + total:.3f}, "
                      f"not the arrival {path.arrival:.3f}")
    slack = path.required - path.arrival if path.path_type != "min" else path.arrival - path.required
    if abs(slack - path.slack) > 0.002:
        raise Failure(f"{path.where()}: slack {path.slack:.3f} differs from required less arrival {slack:.3f}")


# Read the DEF

def statements(handle):
    """Yield the statements of one DEF section, up to its END line."""
    parts = []
    for text in handle:
        stripped = text.strip()
        if not parts and stripped.startswith("END "):
            return
        if not stripped:
            continue
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise Failure("the DEF ends inside a section")


def point_of(tokens, index):
    """Read '( x y [ext] )' at index, returning the point and the index after it."""
    if tokens[index] != "(":
        raise Failure(f"expected '(' in a route, found {tokens[index]}")
    close = tokens.index(")", index)
    return tokens[index + 1:close], close + 1


def route_length(tokens):
    """Length in DEF units of the wires of a net, or None when the net has no routes."""
    length = 0
    routed = False
    index = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            routed = True
            previous = None
            index += 3
            continue
        if token == "NEW":
            previous = None
            index += 2
            continue
        if token == "+" and routed:
            if index + 1 < len(tokens) and tokens[index + 1] == "SHAPE":
                index += 3
                continue
            break
        if not routed:
            index += 1
            continue
        if token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            coordinates, index = point_of(tokens, index + 1)
            previous = resolve(coordinates, previous)
        elif token == "(":
            coordinates, index = point_of(tokens, index)
            current = resolve(coordinates, previous)
            if previous is not None:
                length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
        else:
            index += 1
    return length if routed else None


def resolve(coordinates, previous):
    x, y = coordinates[0], coordinates[1]
    if previous is None and "*" in (x, y):
        raise Failure("a route starts with '*'")
    return (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))


def read_def(name, wanted_nets):
    units = None
    components = {}
    pins = {}
    nets = {}
    with open(name) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    tokens = statement.split()
                    location = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            location = (int(tokens[at + 2]), int(tokens[at + 3]))
                    components[plain(tokens[1])] = (tokens[2], location)
            elif words[0] == "PINS":
                for statement in statements(handle):
                    tokens = statement.split()
                    location = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            location = (int(tokens[at + 2]), int(tokens[at + 3]))
                    pins[plain(tokens[1])] = location
            elif words[0] == "NETS":
                for statement in statements(handle):
                    tokens = statement.split()
                    net = plain(tokens[1])
                    if net not in wanted_nets:
                        continue
                    ends = []
                    index = 2
                    while index < len(tokens) and tokens[index] == "(":
                        ends.append((plain(tokens[index + 1]), tokens[index + 2]))
                        index = tokens.index(")", index) + 1
                    nets[net] = (ends, route_length(tokens[index:]))
    if units is None:
        raise Failure(f"{name} has no UNITS DISTANCE MICRONS line")
    if not components:
        raise Failure(f"{name} has no COMPONENTS")
    return units, components, pins, nets


def half_perimeter(net, ends, components, pins):
    points = []
    for owner, pin in ends:
        location = pins.get(pin) if owner == "PIN" else components.get(owner, (None, None))[1]
        if location is None:
            raise Failure(f"net {net}: {owner} {pin} has no location in the DEF")
        points.append(location)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys)) if points else 0


# Classify and sum

def unit_of(name, kind):
    if "port" in kind:
        return "(port)"
    return name.split(".", 1)[0] if "." in name else "(top)"


def end_instance(path):
    last = path.pins[-1]
    return None if last["cell"] in ("in", "out") else last["name"].rsplit("/", 1)[0]


def classify(path, mode, components):
    start_master = components.get(path.start, (None,))[0] if "port" not in path.start_kind else None
    end_name = end_instance(path)
    end_master = components.get(end_name, (None,))[0] if end_name else None
    if "port" not in path.start_kind and start_master is None:
        raise Failure(f"{path.where()}: instance {path.start} is not in the DEF")
    if end_name and end_master is None:
        raise Failure(f"{path.where()}: instance {end_name} is not in the DEF")
    registers = ("port" not in path.start_kind and "port" not in path.end_kind
                 and "internal path endpoint" not in path.end_kind)
    found = []
    if path.launch and path.capture and path.launch != path.capture:
        found.append("crossing")
    if mode == "shift" or path.pins[-1]["name"].endswith("/SCD"):
        found.append("scan")
    if start_master and start_master.startswith(MACRO_PREFIX):
        found.append("macro read")
    if end_master and end_master.startswith(MACRO_PREFIX):
        found.append("macro write")
    if "input port" in path.start_kind or "output port" in path.end_kind:
        found.append("port")
    if registers:
        found.append("unit to unit")
    return (found or ["other"])[0], found


def measure(path, units, nets, hpwl_allowed, components, pins):
    path.cell = sum(pin["delay"] for pin in path.pins if pin["driver"])
    path.wire = sum(pin["delay"] for pin in path.pins[1:] if not pin["driver"])
    if path.launch_latency is not None and path.capture_latency is not None:
        path.skew = path.capture_latency + path.pessimism - path.launch_latency
    else:
        path.skew = None
    length = 0
    estimated = 0
    for net in path.nets:
        if net not in nets:
            raise Failure(f"{path.where()}: net {net} is not in the DEF")
        ends, routed = nets[net]
        if routed is None:
            if not hpwl_allowed:
                raise Failure(f"{path.where()}: net {net} has no routes in the DEF "
                              "(use --unrouted-hpwl for a database before routing)")
            routed = half_perimeter(net, ends, components, pins)
            estimated += 1
        length += routed
    path.length = length / units
    path.estimated = estimated
    delay = path.cell + path.wire
    path.share = path.wire / delay if delay > 0 else 0.0
    path.reserve = path.slack < RESERVE_SLACK and path.length > RESERVE_WIRE


# Write the table and summary

def table(paths):
    head = ["rank", "slack", "class", "group", "launch", "capture", "start unit", "end unit",
            "cell", "wire", "skew", "wire um", "flag", "startpoint", "endpoint"]
    rows = []
    for rank, path in enumerate(paths, 1):
        skew = "n/a" if path.skew is None else f"{path.skew:.3f}"
        length = f"{path.length:.1f}" + ("*" if path.estimated else "")
        rows.append([str(rank), f"{path.slack:.3f}", path.kind, path.group, path.launch or "-",
                     path.capture or "-", path.start_unit, path.end_unit, f"{path.cell:.3f}",
                     f"{path.wire:.3f}", skew, length, "reserve" if path.reserve else "",
                     path.start, path.end])
    return head, rows


def summary(paths):
    head = ["class", "paths", "worst slack", "mean wire share", "longest path wire um", "reserve flags"]
    rows = []
    for kind in CLASSES:
        members = [path for path in paths if path.kind == kind]
        if not members:
            continue
        rows.append([kind, str(len(members)), f"{min(path.slack for path in members):.3f}",
                     f"{100 * sum(path.share for path in members) / len(members):.1f} %",
                     f"{max(path.length for path in members):.1f}",
                     str(sum(path.reserve for path in members))])
    return head, rows


def text_table(head, rows):
    widths = [max(len(cell) for cell in column) for column in zip(head, *rows)]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def rst_table(head, rows, literal=()):
    def cell(index, value):
        if index in literal and value and not value.startswith("("):
            return f"``{value}``"
        return value.replace("*", "\\*")
    body = [[cell(index, value) for index, value in enumerate(row)] for row in rows]
    widths = [max(len(value) for value in column) for column in zip(head, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(name.ljust(width) for name, width in zip(head, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Classify the worst paths of a report_checks report.")
    parser.add_argument("--report", required=True, help="report_checks output in full format with net lines")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database")
    parser.add_argument("--count", type=int, default=20, help="number of worst paths over all groups")
    parser.add_argument("--mode", choices=["func", "shift"], help="timing mode, else taken from the report name")
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    parser.add_argument("--unrouted-hpwl", action="store_true",
                        help="take unrouted nets at the half-perimeter of their pins' components")
    args = parser.parse_args()

    try:
        mode = args.mode
        if mode is None:
            parts = Path(args.report).name.split(".")
            found = [part for part in ("func", "shift") if part in parts]
            if len(found) != 1:
                raise Failure(f"cannot tell the mode from the name {Path(args.report).name}; give --mode")
            mode = found[0]
        if args.count < 1:
            raise Failure("--count must be at least 1")

        # Read the paths, then the DEF for their nets and instances
        paths = read_report(args.report)
        groups = {}
        for path in paths:
            groups[path.group] = groups.get(path.group, 0) + 1
        progress(f"read {len(paths)} paths in {len(groups)} groups from {args.report}")
        worst = sorted(paths, key=lambda path: path.slack)[:args.count]
        wanted = {net for path in worst for net in path.nets}
        progress(f"reading {args.def_file} for {len(wanted)} nets")
        units, components, pins, nets = read_def(args.def_file, wanted)

        # Classify and measure every path taken
        for path in worst:
            path.kind, path.classes = classify(path, mode, components)
            path.start_unit = unit_of(path.start, path.start_kind)
            path.end_unit = unit_of(path.end, path.end_kind)
            measure(path, units, nets, args.unrouted_hpwl, components, pins)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"path_classes: error: {error}", file=sys.stderr)
        return 1

    # Print the tables
    estimated = sum(path.estimated for path in worst)
    routed = sum(len(path.nets) for path in worst) - estimated
    types = sorted({path.path_type for path in worst})
    corners = sorted({path.corner for path in worst if path.corner})
    corner = f", corner {', '.join(corners)}" if corners else ""
    notes = [
        f"Report {args.report}, mode {mode}, path type {'/'.join(types)}{corner}.",
        f"The {len(worst)} worst of {len(paths)} paths in the groups "
        + ", ".join(f"{name} ({count})" for name, count in groups.items()) + ".",
        "A path in several classes takes the first of: " + " > ".join(CLASSES[:-1])
        + ". Paths in none are 'other'.",
        "Cell delay sums the output pin increments, wire delay the input pin increments. Skew is the capture "
        "clock latency with the reconvergence credit, less the launch clock latency.",
        f"Wire lengths come from {routed} routed nets of {args.def_file}.",
        f"The reserve flag marks slack under {RESERVE_SLACK} ns with more than {RESERVE_WIRE:.0f} um of wire.",
    ]
    if estimated:
        notes[4] = (f"Wire lengths come from {routed} routed nets of {args.def_file} and from {estimated} "
                    "unrouted nets taken at the half-perimeter of their pins' component origins "
                    "(--unrouted-hpwl), marked with an asterisk.")
    if len(worst) < args.count:
        notes.append(f"The report holds only {len(paths)} paths, fewer than the {args.count} asked for.")
    if max(groups.values()) < args.count:
        notes.append(f"No group holds {args.count} paths, so -group_path_count may have cut the groups short.")
    path_head, path_rows = table(worst)
    class_head, class_rows = summary(worst)
    print("\n".join(notes))
    print()
    print(text_table(path_head, path_rows))
    print()
    print(text_table(class_head, class_rows))
    flagged = [str(rank) for rank, path in enumerate(worst, 1) if path.reserve]
    print()
    print(f"reserve flags: {len(flagged)}" + (f" (paths {', '.join(flagged)})" if flagged else ""))

    # Write the reStructuredText copy
    if args.rst:
        text = [f".. Generated by scripts/path_classes.py from {Path(args.report).name}; do not edit.", ""]
        text += [" ".join(notes), "", rst_table(path_head, path_rows, literal={6, 7, 13, 14}), "",
                 rst_table(class_head, class_rows), ""]
        Path(args.rst).write_text("\n".join(text))
        progress(f"wrote {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
