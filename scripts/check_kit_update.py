#!/usr/bin/env python3
"""Kit update against the installed kit."""
import argparse
import functools
import re
import shutil
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path
from typing import NamedTuple

FACTOR = Decimal("1.12")
LAYERS = ("met1", "met2", "met3", "met4")
CORNERS = ("min", "nom", "max")
PREFIX = "sky130_fd_sc_hd__"
ALLOWED_DELAY = PREFIX + "dlygate4sd3_1"
BANNED_FILE = "banned_cells.txt"
PRINT_LIMIT = 20


class Problem(NamedTuple):
    file: str
    line: int
    kind: str
    text: str

    def __str__(self):
        where = f"{self.file}:{self.line}" if self.line else self.file
        return f"{where}: {self.text}"


class Kit:
    def __init__(self, flow_home, pdk_root):
        platform = flow_home / "platforms/sky130hd"
        rules = pdk_root / "sky130A/libs.tech/openlane"
        self.tech_lef = platform / "lef/sky130_fd_sc_hd.tlef"
        self.cell_lef = platform / "lef/sky130_fd_sc_hd_merged.lef"
        self.layer_rc = platform / "setRC.tcl"
        self.rules = [rules / f"rules.openrcx.sky130A.{corner}.calibre" for corner in CORNERS]
        self.liberty = pdk_root / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"


def read(path):
    return re.findall(r"[^\n]*\n|[^\n]+\Z", path.read_bytes().decode("latin-1"))


def write(path, lines):
    path.write_bytes("".join(lines).encode("latin-1"))


# Values that must be scaled, by line and word

