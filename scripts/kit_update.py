#!/usr/bin/env python3
"""Kit update for the ECO."""
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

FACTOR = Decimal("1.12")
SCALED_LAYERS = ("met1", "met2", "met3", "met4")
CORNERS = ("min", "nom", "max")
PREFIX = "sky130_fd_sc_hd__"
NUMBER = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+))([eE][-+]?\d+)?")

# Banned masters
# The two level shifters and ebufn_1 are buffers of drive 1 by their Liberty function, so they are
# banned with the rest. dlygate4sd3_1 stays allowed.
BANNED = [
    "xor3_1", "xor3_2", "xor3_4", "xnor3_1", "xnor3_2", "xnor3_4",
    "buf_1", "clkbuf_1", "inv_1", "clkinv_1",
    "ebufn_1", "einvn_1", "einvp_1",
    "clkdlybuf4s15_1", "clkdlybuf4s18_1", "clkdlybuf4s25_1", "clkdlybuf4s50_1",
    "dlymetal6s2s_1", "dlymetal6s4s_1", "dlymetal6s6s_1",
    "lpflow_clkbufkapwr_1", "lpflow_clkinvkapwr_1",
    "lpflow_lsbuf_lh_hl_isowell_tap_1", "lpflow_lsbuf_lh_isowell_tap_1",
    "dlygate4sd1_1", "dlygate4sd2_1",
]
ALLOWED_DELAY = "dlygate4sd3_1"


def fail(message):
    sys.exit(f"kit_update: error: {message}")


def read_lines(path):
    if not path.is_file():
        fail(f"{path} not found")
    return re.findall(r"[^\n]*\n|[^\n]+\Z", path.read_bytes().decode("latin-1"))


def scale(token):
    match = NUMBER.fullmatch(token)
    if not match:
        fail(f"'{token}' is not a number")
    mantissa, exponent = Decimal(match.group(1)), match.group(2) or ""
    if mantissa == 0:
        return token
    value = (mantissa * FACTOR).normalize()

    # Keep a mantissa below 10 where the source writes one
    if exponent and 1 <= abs(mantissa) < 10 <= abs(value):
        digits = len(exponent[1:].lstrip("+-"))
        value = value.scaleb(-1)
        exponent = f"{exponent[0]}{int(exponent[1:]) + 1:+0{digits + 1}d}"
    return format(value, "f") + exponent


def scale_words(line, positions):
    """Scale the whitespace-separated words at the given positions, keeping the spacing."""
    parts = re.split(r"(\S+)", line)
    words = parts[1::2]
    for position in positions:
        words[position] = scale(words[position])
    parts[1::2] = words
    return "".join(parts)


class Tally:
    """Count of scaled values by layer, with the first example of each."""

    def __init__(self):
        self.counts = {}
        self.examples = {}
        self.zeros = {}

    def add(self, key, before, after):
        if before == after:
            self.zeros[key] = self.zeros.get(key, 0) + 1
            return
        self.counts[key] = self.counts.get(key, 0) + 1
        self.examples.setdefault(key, (before, after))


# Technology LEF

def update_tech_lef(lines):
    out = list(lines)
    routing = []
    tally = Tally()
    layer, layer_type, width = None, None, None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer, layer_type, width = words[1], None, None
            continue
        if words[0] == "END" and words[1:2] == [layer]:
            if layer_type == "ROUTING":
                routing.append((layer, width))
            layer = None
            continue
        if words[0] == "TYPE":
            layer_type = words[1]
        elif words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";":
            width = Decimal(words[1])
        if layer not in SCALED_LAYERS:
            continue
        if words[0] == "EDGECAPACITANCE":
            out[index] = scale_words(line, [1])
            tally.add((layer, "EDGECAPACITANCE"), words[1], out[index].split()[1])
        elif words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            out[index] = scale_words(line, [2])
            tally.add((layer, "CPERSQDIST"), words[2], out[index].split()[2])

    for name in SCALED_LAYERS:
        for keyword in ("CPERSQDIST", "EDGECAPACITANCE"):
            count = tally.counts.get((name, keyword), 0)
            if count != 1:
                fail(f"tech LEF has {count} nonzero {keyword} values in LAYER {name}, expected 1")
    return out, routing, tally


# Extraction rules

