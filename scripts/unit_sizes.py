#!/usr/bin/env python3
"""Logic cells per unit of a synthesized netlist."""
import argparse
import contextlib
import io
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import count_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Unit groups of the hand-off sheet, with their estimates in logic cells
GROUPS = [
    ("Canceller filter", 11000, ["u_fir", "u_delay_buffer"]),
    ("FFT", 10000, ["u_fft"]),
    ("LMS and correlator", 4000, ["u_lms", "u_correlator"]),
    ("Power, accumulation and peak search", 5000, ["u_power", "u_peak"]),
    ("Interfaces and registers", 3000, ["u_input", "u_residual_out", "u_spur_out", "u_regs"]),
    ("Control", 5000, ["u_control", "u_core_reset_sync", "u_reg_reset_sync", "u_core_reset_reg_sync"]),
]
MARGIN = 25.0

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "SUM", "COUT", "GCLK", "HI", "LO", "dout0", "dout1"}
FLOP = re.compile(r"__s?e?df")

HEADER_START = re.compile(r"^\s*module\s")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b.*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
INSTANCE_END = re.compile(r"^\s*\);\s*$")
IGNORED = re.compile(r"^\s*(endmodule\s*|/\*.*\*/\s*|)$")
TOKEN = re.compile(r"\s*(\\\S+(?=\s)|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)\s*(?:,|$)")
CONSTANT = re.compile(r"^\d+'")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def split_nets(expression, where):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    text += " "
    nets = []
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{where}: cannot read the connection '{expression.strip()}'")
        token = match.group(1)
        if not CONSTANT.match(token):
            nets.append(token.lstrip("\\"))
        position = match.end()
    return nets


def read_netlist(path):
    cells = []
    current = None
    in_header = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            where = f"{path}:{number}"
            if in_header:
                in_header = not line.rstrip().endswith(");")
            elif HEADER_START.match(line):
                in_header = not line.rstrip().endswith(");")
            elif current is not None:
                pin = PIN.match(line)
                if pin:
                    current[2][pin.group(1)] = split_nets(pin.group(2), where)
                elif INSTANCE_END.match(line):
                    cells.append(current)
                    current = None
                else:
                    fail(f"{where}: unexpected line inside an instance: {line.strip()}")
            elif INSTANCE.match(line):
                kind, name = INSTANCE.match(line).groups()
                current = (kind, name.lstrip("\\"), {})
            elif not (DECLARATION.match(line) or IGNORED.match(line)):
                fail(f"{where}: unexpected line: {line.strip()}")
    if current is not None or in_header:
        fail(f"{path}: netlist ends inside a statement")
    return cells


def reference_counts(path):
    # Run the sign-off counter itself, so that its rules decide the total
    captured = io.StringIO()
    saved = sys.argv
    sys.argv = ["count_cells.py", str(path)]
    try:
        with contextlib.redirect_stdout(captured):
            count_cells.main()
    finally:
        sys.argv = saved
    fields = captured.getvalue().split()
    values = dict(zip(fields[0::2], fields[1::2]))
    try:
        return {key: int(values[key]) for key in ("logic_cells", "all_cells", "flops")}
    except (KeyError, ValueError):
        fail(f"count_cells.py printed '{captured.getvalue().strip()}'")


def rtl_instances(path):
    text = Path(path).read_text()
    found = re.findall(r"\b(spx_\w+)\s*(?:#\s*\(.*?\)\s*)?\b(u_\w+)\s*\(", text, re.S)
    if not found:
        fail(f"{path}: no unit instances found")
    return {instance: module for module, instance in found}


def rtl_port_units(path, instances):
    # Name the one unit that each top-level signal is connected to, where there is one
    text = Path(path).read_text()
    connected = defaultdict(set)
    for instance in instances:
        block = re.search(rf"\b{instance}\s*\((.*?)\n\s*\);", text, re.S)
        if not block:
            fail(f"{path}: no port list for {instance}")
        for signal in re.findall(r"\.\w+\s*\(\s*(\w+)\s*\)", block.group(1)):
            connected[signal].add(instance)
    return {signal: next(iter(units)) for signal, units in connected.items() if len(units) == 1}


def is_logic(kind):
    return not (count_cells.SKIPPED.match(kind) or kind.startswith("sky130_sram"))


