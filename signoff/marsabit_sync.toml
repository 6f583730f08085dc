include = "signoff/marsabit_sync.limits.toml"
design = "design.json"
# A large design: every tool's time-out times 8. The rtl check failed in the clean-checkout
# run release-6fc33db (patience 4, own checks beside it) and passed alone on its build
# (runs/functional_eco.rst, Repeatability section)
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
# fine timing: the gates are open only during a correlation) and one on the SRAM clock
# gates (specification, Power: a gated SRAM clock passes only the edges on which its
# memory acts), and with the RTL probes of the report buffer and the CORDIC's bypass
# select, which the protocol and rate_switch runs check when they are bound. The watches
# bind to the clock gate cells by name and the probes reach inside the design, so it runs
# on the RTL for coverage and mutants only.
[[extra_bench]]
top = "marsabit_tb"
files = [
  "tests/lane_gates/lane_gate_watch.sv",
  "tests/sram_gates/sram_gate_watch.sv",
  "tb/marsabit_tb_pkg.sv",
  "tb/marsabit_bench_if.sv",
  "tb/marsabit_agents_pkg.sv",
  "tb/marsabit_bench_pkg.sv",
  "tb/marsabit_tb.sv",
  "tests/probes/rtl_probes.sv"
]
plusargs = ["+test=wideband", "+test=protocol", "+test=rate_switch"]

# modes, main mode first
[[mode]]
name = "full"
sdc = ["constraints/full.sdc", "constraints/functional.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/half.sdc", "constraints/functional.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports in shift mode: the specification budgets them for full and
# half only; in shift they run on scan_clk with the scan budget
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ofs_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan inputs in full and half: scan_mode gates them, so they have no path and no budget
# there, and the SDC gives them only the tester's driver. Without this entry sign-off's sdc
# check failed in run release-34a1c06 (driver/full, driver/half: no [[timing.port]] gives it).
[[timing.port]]
name = "scan_in*"
modes = ["full", "half"]
driver = "BUFx2_ASAP7_75t_R"

# SRAM macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan stitched by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the sixteen chains are stitched by location after it"

# Structures that the specification asks for
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added by the flow's scan stitching"

[[allow]]
what = "constant_output"
names = ["rpt_data[22]", "rpt_data[23]"]
reason = "report bits 23:22 are zero by the specification (Report)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, so the byte-address bits 1:0 are ignored (interface, Registers)"

# Clock-domain crossings (specification, Register crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.clear_acknowledge_reg", "u_ingress.clear_request_reg", "u_ingress.g_read_pointer_sync[*].u_sync.data_in_reg", "u_ingress.g_write_pointer_sync[*].u_sync.data_in_reg", "u_regs.cfg_loaded_reg", "u_regs.copy_acknowledge_reg", "u_regs.copy_request_reg", "u_regs.core_running_reg", "u_regs.status_acknowledge_reg", "u_regs.status_request_reg", "u_resets.core_reset_n_reg"]
reason = "Gray pointers and the clear request and acknowledge of the ingress FIFO; request and acknowledge bits of the configuration copy and the status read; the core-running and core-reset status bits: each bit enters a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.half_select_reg"]
to = ["u_clocks.u_core_mux.u_sync_fast.stage[*]_reg", "u_clocks.u_core_mux.u_sync_slow.stage[*]_reg", "u_ingress.u_sync_half.stage[*]_reg"]
gated_by = ["u_clocks.u_core_mux.enable_fast_reg", "u_clocks.u_core_mux.enable_slow_reg"]
reason = "the rate select enters the falling-edge synchronizers of the clock mux, each gated by the other side's enable so that one gate closes before the other opens, and the ingress frame tracking's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.entry[*][*]_reg"]
reason = "ingress FIFO words, read only at addresses behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_held[*]_reg", "u_regs.half_select_reg"]
to = ["u_regs.cfg[*]_reg", "u_regs.u_rate_bit.data_out_reg"]
reason = "configuration words held on the APB side while the copy request crosses; the core loads them when its synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_index[*]_reg", "u_regs.status_clear[*]_reg", "u_regs.status_write_reg"]
reason = "status index, clear and write bits held on the APB side while the status request crosses; the core takes them when its synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_read_data[*]_reg"]
to = ["u_regs.apb_prdata[*]_reg"]
reason = "status word loaded once per request, on the edge where the core acknowledges, and held until that acknowledge falls, which needs the request to fall after the APB side has loaded the word (a core reset keeps the acknowledge)"

# Workload power at full rate. Release 1.2 drew 73.4 mW (run clean-846c078); the SRAM clock
# gates save about 27 mW at the workload's enable duty (specification, Power), which leaves
# about 46 mW, and the goal keeps 6 mW for what that estimate leaves out.
[[goal]]
figure = "power_mw"
max = 52