def metal_names(lines, routing, path):
    """Map the rules file's metal numbers to layer names.

    OpenRCX numbers metals by routing level, and li1 is a routing layer in the tech LEF, so Metal 1 is
    li1 and met1 is Metal 2. The layer count and the width of each metal must match the tech LEF."""
    layer_count = None
    widths = {}
    metal = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LayerCount"]:
            layer_count = int(words[1])
        elif words[:1] == ["Metal"] and len(words) == 3:
            metal = int(words[1])
        elif words[:2] == ["WIDTH", "Table"] and len(words) > 4 and metal is not None:
            widths.setdefault(metal, Decimal(words[4]))
    if layer_count != len(routing):
        fail(f"{path.name}: LayerCount {layer_count}, the tech LEF has {len(routing)} routing layers")
    names = {}
    for level, (name, width) in enumerate(routing, start=1):
        if widths.get(level) != width:
            fail(f"{path.name}: Metal {level} width {widths.get(level)} is not {name} width {width}")
        names[level] = name
    return names


def update_rules(lines, names, path):
    out = list(lines)
    tally = Tally()
    kinds = {}
    metal, kind, remaining = None, None, 0
    for index, line in enumerate(lines):
        words = line.split()
        if remaining:
            if len(words) != 4 or not all(NUMBER.fullmatch(word) for word in words):
                fail(f"{path.name}:{index + 1}: expected a row of four numbers")
            remaining -= 1
            if kind != "RESOVER" and names[metal] in SCALED_LAYERS:
                out[index] = scale_words(line, [1, 2])
                scaled = out[index].split()
                tally.add((metal, "coupling"), words[1], scaled[1])
                tally.add((metal, "fringe"), words[2], scaled[2])
                kinds.setdefault(metal, set()).add(kind)
            continue
        if not words or words[0] in ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate",
                                     "DensityModel", "END", "WIDTH"):
            continue
        if words[0] == "Metal" and len(words) >= 3 and words[2] in ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"):
            metal = int(words[1])
            kind = "OVERUNDER" if "UNDER" in words[3:] else words[2]
            if metal not in names:
                fail(f"{path.name}:{index + 1}: Metal {metal} is beyond the tech LEF's layers")
        elif words[:2] == ["DIST", "count"]:
            remaining = int(words[2])
        else:
            fail(f"{path.name}:{index + 1}: unexpected line '{line.strip()}'")
    if remaining:
        fail(f"{path.name}: file ends inside a table")

    for level, name in names.items():
        if name not in SCALED_LAYERS:
            continue
        missing = {"OVER", "UNDER", "DIAGUNDER"} - kinds.get(level, set())
        if missing:
            fail(f"{path.name}: no {', '.join(sorted(missing))} capacitance for Metal {level} ({name})")
        for column in ("coupling", "fringe"):
            if not tally.counts.get((level, column)):
                fail(f"{path.name}: no nonzero {column} capacitance for Metal {level} ({name})")
    return out, tally


# Layer RC for estimates

def update_layer_rc(lines, path):
    out = list(lines)
    tally = Tally()
    notes = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        layer = words[words.index("-layer") + 1] if "-layer" in words[:-1] else None
        if words[0] == "set_layer_rc" and layer in SCALED_LAYERS:
            if "-capacitance" not in words[:-1]:
                fail(f"{path.name}:{index + 1}: no -capacitance for {layer}")
            position = words.index("-capacitance") + 1
            out[index] = scale_words(line, [position])
            tally.add(layer, words[position], out[index].split()[position])
        elif words[0] == "set_wire_rc":
            if any(word.endswith("capacitance") for word in words) or "-layers" in words:
                fail(f"{path.name}:{index + 1}: set_wire_rc with its own values is not handled")
            notes.append(line.strip())
    for name in SCALED_LAYERS:
        if tally.counts.get(name, 0) == 0:
            fail(f"{path.name}: no set_layer_rc capacitance for {name}")
    return out, tally, notes


# Banned cells

def lef_macros(path):
    return {line.split()[1] for line in read_lines(path) if line.startswith("MACRO ")}


