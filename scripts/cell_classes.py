#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["logic", "repair buffers and inverters", "hold cells", "clock tree", "repair's remapped gates",
           "tie cells", "taps and end cells", "fillers", "blocks and macros"]
# classes left out of the top's final report (final_summary.rpt), which counts the rest
UNCOUNTED = {"taps and end cells", "fillers", "blocks and macros"}

HOLD = re.compile(r"^(eco_)?hold\d+$")
CLOCK = re.compile(r"^(clkbuf_|clkload\d|clone_\d|slice_clock_delay\d)")
REPAIR = re.compile(r"^(rebuffer|load_slew|wire|buf|input|output|split|max_length|max_cap|clkgate_enable)\d+$")
REMAP = re.compile(r"^remap\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.replace("\\", "").strip()


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no {name} section")
    return text[start:end]


def lef_masters(paths):
    classes, directions = {}, defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "CLASS" and master and master not in classes:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return classes, directions


def classify(name, master, lef_class, synthesized):
    if lef_class.startswith("CORE WELLTAP") or lef_class.startswith("ENDCAP") or master.startswith("TAPCELL"):
        return "taps and end cells"
    if lef_class.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if lef_class.startswith("BLOCK"):
        return "blocks and macros"
    if HOLD.match(name):
        return "hold cells"
    if CLOCK.match(name):
        return "clock tree"
    if name in synthesized:
        return "logic"
    if REPAIR.match(name):
        if not BUFFER_MASTER.match(master):
            raise ValueError(f"repair cell {name} is a {master}, not a buffer or inverter")
        return "repair buffers and inverters"
    if REMAP.match(name):
        return "repair's remapped gates"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    raise ValueError(f"no class for {name} ({master})")


def synthesized_names(path):
    text = open(path).read()
    names = {plain(instance) for master, instance, _ in VERILOG_INSTANCE.findall(text)
             if master not in ("module", "input", "output", "inout", "wire", "assign")}
    if not names:
        raise ValueError(f"{path}: no instances")
    return names


# the nets of each pin, a bus connection bit by bit
def pin_nets(pin, net):
    if not net.startswith("{"):
        return [(pin, plain(net))]
    bits = [plain(bit) for bit in net.strip("{}").split(",")]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits) if bit]


def group(name):
    name = re.sub(r"_\d+(?=[.\[$]|$)", "_*", name.split("$")[0])
    return re.sub(r"\[\d+\]", "", name)


# From each hold cell, walk back through buffers, inverters and other hold cells to the first
# driver that is none of these, and forward in the same way to the first load. Ends are named
# by port, register group or slice pin.
def hold_paths(netlist, directions, kinds):
    text = open(netlist).read()
    driver, loads, inputs, outputs, masters = {}, defaultdict(list), {}, {}, {}
    for master, instance, body in VERILOG_INSTANCE.findall(text):
        if master == "module":
            continue
        instance = plain(instance)
        masters[instance] = master
        for pin, connection in VERILOG_PIN.findall(body):
            for bit, net in pin_nets(pin, connection):
                direction = directions.get(master, {}).get(bit) or directions.get(master, {}).get(pin)
                if direction is None:
                    raise ValueError(f"no direction for {master}/{bit}")
                if direction == "OUTPUT":
                    driver[net] = (instance, bit)
                    outputs.setdefault(instance, net)
                elif direction == "INPUT":
                    loads[net].append((instance, bit))
                    inputs.setdefault(instance, net)

    def passes(instance):
        return kinds.get(instance) in ("hold cells", "repair buffers and inverters") and \
            BUFFER_MASTER.match(masters[instance])

    def end(instance, pin):
        if instance is None:
            return "port " + group(pin)
        if masters[instance] == "tbm_slice":
            return "slice pin " + group(pin)
        if masters[instance].startswith(("SDF", "DFF")):
            return f"register {group(instance)} {pin}"
        return kinds.get(instance, "other") + " gate"

    paths = Counter()
    for instance, kind in kinds.items():
        if kind != "hold cells":
            continue
        net = inputs[instance]
        while net in driver and passes(driver[net][0]):
            net = inputs[driver[net][0]]
        source = end(*driver[net]) if net in driver else end(None, net)
        net = outputs[instance]
        while len(loads[net]) == 1 and passes(loads[net][0][0]):
            net = outputs[loads[net][0][0]]
        sinks = sorted({end(*load) for load in loads[net]} or {end(None, net)})
        paths[(source, ", ".join(sinks))] += 1
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--netlist", help="the final netlist, to trace where the hold cells sit")
    args = parser.parse_args()

    classes, directions = lef_masters(args.lef)
    text = open(args.def_file).read()
    components = [(plain(name), master) for name, master in
                  DEF_COMPONENT.findall(section(text, "COMPONENTS", args.def_file))]
    synthesized = synthesized_names(args.synth)
    blocks = sum(1 for name, master in components if name in synthesized and classes[master].startswith("BLOCK"))
    for master in {master for _, master in components}:
        if master not in classes:
            raise ValueError(f"master {master} is in no LEF given")

    kinds = {name: classify(name, master, classes[master], synthesized) for name, master in components}
    counts = Counter(kinds.values())
    kept = counts["logic"]
    counted = sum(number for kind, number in counts.items() if kind not in UNCOUNTED)

    print(f"{'class':32} {'cells':>9}")
    for kind in CLASSES:
        mark = "" if kind not in UNCOUNTED else "  (left out below)"
        print(f"{kind:32} {counts[kind]:9d}{mark}")
    print(f"{'cells':32} {counted:9d}")
    print(f"{'cells with taps and end cells':32} {counted + counts['taps and end cells']:9d}")
    print(f"{'synthesized, blocks aside':32} {len(synthesized) - blocks:9d}")
    print(f"{'synthesized, still in place':32} {kept:9d}")

    if args.netlist:
        print()
        print(f"{'hold cells from':44} {'to':44} {'cells':>7}")
        for (source, sink), number in hold_paths(args.netlist, directions, kinds).most_common():
            print(f"{source:44} {sink:44} {number:7d}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        sys.exit(1)
