#!/usr/bin/env python3
"""Frozen macros, pins and outline of an ECO layout."""
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

MACRO = "sky130_sram_"
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "BEGINEXT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
PIN_IGNORED = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY"}
EDGES = ["N", "E", "S", "W", "interior"]
SHOWN = 10
SUPPLY_USES = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


def words_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def clauses(words, where):
    """Split a statement's words at each '+', after the leading '- NAME ...' part."""
    if not words or words[0] != "-" or words[-1] != ";":
        raise ParseError(f"{where}: cannot read '{' '.join(words[:8])} ...'")
    groups = [[]]
    for word in words[1:-1]:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    return groups[0], groups[1:]


def points(words, where):
    found = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
        values = []
        for offset, word in enumerate(words[index + 1:index + 3]):
            if word == "*" and found:
                values.append(found[-1][offset])
            elif re.fullmatch(r"-?\d+", word):
                values.append(int(word))
            else:
                raise ParseError(f"{where}: '{word}' is not a coordinate")
        found.append(tuple(values))
        index += 4
    return found


def placement(words, where):
    """PLACED ( x y ) N and the like, as (status, x, y, orientation)."""
    if len(words) != 6:
        raise ParseError(f"{where}: cannot read the placement '{' '.join(words)}'")
    (x, y), = points(words[1:5], where)
    if words[5] not in {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}:
        raise ParseError(f"{where}: '{words[5]}' is no orientation")
    return (words[0], x, y, words[5])


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = 0
        self.macros = {}
        self.pins = {}
        self.supplies = set()
        self.read()

    def read(self):
        if not Path(self.path).is_file():
            raise ParseError(f"{self.path} not found")
        declared = {}
        section, statement, start = None, [], 0
        with open(self.path) as layout:
            for number, line in enumerate(layout, 1):
                if section not in (None, "COMPONENTS", "PINS") and not line.lstrip().startswith("END"):
                    continue
                words = words_of(line)
                if not words or words[0].startswith("#"):
                    continue
                if section:
                    if words[:2] == ["END", section]:
                        if statement:
                            raise ParseError(f"{self.path}:{start}: statement without its ';'")
                        section = None
                    elif section in ("COMPONENTS", "PINS"):
                        if not statement:
                            start = number
                        statement += words
                        if statement[-1] == ";":
                            self.section_statement(section, statement, f"{self.path}:{start}")
                            statement = []
                    continue
                if not statement and words[0] in SECTIONS:
                    section = words[0]
                    if section in declared:
                        raise ParseError(f"{self.path}:{number}: second {section} section")
                    declared[section] = words[1] if len(words) > 1 else ""
                    continue
                if not statement:
                    start = number
                statement += words
                if statement[-1] == ";":
                    self.top_statement(statement, f"{self.path}:{start}")
                    statement = []
                elif statement == ["END", "DESIGN"]:
                    break
            else:
                raise ParseError(f"{self.path} has no END DESIGN")
        if section:
            raise ParseError(f"{self.path} ends inside {section}")

        # check what was read against the declared counts
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die), ("ROW", self.rows)):
            if not value:
                raise ParseError(f"{self.path} has no {name}")
        for name, count in (("COMPONENTS", self.components), ("PINS", len(self.pins))):
            if name not in declared:
                raise ParseError(f"{self.path} has no {name} section")
            if declared[name] != str(count):
                raise ParseError(f"{self.path} declares {declared[name]} {name} and lists {count}")

    def top_statement(self, words, where):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
            self.units = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = tuple(points(words[1:-1], where))
            if len(self.die) < 2:
                raise ParseError(f"{where}: DIEAREA needs two points at least")
        elif words[0] == "ROW":
            self.rows.append(self.row(words, where))

    @staticmethod
    def row(words, where):
        # ROW name site x y orient [DO n BY m] [STEP sx sy] [+ PROPERTY ...] ;
        body = words[:words.index("+")] if "+" in words else words[:-1]
        try:
            site, x, y, orient = body[2], int(body[3]), int(body[4]), body[5]
            count_x = count_y = 1
            step_x = step_y = 0
            rest = body[6:]
            if rest[:1] == ["DO"]:
                count_x, count_y = int(rest[1]), int(rest[3])
                if rest[2] != "BY":
                    raise ValueError
                rest = rest[4:]
            if rest[:1] == ["STEP"]:
                step_x, step_y = int(rest[1]), int(rest[2])
                rest = rest[3:]
            if rest:
                raise ValueError
        except (IndexError, ValueError):
            raise ParseError(f"{where}: cannot read '{' '.join(words)}'") from None
        return (site, x, y, orient, count_x, count_y, step_x, step_y)

    def section_statement(self, section, words, where):
        head, options = clauses(words, where)
        if section == "COMPONENTS":
            self.components += 1
            if len(head) != 2:
                raise ParseError(f"{where}: cannot read the component '{' '.join(head)}'")
            name, master = head
            if master.startswith(MACRO):
                places = [placement(option, where) for option in options if option[0] in PLACEMENTS]
                unplaced = any(option == ["UNPLACED"] for option in options)
                if len(places) + unplaced != 1:
                    raise ParseError(f"{where}: macro {name} has no single placement")
                self.macros[name] = (master,) + (places[0] if places else ("UNPLACED", None, None, None))
        else:
            if len(head) != 1:
                raise ParseError(f"{where}: cannot read the pin '{' '.join(head)}'")
            if head[0] in self.pins:
                raise ParseError(f"{where}: pin {head[0]} appears twice")
            self.pins[head[0]] = self.pin_ports(options, where)
            if any(option[0] == "USE" and option[1:2] and option[1] in SUPPLY_USES for option in options):
                self.supplies.add(head[0])

    @staticmethod
    def pin_ports(options, where):
        """Ports of a pin as (placement, sorted shapes), in a form that compares directly."""
        ports = []
        current = None
        for option in options:
            keyword = option[0]
            if keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT" or current is None:
                current = {"place": None, "shapes": []}
                ports.append(current)
                if keyword == "PORT":
                    continue
            if keyword in ("LAYER", "POLYGON", "VIA"):
                at = option.index("(") if "(" in option else len(option)
                shape = points(option[at:], where)
                if keyword == "LAYER" and len(shape) != 2 or keyword == "VIA" and len(shape) != 1:
                    raise ParseError(f"{where}: cannot read '{' '.join(option)}'")
                current["shapes"].append((keyword, tuple(option[1:at]), tuple(shape)))
            elif keyword in PLACEMENTS:
                if current["place"]:
                    raise ParseError(f"{where}: a port placed twice")
                current["place"] = placement(option, where)
            else:
                raise ParseError(f"{where}: unknown pin option {keyword}")
        return tuple(sorted((port["place"] or ("UNPLACED", 0, 0, "N"), tuple(sorted(port["shapes"])))
                            for port in ports))


