#!/usr/bin/env python3
"""Scan enable arrivals and steady window of a routed layout."""
import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

# Scan flops and clock gates, each with its scan enable on pin SCE
FLOP_MASTERS = ["sky130_fd_sc_hd__sdf*", "sky130_fd_sc_hd__sedf*"]
GATE_MASTERS = ["sky130_fd_sc_hd__sdlclkp*"]
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
CORNERS = [SLOW, FAST]
CHECKS = ["setup", "hold"]
# Rounding of the timer's figures, which are written to 1 fs
TOLERANCE_NS = 1e-5
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", re.M)
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) ", re.M)
DERATE = re.compile(r"^set_timing_derate ((?:-\w+ )*)(\S+)(?: \[get_lib_cells \{(.*)\}\])?$", re.M)
# Files whose changes since the commit are named in the report
SOURCES = ["scripts/scan_enable.py", "flow/scripts/scan_enable.tcl", "constraints/scan_enable.sdc",
           "flow/scan_enable.mk"]


class MeasureError(Exception):
    pass


def log(text):
    print(f"scan_enable: {text}", flush=True)


def kind_of(master):
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in GATE_MASTERS):
        return "gate"
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in FLOP_MASTERS):
        return "flop"
    return None


def need(path):
    if not Path(path).is_file():
        raise MeasureError(f"{path} not found")
    return Path(path)


def netlist_masters(path):
    """Scan flops and clock gates of the netlist, by master."""
    counts = Counter()
    for master, _name in INSTANCE.findall(need(path).read_text()):
        if kind_of(master):
            counts[master] += 1
    if not counts:
        raise MeasureError(f"{path} holds no scan flop or clock gate")
    return counts


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise MeasureError(f"{where}: '{word}' is not a number") from None


def read_facts(path, corner):
    """The pins, paths and parasitic gaps that one corner's session wrote."""
    facts = {"pins": {}, "unannotated": [], "setup": {}, "hold": {}}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise MeasureError(f"{path}: first line is not 'corner {corner}'")
    if lines[-1] != "end":
        raise MeasureError(f"{path}: no end line, the session stopped early")
    for number_, line in enumerate(lines[1:-1], 2):
        where = f"{path}:{number_}"
        words = line.split()
        if words[:1] == ["pin"] and len(words) == 3:
            if kind_of(words[2]) is None:
                raise MeasureError(f"{where}: {words[2]} is no scan flop or clock gate")
            facts["pins"][words[1]] = words[2]
        elif words[:1] == ["unannotated"] and len(words) == 4:
            facts["unannotated"].append(words[1:])
        elif words[:1] in (["setup"], ["hold"]) and len(words) == 12 and words[4] in ("^", "v"):
            check, pin, clock, clock_pin, edge = words[:5]
            start, arrival, clock_edge, latency, margin, required, slack = (
                number(word, where) for word in words[5:])
            if pin in facts[check]:
                raise MeasureError(f"{where}: a second {check} path to {pin}")
            facts[check][pin] = {
                "clock": clock, "clock_pin": clock_pin, "edge": "rising" if edge == "^" else "falling",
                "arrival": arrival - start, "data_arrival": arrival, "clock_edge": clock_edge,
                "latency": latency, "margin": margin, "required": required, "slack": slack}
        else:
            raise MeasureError(f"{where}: cannot read '{line}'")
    return facts


def read_written_sdc(path):
    """Clock periods, uncertainty by check and clock, and the derates, as the session held them."""
    text = need(path).read_text()
    periods = {clock: float(value) for clock, value in PERIOD.findall(text)}
    uncertainty = {}
    for check, value, clock in UNCERTAINTY.findall(text):
        uncertainty[(check, clock)] = float(value)
    derates = {}
    for options, value, cells in DERATE.findall(text):
        words = options.split()
        scope = "cell delays of " + ", ".join(cell.split("/")[-1] for cell in cells.split()) if cells else "every cell and net"
        if "-cell_delay" in words and not cells:
            scope = "every cell"
        side = "early" if "-early" in words else "late"
        derates.setdefault(scope, []).append(f"{float(value):.2f} {side}")
    return periods, uncertainty, [f"{' and '.join(values)} on {scope}" for scope, values in derates.items()]


