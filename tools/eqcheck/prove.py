#!/usr/bin/env python3
"""Prove a gate-level netlist equal to its RTL with gatesyn ref and eqcheck."""

import argparse
import os
import re
import shutil
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# findings of the reference that leave values open
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def strip_ports(text, ports):
    """Turn output ports into plain wires and drop instances that connect nothing."""
    for port in ports:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            raise SystemExit(f"equivalence: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"\boutput\s+(\[\d+:\d+\]\s+)?{port}\s*;", rf"wire \g<1>{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"equivalence: no output declaration of {port} in the netlist")
    return re.sub(r"^\s*\S+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)


def link_tree(source, target):
    os.makedirs(target)
    for name in os.listdir(source):
        path = os.path.join(source, name)
        if os.path.isdir(path):
            link_tree(path, os.path.join(target, name))
            continue
        try:
            os.link(path, os.path.join(target, name))
        except OSError:
            shutil.copy2(path, os.path.join(target, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder of the check, emptied first")
    parser.add_argument("--netlist", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="prove against the RTL, as the reference")
    source.add_argument("--golden", help="prove against an earlier netlist, register by register")
    parser.add_argument("--boxes", help="black boxes of the reference, for --golden")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, macros last")
    parser.add_argument("--stages", help="stages and hints of the synthesis run, for --rtl")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=900, help="budget of the proof, seconds")
    args = parser.parse_args()

    started = time.time()
    # eqcheck refuses paths through symbolic links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    if args.golden:
        # an earlier layout keeps every register, so this proof pairs them one to one
        if not args.boxes:
            raise SystemExit("equivalence: --golden needs --boxes")
        shutil.copy2(args.boxes, os.path.join(inputs, "reference.v.boxes"))
        with open(args.golden) as source:
            golden = strip_ports(source.read(), args.remove_port)
        with open(os.path.join(inputs, "golden.v"), "w") as out:
            out.write(golden)
        with open(args.netlist) as source:
            netlist = strip_ports(source.read(), args.remove_port)
        with open(os.path.join(inputs, "netlist.v"), "w") as out:
            out.write(netlist)
        template_name = "job_netlists.yaml.in"
        golden_x = "not read"
        needed = ""
    else:
        if not args.stages or not os.path.isfile(os.path.join(args.stages, "hints.lec")):
            raise SystemExit(f"equivalence: no hints.lec in {args.stages}")
        link_tree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

        reference = os.path.join(inputs, "reference.v")
        findings = os.path.join(work, "reference.findings")
        command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings]
        for lib in args.lib:
            command += ["--lib", lib]
        for box in args.blackbox:
            command += ["--blackbox", box]
        for port in args.remove_port:
            command += ["--remove-port", port]
        for parameter in args.parameter:
            command += ["-G", parameter]
        command += args.rtl
        with open(os.path.join(work, "reference.log"), "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                raise SystemExit(f"equivalence: the reference was not written; see {work}/reference.log")

        with open(args.netlist) as source:
            netlist = strip_ports(source.read(), args.remove_port)
        with open(os.path.join(inputs, "netlist.v"), "w") as out:
            out.write(netlist)

        with open(findings) as lines:
            kinds = {line.split()[0] for line in lines if line.strip()}
        if "stop" in kinds:
            raise SystemExit("equivalence: the reference has a stop finding")
        golden_x = "dont_care" if kinds & set(OPEN_VALUES) else "free"

        # keys that the hints ask for, from their first lines
        needed = ""
        with open(os.path.join(inputs, "stages", "hints.lec")) as hints:
            for line in hints:
                match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
                if match:
                    needed += f"{match.group(1)}: {match.group(2)}\n"
        template_name = "job.yaml.in"

    with open(os.path.join(HERE, template_name)) as template:
        job = string.Template(template.read()).substitute(
            top=args.top,
            libraries=", ".join(f"'{lib}'" for lib in args.lib),
            golden_x=golden_x,
            clocks=", ".join(args.clock),
            constants=", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}" for item in args.hold),
            needed=needed,
            threads=args.threads,
            wall=args.wall,
        )
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)
    prepared = time.time() - started

    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(os.path.join(work, "eqcheck.out")) as log:
        lines = log.readlines()
    verdicts = [line.strip() for line in lines if "Verdict:" in line]
    differences = [line.split("Found difference for", 1)[1].strip() for line in lines if "Found difference for" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict"
    elapsed = time.time() - started
    against = args.golden or f"the RTL of {args.top}"
    print(f"equivalence of {args.netlist} with {against}: {elapsed:.0f} s ({prepared:.0f} s to prepare)"
          + ("" if args.golden else f", golden_x {golden_x}"))
    print(f"  {verdict[:600]}")
    for difference in differences[:8]:
        print(f"  differs at {difference}")
    if code == 0:
        print("EQUIVALENCE PASS")
        return 0
    reason = "time-out" if code is None else f"exit {code}"
    print(f"EQUIVALENCE FAIL ({reason}); see {work}/eqcheck.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
