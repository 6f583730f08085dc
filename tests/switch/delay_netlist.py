#!/usr/bin/env python3
"""Netlist with the delays of an OpenSTA SDF as instance parameters, for Icarus.

Usage: delay_netlist.py SDF NETLIST min|max OUTPUT_FOLDER MODEL_FILE...

We don't use $sdf_annotate, because Icarus looks each instance up by a scan of the
flat top level and takes hours on this netlist. Each cell type becomes a wrapper of
its model (renamed TYPE__function) with parameterized specify paths instead. The
wire delay to a pin is added to the arcs that leave it, by the input edge that each
output edge starts from, and a pin without an arc
(D, SI, SE, a macro input) gets its own delayed copy inside the wrapper. COND arcs
and timing checks are dropped, since Icarus makes no timing checks.
"""
import collections
import os
import re
import sys

sdf_file, netlist_file, pick, folder = sys.argv[1:5]
model_files = sys.argv[5:]
index = 1 if pick == "max" else 0
choose = max if pick == "max" else min
value = r"\((?:([-0-9.]+)::([-0-9.]+))?\)"
interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + value + " " + value + r"\)")
iopath = re.compile(r"\(IOPATH (?:\((posedge|negedge) )?(\w+)\)? (\w+)(?:\[\d+\])? " + value + r"(?: " + value + r")?\)")
# Cells whose every arc inverts: an output edge starts from the opposite edge of the input
inverting = re.compile(r"^(INV|CKINV|NAND|NOR|AOI|OAI|MAJI)")


# A negative delay, which the timer can give an arc with a slow input, is taken as zero
def pick_value(match, first):
    low, high = match.group(first), match.group(first + 1)
    if low is None:
        return None
    return max(0.0, float(high if index else low))


with open(sdf_file) as handle:
    sdf = handle.read()

wires = {}
for match in interconnect.finditer(sdf):
    rise = pick_value(match, 3)
    fall = pick_value(match, 5)
    wires[match.group(2)] = (rise or 0.0, fall if fall is not None else rise or 0.0)

# Parameters of every instance: arcs without the COND variants, then wires to pins without arcs
values = {}
types = {}
for block in re.finditer(r" \(CELL\n.*?\n \)\n", sdf, re.S):
    body = block.group(0)
    instance = re.search(r"\(INSTANCE ?(\S*?)\)", body).group(1)
    if not instance:
        continue
    plain = []
    depth = 0
    for line in body.splitlines():
        if depth:
            depth += line.count("(") - line.count(")")
        elif line.lstrip().startswith(("(COND", "(TIMINGCHECK")):
            depth = line.count("(") - line.count(")")
        else:
            plain.append(line)
    cell = re.search(r"\(CELLTYPE \"(\S+)\"\)", body).group(1)
    found = collections.defaultdict(list)
    for match in iopath.finditer("\n".join(plain)):
        edge, pin, output = match.group(1), match.group(2), match.group(3)
        rise = pick_value(match, 4)
        fall = pick_value(match, 6)
        if fall is None:
            fall = rise
        if rise is None:
            continue
        # The wire delay of the input edge that makes each output edge. They differ on a port's
        # net, whose wire carries the driving cell's delay: the clk_fast inverters took the wrong
        # one and lost 0.9 ps of phase at SS.
        wire_rise, wire_fall = wires.get(f"{instance}/{pin}", (0.0, 0.0))
        if edge:
            wire_rise = wire_fall = wire_rise if edge == "posedge" else wire_fall
        elif inverting.match(cell):
            wire_rise, wire_fall = wire_fall, wire_rise
        found[("P", pin, output)].append((rise + wire_rise, fall + wire_fall))
    if found:
        values[instance] = found
        types.setdefault(cell, {})[instance] = None

arc_pins = {instance: {key[1] for key in found} for instance, found in values.items()}
loose = 0
for load, (rise, fall) in wires.items():
    instance, _, pin = load.rpartition("/")
    pin = pin.split("[")[0]
    if instance in values and pin not in arc_pins[instance]:
        values[instance][("W", pin, "")].append((rise, fall))
        loose += 1

