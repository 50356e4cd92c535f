# ---------------------------------------------------------------------------
# castres_engine_1200.func.toml : functional workload, 1.2 GHz grade
# ---------------------------------------------------------------------------

# A redetect pass on a random high-noise sector with every lane
# accumulating. The tables' figure is the specification's estimate, which
# the sign-off command adds to their Liberty power, scaled with the clock.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeregfile_64x64 = 1.2
