#!/usr/bin/env python3
"""Banned cells in a routed layout."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_sizes  # noqa: E402
from unit_sizes import fail  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
SHOWN = 5

# Tristate drivers can appear in a routed netlist, and the graph must see Z as an output.
unit_sizes.OUTPUT_PINS.add("Z")
INPUT_PINS = {
    "A", "A0", "A1", "A2", "A3", "A4", "A_N", "A1_N", "A2_N", "B", "B1", "B2", "B_N", "B1_N",
    "C", "C1", "C_N", "D", "D1", "D_N", "CIN", "CLK", "CLK_N", "DE", "GATE", "GATE_N",
    "RESET_B", "SET_B", "SCD", "SCE", "S", "S0", "S1", "TE", "TE_B", "SLEEP", "SLEEP_B", "DIODE",
    "din0", "addr0", "addr1", "csb0", "csb1", "web0", "wmask0", "spare_wen0", "clk0", "clk1",
}
CLOCK_PINS = {"CLK", "CLK_N", "clk0", "clk1"}
LATCH_ENABLES = {"GATE", "GATE_N"}
TIE = re.compile(r"__conb_")
PHYSICAL = re.compile(r"__(fill|decap|tap)")

# Origin of a cell by its name in the routed netlist
ORIGINS = [
    ("hold buffer", re.compile(r"hold\d+$")),
    ("repair buffer", re.compile(r"(rebuffer|load_slew|max_cap|fanout|split|wire|max_length)\d+$")),
    ("repair logic", re.compile(r"(remap|clone)\d+$")),
    ("port buffer", re.compile(r"(input|output)\d+$")),
    ("antenna", re.compile(r"(ANTENNA_|antbuf|antload)\d+$")),
    ("synthesis", re.compile(r"_\d+_$|clockgate\$_\d+$|u_\w+\..+")),
]
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clkinv|delaybuf)_")
COLUMNS = [CLOCK_TREE, "hold buffer", "repair buffer", "repair logic", "port buffer", "antenna",
           "synthesis", "other"]

NETLIST_INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
NETLIST_PIN = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|$)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")


def read_banned(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    banned = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        if not re.fullmatch(r"[A-Za-z_]\w*", text):
            fail(f"{path}:{number}: '{line.strip()}' is not a cell name")
        banned.append(text)
    if not banned:
        fail(f"{path} lists no banned cell")
    return banned


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_components(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    components = {}
    declared = None
    statement, start = [], 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not words:
                continue
            if not statement:
                start = number
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                fail(f"{path}:{start}: cannot read the component '{' '.join(statement)}'")
            name = def_name(statement[1])
            if name in components:
                fail(f"{path}:{start}: component {name} appears twice")
            components[name] = statement[2]
            statement = []
        else:
            if declared is None:
                fail(f"{path} has no COMPONENTS section")
            fail(f"{path} ends inside COMPONENTS")
    if statement:
        fail(f"{path}:{start}: component statement without its ';'")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")
    if not components:
        fail(f"{path} has no components")
    return components


def read_routed_netlist(path):
    """Read a flat netlist as written after layout, in the cell form of unit_sizes.read_netlist."""
    if not Path(path).is_file():
        fail(f"{path} not found")
    cells = []
    modules = 0
    statement, start = "", 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if not statement:
                if unit_sizes.IGNORED.match(line):
                    continue
                start = number
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            where = f"{path}:{start}"
            if unit_sizes.HEADER_START.match(statement):
                modules += 1
            elif not DECLARATION.match(statement):
                instance = NETLIST_INSTANCE.match(statement)
                if not instance:
                    fail(f"{where}: unexpected statement: {statement.strip().splitlines()[0]}")
                kind, name, connections = instance.groups()
                cells.append((kind, name.lstrip("\\"), read_pins(connections, kind, where)))
            statement = ""
    if statement:
        fail(f"{path}: netlist ends inside a statement")
    if modules != 1:
        fail(f"{path} holds {modules} modules, and only a flat netlist can be read")
    if not cells:
        fail(f"{path} has no cells")
    return cells


def read_pins(text, kind, where):
    pins = {}
    position = 0
    while text[position:].strip():
        match = NETLIST_PIN.match(text, position)
        if not match:
            fail(f"{where}: cannot read the connections at '{text[position:position + 60].strip()}'")
        pin = match.group(1)
        if pin not in unit_sizes.OUTPUT_PINS and pin not in INPUT_PINS:
            fail(f"{where}: pin {pin} of {kind} has no known direction")
        pins[pin] = unit_sizes.split_nets(match.group(2), where)
        position = match.end()
    return pins


def origin(name, kind):
    if TIE.search(kind) or PHYSICAL.search(kind):
        return "other"
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "other"


def trace_clock(cells, driver):
    # Seed with every clock pin, then walk back through buffers, inverters and clock gates
    clock_nets = {net for net in driver if net.startswith("clknet_")}
    for kind, _, pins in cells:
        for pin, nets in pins.items():
            if pin in CLOCK_PINS or (pin in LATCH_ENABLES and "GCLK" not in pins):
                clock_nets.update(nets)
    pending = list(clock_nets)
    tree = set()
    sources = Counter()
    while pending:
        net = pending.pop()
        index = driver.get(net)
        if index is None or index in tree:
            continue
        kind, _, pins = cells[index]

        # A tie cell on a macro's unused clock pin carries no clock.
        if TIE.search(kind):
            clock_nets.discard(net)
            continue
        tree.add(index)
        inputs = [pin for pin in pins if pin not in unit_sizes.OUTPUT_PINS]
        if "GCLK" in pins:
            upstream = pins["CLK"]
        elif len(inputs) == 1:
            upstream = pins[inputs[0]]
        else:
            sources[kind] += 1
            upstream = []
        for other in upstream:
            if other not in clock_nets:
                clock_nets.add(other)
                pending.append(other)
    return tree, clock_nets, sources


def decide(feeds, reads):
    if len(feeds) == 1:
        return next(iter(feeds)), "fan-out"
    if len(reads) == 1:
        return next(iter(reads)), "fan-in"
    if len(feeds & reads) == 1:
        return next(iter(feeds & reads)), "fan-out and fan-in"
    return UNATTRIBUTED, UNATTRIBUTED


def attribute(cells, units):
    """Unit of every cell by the rule of unit_sizes.assign_units, with the clock tree apart."""
    driving = [index for index, (_, _, pins) in enumerate(cells)
               if any(pin in unit_sizes.OUTPUT_PINS for pin in pins)]
    graph = [cells[index] for index in driving]
    driver, sinks = unit_sizes.build_graph(graph)
    forward, backward = unit_sizes.neighbours(graph, driver, sinks)

    # name the unit of every cell that keeps its RTL path
    named = {}
    for local, (_, name, _) in enumerate(graph):
        if "." in name:
            unit = name.split(".")[0]
            if unit not in units:
                fail(f"cell {name} lies in {unit}, which is no unit of the design")
            named[local] = unit
    anonymous = set(range(len(graph))) - set(named)

    # find the clock network
    print("tracing the clock network")
    tree, clock_nets, sources = trace_clock(graph, driver)
    print(f"{len(tree)} cells drive {len(clock_nets)} clock nets")
    for kind, count in sorted(sources.items()):
        print(f"  {count} {kind} drive a clock net and are not traced further")

    # Clock cells stay in the cones, so that the enable logic of a clock gate is
    # counted with the registers that the gate clocks.
    print("following unnamed cells to the named ones they feed and read")
    order = unit_sizes.topological_order(anonymous, forward)
    def label(local):
        return {named[local]}
    fanout = unit_sizes.cone(reversed(order), forward, label, anonymous)
    fanin = unit_sizes.cone(order, backward, label, anonymous)
    def reach(local, cones):
        return {named[local]} if local in named else cones[local]

    owner = [UNATTRIBUTED] * len(cells)
    method = Counter()
    for local, index in enumerate(driving):
        if local in tree:
            owner[index], way = CLOCK_TREE, CLOCK_TREE
        elif local in named:
            owner[index], way = named[local], "name"
        else:
            owner[index], way = decide(fanout[local], fanin[local])
        method[way] += 1

    # Cells that only load a net (diodes, antenna loads) go by the cells on that net
    loads = set(range(len(cells))) - set(driving)
    for index in sorted(loads):
        nets = [net for nets in cells[index][2].values() for net in nets]
        if not nets:
            method["no connection"] += 1
            continue
        if any(net in clock_nets for net in nets):
            owner[index], way = CLOCK_TREE, CLOCK_TREE
        else:
            feeds, reads = set(), set()
            for net in nets:
                for sink in sinks.get(net, ()):
                    feeds |= reach(sink, fanout)
                if net in driver:
                    reads |= reach(driver[net], fanin)
            owner[index], way = decide(feeds, reads)
        method[way] += 1
    return owner, {driving[local] for local in tree}, method


def rst_lines(source, tables):
    lines = [f".. Generated by scripts/banned_cells.py from {source}", ""]
    for title, header, rows in tables:
        rows = [[f"``{row[0]}``" if re.match(r"sky130_|u_", row[0]) else row[0]] + row[1:] for row in rows]
        lines += [title, "-" * len(title), ""]
        lines += unit_sizes.rst_table(header, rows, [30] + [10] * (len(header) - 1))
        lines.append("")
    return lines


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{cell:>{width}}" for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in a routed layout")
    parser.add_argument("--banned", required=True, help="banned cells, one master a line")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", help="netlist of the same layout, for units and cell origins")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "spx.sv"), help="top-level RTL")
    parser.add_argument("--expect-none", action="store_true", help="fail if any banned instance is placed")
    parser.add_argument("--rst", metavar="FILE", help="write the tables as RST list-tables")
    args = parser.parse_args()

    # read the inputs
    print(f"reading {args.banned}")
    banned = read_banned(args.banned)
    print(f"{len(banned)} banned masters")
    print(f"reading the components of {args.layout}")
    components = read_components(args.layout)
    print(f"{len(components)} components")
    units = unit_sizes.rtl_instances(args.rtl)
    ordered_units = [unit for _, _, members in unit_sizes.GROUPS for unit in members]
    for unit in sorted(set(units) - set(ordered_units)):
        fail(f"{unit} of {args.rtl} is in no group of unit_sizes.py")

    # attribute every component to a unit and an origin
    names = list(components)
    unit_of = {}
    origin_of = {}
    if args.netlist:
        print(f"reading {args.netlist}")
        cells = read_routed_netlist(args.netlist)
        print(f"{len(cells)} cells")
        kinds = {name: kind for kind, name, _ in cells}
        missing = [name for name in names if name not in kinds]
        extra = [name for name in kinds if name not in components]
        differing = [name for name in names if name in kinds and kinds[name] != components[name]]
        for what, found in (("components missing from the netlist", missing),
                            ("netlist cells missing from the DEF", extra),
                            ("components with another master in the netlist", differing)):
            if found:
                fail(f"{len(found)} {what}, first {', '.join(found[:SHOWN])}")
        owner, clock_cells, method = attribute(cells, units)
        print("cells attributed by " + ", ".join(f"{way} {count}" for way, count in method.most_common()))
        for index, (kind, name, _) in enumerate(cells):
            unit_of[name] = owner[index]
            origin_of[name] = CLOCK_TREE if index in clock_cells else origin(name, kind)
    else:
        print("no netlist: units and the clock tree by instance name only")
        for name, master in components.items():
            unit = name.split(".")[0]
            clock = CLOCK_NAME.match(name) is not None
            unit_of[name] = CLOCK_TREE if clock else unit if unit in units else UNATTRIBUTED
            origin_of[name] = CLOCK_TREE if clock else origin(name, master)

    # count the banned instances
    listed = set(banned)
    found = [name for name in names if components[name] in listed]
    by_master = defaultdict(Counter)
    by_unit = defaultdict(Counter)
    for name in found:
        by_master[components[name]][origin_of[name]] += 1
        by_unit[unit_of[name]][components[name]] += 1
    present = [master for master in banned if master in by_master]
    unknown = [name for name in found if origin_of[name] == "other"]
    if unknown:
        print(f"{len(unknown)} banned instances of no known origin, first {', '.join(unknown[:SHOWN])}")

    # tabulate by master and by unit
    master_header = ["Master", "Instances"] + [column.capitalize() for column in COLUMNS]
    master_rows = [[master, sum(by_master[master].values())] + [by_master[master][column] for column in COLUMNS]
                   for master in present]
    master_rows.append(["Total", len(found)] + [sum(by_master[master][column] for master in present)
                                                for column in COLUMNS])
    short = [master.replace("sky130_fd_sc_hd__", "") for master in present]
    unit_header = ["Unit", "Instances"] + short
    unit_rows = [[unit, sum(by_unit[unit].values())] + [by_unit[unit][master] for master in present]
                 for unit in ordered_units + [CLOCK_TREE, UNATTRIBUTED]]
    unit_rows.append(["Total", len(found)] + [sum(by_master[master].values()) for master in present])
    print()
    print(f"Banned instances by master ({len(present)} of {len(banned)} banned masters placed)")
    print_table(master_header, master_rows)
    print()
    print("Banned instances by unit")
    print_table(unit_header, unit_rows)
    print()
    if args.rst:
        source = args.layout + (f" and {args.netlist}" if args.netlist else "")
        Path(args.rst).write_text("\n".join(rst_lines(source, [
            ("Banned instances by master", master_header, master_rows),
            ("Banned instances by unit", unit_header, unit_rows)])) + "\n")
        print(f"wrote {args.rst}")

    if args.expect_none:
        if found:
            print(f"FAIL: {len(found)} banned instances in {args.layout}, first:")
            for name in found[:SHOWN]:
                print(f"  {name} ({components[name]}, {unit_of[name]}, {origin_of[name]})")
            sys.exit(1)
        print(f"PASS: no banned instance in {args.layout}")
    else:
        print(f"{len(found)} banned instances of {len(present)} masters in {args.layout}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))