arcs = {}
for cell, instances in types.items():
    types[cell] = set()
    for instance in instances:
        arcs[instance] = {key: (choose(r for r, _ in pairs), choose(f for _, f in pairs)) for key, pairs in values[instance].items()}
        types[cell].update(arcs[instance])


def parameter(key, edge):
    kind, pin, output = key
    return f"P_{pin}_{output}_{edge}" if kind == "P" else f"W_{pin}_{edge}"


os.makedirs(folder, exist_ok=True)

# Models: each wrapped type renamed, then its wrapper
wrappers = []
renamed = set()
with open(os.path.join(folder, "cells.v"), "w") as out:
    for model in model_files:
        text = open(model).read()
        for cell in types:
            pattern = re.compile(r"\bmodule\s+" + re.escape(cell) + r"\s*\((.*?)\);(.*?)\bendmodule", re.S)
            match = pattern.search(text)
            if not match:
                continue
            ports = [port.strip() for port in match.group(1).split(",")]
            declarations = re.findall(r"^\s*((?:input|output|inout|parameter)\b[^;]*;)", match.group(2), re.M)
            keys = sorted(types[cell])
            parameters = ", ".join(f"{parameter(key, edge)} = 0.0" for key in keys for edge in "RF")
            paths = "".join(f"    ({pin} *> {output}) = (P_{pin}_{output}_R, P_{pin}_{output}_F);\n"
                            for kind, pin, output in keys if kind == "P")
            delayed = {pin for kind, pin, _ in keys if kind == "W"}
            copies = ""
            for declaration in declarations:
                found = re.match(r"input\s*(\[[^\]]*\])?\s*(.*);", declaration)
                if not found:
                    continue
                for pin in [name.strip() for name in found.group(2).split(",")]:
                    if pin in delayed:
                        copies += f"  wire {found.group(1) or ''} {pin}__wire;\n"
                        copies += f"  assign #(W_{pin}_R, W_{pin}_F) {pin}__wire = {pin};\n"
            connections = ", ".join(f".{port}({port}__wire)" if port in delayed else f".{port}({port})" for port in ports)
            wrappers.append(
                f"module {cell} #(parameter real {parameters}) ({', '.join(ports)});\n"
                + "".join(f"  {declaration}\n" for declaration in declarations)
                + copies
                + f"  {cell}__function core ({connections});\n"
                + (f"  specify\n{paths}  endspecify\n" if paths else "")
                + "endmodule\n\n")
            text = pattern.sub(lambda m: m.group(0).replace(cell, cell + "__function", 1), text, count=1)
            renamed.add(cell)
        out.write(text + "\n")
    out.write("`timescale 1ps / 1fs\n\n")
    out.write("".join(wrappers))

missing = set(types) - renamed
if missing:
    sys.exit(f"delay_netlist: no model for {' '.join(sorted(missing))}")

# Netlist with the values of each instance
header = re.compile(r"^(\s*)(\S+) (\\?)(\S+)( +)\(")
placed = 0
with open(netlist_file) as source, open(os.path.join(folder, "netlist.v"), "w") as out:
    for line in source:
        match = header.match(line)
        if match and match.group(4) in arcs and match.group(2) in types:
            settings = ", ".join(f".{parameter(key, 'R')}({rise:.3f}), .{parameter(key, 'F')}({fall:.3f})"
                                 for key, (rise, fall) in sorted(arcs[match.group(4)].items()))
            line = f"{match.group(1)}{match.group(2)} #({settings}) " + line[match.start(3):]
            placed += 1
        out.write(line)

if placed != len(arcs):
    sys.exit(f"delay_netlist: {len(arcs)} instances have delays, {placed} found in the netlist")
print(f"delay_netlist: {placed} instances of {len(types)} cell types with delays, {len(wires)} wire delays read, "
      f"{loose} of them to pins without arcs")
