#!/usr/bin/env python3
# Routed design's power by class and by unit, from sign-off's per-instance table

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

SIGNOFF_FIGURES = [
    ("total", "power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock tree", "flip-flops", "logic", "macros"]

# ASAP7 pin roles
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MACRO_CELLS = ("fakeram", "fakeregfile")
SEQUENTIAL_CELLS = ("DFF", "SDF", "DLL", "DHL")
CLOCK_GATE_CELLS = ("ICG",)

# The netlist writer leaves out fill, tap and decap cells, but the power
# table lists them; they are skipped when absent, and must carry no power.
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")


def fail(reason):
    sys.exit(f"power_table: {reason}")


# Sign-off's table drops the escape backslash of instance names; so does this.
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def rst_table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    print(f".. table:: {title}")
    print()
    print(rule)
    for number, row in enumerate(cells):
        line = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("   " + "  ".join(line).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print()


def milliwatts(value):
    return f"{value:.3f}"


def relative_error(ours, theirs):
    return abs(ours - theirs) / max(abs(theirs), 1e-12)


parser = argparse.ArgumentParser(description="Power of a routed Marsabit-SYNC by class and by unit, in mW.")
parser.add_argument("--power", required=True, type=Path,
                    help="sign-off's power directory (instances.tsv); report.json is read from its parent")
parser.add_argument("--netlist", required=True, type=Path, help="routed flat netlist written by OpenROAD")
parser.add_argument("--limits", type=Path,
                    default=Path(__file__).resolve().parent.parent / "signoff" / "marsabit_sync.limits.toml",
                    help="locked limits file with [power.macro_mw]")
args = parser.parse_args()

power_directory = args.power.resolve()
table_path = power_directory / "instances.tsv"
report_path = power_directory.parent / "report.json"
for path in (table_path, report_path, args.netlist, args.limits):
    if not path.is_file():
        fail(f"missing file {path}")

# limits and sign-off figures
try:
    limits = tomllib.loads(args.limits.read_text())
except tomllib.TOMLDecodeError as error:
    fail(f"{args.limits} does not parse: {error}")
macro_fixed_mw = limits.get("power", {}).get("macro_mw")
if not isinstance(macro_fixed_mw, dict) or not macro_fixed_mw:
    fail(f"{args.limits} has no [power.macro_mw] table")

try:
    figures = json.loads(report_path.read_text())["figures"]
except (json.JSONDecodeError, KeyError, TypeError) as error:
    fail(f"{report_path} has no readable figures ({error})")
for _, key in SIGNOFF_FIGURES:
    if not isinstance(figures.get(key), (int, float)):
        fail(f"{report_path} has no number for {key}")

# instance table
rows = {}
with table_path.open() as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != TABLE_HEADER:
        fail(f"{table_path} line 1: header is not {' '.join(TABLE_HEADER)}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(TABLE_HEADER):
            fail(f"{table_path} line {number}: {len(fields)} columns, expected {len(TABLE_HEADER)}")
        try:
            watts = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{table_path} line {number}: power is not a number")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{table_path} line {number}: power is not finite")
        if fields[0] in rows:
            fail(f"{table_path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], watts)

# netlist
text = args.netlist.read_text()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    fail(f"{args.netlist} is not one flat module")
statements = text.split(";")

instance_pattern = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
range_pattern = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
constant_pattern = re.compile(r"\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+")

# assign aliases
alias = {}
for statement in statements:
    words = statement.split(None, 1)
    if words and words[0] == "assign":
        left, right = (net_name(side) for side in words[1].split("=", 1))
        while left in alias:
            left = alias[left]
        while right in alias:
            right = alias[right]
        if left != right:
            alias[left] = right


def resolve(net):
    while net in alias:
        net = alias[net]
    return net


ports = {}
cell_of = {}
drives = defaultdict(list)
inputs = defaultdict(list)
loads = defaultdict(list)
for statement in statements[1:]:
    words = statement.split(None, 1)
    if not words or words[0] in ("wire", "assign", "endmodule"):
        continue
    if words[0] in ("input", "output", "inout"):
        declaration = words[1].strip()
        bits = range_pattern.match(declaration)
        if bits:
            declaration = declaration[bits.end():]
        for name in declaration.split(","):
            name = net_name(name)
            if bits:
                low, high = sorted((int(bits[1]), int(bits[2])))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = words[0]
            else:
                ports[name] = words[0]
        continue
    match = instance_pattern.match(statement.strip())
    if not match:
        fail(f"{args.netlist}: cannot read statement '{' '.join(statement.split())[:80]}'")
    cell, instance, connections = match[1], net_name(match[2]), match[3]
    if instance in cell_of:
        fail(f"{args.netlist}: instance {instance} appears twice")
    cell_of[instance] = cell
    for pin, expression in pin_pattern.findall(connections):
        for bit in expression.strip().strip("{}").split(","):
            bit = bit.strip()
            if not bit or constant_pattern.fullmatch(bit):
                continue
            net = resolve(net_name(bit))
            if pin in OUTPUT_PINS:
                drives[instance].append(net)
            else:
                inputs[instance].append((pin, net))
                loads[net].append((instance, pin))
output_nets = {resolve(name) for name, direction in ports.items() if direction == "output"}

# table against netlist
ignored = Counter()
for instance, (cell, watts) in rows.items():
    if instance in cell_of:
        if cell_of[instance] != cell:
            fail(f"instance {instance} is {cell} in {table_path.name} but {cell_of[instance]} in the netlist")
    elif cell.startswith(PHYSICAL_CELLS):
        if any(watts):
            fail(f"physical-only instance {instance} ({cell}) has power but is not in the netlist")
        ignored[cell] += 1
    else:
        fail(f"instance {instance} ({cell}) of {table_path.name} is not in the netlist")
for instance, cell in cell_of.items():
    if instance not in rows:
        fail(f"netlist instance {instance} ({cell}) is not in {table_path.name}")
unknown_macros = {cell for cell in cell_of.values() if cell.startswith(MACRO_CELLS)} - set(macro_fixed_mw)
if unknown_macros:
    fail(f"no [power.macro_mw] figure in {args.limits.name} for {', '.join(sorted(unknown_macros))}")

# classes by cell name
kind = {}
for instance, cell in cell_of.items():
    if cell.startswith(MACRO_CELLS):
        kind[instance] = "macros"
    elif cell.startswith(SEQUENTIAL_CELLS):
        kind[instance] = "flip-flops"
    elif cell.startswith(CLOCK_GATE_CELLS):
        kind[instance] = "clock gate"
    else:
        kind[instance] = "logic"

# Units. Registers, clock gates and macros belong to the first component of
# their names, and only those components are units (CTS names such as
# clkbuf_1_0__f_u_xcorr.g_lane[3]... are not). A clock tree cell goes to the
# one unit whose clock pins it reaches, else to "shared clock tree". A logic
# cell goes by its own hierarchical name, else by that of the net it drives,
# else by fanout: the nearest level of a forward walk holding cells of a unit,
# most cells winning, ties to the first unit alphabetically. A cone with none
# takes its nearest hierarchical net names, then "ports" if it feeds output
# ports; the rest stay unassigned.
units = {instance.split(".", 1)[0] for instance in cell_of
         if "." in instance and kind[instance] != "logic"}


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head != name and head in units else None


named = {instance: unit_of(instance) for instance in cell_of if unit_of(instance)}


# fanout walk
def majority(found):
    return min(found, key=lambda owner: (-found[owner], owner))


def fanout_unit(start):
    visited = {start}
    frontier = drives[start]
    to_port = False
    dead_end = None
    while frontier:
        found = Counter()
        kept = Counter()
        following = []
        for net in frontier:
            to_port = to_port or net in output_nets
            if unit_of(net):
                kept[unit_of(net)] += 1
            for instance, _ in loads[net]:
                if instance in visited:
                    continue
                visited.add(instance)
                if instance in named:
                    found[named[instance]] += 1
                elif kind[instance] != "macros":
                    following.extend(drives[instance])
        if found:
            return majority(found), "fanout" if len(found) == 1 else "fanout, split"
        if kept and not dead_end:
            dead_end = majority(kept)
        frontier = following
    if dead_end:
        return dead_end, "fanout to net names"
    return ("ports", "ports") if to_port else ("unassigned", "unassigned")


# Scan lockup latches carry no unit in their names; they join the unit of the
# scan segment they feed, before the clock tree counts them as sinks.
for instance in cell_of:
    if kind[instance] == "flip-flops" and instance not in named:
        named[instance] = fanout_unit(instance)[0]

# clock paths from ports
clock_names = {clock.get("name") for clock in limits.get("timing", {}).get("clock", [])}
clock_ports = sorted(name for name in clock_names if ports.get(name) == "input")
if not clock_ports:
    fail(f"none of the clocks in {args.limits.name} is an input port of the netlist")
on_clock_path = set()
queue = deque(resolve(name) for name in clock_ports)
seen = set(queue)
while queue:
    net = queue.popleft()
    for instance, pin in loads[net]:
        if kind[instance] in ("macros", "flip-flops") or instance in on_clock_path:
            continue
        if kind[instance] == "clock gate" and pin != "CLK":
            continue
        on_clock_path.add(instance)
        for output in drives[instance]:
            if output not in seen:
                seen.add(output)
                queue.append(output)

# clock tree units
sinks_below = {}


def units_below(net):
    if net in sinks_below:
        return sinks_below[net]
    sinks_below[net] = frozenset()
    found = set()
    for instance, pin in loads[net]:
        if kind[instance] == "flip-flops" and pin == "CLK":
            found.add(named[instance])
        elif kind[instance] == "macros" and pin in MACRO_CLOCK_PINS:
            found.add(named.get(instance, "unassigned"))
        elif instance in on_clock_path:
            for output in drives[instance]:
                found |= units_below(output)
    sinks_below[net] = frozenset(found)
    return sinks_below[net]


clock_unit = {}
for instance in sorted(on_clock_path):
    below = set()
    for output in drives[instance]:
        below |= units_below(output)
    # CTS dummy loads (clkload*) drive nothing; they take the sinks of the net they load.
    if not below and not any(loads[output] or output in output_nets for output in drives[instance]):
        for _, net in inputs[instance]:
            below |= units_below(net)
    if below:
        clock_unit[instance] = below.pop() if len(below) == 1 else "shared clock tree"
for instance in cell_of:
    if kind[instance] == "clock gate" and instance not in clock_unit:
        clock_unit[instance] = named.get(instance, "shared clock tree")

# logic cell units
unit = {}
how = {}
for instance in cell_of:
    if instance in clock_unit:
        unit[instance] = ("clock tree", clock_unit[instance])
    elif kind[instance] != "logic":
        unit[instance] = (kind[instance], named.get(instance, "unassigned"))
    elif instance in named:
        unit[instance], how[instance] = ("logic", named[instance]), "instance name"
    else:
        by_net = next((unit_of(net) for net in drives[instance] if unit_of(net)), None)
        if by_net:
            unit[instance], how[instance] = ("logic", by_net), "net name"
        else:
            owner, how[instance] = fanout_unit(instance)
            unit[instance] = ("logic", owner)

# sums in mW
by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = defaultdict(lambda: defaultdict(float))
fixed_total = 0.0
for instance, (group, owner) in unit.items():
    watts = rows[instance][1]
    totals = by_class[group]
    totals[0] += 1
    for column, value in enumerate(watts, 1):
        totals[column] += value * 1e3
    by_unit[owner][group] += watts[3] * 1e3
    by_unit[owner]["cells"] += 1
    if group == "macros":
        fixed = macro_fixed_mw[cell_of[instance]]
        by_unit[owner]["fixed"] += fixed
        fixed_total += fixed

# tables
rst_table("Sign-off figures (report.json), mW", ["figure", "mW"],
          [[label, milliwatts(figures[key])] for label, key in SIGNOFF_FIGURES])

class_rows = []
for group in CLASSES:
    count, internal, switching, leakage, total = by_class[group]
    label = "macros, Liberty" if group == "macros" else group
    class_rows.append([label, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total)])
macro_count, macro_liberty = by_class["macros"][0], by_class["macros"][4]
class_rows.append(["macros, fixed", macro_count, "", "", "", milliwatts(fixed_total)])
class_rows.append(["macros, total", macro_count, "", "", "", milliwatts(macro_liberty + fixed_total)])
rows_total = sum(by_class[group][4] for group in CLASSES)
class_rows.append(["all", sum(by_class[group][0] for group in CLASSES),
                   *(milliwatts(sum(by_class[group][column] for group in CLASSES)) for column in (1, 2, 3)),
                   milliwatts(rows_total + fixed_total)])
rst_table("Power by class, mW", ["class", "cells", "internal", "switching", "leakage", "total"], class_rows)

trailing = ["shared clock tree", "ports", "unassigned"]
order = sorted(owner for owner in by_unit if owner not in trailing) + [owner for owner in trailing if owner in by_unit]
unit_columns = ["clock tree", "flip-flops", "logic", "macros", "fixed"]
unit_rows = []
for owner in order:
    values = by_unit[owner]
    unit_rows.append([owner, int(values["cells"]), *(milliwatts(values[column]) for column in unit_columns),
                      milliwatts(sum(values[column] for column in unit_columns))])
unit_rows.append(["all", len(unit), *(milliwatts(sum(by_unit[owner][column] for owner in order)) for column in unit_columns),
                  milliwatts(rows_total + fixed_total)])
rst_table("Power by unit and class, mW",
          ["unit", "cells", "clock tree", "flip-flops", "logic", "macros, Liberty", "macros, fixed", "total"], unit_rows)

# attribution and cross-checks
methods = ["instance name", "net name", "fanout", "fanout, split", "fanout to net names", "ports", "unassigned"]
method_count = Counter(how.values())
method_power = Counter()
for instance, method in how.items():
    method_power[method] += rows[instance][1][3] * 1e3
print(f"Logic cells ({len(how)}) by " + ", ".join(
    f"{method} {method_count[method]} ({milliwatts(method_power[method])} mW)" for method in methods) + ".")
print()
print(f"Clock tree cells {by_class['clock tree'][0]}, traced from {', '.join(clock_ports)}.")
print()
print(f"Rows of {table_path.name} not in the netlist, left out: {sum(ignored.values())} physical-only "
      f"({', '.join(f'{cell} {count}' for cell, count in sorted(ignored.items()))}).")
print()

power_total = rows_total + fixed_total
power_error = relative_error(power_total, figures["power_mw"])
print(f"Check, total: rows {milliwatts(rows_total)} + fixed macro figures {milliwatts(fixed_total)} = "
      f"{milliwatts(power_total)} mW; report.json power_mw {milliwatts(figures['power_mw'])} mW, "
      f"off by {power_error:.4%}.")
print()
macro_total = macro_liberty + fixed_total
macro_error = relative_error(macro_total, figures["macro_power_mw"])
print(f"Check, macros: Liberty {milliwatts(macro_liberty)} + fixed {milliwatts(fixed_total)} = "
      f"{milliwatts(macro_total)} mW; report.json macro_power_mw {milliwatts(figures['macro_power_mw'])} mW, "
      f"off by {macro_error:.4%}.")
sys.stdout.flush()

tolerance = 0.001
if power_error > tolerance:
    fail(f"total {power_total:.3f} mW differs from power_mw {figures['power_mw']:.3f} mW by {power_error:.3%}")
if macro_error > tolerance:
    fail(f"macros {macro_total:.3f} mW differ from macro_power_mw {figures['macro_power_mw']:.3f} mW by {macro_error:.3%}")
