# ---------------------------------------------------------------------------
# castres_engine.func.toml : functional workload for power and IR
# ---------------------------------------------------------------------------

# A redetect pass on a random high-noise sector with every lane
# accumulating. The tables' figure is the specification's estimate, which
# the sign-off command adds to their Liberty power.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeregfile_64x64 = 1.0
