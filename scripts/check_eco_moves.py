#!/usr/bin/env python3
"""Cell moves of the ECO layout."""
import argparse
import re
import sys
from pathlib import Path

FILLER = re.compile(r"__(fill|decap)_\d+$")
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
SHOWN = 10


class ParseError(Exception):
    pass


def read_bound(settings):
    if not settings.is_file():
        raise ParseError(f"{settings} not found")
    found = re.findall(r"^set eco_move_bound\s+(\d+(?:\.\d+)?)\s*$", settings.read_text(), re.M)
    if len(found) != 1:
        raise ParseError(f"{settings} sets eco_move_bound {len(found)} times, expected once")
    return float(found[0])


def components(path):
    """Master and origin of every component, by name, and the distance units."""
    if not path.is_file():
        raise ParseError(f"{path} not found")
    units, declared, places = None, None, {}
    inside, statement, start = False, [], 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside, declared = True, int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise ParseError(f"{path}:{start}: component without its ';'")
                break
            if not statement:
                start = number
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise ParseError(f"{path}:{start}: cannot read '{' '.join(statement[:6])}'")
            name, master = statement[1], statement[2]
            origin = None
            for index, word in enumerate(statement):
                if word in PLACEMENTS and statement[index - 1] == "+":
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise ParseError(f"{path}:{start}: cannot read the placement of {name}")
                    origin = (int(statement[index + 2]), int(statement[index + 3]))
            if name in places:
                raise ParseError(f"{path}:{start}: {name} appears twice")
            places[name] = (master, origin)
            statement = []
        else:
            raise ParseError(f"{path} has no END COMPONENTS")
    if units is None:
        raise ParseError(f"{path} has no UNITS DISTANCE MICRONS")
    if declared != len(places):
        raise ParseError(f"{path} declares {declared} components and lists {len(places)}")
    return units, places


def microns(value, units):
    return f"{value / units:.3f}"


def describe(move, units):
    distance, name, master, frozen, eco = move
    return (f"{name} ({master}) from ({microns(frozen[0], units)}, {microns(frozen[1], units)}) to "
            f"({microns(eco[0], units)}, {microns(eco[1], units)}), {microns(distance, units)} um")


def main():
    parser = argparse.ArgumentParser(description="Compare every cell's place in the ECO layout with the frozen one")
    parser.add_argument("--frozen", type=Path, required=True, help="frozen routed DEF")
    parser.add_argument("--eco", type=Path, required=True, help="ECO routed DEF")
    parser.add_argument("--settings", type=Path, default=Path("flow/spx/eco.tcl"),
                        help="ECO settings that set eco_move_bound in um")
    args = parser.parse_args()
    bound = read_bound(args.settings)

    # Read both layouts
    print(f"check_eco_moves: reading {args.frozen}", flush=True)
    units, frozen = components(args.frozen)
    print(f"check_eco_moves: reading {args.eco}", flush=True)
    eco_units, eco = components(args.eco)
    if eco_units != units:
        raise ParseError(f"{args.eco} has {eco_units} units per micron, the frozen layout {units}")

    # Compare the cells that both layouts hold, fillers and decaps aside
    moves, compared = [], 0
    for name, (master, origin) in frozen.items():
        if name not in eco or FILLER.search(master):
            continue
        eco_master, eco_origin = eco[name]
        if origin is None or eco_origin is None:
            raise ParseError(f"{name} is unplaced in {'the frozen' if origin is None else 'the ECO'} layout")
        compared += 1
        distance = abs(eco_origin[0] - origin[0]) + abs(eco_origin[1] - origin[1])
        if distance:
            moves.append((distance, name, eco_master, origin, eco_origin))
    kept = sum(1 for master, _ in frozen.values() if not FILLER.search(master))
    if compared < 0.9 * kept:
        raise ParseError(f"only {compared} of the {kept} frozen cells are in {args.eco}")
    moves.sort(key=lambda move: (-move[0], move[1]))
    over = [move for move in moves if move[0] > bound * units]
    print(f"check_eco_moves: {compared} cells in both layouts, {len(moves)} moved, bound {bound:.3f} um")
    for move in moves[:SHOWN]:
        print(f"  {describe(move, units)}")
    if len(moves) > SHOWN:
        print(f"  and {len(moves) - SHOWN} more")

    # Judge
    if moves:
        print(f"check_eco_moves: largest move {describe(moves[0], units)}")
    else:
        print("check_eco_moves: no cell moved")
    if over:
        for move in over[:SHOWN]:
            print(f"FAIL move above the bound: {describe(move, units)}")
        sys.exit(f"check_eco_moves: FAIL, {len(over)} of {compared} cells moved more than {bound:.3f} um")
    print("check_eco_moves: pass")


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        print(f"check_eco_moves: FAIL, {error}")
        sys.exit(1)