def liberty_buffers(path):
    """Cells whose one output is a buffer or inverter of one data input, tri-state included."""
    cells = {}
    depth, cell, pin = 0, None, None
    cell_depth = pin_depth = 0
    for line in read_lines(path):
        group = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            if group.group(1) == "cell":
                cell, cell_depth = cells.setdefault(group.group(2), {}), depth
            elif cell is not None:
                pin, pin_depth = cell.setdefault(group.group(2), {}), depth
        elif pin is not None and depth == pin_depth + 1:
            attribute = re.match(r'\s*(direction|function|three_state)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute:
                pin[attribute.group(1)] = attribute.group(2)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    if len(cells) < 100:
        fail(f"{path}: only {len(cells)} cells read")

    buffers = set()
    for name, pins in cells.items():
        outputs = [attributes for attributes in pins.values() if attributes.get("direction") == "output"]
        if len(outputs) != 1 or "function" not in outputs[0]:
            continue
        enables = set(re.findall(r"[A-Za-z_]\w*", outputs[0].get("three_state", "")))
        inputs = [pin for pin, attributes in pins.items()
                  if attributes.get("direction") == "input" and pin not in enables]
        function = re.sub(r"[\s()]", "", outputs[0]["function"])
        if len(inputs) == 1 and function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            buffers.add(name)
    return buffers


def banned_cells(lef_path, liberty_path):
    masters = lef_macros(lef_path)
    banned = [PREFIX + name for name in BANNED]
    absent = [name for name in banned if name not in masters]
    if absent:
        fail(f"banned cells not in the kit's LEF: {' '.join(absent)}")

    # Derive the list again from the kit and require the fixed list to hold all of it
    buffers = liberty_buffers(liberty_path)
    derived = {name for name in masters if re.search(r"__x(n)?or3_\d+$", name)}
    derived |= {name for name in masters if "__dlygate" in name}
    derived |= {name for name in masters if name in buffers and name.endswith("_1")}
    derived.discard(PREFIX + ALLOWED_DELAY)
    missed = sorted(derived - set(banned))
    if missed:
        fail(f"cells of the banned kinds that the list misses: {' '.join(missed)}")
    weaker = sorted(name for name in masters if name in buffers and name.endswith("_0"))
    return banned, buffers, weaker


# Output

def write(path, lines):
    path.write_bytes("".join(lines).encode("latin-1"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", type=Path, default=Path("/opt/orfs/flow"))
    parser.add_argument("--pdk-root", type=Path, default=Path("/opt/pdk"))
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    platform = args.flow_home / "platforms/sky130hd"
    tech_lef = platform / "lef/sky130_fd_sc_hd.tlef"
    cell_lef = platform / "lef/sky130_fd_sc_hd_merged.lef"
    layer_rc = platform / "setRC.tcl"
    rules_dir = args.pdk_root / "sky130A/libs.tech/openlane"
    liberty = args.pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    outputs = {}

    # Scale the technology LEF
    print(f"kit_update: capacitance of {', '.join(SCALED_LAYERS)} times {FACTOR}")
    lines, routing, tally = update_tech_lef(read_lines(tech_lef))
    outputs[tech_lef.name] = lines
    print(f"{tech_lef.name}: routing layers {' '.join(name for name, _ in routing)}")
    for name in SCALED_LAYERS:
        for keyword in ("CPERSQDIST", "EDGECAPACITANCE"):
            before, after = tally.examples[(name, keyword)]
            print(f"  {name:5} {keyword:16} 1 value   {before} -> {after}")

    # Scale the extraction rules
    for corner in CORNERS:
        path = rules_dir / f"rules.openrcx.sky130A.{corner}.calibre"
        lines = read_lines(path)
        names = metal_names(lines, routing, path)
        lines, tally = update_rules(lines, names, path)
        outputs[path.name] = lines
        print(f"{path.name}: " + ", ".join(f"Metal {level} = {name}" for level, name in names.items()))
        for level, name in names.items():
            if name not in SCALED_LAYERS:
                continue
            for column in ("coupling", "fringe"):
                count = tally.counts.get((level, column), 0)
                zeros = tally.zeros.get((level, column), 0)
                before, after = tally.examples[(level, column)]
                print(f"  {name:5} Metal {level} {column:8} {count:4} values, {zeros:3} zeros kept"
                      f"   {before} -> {after}")

    # Scale the layer RC
    lines, tally, notes = update_layer_rc(read_lines(layer_rc), layer_rc)
    outputs[layer_rc.name] = lines
    print(f"{layer_rc.name}:")
    for name in SCALED_LAYERS:
        before, after = tally.examples[name]
        print(f"  {name:5} set_layer_rc -capacitance {tally.counts[name]} value   {before} -> {after}")
    for note in notes:
        print(f"  '{note}' takes the layer's updated RC")

    # Write the banned cells
    banned, buffers, weaker = banned_cells(cell_lef, liberty)
    outputs["banned_cells.txt"] = [name + "\n" for name in banned]
    print(f"banned_cells.txt: {len(banned)} masters, every one in {cell_lef.name}; "
          f"{len(buffers)} buffers and inverters in {liberty.name}, all of drive 1 listed"
          f" but {ALLOWED_DELAY}")
    if weaker:
        print(f"  drive 0, not banned: {' '.join(weaker)}")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in outputs.items():
        write(args.out / name, lines)
    print(f"kit_update: wrote {len(outputs)} files to {args.out}")


if __name__ == "__main__":
    main()
