# ---------------------------------------------------------------------------
# castres_engine_1200.shift.toml : scan shift workload, 1.2 GHz grade
# ---------------------------------------------------------------------------

# Alternating data through every chain of the five staggered groups,
# measured once every chain is full of it. Macro enables are held off in
# shift, and the tables count at a tenth of their functional figure.
[power]
mode     = "shift"
workload = "test=shift_power"
from_ns  = "shift_full_ns"
to_ns    = "shift_end_ns"

[power.macro_mw]
fakeregfile_64x64 = 0.12
