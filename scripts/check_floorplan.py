#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

FLOP = re.compile(r"__(s?e?df)")
SCAN_FLOP = re.compile(r"__se?df")
FILLER = re.compile(r"__(fill|decap)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
DEF_ORIENT = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}


# Settings

def tcl_words(text):
    """Split a Tcl list into words, keeping braced words whole."""
    words, depth, word, quoted = [], 0, "", False
    for char in text:
        if depth == 0 and char.isspace():
            if word or quoted:
                words.append(word)
            word, quoted = "", False
        elif char == "{":
            if depth:
                word += char
            else:
                quoted = True
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        else:
            word += char
    if word or quoted:
        words.append(word)
    return words


def read_settings(path):
    names = ("core_box die_box macro_inset macro_gap macro_halo sram_edge_pitch macro_plan "
             "pin_plan clock_pins clock_pin_layer signal_layers scan_chain_count scan_reg_clock scan_core_clock scan_in_port scan_out_port "
             "scan_enable_port scan_reset_ports tap_cell")
    script = ("source {" + str(path) + "}\n"
              "foreach name {" + names + "} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n")
    env = dict(os.environ)
    for key in ("FLOW_HOME", "PDK_ROOT", "FLOW_VIEWS", "FLOW_SDC"):
        env.setdefault(key, "/unused")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


# Layout

