include = ["signoff/marsabit_sync_eco.limits.toml", "signoff/marsabit_sync_shared.toml"]
design = "$eco/src/design.json"
# A large design: every tool's time-out times 8. The rtl check failed in the clean-checkout
# run release-6fc33db (patience 4, own checks beside it) and passed alone on its build
# (runs/functional_eco.rst, Repeatability)
patience = 8

# clk_slow is the radio PLL's clock divided by two, its edges aligned with clk_fast's
# (specification, Clocks, modes and resets), and the constraints time the two together
related_clocks = [["clk_fast", "clk_slow"]]

# The ECO's build folders; make signoff passes its own with -D
[vars]
eco = "build/eco"
frozen = "build/flow"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/flow/final.odb"
gds = "$eco/flow/final.gds"

# The frozen build's signed-off layout is the start. The netlist patch moves load pins of
# the report unit to new nets, the legalizer places the new cells in sites that fill cells
# gave up, and the fill is placed again in the gaps beside them. The frozen check leaves
# fill cells out: with the 30 covered fill cells listed as exceptions it failed on names
# that match no change (run eco-frozen-d3cf1c2), so nothing is excepted.
[frozen]
start = "$frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The main bench with a watch on the lane clock gates, on the patched copy
[[extra_bench]]
top = "marsabit_tb"
files = [
  "tests/lane_gates/lane_gate_watch.sv",
  "$eco/src/tb/marsabit_tb_pkg.sv",
  "$eco/src/tb/marsabit_bench_if.sv",
  "$eco/src/tb/marsabit_agents_pkg.sv",
  "$eco/src/tb/marsabit_bench_pkg.sv",
  "$eco/src/tb/marsabit_tb.sv"
]
plusargs = ["+test=wideband"]

# The ECO's own targets, sized from the netlist patch of eco/rectify.py on the frozen database
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
