#!/usr/bin/env python3
"""Buffers and inverters of a layout by the step that inserted them, with their area and power.

Each buffer or inverter of the final layout is given the step that put it in: the first stage database
that holds it, and the name that the step gave it. It is counted by unit and by the net at the head of
its chain (the net whose driver is no buffer). With the sign-off's per-instance power table, power is
summed too. Cells of every kind are counted and measured by stage, so that growth can be placed.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_groups import BUFFERS, read_instances, read_netlist, short, table, unit_of  # noqa: E402

# Origins by stage and name. A step names its cells; the stage says which repair made a rebuffer.
ORIGINS = (
    ("synthesis", "synthesis: buffers and inverters of the netlist"),
    ("ports", "placement: port buffers (buffer_ports, buffers at far pins)"),
    ("design", "placement: design repair for slew, capacitance and fanout"),
    ("placement timing", "placement: timing-driven placement's buffering for setup"),
    ("tree", "clock tree: tree buffers, the register-clock delay and early-leaf delays"),
    ("tree timing", "after the tree: setup repair, buffering and rebuilt logic"),
    ("tree design", "after the tree: design repair"),
    ("route timing", "global route: setup repair, buffering and rebuilt logic"),
    ("route design", "global route: design repair"),
    ("hold", "hold repair (after the tree and on global routes)"),
    ("antenna", "antenna repair: repeaters and open-output loads"),
    ("other", "other names"),
)
STAGES = ("2_floorplan", "3_place", "4_cts", "5_route", "6_final")
OUTPUT_PINS = ("X", "Y")


def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"buffer_origins: no COMPONENTS section in {path}")
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        sys.exit(f"buffer_origins: no components read from {path}")
    return found


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit("buffer_origins: no cell sizes read")
    return sizes


def origin(name, stage):
    leaf = name.split(".")[-1]
    if re.fullmatch(r"_\d+_", leaf) or (name.startswith("u_") and not leaf.startswith(("rebuffer", "remap"))):
        return "synthesis"
    if leaf.startswith(("input", "output", "port_buffer")):
        return "ports"
    if leaf.startswith(("clkbuf", "clkload", "reg_clk_delay", "core_clk_delay", "core_clk_early_delay")):
        return "tree"
    if leaf.startswith("hold"):
        return "hold"
    if leaf.startswith(("antbuf", "antload")):
        return "antenna"
    design = leaf.startswith(("load_slew", "max_cap", "fanout", "max_length", "split", "wire"))
    timing = leaf.startswith(("rebuffer", "remap", "gate_clone", "clone"))
    if design or timing:
        kind = "design" if design else "timing"
        if stage == "3_place":
            return "design" if design else "placement timing"
        if stage == "4_cts":
            return f"tree {kind}"
        return f"route {kind}"
    return "other"


def is_buffer(master):
    return bool(BUFFERS.match(short(master)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with the stage DEFs and 6_final.v")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for the areas")
    parser.add_argument("--instances", help="sign-off per-instance power table of the final layout")
    parser.add_argument("--nets", type=int, default=15, help="head nets to list")
    args = parser.parse_args()

    build = Path(args.build)
    stages = {}
    for stage in STAGES:
        path = build / f"{stage}.def"
        if not path.exists():
            sys.exit(f"buffer_origins: {path} is missing")
        stages[stage] = read_components(path)
    sizes = read_sizes(args.lef)
    netlist = read_netlist(build / "6_final.v")
    power = read_instances(args.instances) if args.instances else {}
    final = stages["6_final"]

    # Cells by stage: logic, buffers and flops kept apart from physical cells
    rows = []
    for stage in STAGES:
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in stages[stage].items():
            kind = short(master)
            if master.startswith("sky130_sram") or kind.startswith(("fill", "decap", "tapvpwrvgnd")):
                continue
            group = "buffers" if is_buffer(master) else ("flops" if kind.startswith(("df", "sdf", "edf", "sedf")) else "logic")
            counts[group] += 1
            areas[group] += sizes.get(master, 0.0)
        rows.append((stage, counts["logic"], counts["buffers"], counts["flops"],
                     f"{areas['logic']:.0f}", f"{areas['buffers']:.0f}", f"{areas['flops']:.0f}",
                     f"{sum(areas.values()):.0f}"))
    print(table("Standard cells by stage (no taps, fillers, decaps or macros); areas in um2",
                ("Stage", "Logic", "Buffers", "Flops", "Logic um2", "Buffer um2", "Flop um2", "Total um2"), rows))

    # Origin of each buffer of the final layout
    first = {}
    for name, master in final.items():
        if not is_buffer(master):
            continue
        for stage in STAGES:
            if name in stages[stage]:
                first[name] = stage
                break
    kinds = {name: origin(name, stage) for name, stage in first.items()}
    labels = dict(ORIGINS)
    by_origin = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, kind in kinds.items():
        by_origin[kind][0] += 1
        by_origin[kind][1] += sizes.get(final[name], 0.0)
        by_origin[kind][2] += power.get(name, ("", 0.0))[1] * 1e3
    rows = [(labels[kind], *(lambda v: (v[0], f"{v[1]:.0f}", f"{v[2]:.2f}" if power else "-"))(by_origin[kind]))
            for kind, _ in ORIGINS if kind in by_origin]
    total = [sum(v[i] for v in by_origin.values()) for i in range(3)]
    rows.append(("all buffers and inverters", total[0], f"{total[1]:.0f}", f"{total[2]:.2f}" if power else "-"))
    print(table("Buffers and inverters of the final layout by origin", ("Origin", "Cells", "um2", "mW"), rows))

    # Units: each cell's own name, else the unit of the register that it feeds
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in ("Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM") or pin.startswith("dout"):
                drivers[net] = name
            else:
                loads[net].append(name)
    unit = {}
    frontier = collections.deque()
    for name in netlist:
        owner = unit_of(name)
        if owner:
            unit[name] = owner
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        master, pins = netlist[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin in ("Q", "Q_N", "GCLK"):
                continue
            driver = drivers.get(net)
            if driver and driver not in unit:
                unit[driver] = unit[name]
                frontier.append(driver)
    # Standard cells of the final layout by unit: logic, buffers and flops, with their areas
    by_cells = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master in final.items():
        kind = short(master)
        if master.startswith("sky130_sram") or kind.startswith(("fill", "decap", "tapvpwrvgnd", "diode")):
            continue
        owner = unit.get(name, "ports and top")
        column = 2 if is_buffer(master) else 0
        by_cells[owner][column] += 1
        by_cells[owner][column + 1] += sizes.get(master, 0.0)
    rows = [(owner, v[0], f"{v[1]:.0f}", v[2], f"{v[3]:.0f}", v[0] + v[2], f"{v[1] + v[3]:.0f}")
            for owner, v in sorted(by_cells.items(), key=lambda item: -(item[1][1] + item[1][3]))]
    print(table("Standard cells of the final layout by unit (flops with logic; taps, fillers, decaps and diodes "
                "left out); areas in um2",
                ("Unit", "Logic and flops", "um2", "Buffers", "um2", "All", "um2"), rows))

    columns = [kind for kind, _ in ORIGINS if kind in by_origin]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, kind in kinds.items():
        owner = unit.get(name, "ports and top")
        by_unit[owner][kind][0] += 1
        by_unit[owner][kind][1] += power.get(name, ("", 0.0))[1] * 1e3
    rows = []
    for owner in sorted(by_unit, key=lambda key: -sum(v[0] for v in by_unit[key].values())):
        cells = by_unit[owner]
        rows.append((owner, *(f"{cells[kind][0]}" + (f" / {cells[kind][1]:.2f}" if power else "") for kind in columns),
                     sum(v[0] for v in cells.values())))
    print(table("Buffers and inverters by unit and origin" + (" (cells / mW)" if power else " (cells)"),
                ("Unit", *columns, "All"), rows))

    # Head net of each buffer chain: walk back through buffers to the first driver that is no buffer
    heads = collections.defaultdict(lambda: collections.Counter())
    head_power = collections.defaultdict(float)
    for name in kinds:
        if kinds[name] in ("tree", "synthesis"):
            continue
        net = netlist.get(name, ("", {}))[1].get("A")
        seen = 0
        while net in drivers and drivers[net] in kinds and seen < 200:
            net = netlist[drivers[net]][1].get("A")
            seen += 1
        heads[net][kinds[name]] += 1
        head_power[net] += power.get(name, ("", 0.0))[1] * 1e3
    rows = []
    for net in sorted(heads, key=lambda key: -sum(heads[key].values()))[:args.nets]:
        driver = drivers.get(net)
        master = short(netlist[driver][0]) if driver else "port"
        mix = ", ".join(f"{kind} {count}" for kind, count in heads[net].most_common())
        rows.append((net, master, unit.get(driver, "ports and top"), sum(heads[net].values()), mix,
                     f"{head_power[net]:.3f}" if power else "-"))
    print(table("Nets at the head of the most layout buffers (synthesis and tree buffers left out)",
                ("Head net", "Driver", "Unit", "Buffers", "Origins", "mW"), rows))


if __name__ == "__main__":
    main()