class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        self.die = None
        self.units = 1000
        self.read(path)
        xs = [row[0] for row in self.rows] + [row[2] for row in self.rows]
        ys = [row[1] for row in self.rows] + [row[3] for row in self.rows]
        if not self.rows:
            raise SystemExit(f"check_floorplan: {path} has no rows")
        self.core = (min(xs), min(ys), max(xs), max(ys))

    def read(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            x0, y0 = int(x) / self.units, int(y) / self.units
            width = int(count_x) * int(step_x) / self.units
            self.rows.append((x0, y0, x0 + width, y0 + 2.72))
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            net = re.search(r"\+ NET (\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
            }
        for entry in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" not in entry:
                continue
            soft = "+ SOFT" in entry
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                self.blockages.append((soft, tuple(int(value) / self.units for value in rect.groups())))
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_settings(report, settings):
    expected = {"macro_inset": 40.0, "macro_gap": 60.0, "scan_chain_count": 8}
    for name, value in expected.items():
        report.check(f"setting {name}", math.isclose(float(settings[name]), value), f"{settings[name]}, target {value}")
    report.check("setting signal_layers", settings["signal_layers"] == "met1-met4",
                 f"{settings['signal_layers']}, target met1-met4")


def check_core(report, layout, settings, sizes, low, high):
    die = tuple(float(value) for value in settings["die_box"].split())
    core = tuple(float(value) for value in settings["core_box"].split())
    report.check("die outline", all(abs(a - b) < 0.005 for a, b in zip(layout.die, die)),
                 f"({', '.join(f'{v:.2f}' for v in layout.die)}), frozen ({', '.join(f'{v:.2f}' for v in die)})")
    report.check("core outline", all(abs(a - b) < 0.005 for a, b in zip(layout.core, core)),
                 f"({', '.join(f'{v:.2f}' for v in layout.core)}), frozen ({', '.join(f'{v:.2f}' for v in core)})")
    x0, y0, x1, y1 = layout.core
    width, height = x1 - x0, y1 - y0
    area = 0.0
    missing = set()
    for master, _ in layout.components.values():
        if FILLER.search(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        area += w * h
    report.check("cell sizes", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")
    utilisation = area / (width * height)
    report.check("utilisation", low <= utilisation <= high,
                 f"{100 * utilisation:.2f}% of the core (cells, taps and macros, no fillers or decaps), allowed {100 * low:.2f} to {100 * high:.2f}%")


def check_shape(report, layout, low, high):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    if width <= 0 or height <= 0:
        report.check("die shape", False, f"{width:.2f} x {height:.2f} um is no outline")
        return
    ratio = width / height
    along = "east-west" if width >= height else "north-south"
    report.check("die shape", low <= ratio <= high and width >= height,
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1 with the long side {along}, "
                 f"allowed {low:.2f} to {high:.2f} east-west")


def macro_boxes(layout, sizes, settings):
    plan = tcl_words(settings["macro_plan"])
    boxes = {}
    for ending, row, column in zip(plan[0::3], plan[1::3], plan[2::3]):
        found = [name for name, (master, _) in layout.components.items()
                 if master.startswith("sky130_sram") and re.search(rf"(^|[./\\]){re.escape(ending)}([./\\]|$)", name)]
        boxes[ending] = (row, column, found)
    return boxes


def check_macros(report, layout, sizes, settings):
    inset = float(settings["macro_inset"])
    gap = float(settings["macro_gap"])
    pitch = float(settings["sram_edge_pitch"])
    halo = float(settings["macro_halo"])
    cx0, cy0, cx1, cy1 = layout.core
    placed = {}
    for ending, (row, column, found) in macro_boxes(layout, sizes, settings).items():
        if len(found) != 1:
            report.check(f"macro {ending}", False, f"{len(found)} instances found")
            continue
        master, location = layout.components[found[0]]
        if location is None:
            report.check(f"macro {ending}", False, "not placed")
            continue
        x, y, orient = location
        w, h = sizes[master]
        box = (x, y, x + w, y + h)
        placed[ending] = box
        want = DEF_ORIENT["R0" if row == "north" else "MX"]
        report.check(f"macro {ending} orientation", orient == want, f"{orient}, {row} row wants {want}")
        edges = {"west": x - cx0, "east": cx1 - box[2], "south": y - cy0, "north": cy1 - box[3]}
        report.check(f"macro {ending} inside", min(edges.values()) >= inset - 0.01,
                     ", ".join(f"{side} {value:.2f}" for side, value in edges.items()))
        near = edges[row]
        report.check(f"macro {ending} row inset", inset - 0.01 <= near <= inset + pitch,
                     f"{near:.2f} um from the {row} core edge")
        if column in ("west", "east"):
            report.check(f"macro {ending} column inset", inset - 0.01 <= edges[column] <= inset + 1.0,
                         f"{edges[column]:.2f} um from the {column} core edge")
        else:
            middle = (cx0 + cx1) / 2
            side_ok = box[2] <= middle + 0.01 if column == "centre_left" else box[0] >= middle - 0.01
            report.check(f"macro {ending} column", side_ok, f"{column}, x {box[0]:.1f} to {box[2]:.1f}, centre {middle:.1f}")
    names = sorted(placed)
    worst = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = placed[first], placed[second]
            distance = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if worst is None or distance < worst[0]:
                worst = (distance, first, second)
    if worst:
        report.check("macro gaps", worst[0] >= gap - 0.01, f"closest {worst[1]} and {worst[2]}, {worst[0]:.2f} um")

    # Keep-outs
    for left, right in (("u_fft_ram0_0", "u_fft_ram0_1"), ("u_fft_ram1_0", "u_fft_ram1_1")):
        if left not in placed or right not in placed:
            continue
        channel = (placed[left][2], placed[left][1], placed[right][0], placed[left][3])
        covered = any(soft and b[0] <= channel[0] + 0.01 and b[2] >= channel[2] - 0.01 and
                      b[1] <= channel[1] + 0.01 and b[3] >= channel[3] - 0.01 for soft, b in layout.blockages)
        report.check(f"keep-out {left}/{right}", covered,
                     f"soft blockage over the channel x {channel[0]:.1f} to {channel[2]:.1f}")
    intruders = []
    for name, (master, location) in layout.components.items():
        if location is None or master.startswith("sky130_sram") or master not in sizes:
            continue
        x, y, _ = location
        w, h = sizes[master]
        for box in placed.values():
            if x < box[2] + halo - 0.01 and x + w > box[0] - halo + 0.01 and y < box[3] + halo - 0.01 and y + h > box[1] - halo + 0.01:
                intruders.append(name)
                break
    report.check("macro halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")


def check_pins(report, layout, settings):
    dx0, dy0, dx1, dy1 = layout.die
    plan = tcl_words(settings["pin_plan"])
    for side, layer, interfaces in zip(plan[0::3], plan[1::3], plan[2::3]):
        groups = tcl_words(interfaces)
        sequence = []
        wrong = []
        for name, pin in layout.pins.items():
            base = re.sub(r"\[\d+\]$", "", name)
            if base not in groups:
                continue
            x, y = pin["at"] if pin["at"] else (None, None)
            actual = None
            if x is not None:
                distances = {"west": x - dx0, "east": dx1 - x, "south": y - dy0, "north": dy1 - y}
                actual = min(distances, key=distances.get)
            if actual != side or pin["layer"] != layer:
                wrong.append(f"{name} on {actual} {pin['layer']}")
            bit = re.search(r"\[(\d+)\]$", name)
            along = -y if side in ("west", "east") else x
            if x is not None:
                sequence.append((along, groups.index(base), int(bit.group(1)) if bit else 0, name))
        count = sum(1 for name in layout.pins if re.sub(r"\[\d+\]$", "", name) in groups)
        report.check(f"pins {side}", not wrong and count > 0,
                     f"{count} pins on {layer}" + (f", misplaced {wrong[:4]}" if wrong else ""))
        ordered = [item[1:3] for item in sorted(sequence)]
        report.check(f"pin order {side}", ordered == sorted(ordered),
                     "interfaces grouped in the planned order, bits in index order")


def check_clock_pins(report, layout, settings, sizes):
    dx0, dy0, dx1, dy1 = layout.die
    left = [name for name, (master, _) in layout.components.items() if name.endswith("u_fft_ram0_0.u_macro")]
    right = [name for name, (master, _) in layout.components.items() if name.endswith("u_fft_ram0_1.u_macro")]
    if len(left) != 1 or len(right) != 1:
        report.check("clock pins", False, "the north FFT memories are not both in the layout")
        return
    master, (x, _, _) = layout.components[left[0]]
    channel = (x + sizes[master][0], layout.components[right[0]][1][0])
    for name in tcl_words(settings["clock_pins"]):
        pin = layout.pins.get(name)
        at = pin["at"] if pin else None
        ok = (at is not None and pin["layer"] == settings["clock_pin_layer"] and abs(at[1] - dy1) < 1.0
              and channel[0] < at[0] < channel[1])
        where = f"at ({at[0]:.2f}, {at[1]:.2f}) on {pin['layer']}" if at else "not placed"
        report.check(f"clock pin {name}", ok, f"{where}, north channel x {channel[0]:.2f} to {channel[1]:.2f}")


def driver(layout, net):
    for component, pin in layout.nets.get(net, []):
        if component != "PIN" and pin in OUTPUT_PINS:
            return component, pin
    return None


def port_of(layout, net):
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            return pin
    return None


def pin_nets(layout):
    table = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component != "PIN":
                table[(component, pin)] = net
    return table


def trace_back(layout, nets, net, through_gates):
    """Port behind a net, through buffers, inverters and (if asked) clock gates."""
    for _ in range(100):
        port = port_of(layout, net)
        if port:
            return port
        found = driver(layout, net)
        if not found:
            return None
        component, _ = found
        master = layout.components[component][0]
        if through_gates and "sdlclkp" in master:
            net = nets.get((component, "CLK"))
        elif re.search(r"__(clk)?(buf|inv|dlygate|dlymetal)|__clkdlybuf", master):
            net = nets.get((component, "A"))
        else:
            return None
        if net is None:
            return None
    return None


def reach(layout, nets, net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    flops, ports, todo, seen = [], set(), [net], set()
    while todo:
        net = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                ports.add(pin)
            elif pin == "SCD":
                flops.append(component)
            elif pin == "A" and re.search(r"__(clk)?(buf|inv)|__(clk)?dly", layout.components[component][0]):
                todo.append(nets.get((component, "X")) or nets.get((component, "Y")))
    return flops, ports


def check_scan(report, layout, settings):
    nets = pin_nets(layout)
    flops = {name for name, (master, _) in layout.components.items() if FLOP.search(master)}
    plain = sorted(name for name in flops if not SCAN_FLOP.search(layout.components[name][0]))
    report.check("scan flops", not plain, f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")
    count = int(settings["scan_chain_count"])
    enable = settings["scan_enable_port"]
    reset_ports = set(tcl_words(settings["scan_reset_ports"]))
    loose = [name for name in flops | {n for n, (m, _) in layout.components.items() if "sdlclkp" in m}
             if trace_back(layout, nets, nets.get((name, "SCE"), ""), False) != enable]
    report.check("scan enable", not loose, f"{len(loose)} test enables not driven from {enable} {loose[:3]}")
    seen = set()
    lengths = []
    for index in range(count):
        start = f"{settings['scan_in_port']}[{index}]"
        net = layout.pins.get(start, {}).get("net")
        chain = []
        ending = None
        for _ in range(len(flops) + 10):
            flops_next, ports = reach(layout, nets, net)
            ports = {port for port in ports if port.startswith(settings["scan_out_port"] + "[")}
            if len(flops_next) == 1 and not ports:
                flop = flops_next[0]
                chain.append(flop)
                net = nets.get((flop, "Q"))
                continue
            if not flops_next and len(ports) == 1:
                ending = ports.pop()
            break
        clocks = {trace_back(layout, nets, nets.get((flop, "CLK"), ""), True) for flop in chain}
        want = settings["scan_reg_clock"] if index == 0 else settings["scan_core_clock"]
        report.check(f"scan chain {index}",
                     ending == f"{settings['scan_out_port']}[{index}]" and clocks == {want} and not seen & set(chain),
                     f"{len(chain)} flops on {sorted(str(clock) for clock in clocks)}, ends at {ending}")
        if chain:
            last = chain[-1]
            reset = [trace_back(layout, nets, nets.get((last, pin), ""), False) for pin in ("RESET_B", "SET_B")]
            report.check(f"scan chain {index} end", not reset_ports & set(reset),
                         f"{last} is {'a synchroniser stage' if reset_ports & set(reset) else 'no synchroniser stage'}")
        seen |= set(chain)
        if index:
            lengths.append(len(chain))
    missing = flops - seen
    report.check("scan coverage", not missing, f"{len(seen)} of {len(flops)} flops on chains {sorted(missing)[:3]}")
    if lengths:
        report.check("scan balance", max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths)),
                     f"core chains {min(lengths)} to {max(lengths)} flops")


def break_orientation(source, target):
    """Copy a layout with the first south-row SRAM turned R0, for the check's own fault test."""
    text = Path(source).read_text()
    text, count = re.subn(r"(- \S+ sky130_sram_\S+ \+ \w+ \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)
    if count != 1:
        sys.exit(f"check_floorplan: no south-row SRAM to turn in {source}")
    Path(target).write_text(text)
    print(f"check_floorplan: wrote {target} with one south SRAM turned R0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilisation", type=float, nargs=2, default=(0.40, 0.465),
                        help="allowed range; a placed design still lacks the clock tree and hold repair")
    parser.add_argument("--aspect", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="allowed die width over height, with the long side east-west")
    parser.add_argument("--break-orientation", nargs=2, metavar=("DEF", "BROKEN_DEF"))
    args = parser.parse_args()
    if args.aspect and not 0 < args.aspect[0] <= args.aspect[1]:
        parser.error("--aspect needs 0 < MIN <= MAX")
    if args.break_orientation:
        break_orientation(*args.break_orientation)
        return
    if not args.settings or not args.layout:
        parser.error("--settings and --def are needed")

    settings = read_settings(args.settings)
    print(f"check_floorplan: {args.layout} against {args.settings}", flush=True)
    layout = Layout(args.layout)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"] + sorted(
        str(path) for path in Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef").glob("sky130_sram_*.lef"))
    sizes = read_sizes(lefs)

    report = Report()
    check_settings(report, settings)
    check_core(report, layout, settings, sizes, *args.utilisation)
    if args.aspect:
        check_shape(report, layout, *args.aspect)
    check_macros(report, layout, sizes, settings)
    check_pins(report, layout, settings)
    check_clock_pins(report, layout, settings, sizes)
    check_scan(report, layout, settings)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
