include = "signoff/sopot_tse.limits.toml"
design = "build/sopot_tse_ack/design.json"
patience = 4

# Release 1.2: 1.1's function and abstract, implemented again from
# synthesis with clock gates for lower power. The design is 1.1's patched
# tree, and files.synth is the gated synthesis of it.
[files]
synth = "build/sopot_tse_lp/1_synth.v"
odb = "build/sopot_tse_lp/9_finish.odb"
gds = "build/sopot_tse_lp/9_finish.gds"

# Hand-off views of 1.2, beside those of 1.0 and 1.1
[[rebuilt]]
committed = "views/sopot_tse_lp/sopot_tse.lef"
built = "build/sopot_tse_lp/views/sopot_tse.lef"

[[rebuilt]]
committed = "views/sopot_tse_lp/sopot_tse_ss.lib"
built = "build/sopot_tse_lp/views/sopot_tse_ss.lib"

[[rebuilt]]
committed = "views/sopot_tse_lp/sopot_tse_ff.lib"
built = "build/sopot_tse_lp/views/sopot_tse_ff.lib"

# Idle checks
# The clock gate and descriptor checks bind into the design, which the
# design's own bench may not do, so they run in a second bench of the same
# top and count for coverage and mutants only.
[[extra_bench]]
top = "sopot_tse_tb"
files = ["build/sopot_tse_ack/tree/tb/sopot_tse_tb.sv", "build/sopot_tse_ack/tree/tb/tse_idle_checks.sv"]
plusargs = ["+test=workload", "+test=stalls +seed=1", "+test=resets +reset=core"]

# The abstract of 1.1: its outline (die and core, from the rows), pins and
# the five SRAMs in their places, from its final database
[frozen]
start = "views/sopot_tse_ack/sopot_tse_abstract.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "1.2 is a drop-in for 1.1, so the chip's floorplan and neighbours see the same block"

# Goals, set from the power breakdown of 1.1 before the first 1.2 placement
# (see the plan's power section). Area and cell count stay at or below 1.1's.
[[goal]]
figure = "power_mw"
max = 66.0

[[goal]]
figure = "cell_area_um2"
max = 13837.4

[[goal]]
figure = "placed_cells"
max = 98231

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Queue-pair tables
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

[power]
mode = "func"
# Feed points
# The chip's grid runs above the block with straps 43.2 um apart in both
# directions, two of the block's strap pitches. It drops a via stack onto the
# block's M9 strap of the same rail wherever two of its straps cross, so the
# points stand on every other M8 and M9 crossing of each rail, and the VSS
# array sits between the VDD points.
sources.VDD = [
    ["M9", 7.36, 28.96], ["M9", 7.36, 72.16], ["M9", 7.36, 115.36], ["M9", 7.36, 158.56],
    ["M9", 50.56, 28.96], ["M9", 50.56, 72.16], ["M9", 50.56, 115.36], ["M9", 50.56, 158.56],
    ["M9", 93.76, 28.96], ["M9", 93.76, 72.16], ["M9", 93.76, 115.36], ["M9", 93.76, 158.56],
    ["M9", 136.96, 28.96], ["M9", 136.96, 72.16], ["M9", 136.96, 115.36], ["M9", 136.96, 158.56],
    ["M9", 180.16, 28.96], ["M9", 180.16, 72.16], ["M9", 180.16, 115.36], ["M9", 180.16, 158.56],
]
sources.VSS = [
    ["M9", 25.76, 25.76], ["M9", 25.76, 68.96], ["M9", 25.76, 112.16], ["M9", 25.76, 155.36],
    ["M9", 68.96, 25.76], ["M9", 68.96, 68.96], ["M9", 68.96, 112.16], ["M9", 68.96, 155.36],
    ["M9", 112.16, 25.76], ["M9", 112.16, 68.96], ["M9", 112.16, 112.16], ["M9", 112.16, 155.36],
    ["M9", 155.36, 25.76], ["M9", 155.36, 68.96], ["M9", 155.36, 112.16], ["M9", 155.36, 155.36],
    ["M9", 198.56, 25.76], ["M9", 198.56, 68.96], ["M9", 198.56, 112.16], ["M9", 198.56, 155.36],
]

# Scan ports
# Every chain shifts into and out of the block at the scan clock; in function
# the chain ends are timed with half a core period outside the block.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "pay_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where scan chain 0 passes from pclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["pay_tkeep", "req_data[10]", "req_data[11]", "req_data[12]",
    "req_data[13]", "req_data[14]", "req_data[15]", "req_data[220]",
    "req_data[221]", "req_data[222]", "req_data[223]", "req_data[488]",
    "req_data[489]", "req_data[490]", "req_data[491]", "req_data[492]",
    "req_data[493]", "req_data[494]", "req_data[495]", "req_data[496]",
    "req_data[497]", "req_data[498]", "req_data[499]", "req_data[500]",
    "req_data[501]", "req_data[502]", "req_data[503]", "req_data[504]",
    "req_data[505]", "req_data[506]", "req_data[507]", "req_data[508]",
    "req_data[509]", "req_data[510]", "req_data[511]"]
reason = "pay_tkeep is ignored because the request length decides the payload, and the reserved request fields are ignored"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_req", "u_qp_tables.cmd_ack", "u_qp_tables.error_flags"]
reason = "command request, acknowledge and sticky error levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.*"]
reason = "the core's reset state, seen by the APB side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.stage_*", "u_apb_regs.cmd_commit", "u_apb_regs.cmd_clear"]
reason = "staging registers and command bits are held from the COMMAND write until the acknowledge, and the core reads them only after the request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay still while the chains shift"
