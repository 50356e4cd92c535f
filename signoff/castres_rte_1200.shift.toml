# ---------------------------------------------------------------------------
# castres_rte_1200.shift.toml : scan shift workload, 1.2 GHz grade
# ---------------------------------------------------------------------------

# Alternating data through every chain of the five staggered groups,
# measured once every chain is full of it. Each engine counts with its own
# run in the same workload, and the buffers at a tenth of their functional
# figure.
[power]
mode     = "shift"
workload = "test=shift_power"
from_ns  = "shift_full_ns"
to_ns    = "shift_end_ns"

[power.macro_mw]
fakeram7_2048x39 = 0.24