# Pin positions

TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def pin_box(ports):
    corners = []
    for (status, x, y, orient), shapes in ports:
        if status == "UNPLACED":
            continue
        for kind, _, shape in shapes:
            if kind == "VIA":
                continue
            for px, py in shape:
                dx, dy = TRANSFORMS[orient](px, py)
                corners.append((x + dx, y + dy))
    if not corners:
        return None
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def pin_table(layout):
    """Rows of (pin, edge, order, layer, x, y) in database units, by edge and position."""
    xs, ys = zip(*layout.die)
    die = (min(xs), min(ys), max(xs), max(ys))
    placed = []
    for name, ports in layout.pins.items():
        box = pin_box(ports)
        if box is None:
            placed.append((name, "unplaced", None, None, ""))
            continue
        touched = [edge for edge, hit in (("N", box[3] == die[3]), ("E", box[2] == die[2]),
                                          ("S", box[1] == die[1]), ("W", box[0] == die[0])) if hit]
        edge = "/".join(touched) if touched else "interior"
        (_, x, y, _), _ = ports[0]
        layers = sorted({shape[1][0] for _, shapes in ports for shape in shapes if shape[1]})
        placed.append((name, edge, x, y, " ".join(layers)))
    rows = []
    for edge in EDGES + sorted({row[1] for row in placed} - set(EDGES)):
        members = [row for row in placed if row[1] == edge]
        along = 3 if edge in ("E", "W") else 2
        members.sort(key=lambda row: (row[along] is None, row[along] or 0, row[5 - along] or 0, row[0]))
        rows += [(name, edge, order, layer, x, y)
                 for order, (name, _, x, y, layer) in enumerate(members, 1)]
    return rows


