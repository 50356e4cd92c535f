# ---------------------------------------------------------------------------
# castres_rte_eco.toml : sign-off of the top with its functional ECO
# ---------------------------------------------------------------------------

# The released top: release 1.3's routed top with the change of
# eco/min_count.patch patched in by flow/castres_rte/function_eco.tcl. The
# configuration is castres_rte.toml's apart from the design, the files and
# the [frozen] table, and its runs keep the top's name.

include  = ["signoff/castres_rte.limits.toml", "signoff/castres_rte.$workload.toml", "signoff/castres_rte.sources.toml"]
name     = "castres_rte-$workload"
design   = "build/castres_rte_eco/design.json"
patience = 3

# Clocks of a fixed phase: the tester drives the five scan clocks from one
# timing generator, in phase in capture and staggered by whole nanoseconds
# in shift.
related_clocks = [["scan_clk_top", "scan_clk_engine0", "scan_clk_engine1", "scan_clk_engine2", "scan_clk_engine3"]]

# Workload for power and IR: func or shift (-D workload=shift)
[vars]
workload = "func"

[files]
synth = "build/castres_rte_eco/synth/synth.v"
def   = "build/castres_rte_eco/final.def"
gds   = "build/castres_rte_eco/final.gds"

# The start is release 1.3's top as make builds it. Only the cells of the
# changed cone may differ: the gates of the old cone, which have no loads
# left, are removed.
[frozen]
start  = "build/castres_rte/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_16575_", "_16576_", "_16577_", "_16578_"]
reason = "the four gates of the old zero-count cone of u_merge_hub.u_divider.input_tag_q[5], left without loads by the patch and removed"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/castres_rte/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/castres_rte/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/castres_rte/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/castres_rte/mbist.sdc"]

# Macros

[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "castres_engine"
lef  = "build/castres_engine/views/castres_engine.lef"
gds  = "build/castres_engine/final.gds"
report = "build/signoff/castres_engine-$workload/report.json"
lib  = { slow = "build/castres_engine/views/castres_engine_SS.lib", typical = "build/castres_engine/views/castres_engine_TT.lib", fast = "build/castres_engine/views/castres_engine_FF.lib" }

# Scan is added in layout

[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"


# Crossings between tck and clk

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_control.done_q", "u_mbist_control.grant", "u_tap.mbist_control"]
reason = "MBIST request and start into clk, grant and done back into tck, each through castres_sync"

# The fail bits are held from the end of a run until the next start, and
# MBIST_STATUS carries them beside the synchronized done, so a reader takes
# them once done is set. They are flagged valid, not gated, and the
# testbench's mbist run checks the protocol. In capture they move only with
# the top's scan clock, and nothing reads MBIST_STATUS during scan.
[[crossing]]
scheme = "other"
from   = ["u_mbist_control.fail_q"]
to     = ["u_tap.dr_shift_q"]
reason = "held result bits, read beside the synchronized done"

# Resets

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_test_control.u_reset_sync.stage1_q", "u_test_control.u_reset_sync.stage2_q"]
modes  = ["func", "mbist"]
reason = "two-stage synchronizer: asynchronous assertion, release synchronous to clk"

# Each engine takes rst_n into a two-stage synchronizer of its own, which
# the engine's sign-off checks as a reset crossing. Its view shows the pin
# as timed against clk.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_engine*.rst_n"]
modes  = ["func", "mbist"]
reason = "each engine's own two-stage reset synchronizer behind its rst_n pin"

# In capture the synchronizer is bypassed, so rst_n is a test input that the
# tester holds steady around the capture edge.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "reset bypassed in test mode and held steady by the tester"

# The TAP takes trst_n asynchronously, as IEEE 1149.1 allows, and tck is
# held while trst_n is released.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
reason = "the TAP's own asynchronous test reset"

# In capture the tester holds the functional inputs steady around the
# capture edge, so the lane inputs are bounded by a maximum delay only.
[[crossing]]
scheme = "other"
from   = ["west_valid", "west_sample", "west_llr"]
modes  = ["capture"]
reason = "functional inputs held steady by the tester during capture"

# The bump feed points are generated by the flow and committed for the
# configuration; the committed copy must equal the one just built.
[[rebuilt]]
committed = "signoff/castres_rte.sources.toml"
built     = "build/castres_rte/4_ir.sources.toml"