def judge(facts, corner, expected, periods, uncertainty):
    """Check one corner's facts and add each path's uncertainty and window side."""
    found = Counter(facts["pins"].values())
    if found != expected:
        differ = sorted(master for master in set(found) | set(expected) if found[master] != expected[master])
        detail = ", ".join(f"{master} {found[master]} in the layout, {expected[master]} in the netlist"
                           for master in differ)
        raise MeasureError(f"{corner}: scan enable pins differ from the netlist: {detail}")
    for check, pin, bare in facts["unannotated"]:
        raise MeasureError(f"{corner}: {bare} on the {check} path to {pin} has no parasitics")
    for check in CHECKS:
        paths = facts[check]
        if not paths:
            raise MeasureError(f"{corner}: scan_en reaches no scan enable pin in {check}")
        missing = sorted(set(facts["pins"]) - set(paths))
        if missing:
            shown = ", ".join(missing[:5])
            raise MeasureError(f"{corner}: {len(missing)} of {len(facts['pins'])} scan enable pins have no {check} "
                               f"path from scan_en ({shown})")
        extra = sorted(set(paths) - set(facts["pins"]))
        if extra:
            raise MeasureError(f"{corner}: {check} paths end at pins that are not scan enables ({', '.join(extra[:5])})")
        for pin, path in paths.items():
            key = (check, path["clock"])
            if key not in uncertainty or path["clock"] not in periods:
                raise MeasureError(f"{corner}: the constraints give no period or {check} uncertainty on {path['clock']}")
            # The timer gives the capture edge within its period, and setup is checked one cycle on.
            if check == "setup":
                capture = path["clock_edge"] + periods[path["clock"]]
                derived = capture + path["latency"] - path["margin"] - path["required"]
                slack = path["required"] - path["data_arrival"]
                path["window"] = path["arrival"] + path["margin"] + derived - path["latency"]
            else:
                derived = path["required"] - path["clock_edge"] - path["latency"] - path["margin"]
                slack = path["data_arrival"] - path["required"]
                path["window"] = path["latency"] + path["margin"] + derived - path["arrival"]
            if abs(derived - uncertainty[key]) > TOLERANCE_NS:
                raise MeasureError(f"{corner}: {check} to {pin} holds {derived:.6f} ns of uncertainty and "
                                   f"reconvergence credit, not the {uncertainty[key]:.6f} ns of the constraints")
            if abs(slack - path["slack"]) > TOLERANCE_NS:
                raise MeasureError(f"{corner}: {check} slack to {pin} is {path['slack']:.6f} ns, not "
                                   f"{slack:.6f} ns from its times")
            path["uncertainty"] = derived