def microns(value, units):
    return "" if value is None else f"{value / units:.3f}"


def write_pin_order(layout, path):
    with open(path, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/check_macros_frozen.py from {layout.path}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "edge", "order", "layer", "x_um", "y_um"])
        for name, edge, order, layer, x, y in pin_table(layout):
            writer.writerow([name, edge, order, layer, microns(x, layout.units), microns(y, layout.units)])


# Comparison

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def describe_macro(entry, units):
    master, status, x, y, orient = entry
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({microns(x, units)}, {microns(y, units)}) {orient}"


def describe_port(ports, units):
    (status, x, y, orient), shapes = ports[0]
    layers = sorted({shape[1][0] for shape in shapes if shape[1]})
    more = f" and {len(ports) - 1} more ports" if len(ports) > 1 else ""
    return f"{status} ({microns(x, units)}, {microns(y, units)}) {orient} on {' '.join(layers)}{more}"


def describe_order(rows, index, units):
    if index >= len(rows):
        return "none"
    name, _, _, layer, x, y = rows[index]
    return f"{name} on {layer} at ({microns(x, units)}, {microns(y, units)})"


def compare(report, frozen, eco):
    units = frozen.units
    report.check("units", frozen.units == eco.units,
                 f"{frozen.units} per micron" + ("" if frozen.units == eco.units else f", ECO {eco.units}"))
    if frozen.units != eco.units:
        return
    report.check("die area", frozen.die == eco.die,
                 " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in frozen.die)
                 + ("" if frozen.die == eco.die else " against ECO "
                    + " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in eco.die)))

    # rows by site, origin, orientation and repeat, leaving their names aside
    frozen_rows, eco_rows = Counter(frozen.rows), Counter(eco.rows)
    missing, extra = frozen_rows - eco_rows, eco_rows - frozen_rows
    left = min(row[1] for row in frozen.rows)
    bottom = min(row[2] for row in frozen.rows)
    right = max(row[1] + row[4] * row[6] for row in frozen.rows)
    top = max(row[2] for row in frozen.rows)
    detail = (f"{len(frozen.rows)} rows from x {microns(left, units)} to {microns(right, units)} um, "
              f"origins y {microns(bottom, units)} to {microns(top, units)} um")
    if missing or extra:
        detail += (f", {sum(missing.values())} missing and {sum(extra.values())} added in the ECO"
                   f" (first missing {next(iter(missing), None)}, first added {next(iter(extra), None)})")
    report.check("rows", not missing and not extra, detail)

    # macros
    if not frozen.macros:
        report.check("macros", False, f"no {MACRO}* component in {frozen.path}")
    for name, entry in frozen.macros.items():
        if name not in eco.macros:
            report.check(f"macro {name}", False, f"{describe_macro(entry, units)}, missing from the ECO")
        elif eco.macros[name] != entry:
            report.check(f"macro {name}", False, f"{describe_macro(entry, units)}, ECO "
                         f"{describe_macro(eco.macros[name], units)}")
        else:
            report.check(f"macro {name}", True, describe_macro(entry, units))
    extra_macros = [name for name in eco.macros if name not in frozen.macros]
    report.check("no other macro", not extra_macros,
                 f"{len(eco.macros)} macros in the ECO" + "".join(
                     f", {name} {describe_macro(eco.macros[name], units)} added" for name in extra_macros))

    # pins
    differing = []
    for name, ports in frozen.pins.items():
        if name not in eco.pins:
            differing.append(f"{name} missing from the ECO")
        elif eco.pins[name] != ports:
            old, new = describe_port(ports, units), describe_port(eco.pins[name], units)
            differing.append(f"{name} {old}, ECO {new}" if old != new else f"{name} {old}, shapes differ")
    differing += [f"{name} added in the ECO" for name in eco.pins if name not in frozen.pins]
    report.check("pins", not differing, f"{len(frozen.pins)} pins, {len(differing)} differ in placement, "
                 "layer or shape")
    for line in differing[:SHOWN]:
        print(f"  {line}")
    if len(differing) > SHOWN:
        print(f"  and {len(differing) - SHOWN} more")

    # pin order along each edge
    frozen_table, eco_table = pin_table(frozen), pin_table(eco)
    for edge in EDGES + sorted({row[1] for row in frozen_table + eco_table} - set(EDGES)):
        old = [row for row in frozen_table if row[1] == edge]
        new = [row for row in eco_table if row[1] == edge]
        if not old and not new:
            continue
        detail = f"{len(old)} pins"
        if old != new:
            first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            detail += (f", ECO {len(new)}, first difference at order {first + 1}: "
                       f"{describe_order(old, first, units)}, ECO {describe_order(new, first, units)}")
        report.check(f"pin order {edge}", old == new, detail)


def plant_move(source, target, step):
    """Copy a layout with its first macro moved one site to the right."""
    moved = None
    in_components = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and moved is None and len(words) > 2 and words[0] == "-" \
                    and words[2].startswith(MACRO):
                line, count = re.subn(r"(\+ (?:PLACED|FIXED|COVER|FIRM) \( )(-?\d+)( -?\d+ \))",
                                      lambda match: f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}",
                                      line, count=1)
                if count != 1:
                    raise ParseError(f"{source}: the placement of {words[1]} is not on its first line")
                moved = words[1]
            copy.write(line)
    if moved is None:
        raise ParseError(f"{source}: no macro to move")
    return moved


# Derivative pins

def pin_layers(ports):
    return sorted({params[0] for _, shapes in ports for kind, params, _ in shapes if kind != "VIA" and params})


def pin_geometry(ports):
    """Shapes of each port relative to its placement point, with the orientation and without the layer."""
    return sorted((orient, tuple(sorted((kind, params if kind == "VIA" else params[1:], shape)
                                        for kind, params, shape in shapes)))
                  for (_, _, _, orient), shapes in ports)


def strap_geometry(ports):
    """Direction and width of the rectangles of a supply pin, leaving their number and length aside."""
    found = set()
    for (_, _, _, orient), shapes in ports:
        for kind, params, shape in shapes:
            if kind != "LAYER":
                found.add((orient, kind, params[1:] if kind == "POLYGON" else params, shape))
                continue
            (x0, y0), (x1, y1) = shape
            width, height = abs(x1 - x0), abs(y1 - y0)
            found.add((orient, kind, params[1:], "east-west" if width >= height else "north-south",
                       min(width, height)))
    return sorted(found, key=repr)


def describe_geometry(ports, units):
    (_, _, _, orient), shapes = ports[0]
    if not shapes:
        return f"no shape, {orient}"
    kind, params, shape = shapes[0]
    corners = " ".join(f"({microns(x, units)}, {microns(y, units)})" for x, y in shape)
    count = sum(len(port_shapes) for _, port_shapes in ports)
    more = f" and {count - 1} more shapes" if count > 1 else ""
    return f"{kind} {' '.join(params)} {corners} {orient}{more}"


def describe_straps(ports, units):
    straps = Counter()
    for _, shapes in ports:
        for kind, _, shape in shapes:
            if kind == "LAYER":
                (x0, y0), (x1, y1) = shape
                width, height = abs(x1 - x0), abs(y1 - y0)
                straps[("east-west" if width >= height else "north-south", min(width, height),
                        max(width, height))] += 1
    return ", ".join(f"{count} {direction} {microns(width, units)} um wide and {microns(length, units)} um long"
                     for (direction, width, length), count in sorted(straps.items()))


def compare_derivative(report, frozen, derivative):
    units = frozen.units
    report.check("units", frozen.units == derivative.units, f"{frozen.units} per micron"
                 + ("" if frozen.units == derivative.units else f", derivative {derivative.units}"))
    if frozen.units != derivative.units:
        return

    # pin names
    missing = [name for name in frozen.pins if name not in derivative.pins]
    added = [name for name in derivative.pins if name not in frozen.pins]
    for name in missing:
        report.check(f"pin {name}", False, "missing from the derivative")
    for name in added:
        report.check(f"pin {name}", False, "added in the derivative")
    if not missing and not added:
        report.check("pin names", True, f"{len(frozen.pins)} pins in both")
    common = [name for name in frozen.pins if name in derivative.pins]

    # die edge of each pin
    frozen_table, derivative_table = pin_table(frozen), pin_table(derivative)
    frozen_edges = {row[0]: row[1] for row in frozen_table}
    derivative_edges = {row[0]: row[1] for row in derivative_table}
    wrong = [name for name in common if frozen_edges[name] != derivative_edges[name]]
    for name in wrong:
        report.check(f"pin {name} edge", False, f"{frozen_edges[name]}, derivative {derivative_edges[name]}")
    if not wrong:
        counts = Counter(frozen_edges[name] for name in common)
        report.check("pin edges", True, ", ".join(f"{edge} {count}" for edge, count in sorted(
            counts.items(), key=lambda item: (EDGES.index(item[0]) if item[0] in EDGES else len(EDGES), item[0]))))

    # layers
    wrong = [name for name in common if pin_layers(frozen.pins[name]) != pin_layers(derivative.pins[name])]
    for name in wrong:
        report.check(f"pin {name} layer", False, f"{' '.join(pin_layers(frozen.pins[name])) or 'none'}, "
                     f"derivative {' '.join(pin_layers(derivative.pins[name])) or 'none'}")
    if not wrong:
        report.check("pin layers", True, f"{len(common)} pins on their frozen layers")

    # shapes relative to the placement point
    # Supply pins are the met5 straps of the core grid, whose number and length follow the outline, so only
    # their direction and width are compared.
    supplies = [name for name in common if name in frozen.supplies]
    wrong = []
    for name in common:
        old, new = frozen.pins[name], derivative.pins[name]
        if name in supplies:
            if strap_geometry(old) != strap_geometry(new):
                wrong.append(name)
                report.check(f"pin {name} shape", False, f"straps {describe_straps(old, units)}, "
                             f"derivative {describe_straps(new, units)}")
        elif pin_geometry(old) != pin_geometry(new):
            wrong.append(name)
            report.check(f"pin {name} shape", False, f"{describe_geometry(old, units)}, "
                         f"derivative {describe_geometry(new, units)}")
    if not wrong:
        report.check("pin shapes", True, f"{len(common) - len(supplies)} signal pins with the frozen shapes and "
                     f"orientation, {len(supplies)} supply pins with the frozen strap direction and width")
        for name in supplies:
            print(f"  {name} straps {describe_straps(frozen.pins[name], units)}, "
                  f"derivative {describe_straps(derivative.pins[name], units)}")

    # order along each edge
    edges = sorted({row[1] for row in frozen_table + derivative_table} - set(EDGES) - {"unplaced"})
    for edge in EDGES[:-1] + edges:
        old = [row[0] for row in frozen_table if row[1] == edge]
        new = [row[0] for row in derivative_table if row[1] == edge]
        if not old and not new:
            continue
        detail = f"{len(old)} pins"
        if old != new:
            first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            detail += (f", derivative {len(new)}, first difference at order {first + 1}: "
                       f"{old[first] if first < len(old) else 'none'}, derivative "
                       f"{new[first] if first < len(new) else 'none'}")
        report.check(f"pin order {edge}", old == new, detail)


def plant_pin_layer(source, target):
    """Copy a layout with the first signal pin's shape moved one routing layer up."""
    moved = None
    in_pins = special = False
    name = None
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and moved is None:
                if words[:1] == ["-"] and len(words) > 1:
                    name, special = words[1], False
                special = special or "SPECIAL" in words
                if not special:
                    line, count = re.subn(r"(\+ LAYER met)([1-4])\b",
                                          lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", line, count=1)
                    if count:
                        layer = int(re.search(r"\+ LAYER met(\d)", line).group(1))
                        moved = (name, f"met{layer - 1}", f"met{layer}")
            copy.write(line)
    if moved is None:
        raise ParseError(f"{source}: no signal pin on met1 to met4 to move")
    return moved


def derivative_mode(args, frozen):
    # plant a pin on another layer in a copy
    path = args.derivative
    planted = None
    if args.plant_pin_layer:
        source = args.derivative or args.frozen
        planted, old, new = plant_pin_layer(source, args.plant_pin_layer)
        print(f"check_macros_frozen: wrote {args.plant_pin_layer} with pin {planted} moved from {old} to {new}",
              flush=True)
        path = args.plant_pin_layer

    # compare the pins alone
    print(f"check_macros_frozen: reading {path}", flush=True)
    derivative = Layout(path)
    print(f"check_macros_frozen: {len(derivative.macros)} macros, {len(derivative.pins)} pins, "
          f"{len(derivative.rows)} rows, {derivative.components} components; comparing pins only", flush=True)
    report = Report()
    compare_derivative(report, frozen, derivative)
    print(f"check_macros_frozen: {report.passed} passed, {len(report.failed)} failed")
    if planted:
        if report.failed != [f"pin {planted} layer"]:
            print(f"FAIL planted pin layer: the comparison did not fail on the layer of pin {planted} alone")
            sys.exit(1)
        print(f"PASS planted pin layer: the comparison failed on the layer of pin {planted} alone")
        return
    sys.exit(1 if report.failed else 0)


def main():
    parser = argparse.ArgumentParser(description="Compare the macros, pins and outline of an ECO layout "
                                                 "with the frozen one")
    parser.add_argument("--frozen", required=True, help="frozen routed DEF")
    parser.add_argument("--eco", help="ECO routed DEF")
    parser.add_argument("--plant-move", metavar="OUT",
                        help="write a copy of the ECO DEF (or the frozen one) with its first macro moved by "
                             "one site, and require the comparison to fail on that macro alone")
    parser.add_argument("--pin-order", metavar="CSV", help="write the pin order of the frozen DEF")
    parser.add_argument("--derivative", metavar="DEF",
                        help="routed DEF of a derivative with its own outline, whose pins alone are compared: "
                             "names, edges, layers, shapes about their placement points and order along each edge")
    parser.add_argument("--plant-pin-layer", metavar="OUT",
                        help="write a copy of the derivative DEF (or the frozen one) with one signal pin moved a "
                             "routing layer up, and require the pin comparison to fail on that pin alone")
    args = parser.parse_args()
    if not (args.eco or args.plant_move or args.pin_order or args.derivative or args.plant_pin_layer):
        parser.error("give --eco, --plant-move, --pin-order, --derivative or --plant-pin-layer")
    if (args.derivative or args.plant_pin_layer) and (args.eco or args.plant_move):
        parser.error("--derivative and --plant-pin-layer do not go with --eco or --plant-move")

    # read the frozen layout
    print(f"check_macros_frozen: reading {args.frozen}", flush=True)
    frozen = Layout(args.frozen)
    print(f"check_macros_frozen: {len(frozen.macros)} macros, {len(frozen.pins)} pins, "
          f"{len(frozen.rows)} rows, {frozen.components} components", flush=True)
    if args.pin_order:
        write_pin_order(frozen, args.pin_order)
        print(f"check_macros_frozen: wrote the pin order to {args.pin_order}")
    if args.derivative or args.plant_pin_layer:
        derivative_mode(args, frozen)
        return
    if not (args.eco or args.plant_move):
        return

    # plant a moved macro in a copy
    eco_path = args.eco
    moved = None
    if args.plant_move:
        source = args.eco or args.frozen
        step = frozen.rows[0][6]
        if step <= 0:
            raise ParseError(f"{args.frozen}: the first row has no site step to move by")
        moved = plant_move(source, args.plant_move, step)
        print(f"check_macros_frozen: wrote {args.plant_move} with {moved} moved by "
              f"{microns(step, frozen.units)} um in x", flush=True)
        eco_path = args.plant_move

    # compare
    print(f"check_macros_frozen: reading {eco_path}", flush=True)
    eco = Layout(eco_path)
    print(f"check_macros_frozen: {len(eco.macros)} macros, {len(eco.pins)} pins, "
          f"{len(eco.rows)} rows, {eco.components} components", flush=True)
    report = Report()
    compare(report, frozen, eco)
    print(f"check_macros_frozen: {report.passed} passed, {len(report.failed)} failed")
    if moved:
        if report.failed != [f"macro {moved}"]:
            print(f"FAIL planted move: the comparison did not fail on macro {moved} alone")
            sys.exit(1)
        print(f"PASS planted move: the comparison failed on macro {moved} alone")
        return
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