def base_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def build_graph(cells):
    driver = {}
    sinks = defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if not outputs:
            fail(f"cell {name} ({kind}) has no known output pin")
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in driver:
                        fail(f"net {net} has two drivers, {cells[driver[net]][1]} and {name}")
                    driver[net] = index
                else:
                    sinks[net].append(index)
    return driver, sinks


def neighbours(cells, driver, sinks):
    forward = defaultdict(set)
    backward = defaultdict(set)
    for index, (_, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    forward[index].update(sinks.get(net, ()))
                elif net in driver:
                    backward[index].add(driver[net])
    return forward, backward


def topological_order(anonymous, forward):
    pending = Counter()
    for index in anonymous:
        for sink in forward[index]:
            if sink in anonymous:
                pending[sink] += 1
    ready = [index for index in anonymous if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for sink in forward[index]:
            if sink in anonymous:
                pending[sink] -= 1
                if pending[sink] == 0:
                    ready.append(sink)
    if len(order) != len(anonymous):
        fail(f"{len(anonymous) - len(order)} unnamed cells form a loop")
    return order


def cone(order, links, label, anonymous):
    # Collect the labels of the named cells reached through unnamed cells
    reached = {}
    for index in order:
        found = set()
        for other in links[index]:
            found |= reached[other] if other in anonymous else label(other)
        reached[index] = frozenset(found)
    return reached


def assign_units(cells, units, port_units):
    driver, sinks = build_graph(cells)
    forward, backward = neighbours(cells, driver, sinks)

    # name the unit of every cell that keeps its RTL path
    owner = [None] * len(cells)
    for index, (_, name, _) in enumerate(cells):
        if "." in name:
            unit = name.split(".")[0]
            if unit not in units:
                fail(f"cell {name} lies in {unit}, which is no unit of the design")
            owner[index] = unit
    anonymous = {index for index, unit in enumerate(owner) if unit is None}

    # follow the unnamed cells to the named ones they feed and read
    order = topological_order(anonymous, forward)
    def unit_label(index):
        return {owner[index]}
    fanout = cone(reversed(order), forward, unit_label, anonymous)
    fanin = cone(order, backward, unit_label, anonymous)

    # Logic is counted with the unit whose registers it feeds. Logic feeding
    # several units goes with the one unit that it reads, if there is one, and
    # logic that feeds only an output port goes with the unit that drives the port in the RTL.
    method = Counter(name=sum(1 for index, cell in enumerate(cells)
                              if index not in anonymous and is_logic(cell[0])))
    for index in anonymous:
        if not is_logic(cells[index][0]):
            continue
        feeds, reads = fanout[index], fanin[index]
        if len(feeds) == 1:
            owner[index], way = next(iter(feeds)), "fan-out"
        elif len(reads) == 1:
            owner[index], way = next(iter(reads)), "fan-in"
        elif len(feeds & reads) == 1:
            owner[index], way = next(iter(feeds & reads)), "fan-out and fan-in"
        elif not feeds and len(port_units_of(cells[index], port_units)) == 1:
            owner[index], way = next(iter(port_units_of(cells[index], port_units))), "output port"
        else:
            fail(f"cell {cells[index][1]} ({cells[index][0]}) feeds {sorted(feeds) or 'nothing'} "
                 f"and reads {sorted(reads) or 'nothing'}, so it has no unit")
        method[way] += 1
    return owner, method, (order, forward, anonymous)


def port_units_of(cell, port_units):
    # Units that the RTL connects to the nets this cell drives
    found = set()
    for pin, nets in cell[2].items():
        if pin in OUTPUT_PINS:
            found |= {port_units[base_name(net)] for net in nets if base_name(net) in port_units}
    return found


def register_breakdown(cells, owner, unit, graph):
    order, forward, anonymous = graph
    def register_label(index):
        name = cells[index][1]
        return {base_name(name)[len(unit) + 1:]} if owner[index] == unit and "." in name else set()
    fanout = cone(reversed(order), forward, register_label, anonymous)
    counts = Counter()
    for index, (kind, name, _) in enumerate(cells):
        if owner[index] != unit or not is_logic(kind):
            continue
        if index not in anonymous:
            counts[base_name(name)[len(unit) + 1:]] += 1
        elif len(fanout[index]) == 1:
            counts[next(iter(fanout[index]))] += 1
        else:
            counts["(several registers)"] += 1
    return counts


def difference(measured, estimate):
    return 100.0 * (measured - estimate) / estimate


def rst_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Logic cells per unit of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "spx.sv"), help="top-level RTL")
    parser.add_argument("--check-total", type=int, metavar="N", help="expected logic cell total")
    parser.add_argument("--rst", metavar="FILE", help="write the tables as RST list-tables")
    parser.add_argument("--detail", metavar="UNIT", help="break one unit down by register")
    args = parser.parse_args()

    # check the unit map against the top level
    instances = rtl_instances(args.rtl)
    grouped = {unit: name for name, _, members in GROUPS for unit in members}
    for unit in sorted(set(instances) - set(grouped)):
        fail(f"{unit} of {args.rtl} is in no group")
    for unit in sorted(set(grouped) - set(instances)):
        fail(f"{unit} is grouped but not instantiated in {args.rtl}")
    print(f"reading {args.netlist}")

    # assign every logic cell to a unit
    cells = read_netlist(args.netlist)
    owner, method, graph = assign_units(cells, instances, rtl_port_units(args.rtl, instances))
    print(f"{len(cells)} cells, {sum(1 for kind, _, _ in cells if is_logic(kind))} logic cells")
    print(f"logic cells assigned by {', '.join(f'{way} {count}' for way, count in method.items())}")

    logic = Counter()
    flops = Counter()
    for index, (kind, _, _) in enumerate(cells):
        if is_logic(kind):
            logic[owner[index]] += 1
            if FLOP.search(kind):
                flops[owner[index]] += 1

    # check the sums against the sign-off count
    reference = reference_counts(args.netlist)
    checks = [
        ("cells read", len(cells), reference["all_cells"]),
        ("logic cells", sum(logic.values()), reference["logic_cells"]),
        ("flops", sum(flops.values()), reference["flops"]),
    ]
    if args.check_total is not None:
        checks.append(("logic cells against --check-total", sum(logic.values()), args.check_total))
    for what, measured, expected in checks:
        print(f"{what}: {measured} here, {expected} expected")
        if measured != expected:
            fail(f"{what} differ: {measured} against {expected}")

    # tabulate by instance and by group
    instance_rows = []
    group_rows = []
    for name, estimate, members in GROUPS:
        measured = sum(logic[unit] for unit in members)
        for unit in members:
            instance_rows.append([f"``{unit}``", f"``{instances[unit]}``", name,
                                  f"{logic[unit]:,}", f"{flops[unit]:,}"])
        group_rows.append([name, ", ".join(f"``{unit}``" for unit in members), f"{estimate:,}",
                           f"{measured:,}", f"{difference(measured, estimate):+.1f}%"])
    estimate_total = sum(estimate for _, estimate, _ in GROUPS)
    measured_total = sum(logic.values())
    group_rows.append(["Total", "", f"{estimate_total:,}", f"{measured_total:,}",
                       f"{difference(measured_total, estimate_total):+.1f}%"])

    print()
    print(f"{'Instance':<24}{'Module':<20}{'Group':<38}{'Logic cells':>12}{'Flops':>8}")
    for row in instance_rows:
        print(f"{row[0].strip('`'):<24}{row[1].strip('`'):<20}{row[2]:<38}{row[3]:>12}{row[4]:>8}")
    print()
    print(f"{'Group':<38}{'Estimate':>10}{'Measured':>10}{'Difference':>12}")
    for row in group_rows:
        outside = "  outside 25%" if abs(float(row[4].rstrip("%"))) > MARGIN else ""
        print(f"{row[0]:<38}{row[2]:>10}{row[3]:>10}{row[4]:>12}{outside}")

    if args.detail:
        if args.detail not in instances:
            fail(f"{args.detail} is no unit of the design")
        print()
        print(f"{args.detail} by the register that each logic cell feeds")
        for register, count in register_breakdown(cells, owner, args.detail, graph).most_common():
            print(f"  {register:<36}{count:>8,}")

    if args.rst:
        lines = [f".. Generated by scripts/unit_sizes.py from {args.netlist}", ""]
        lines += rst_table(["Instance", "Module", "Group", "Logic cells", "Flops"], instance_rows,
                           [20, 20, 34, 13, 13])
        lines.append("")
        lines += rst_table(["Group", "Instances", "Estimate", "Measured", "Difference"], group_rows,
                           [30, 34, 12, 12, 12])
        Path(args.rst).write_text("\n".join(lines) + "\n")
        print(f"wrote {args.rst}")

    print(f"PASS: {measured_total} logic cells in {len(instances)} units, equal to the sign-off count")


if __name__ == "__main__":
    main()
