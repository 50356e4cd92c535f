# ---------------------------------------------------------------------------
# castres_engine_1200.toml : sign-off of the engine's 1.2 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/castres_engine_1200.limits.toml", "signoff/castres_engine_1200.$workload.toml"]
name    = "castres_engine_1200-$workload"
design  = "build/castres_engine_1200/design.json"

# The grade is castres_engine.toml's design at clk 833 ps: the same
# sources, modes, macros and crossings, its own limits and build folder,
# and CLK_PERIOD_PS for the constraints (constraints/clock_period.sdc).
# The design description is designs/castres_engine.json with clk at 0.833
# ns, written by make (flow/grade_1200.mk).

# Workload for power and IR: func or shift (-D workload=shift)
[vars]
workload = "func"

[files]
synth = "build/castres_engine_1200/synth/synth.v"
def   = "build/castres_engine_1200/final.def"
gds   = "build/castres_engine_1200/final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/castres_engine/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/castres_engine/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc  = ["constraints/castres_engine/capture.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "mbist"
sdc  = ["constraints/castres_engine/mbist.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# Macros

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan is added in layout

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Engine boundary budgets: every engine port is registered inside, and the
# top's side of each boundary path is a register and its wiring, so the top
# is given 60% of the cycle and the engine 40%.

[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# Reset

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1_q", "u_reset_sync.stage2_q"]
modes  = ["func", "mbist"]
reason = "two-stage synchronizer: asynchronous assertion, release synchronous to clk"
