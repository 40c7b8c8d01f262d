#!/usr/bin/env python3
"""Power by class and by unit."""
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_PINS = {"CLK", "GATE_N"}
ENABLE_FLOPS = re.compile(r"^(s?edfxtp|s?edfxbp)_")
FLOPS = re.compile(r"^(s?df|s?edf|dlx|dlr|dlclkp|sdlclkp)")
BUFFERS = re.compile(r"^(buf|inv|clkbuf|clkinv|clkinvlp|bufbuf|bufinv|clkdlybuf4s|dlygate|dlymetal)")
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode)")
CLASSES = ("SRAMs (Liberty)", "SRAM allowance", "Flops, enable multiplexer", "Flops, plain",
           "Clock gates", "Clock tree", "Repair buffers (rebuffer*)", "Other buffers", "Other logic",
           "Physical cells")


def read_instances(path):
    """Rows of the sign-off's per-instance power table, in watts."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_groups: {path} has no total_w column")
    return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}


def read_netlist(path):
    """Instances with their pins and nets, from a flat Verilog netlist."""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"power_groups: no instances read from {path}")
    return instances


def is_output(master, pin):
    if master.startswith("sky130_sram"):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


def short(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def unit_of(name):
    match = re.match(r"(u_[a-z_]+?)(\.|$)", name)
    return match.group(1) if match else None


def analyse(instances, netlist):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock network: walk back from every clock pin of a register, gate or macro through buffers and gates
    clock_cells, gated_roots = set(), {}
    for name, (master, pins) in netlist.items():
        kind = short(master)
        clock_pin = next((pin for pin in pins if pin in CLOCK_PINS or pin.startswith("clk")), None)
        if clock_pin is None or not (FLOPS.match(kind) or master.startswith("sky130_sram")):
            continue
        net, gates = pins[clock_pin], []
        while net in drivers:
            cell = drivers[net]
            cell_master, cell_pins = netlist[cell]
            cell_kind = short(cell_master)
            if not (BUFFERS.match(cell_kind) or "dlclkp" in cell_kind):
                break
            clock_cells.add(cell)
            if "dlclkp" in cell_kind:
                gates.append(cell)
                net = cell_pins.get("CLK")
            else:
                net = cell_pins.get("A")
        gated_roots[name] = gates

    # Unit of each cell: its own name, else that of the nearest register, macro or gate that it feeds
    unit = {}
    frontier = collections.deque()
    for name in netlist:
        owner = unit_of(name)
        if owner:
            unit[name] = owner
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        for pin, net in netlist[name][1].items():
            if is_output(netlist[name][0], pin):
                continue
            driver = drivers.get(net)
            if driver and driver not in unit:
                unit[driver] = unit[name]
                frontier.append(driver)

    # Class of each instance
    classes = {}
    for name, (master, _) in instances.items():
        kind = short(master)
        if master.startswith("sky130_sram"):
            group = "SRAMs (Liberty)"
        elif "dlclkp" in kind:
            group = "Clock gates"
        elif name in clock_cells:
            group = "Clock tree"
        elif FLOPS.match(kind):
            group = "Flops, enable multiplexer" if ENABLE_FLOPS.match(kind) else "Flops, plain"
        elif name.startswith("rebuffer"):
            group = "Repair buffers (rebuffer*)"
        elif PHYSICAL.match(kind) or name.startswith(("FILLER", "TAP_", "ANTENNA")):
            group = "Physical cells"
        elif BUFFERS.match(kind):
            group = "Other buffers"
        else:
            group = "Other logic"
        classes[name] = group
    return classes, unit, gated_roots, drivers, loads


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, ""]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--allowance-mw", type=float, default=0.0, help="macro allowance added to the total")
    parser.add_argument("--power-mw", type=float, help="total that the sign-off reported, to compare")
    parser.add_argument("--nets", type=int, default=0, help="list the nets that drive most repair buffers")
    args = parser.parse_args()

    print(f"power_groups: reading {args.instances} and {args.netlist}", file=sys.stderr)
    instances = read_instances(args.instances)
    netlist = read_netlist(args.netlist)
    missing = [name for name in instances if name not in netlist and not name.startswith(("FILLER", "TAP_"))]
    physical = [name for name in missing if short(instances[name][0]).startswith(("fill", "decap", "tap"))]
    missing = [name for name in missing if name not in physical]
    if missing:
        sys.exit(f"power_groups: {len(missing)} instances of the power table are not in the netlist, "
                 f"such as {missing[:3]}")
    classes, unit, gated_roots, drivers, loads = analyse(instances, netlist)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, watts) in instances.items():
        group = classes[name]
        by_class[group][0] += 1
        by_class[group][1] += watts * 1e3
        owner = "physical" if group == "Physical cells" else unit.get(name, "ports and top")
        by_unit[owner][group] += watts * 1e3
    if args.allowance_mw:
        by_class["SRAM allowance"] = [0, args.allowance_mw]
    total = sum(value for _, value in by_class.values())

    rows = [(group, by_class[group][0], f"{by_class[group][1]:.2f}") for group in CLASSES if group in by_class]
    rows.append(("Total", sum(count for count, _ in by_class.values()), f"{total:.2f}"))
    print(table("Power by class (mW)", ("Class", "Cells", "mW"), rows))
    if args.power_mw is not None:
        print(f"Sign-off total {args.power_mw:.2f} mW, grouped total {total:.2f} mW, "
              f"difference {total - args.power_mw:+.3f} mW\n")

    columns = ("Flops, enable multiplexer", "Flops, plain", "Clock gates", "Clock tree",
               "Repair buffers (rebuffer*)", "Other buffers", "Other logic")
    rows = []
    for owner in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        if owner == "physical":
            continue
        values = by_unit[owner]
        standard = sum(values[column] for column in columns)
        rows.append((owner, *(f"{values[column]:.2f}" for column in columns), f"{standard:.2f}"))
    header = ("Unit", "Enable flops", "Plain flops", "Gates", "Clock tree", "Repair", "Other buf", "Logic",
              "Cells total")
    print(table("Standard-cell power by unit (mW); unnamed cells go to the unit of the register they feed",
                header, rows))

    # Flops by kind and by clock gate
    counts = collections.Counter()
    for name, (master, _) in netlist.items():
        kind = short(master)
        if not FLOPS.match(kind) or "dlclkp" in kind or kind.startswith(("dlx", "dlr")):
            continue
        enable = "enable multiplexer" if ENABLE_FLOPS.match(kind) else "plain"
        gated = "behind a clock gate" if gated_roots.get(name) else "free-running clock"
        counts[(enable, gated)] += 1
    rows = [(enable, gated, count) for (enable, gated), count in sorted(counts.items())]
    print(table("Flops by kind and clock", ("Kind", "Clock", "Flops"), rows))

    # Enable nets of ungated enable flops, by unit
    enables = collections.Counter()
    for name, (master, pins) in netlist.items():
        if ENABLE_FLOPS.match(short(master)) and not gated_roots.get(name):
            enables[(unit.get(name, "top"), pins.get("DE", "?"))] += 1
    rows = [(owner, net, count) for (owner, net), count in enables.most_common(25)]
    print(table("Largest enable nets of flops on a free-running clock", ("Unit", "Enable net", "Flops"), rows))

    if args.nets:
        # Repair buffers by the net at the head of their chain
        heads = collections.Counter()
        head_power = collections.defaultdict(float)
        for name, (master, watts) in instances.items():
            if classes[name] != "Repair buffers (rebuffer*)":
                continue
            net = netlist[name][1].get("A")
            seen = 0
            while net in drivers and drivers[net].startswith("rebuffer") and seen < 100:
                net = netlist[drivers[net]][1].get("A")
                seen += 1
            driver = drivers.get(net, "port")
            key = (net, short(netlist[driver][0]) if driver in netlist else "port", unit.get(driver, "top"))
            heads[key] += 1
            head_power[key] += watts * 1e3
        rows = [(net, driver, owner, count, f"{head_power[(net, driver, owner)]:.3f}")
                for (net, driver, owner), count in heads.most_common(args.nets)]
        print(table("Nets that head the most repair buffers", ("Net", "Driver", "Unit", "Buffers", "mW"), rows))

        # Repair buffers by what their head net carries: still nets, wide control nets and the rest
        sinks = {}
        for key in heads:
            net, seen, stack = key[0], 0, [key[0]]
            while stack:
                for name, _ in loads.get(stack.pop(), []):
                    if classes.get(name) == "Repair buffers (rebuffer*)":
                        stack.append(netlist[name][1].get("X", netlist[name][1].get("Y")))
                    else:
                        seen += 1
            sinks[key] = seen
        causes = collections.defaultdict(lambda: [0, 0, 0.0])
        for key, count in heads.items():
            if head_power[key] < 0.001 * count:
                cause = "net that never switches on the workload"
            elif sinks[key] > 24:
                cause = "control net of more than 24 loads"
            else:
                cause = "net of 24 loads or fewer"
            causes[cause][0] += 1
            causes[cause][1] += count
            causes[cause][2] += head_power[key]
        rows = [(cause, nets, count, f"{watts:.2f}") for cause, (nets, count, watts) in sorted(causes.items())]
        print(table("Repair buffers by the net at the head of their chain",
                    ("Head net", "Nets", "Buffers", "mW"), rows))


if __name__ == "__main__":
    main()