def tech_lef_targets(lines):
    targets, routing = {}, []
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if re.match(r"LAYER\s+\S+\s*$", line):
            layer, kind, width = words[1], None, None
        elif layer and words == ["END", layer]:
            if kind == "ROUTING":
                routing.append((layer, width))
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            kind = words[1]
        elif layer and re.match(r"\s*WIDTH\s+\S+\s*;", line):
            width = Decimal(words[1])
        elif layer in LAYERS and words[:1] == ["EDGECAPACITANCE"]:
            targets[index] = {1: layer}
        elif layer in LAYERS and words[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            targets[index] = {2: layer}
    return targets, routing


def rules_targets(lines, routing):
    """Coupling and fringe columns of every capacitance table of a met1 to met4 wire.

    Metal N of the rules is routing level N of the tech LEF, where li1 is level 1."""
    targets, problems = {}, []
    names = {level: name for level, (name, _) in enumerate(routing, start=1)}
    widths = {}
    metal = table = None
    rows = 0
    for index, line in enumerate(lines):
        words = line.split()
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if rows:
            rows -= 1
            if len(words) != 4:
                problems.append(Problem("", index + 1, "unparsed", "table row without four values"))
            elif table != "RESOVER" and names.get(metal) in LAYERS:
                targets[index] = {1: names[metal], 2: names[metal]}
        elif header:
            metal, table = int(header.group(1)), header.group(2)
        elif words[:2] == ["DIST", "count"]:
            rows = int(words[2])
        elif words[:2] == ["WIDTH", "Table"]:
            if len(words) > 4:
                widths.setdefault(metal, Decimal(words[4]))
        elif words[:1] == ["LayerCount"]:
            if int(words[1]) != len(routing):
                problems.append(Problem("", index + 1, "numbering",
                                        f"LayerCount {words[1]}, but {len(routing)} routing layers"))
        elif words and words[0] not in ("Extraction", "DIAGMODEL", "DensityRate", "DensityModel", "END"):
            problems.append(Problem("", index + 1, "unparsed", f"unexpected line '{line.strip()}'"))
    for level, (name, width) in enumerate(routing, start=1):
        if widths.get(level) != width:
            problems.append(Problem("", 0, "numbering", f"Metal {level} is not as wide as {name}"))
    return targets, problems


def layer_rc_targets(lines):
    targets = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-capacitance" in words:
            layer = words[words.index("-layer") + 1] if "-layer" in words else None
            if layer in LAYERS:
                targets[index] = {words.index("-capacitance") + 1: layer}
    return targets


# Comparison

def ratio_error(before, after):
    try:
        old, new = Decimal(before), Decimal(after)
    except InvalidOperation:
        return f"'{after}' is not a number"
    if old == 0:
        return None if new == 0 else f"{after} in place of zero"

    # Allow the rounding of the last written digit, never more than the source's own
    written_unit = Decimal(1).scaleb(new.as_tuple().exponent)
    source_unit = Decimal(1).scaleb(old.as_tuple().exponent) * FACTOR
    if abs(new - old * FACTOR) > min(written_unit, source_unit) / 2:
        return f"{after} is {new / old:.6f} times {before}, not {FACTOR}"
    return None


def compare(name, source, written, targets):
    problems, counts = [], {}
    if len(source) != len(written):
        return [Problem(name, 0, "lines", f"{len(written)} lines, the source has {len(source)}")], counts
    for index, (before, after) in enumerate(zip(source, written)):
        places = targets.get(index, {})
        if before == after and not places:
            continue
        old_parts, new_parts = re.split(r"(\S+)", before), re.split(r"(\S+)", after)
        if len(old_parts) != len(new_parts) or old_parts[0::2] != new_parts[0::2]:
            problems.append(Problem(name, index + 1, "changed", "line changed outside the scaled values"))
            continue
        old_words, new_words = old_parts[1::2], new_parts[1::2]
        for position, (old, new) in enumerate(zip(old_words, new_words)):
            if position not in places:
                if old != new:
                    problems.append(Problem(name, index + 1, "changed",
                                            f"'{old}' changed to '{new}', which must stay as it is"))
                continue
            if old == new and Decimal(old) != 0:
                problems.append(Problem(name, index + 1, "unscaled", f"{places[position]} value {old} not scaled"))
                continue
            error = ratio_error(old, new)
            if error:
                problems.append(Problem(name, index + 1, "ratio", f"{places[position]}: {error}"))
            elif old != new:
                counts[places[position]] = counts.get(places[position], 0) + 1
    return problems, counts


# Banned cells

@functools.cache
def kit_cells(cell_lef, liberty):
    masters = {line.split()[1] for line in read(cell_lef) if line.startswith("MACRO ")}
    text = liberty.read_bytes().decode("latin-1")
    buffers = set()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split('"')[1] if chunk.lstrip().startswith('"') else chunk.split(")")[0].strip()
        pins = {}
        for pin_chunk in re.split(r"\n\s*pin\s*\(", chunk)[1:]:
            pin = pin_chunk.split(")")[0].strip().strip('"')
            attributes = {}
            for key, value in re.findall(r"\n\s*(direction|function|three_state)\s*:\s*\"?([^\";\n]*)", pin_chunk):
                attributes.setdefault(key, value)
            pins[pin] = attributes
        outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
        if len(outputs) != 1:
            continue
        output = pins[outputs[0]]
        enables = set(re.findall(r"\w+", output.get("three_state", "")))
        data = [pin for pin, attributes in pins.items()
                if attributes.get("direction") == "input" and pin not in enables]
        function = re.sub(r"[()\s]", "", output.get("function", ""))
        if len(data) == 1 and function in (data[0], "!" + data[0], data[0] + "'"):
            buffers.add(name)
    if len(buffers) < 10:
        raise SystemExit(f"check_kit_update: only {len(buffers)} buffers read from {liberty}")
    return masters, buffers


def check_banned(path, kit):
    name = path.name
    masters, buffers = kit_cells(kit.cell_lef, kit.liberty)
    listed = [line.rstrip("\n") for line in read(path)]
    problems = []
    for number, cell in enumerate(listed, start=1):
        if cell not in masters:
            problems.append(Problem(name, number, "unknown", f"'{cell}' is not a master of the kit"))
    if len(set(listed)) != len(listed):
        problems.append(Problem(name, 0, "duplicate", "a master is listed twice"))

    # Compare both ways with the kinds that the specification bans (section Kit update)
    # dlygate4sd3_1 is also a drive-1 buffer by its function, and the named exception wins.
    expected = {}
    for cell in masters - {ALLOWED_DELAY}:
        if re.search(r"__(xor3|xnor3)_\d+$", cell):
            expected[cell] = "an xor3 or xnor3 cell"
        elif "__dlygate" in cell:
            expected[cell] = "a dlygate delay cell other than dlygate4sd3"
        elif cell in buffers and cell.endswith("_1"):
            expected[cell] = "a drive-1 buffer or inverter"
    for cell in sorted(set(expected) - set(listed)):
        problems.append(Problem(name, 0, "banned", f"misses {cell}, {expected[cell]}"))
    for cell in sorted((set(listed) & masters) - set(expected)):
        reason = "the delay cell that stays allowed" if cell == ALLOWED_DELAY else "which is of no banned kind"
        problems.append(Problem(name, 0, "extra", f"bans {cell}, {reason}"))
    return problems, len(listed)


# Whole kit

def check(folder, kit, quiet=False):
    problems = []

    def report(name, found, summary):
        problems.extend(found)
        if quiet:
            return
        print(f"  {name}: {summary}: {'FAIL' if found else 'pass'}")
        for problem in found[:PRINT_LIMIT]:
            print(f"    {problem}")
        if len(found) > PRINT_LIMIT:
            print(f"    ... {len(found) - PRINT_LIMIT} more")

    source_lef = read(kit.tech_lef)
    lef_targets, routing = tech_lef_targets(source_lef)
    jobs = [(kit.tech_lef, lef_targets, [])]
    for rules in kit.rules:
        targets, found = rules_targets(read(rules), routing)
        jobs.append((rules, targets, [problem._replace(file=rules.name) for problem in found]))
    jobs.append((kit.layer_rc, layer_rc_targets(read(kit.layer_rc)), []))

    for source, targets, found in jobs:
        written = folder / source.name
        if not written.is_file():
            report(source.name, [Problem(source.name, 0, "missing", "not written")], "missing")
            continue
        compared, counts = compare(source.name, read(source), read(written), targets)
        found = found + compared
        expected = {layer for places in targets.values() for layer in places.values()}
        for layer in LAYERS:
            if layer not in expected:
                found.append(Problem(source.name, 0, "layer", f"no {layer} capacitance in the source"))
        tally = ", ".join(f"{layer} {counts.get(layer, 0)}" for layer in LAYERS)
        report(source.name, found, f"{sum(counts.values())} values times {FACTOR} ({tally})")

    banned = folder / BANNED_FILE
    if banned.is_file():
        found, count = check_banned(banned, kit)
        report(BANNED_FILE, found, f"{count} masters, exactly the kit's xor3, xnor3, dlygate but "
                                   "dlygate4sd3 and drive-1 buffer and inverter cells")
    else:
        report(BANNED_FILE, [Problem(BANNED_FILE, 0, "missing", "not written")], "missing")
    return problems


# Planted faults

def plant_ratio(folder, kit):
    rules = kit.rules[CORNERS.index("nom")]
    lines = read(rules)
    targets, _ = rules_targets(lines, tech_lef_targets(read(kit.tech_lef))[1])
    index = min(index for index, places in targets.items() if 1 in places and places[1] == "met3"
                and Decimal(lines[index].split()[1]) != 0)
    written = read(folder / rules.name)
    words = written[index].split()
    words[1] = format(Decimal(lines[index].split()[1]) * Decimal("1.13"), "f")
    written[index] = " ".join(words) + "\n"
    write(folder / rules.name, written)
    return rules.name, index + 1, "ratio", "one met3 coupling value times 1.13"


def plant_changed(folder, kit):
    lines = read(folder / kit.tech_lef.name)
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if re.match(r"LAYER\s+\S+\s*$", line):
            layer = words[1]
        elif layer == "met5" and words[:1] == ["EDGECAPACITANCE"]:
            lines[index] = line.replace(words[1], format(Decimal(words[1]) * FACTOR, "f"))
            write(folder / kit.tech_lef.name, lines)
            return kit.tech_lef.name, index + 1, "changed", "met5 EDGECAPACITANCE times 1.12"
    raise SystemExit("check_kit_update: no met5 EDGECAPACITANCE to plant a fault on")


def plant_unscaled(folder, kit):
    source = read(kit.layer_rc)
    lines = read(folder / kit.layer_rc.name)
    index = next(index for index, line in enumerate(source) if re.match(r"set_layer_rc -layer met2 ", line))
    lines[index] = source[index]
    write(folder / kit.layer_rc.name, lines)
    return kit.layer_rc.name, index + 1, "unscaled", "met2 set_layer_rc capacitance left as in the source"


def plant_missing(folder, kit):
    name = kit.rules[CORNERS.index("max")].name
    (folder / name).unlink()
    return name, 0, "missing", "max extraction rules removed"


def plant_banned(folder, kit):
    cell = PREFIX + "ebufn_1"
    lines = [line for line in read(folder / BANNED_FILE) if line.strip() != cell]
    write(folder / BANNED_FILE, lines)
    return BANNED_FILE, 0, "banned", f"{cell} taken off the banned list"


def plant_extra(folder, kit):
    lines = read(folder / BANNED_FILE) + [ALLOWED_DELAY + "\n"]
    write(folder / BANNED_FILE, lines)
    return BANNED_FILE, 0, "extra", f"{ALLOWED_DELAY} added to the banned list"


PLANTS = {"ratio": plant_ratio, "changed": plant_changed, "unscaled": plant_unscaled,
          "missing": plant_missing, "banned": plant_banned, "extra": plant_extra}


def run_plants(kit_folder, scratch, kit):
    caught = 0
    for name, plant in PLANTS.items():
        folder = scratch / name
        folder.mkdir(parents=True, exist_ok=True)
        for path in [kit.tech_lef, *kit.rules, kit.layer_rc, Path(BANNED_FILE)]:
            source = kit_folder / path.name
            if not source.is_file():
                raise SystemExit(f"check_kit_update: {source} missing, run the kit update first")
            shutil.copyfile(source, folder / path.name)
        file, line, kind, description = plant(folder, kit)
        problems = check(folder, kit, quiet=True)
        where = f"{file}:{line}" if line else file
        if len(problems) == 1 and problems[0][:3] == (file, line, kind):
            caught += 1
            print(f"  {name}: planted {description} ({where}); check failed with: {problems[0]}")
        else:
            print(f"  {name}: planted {description} ({where}); NOT caught for that reason")
            for problem in problems[:PRINT_LIMIT]:
                print(f"    {problem}")
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", type=Path, default=Path("/opt/orfs/flow"))
    parser.add_argument("--pdk-root", type=Path, default=Path("/opt/pdk"))
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    parser.add_argument("--plant", type=Path, metavar="SCRATCH",
                        help="plant each fault in a copy under SCRATCH and require the check to catch it")
    args = parser.parse_args()
    kit = Kit(args.flow_home, args.pdk_root)

    # Check the planted copies
    if args.plant:
        print(f"check_kit_update: planted faults in copies of {args.kit} under {args.plant}")
        caught = run_plants(args.kit, args.plant, kit)
        if caught != len(PLANTS):
            sys.exit(f"check_kit_update: FAIL, {len(PLANTS) - caught} of {len(PLANTS)} planted faults not caught")
        print(f"check_kit_update: pass, the check failed on each of the {len(PLANTS)} planted faults")
        return

    # Check the written kit
    print(f"check_kit_update: {args.kit} against the installed kit; each file must equal its source"
          f" but for the met1 to met4 capacitance values, each {FACTOR} times its source")
    problems = check(args.kit, kit)
    if problems:
        sys.exit(f"check_kit_update: FAIL, {len(problems)} problems")
    print("check_kit_update: pass")


if __name__ == "__main__":
    main()
