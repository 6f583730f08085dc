include = ["signoff/marsabit_sync.limits.toml", "signoff/marsabit_sync_shared.toml"]
design = "design.json"
# A large design: every tool's time-out times 8. The rtl check failed in the clean-checkout
# run release-6fc33db (patience 4, own checks beside it) and passed alone on its build
# (runs/functional_eco.rst, Repeatability)
patience = 8

# clk_slow is the radio PLL's clock divided by two, its edges aligned with clk_fast's
# (specification, Clocks, modes and resets), and the constraints time the two together
related_clocks = [["clk_fast", "clk_slow"]]

# The flow's build folder; make signoff passes its own with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# The main bench with a watch on the lane clock gates (specification, Cross-correlation and
# fine timing: the gates are open only during a correlation). Its probes bind to the clock
# gate cell by name, so it runs on the RTL for coverage and mutants only.
[[extra_bench]]
top = "marsabit_tb"
files = [
  "tests/lane_gates/lane_gate_watch.sv",
  "tb/marsabit_tb_pkg.sv",
  "tb/marsabit_bench_if.sv",
  "tb/marsabit_agents_pkg.sv",
  "tb/marsabit_bench_pkg.sv",
  "tb/marsabit_tb.sv"
]
plusargs = ["+test=wideband"]