def run_corner(args, corner, reports):
    facts = reports / f"scan_enable.{corner}.tsv"
    session_log = reports / f"scan_enable.{corner}.log"
    libraries = [need(Path(args.cell_libs) / f"sky130_fd_sc_hd__{corner}.lib")]
    libraries += [need(path) for path in args.macro_lib]
    spef = need(Path(args.parasitics) / f"{corner}.spef")
    for stale in (facts, facts.with_suffix(".sdc")):
        stale.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_ENABLE_CORNER=corner, SCAN_ENABLE_OUT=str(facts),
                       SCAN_ENABLE_LEFS=" ".join(args.lef), SCAN_ENABLE_DEF=args.def_file,
                       SCAN_ENABLE_LIBS=" ".join(str(path) for path in libraries), SCAN_ENABLE_SPEF=str(spef),
                       SCAN_ENABLE_SDC=args.sdc, SCAN_ENABLE_CELLS=" ".join(FLOP_MASTERS + GATE_MASTERS))
    command = [args.timer, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", args.script]
    log(f"{corner}: timing {args.def_file} with {spef}")
    began = time.monotonic()
    with open(session_log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - began
    text = session_log.read_text()
    for line in text.splitlines():
        if line.startswith("scan_enable: "):
            log(f"{corner}: {line[len('scan_enable: '):]}")
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        tail = "\n".join(text.splitlines()[-10:])
        raise MeasureError(f"{corner}: the timing session failed (exit {status}), see {session_log}\n{tail}")
    log(f"{corner}: session took {seconds:.0f} s")
    return facts, seconds


def worst(paths, key, largest=True):
    pick = max if largest else min
    return pick(paths.items(), key=lambda item: item[1][key])


def git_commit():
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True).stdout.strip()
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    changed = git("status", "--porcelain", "--", *SOURCES)
    return commit, changed


def write_reports(args, figures, reports, seconds, derates, commit, changed):
    slow, fast = figures[SLOW]["setup"], figures[FAST]["hold"]
    pins = figures[SLOW]["pins"]
    flops = sum(1 for master in pins.values() if kind_of(master) == "flop")
    gates = len(pins) - flops
    latest_pin, latest = worst(slow, "arrival")
    earliest_pin, earliest = worst(fast, "arrival", largest=False)
    before_pin, before = worst(slow, "window")
    after_pin, after = worst(fast, "window")
    other_pin, other = worst(figures[SLOW]["hold"], "window")

    def endpoint(pin):
        return f"{pin} ({'clock gate TE' if kind_of(pins[pin]) == 'gate' else 'scan flop SE'}, {pins[pin]})"

    period = figures[SLOW]["period"]
    lines = [
        f"Scan enable timing of {args.layout}",
        f"layout {args.def_file}, netlist {args.netlist}, parasitics {args.parasitics}",
        f"commit {commit}" + (f", with local changes to: {' '.join(changed.split())}" if changed else ""),
        f"endpoints {len(pins)}: {flops} scan flop SE pins and {gates} clock gate TE pins, as in the netlist",
        "derates included: " + "; ".join(derates),
        f"uncertainty included in the window: setup {latest['uncertainty']:.3f} ns, hold {after['uncertainty']:.3f} ns",
        "times from the clock edge at the ports, clocks propagated, ports driven by sky130_fd_sc_hd__buf_4",
        "",
        f"{SLOW} (max RC), late scan_en against the early clock",
        f"  latest arrival {latest['arrival']:.3f} ns, {latest['edge']} at {endpoint(latest_pin)}",
        f"    clock {latest['clock']} arrives {latest['latency']:.3f} ns at {latest['clock_pin']}, "
        f"setup {latest['margin']:.3f} ns",
        f"  settle before the edge {before['window']:.3f} ns, set by {endpoint(before_pin)}",
        f"    arrival {before['arrival']:.3f} ns + setup {before['margin']:.3f} ns + uncertainty "
        f"{before['uncertainty']:.3f} ns - clock {before['latency']:.3f} ns",
        "",
        f"{FAST} (min RC), early scan_en against the late clock",
        f"  earliest arrival {earliest['arrival']:.3f} ns, {earliest['edge']} at {endpoint(earliest_pin)}",
        f"    clock {earliest['clock']} arrives {earliest['latency']:.3f} ns at {earliest['clock_pin']}, "
        f"hold {earliest['margin']:.3f} ns",
        f"  steady after the edge {after['window']:.3f} ns, set by {endpoint(after_pin)}",
        f"    clock {after['latency']:.3f} ns + hold {after['margin']:.3f} ns + uncertainty "
        f"{after['uncertainty']:.3f} ns - arrival {after['arrival']:.3f} ns",
        "",
        f"window at {1e3 / period:.0f} MHz: steady from {before['window']:.3f} ns before to {after['window']:.3f} ns after each "
        f"core_clk/reg_clk edge, free for {period - before['window'] - after['window']:.3f} ns of the "
        f"{period:.0f} ns cycle",
        f"hold side at {SLOW} for comparison: {other['window']:.3f} ns after the edge, set by {endpoint(other_pin)}",
        f"session time: {SLOW} {seconds[SLOW]:.0f} s, {FAST} {seconds[FAST]:.0f} s",
    ]
    text = "\n".join(lines) + "\n"
    (reports / "scan_enable.txt").write_text(text)

    with open(reports / "scan_enable.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["endpoint", "kind", "master", "clock", f"arrival_{SLOW}_ns", f"clock_{SLOW}_ns",
                        "setup_ns", "setup_uncertainty_ns", "before_edge_ns", f"arrival_{FAST}_ns",
                        f"clock_{FAST}_ns", "hold_ns", "hold_uncertainty_ns", "after_edge_ns",
                        f"after_edge_{SLOW}_ns"])
        for pin in sorted(pins):
            late, early = slow[pin], fast[pin]
            table.writerow([pin, kind_of(pins[pin]), pins[pin], late["clock"]] +
                           [f"{late[key]:.4f}" for key in ("arrival", "latency", "margin", "uncertainty", "window")] +
                           [f"{early[key]:.4f}" for key in ("arrival", "latency", "margin", "uncertainty", "window")] +
                           [f"{figures[SLOW]['hold'][pin]['window']:.4f}"])
    return text


