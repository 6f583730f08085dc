#!/usr/bin/env python3
"""A broken patch for eco/rectify.py, to see its second simulation fail once.

Runs eco/rectify.py's main with the arguments given, but after the patch is found and
applied to the database's netlist in memory, one moved load pin is put back on the net
that it had before, as a patch that misses one edit would leave it. rectify.py's second
simulation, from other seeds, must then find a differing register input and stop with
"the patched database still differs". Exit 0 only if it does; run by make
eco-rectify-fail.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rectify  # noqa: E402

original_patch = rectify.patch


def broken_patch(database, patched, simulators, points, prefix):
    before = {name: dict(cell[1]) for name, cell in database.cells.items()}
    result = original_patch(database, patched, simulators, points, prefix)
    moved = sorted((name, pin, old, database.cells[name][1][pin])
                   for name, pins in before.items() if name in database.cells
                   for pin, old in pins.items()
                   if database.cells[name][1].get(pin) != old and old in database.driver)
    if not moved:
        raise SystemExit("rectify_fail: the patch moved no load pin, nothing to break")
    name, pin, old, new = moved[0]
    database.cells[name][1][pin] = old
    database.loads[new].remove((name, pin))
    database.loads.setdefault(old, []).append((name, pin))
    print(f"rectify_fail: {name}/{pin} put back from {new} on {old} ({len(moved)} load pins moved by the patch)")
    return result


rectify.patch = broken_patch
try:
    rectify.main()
except SystemExit as stop:
    if str(stop) == "rectify: the patched database still differs":
        print("PASS rectify_fail: the second simulation found the broken patch")
        sys.exit(0)
    print(f"FAIL rectify_fail: rectify.py stopped otherwise: {stop}")
    sys.exit(1)
print("FAIL rectify_fail: rectify.py accepted the broken patch")
sys.exit(1)
