#!/usr/bin/env python3
"""Core clock path of a flat netlist and its SDF, for a bench with $sdf_annotate.

Usage: clock_path.py NETLIST SDF OUTPUT_FOLDER

Keeps the clk_fast input stage (the mux's inverter pair, or the port buffer of release
2.0 and earlier) and the gates and stages of the core clock mux, with their cells and
interconnects from the SDF. Icarus takes hours to annotate the whole netlist, but this
small copy takes under a second, and the core_clk phases depend on nothing else once the
enables are settled.
"""
import os
import re
import sys

netlist_file, sdf_file, folder = sys.argv[1:4]
keep = re.compile(r"^(clk_fast_port_buffer|u_clocks_u_core_mux_u_(fast_input|fast_gate_drive|gate_\w+|merge\w*|combine))$")
input_instances = ("clk_fast_port_buffer", "u_clocks_u_core_mux_u_fast_input")
output_instance = "u_clocks_u_core_mux_u_combine"

with open(netlist_file) as handle:
    netlist = handle.read()

# Instances kept, with their connections
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = []
for match in instance_pattern.finditer(netlist):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if keep.match(name) and not re.search(r"DFF|TIE", cell):
        pins = [(pin, net.strip()) for pin, net in connection.findall(match.group(3))]
        instances.append((cell, name, pins))
names = {name for _, name, _ in instances}
if output_instance not in names or "u_clocks_u_core_mux_u_gate_fast" not in names:
    sys.exit("clock_path: the mux gates or its output stage are missing from the netlist")

# Nets: the outputs of kept cells are driven inside, every other net is held by its load
driven = {net for _, _, pins in instances for pin, net in pins if pin == "Y"}
held = {}
clock_net = None
for _, name, pins in instances:
    for pin, net in pins:
        if net in driven or not net:
            continue
        if name in input_instances and pin == "A":
            clock_net = net
        elif name.endswith("u_gate_fast") and pin == "B":
            held[net] = "1'b1"
        elif name.endswith(("u_gate_slow", "u_gate_scan")):
            held[net] = "1'b0"
        else:
            held.setdefault(net, "1'b1")
if clock_net is None:
    sys.exit("clock_path: no clk_fast input stage")

aliases = {}
for index, net in enumerate(sorted(driven | set(held))):
    aliases[net] = f"net_{index}"
aliases[clock_net] = "clk_fast"
output_pins = dict(next(pins for _, name, pins in instances if name == output_instance))
output_net = aliases[output_pins["Y"]]

os.makedirs(folder, exist_ok=True)
lines = ["module marsabit_sync (input clk_fast, output core_clk);"]
lines += [f"  wire {alias};" for net, alias in sorted(aliases.items(), key=lambda item: item[1]) if alias != "clk_fast"]
lines += [f"  assign {aliases[net]} = {value};" for net, value in sorted(held.items()) if net != clock_net]
for cell, name, pins in instances:
    ports = ", ".join(f".{pin}({aliases[net]})" for pin, net in pins if net)
    lines.append(f"  {cell} {name} ({ports});")
lines.append(f"  assign core_clk = {output_net};")
lines.append("endmodule")
with open(os.path.join(folder, "clock_path.v"), "w") as out:
    out.write("\n".join(lines) + "\n")

# SDF: header, interconnects between kept pins or from the clk_fast port, kept cells
with open(sdf_file) as handle:
    sdf = handle.read()
header = sdf[:sdf.index(" (CELL\n")]
wires = []
for match in re.finditer(r"^\s*\(INTERCONNECT (\S+) (\S+) .*\)$", sdf, re.M):
    source, load = match.group(1), match.group(2)
    if load.rpartition("/")[0] in names and (source == "clk_fast" or source.rpartition("/")[0] in names):
        wires.append(match.group(0))
cells = [block.group(0) for block in re.finditer(r" \(CELL\n.*?\n \)\n", sdf, re.S)
         if (found := re.search(r"\(INSTANCE (\S+)\)", block.group(0))) and found.group(1) in names]
if len(cells) != len(names):
    sys.exit(f"clock_path: {len(names)} cells kept, {len(cells)} found in the SDF")
with open(os.path.join(folder, "clock_path.sdf"), "w") as out:
    out.write(header)
    out.write(' (CELL\n  (CELLTYPE "marsabit_sync")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
    out.write("".join(wire + "\n" for wire in wires))
    out.write("   )\n  )\n )\n")
    out.write("".join(cells))
    out.write(")\n")
print(f"clock_path: {len(names)} cells, {len(wires)} interconnects, {len(held)} held nets")