def measure(args):
    reports = Path(args.out)
    reports.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.def_file, args.sdc, args.script, *args.lef]:
        need(path)
    expected = netlist_masters(args.netlist)
    flops = sum(count for master, count in expected.items() if kind_of(master) == "flop")
    log(f"{args.layout}: the netlist holds {flops} scan flops and {sum(expected.values()) - flops} clock gates")

    figures, seconds, derates = {}, {}, None
    for corner in CORNERS:
        facts_path, seconds[corner] = run_corner(args, corner, reports)
        facts = read_facts(facts_path, corner)
        periods, uncertainty, corner_derates = read_written_sdc(facts_path.with_suffix(".sdc"))
        if not corner_derates:
            raise MeasureError(f"{corner}: the constraints set no derate")
        derates = derates or corner_derates
        judge(facts, corner, expected, periods, uncertainty)
        if len(set(periods.values())) != 1:
            raise MeasureError(f"{corner}: the clocks have different periods {periods}")
        facts["period"] = next(iter(periods.values()))
        log(f"{corner}: {len(facts['setup'])} setup and {len(facts['hold'])} hold paths checked")
        figures[corner] = facts
    if set(figures[SLOW]["pins"]) != set(figures[FAST]["pins"]):
        raise MeasureError("the two corners found different scan enable pins")

    commit, changed = git_commit()
    text = write_reports(args, figures, reports, seconds, derates, commit, changed)
    print(text, end="", flush=True)
    log(f"{args.layout}: wrote {reports / 'scan_enable.txt'} and {reports / 'scan_enable.csv'}")


def plant(args):
    """Copy a SPEF without the net of one port."""
    source = need(args.spef)
    lines = source.read_text().splitlines(keepends=True)
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == args.port and words[0][1:].isdigit():
            index = words[0]
            break
        if line.startswith("*D_NET"):
            break
    net = index or args.port
    kept, skipping, dropped = [], False, 0
    for line in lines:
        if line.startswith(f"*D_NET {net} "):
            skipping, dropped = True, dropped + 1
        if not skipping:
            kept.append(line)
        elif line.startswith("*END"):
            skipping = False
    if dropped != 1:
        raise MeasureError(f"{source}: found {dropped} nets named {args.port}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(kept))
    log(f"wrote {out}, {source} without the net of {args.port} ({net})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="time scan_en at the slow and the fast corner")
    run.add_argument("--layout", required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--lef", action="append", required=True)
    run.add_argument("--cell-libs", required=True, help="folder of the cell Liberty files by corner")
    run.add_argument("--macro-lib", action="append", default=[])
    run.add_argument("--parasitics", required=True, help="folder of CORNER.spef")
    run.add_argument("--sdc", required=True)
    run.add_argument("--script", required=True)
    run.add_argument("--timer", default="openroad")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--out", required=True)
    planted = commands.add_parser("plant", help="copy a SPEF without one port's net")
    planted.add_argument("--spef", required=True)
    planted.add_argument("--port", default="scan_en")
    planted.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        measure(args) if args.command == "measure" else plant(args)
    except MeasureError as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
