#!/usr/bin/env python3
"""Equivalence of a layout netlist with the RTL."""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def run(command, cwd, log):
    print("equiv: " + " ".join(str(word) for word in command), flush=True)
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def strip_port(netlist, port, target):
    # Scan outputs are rewired by the layout; the check keeps them as inner wires.
    text = netlist.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module header in {netlist}")
    ports = [word.strip() for word in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: {netlist} has no port {port}")
    kept = ", ".join(word for word in ports if word != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {netlist}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input=value held in the check")
    parser.add_argument("--inserted-output", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Work in the real folder, with the inputs one folder below
    out = Path(os.path.realpath(args.out))
    if out.exists():
        shutil.rmtree(out)
    inputs = out / "in"
    inputs.mkdir(parents=True)
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    # Write the reference
    reference = inputs / "ref.v"
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", out / "findings.txt",
               "--threads", args.threads]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for port in args.inserted_output:
        command += ["--remove-port", port]
    for parameter in args.parameter:
        command += ["-G", parameter]
    command += [os.path.realpath(path) for path in args.rtl]
    if run(command, out, out / "ref.log") != 0:
        sys.exit(f"equiv: the reference failed, see {out / 'ref.log'}")

    # Copy the netlist without the inserted outputs
    netlist = inputs / "net.v"
    shutil.copy(os.path.realpath(args.netlist), netlist)
    for port in args.inserted_output:
        strip_port(netlist, port, netlist)

    # Write the job
    findings = (out / "findings.txt").read_text() if (out / "findings.txt").exists() else ""
    loose = any(re.match(rf"\s*{kind}\b", line) for line in findings.splitlines()
                for kind in ("x", "undriven", "full_case", "parallel_case"))
    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = out / "job.yaml"
    job.write_text("\n".join([
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock_gates: as_enables",
        "control_rule: off",
        f"clock: [{', '.join(args.clock)}]",
        f"constants: {{{holds}}}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "",
    ]))

    # Prove
    status = run(["eqcheck", "--config", "job.yaml"], out, out / "eqcheck.log")
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, f"tool error {status}")
    (out / "verdict.txt").write_text(verdict + "\n")
    print(f"equiv: {verdict} (exit {status}), log {out / 'eqcheck.log'}", flush=True)
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
