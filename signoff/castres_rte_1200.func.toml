# ---------------------------------------------------------------------------
# castres_rte_1200.func.toml : functional workload, 1.2 GHz grade
# ---------------------------------------------------------------------------

# A redetect pass on a random high-noise sector with every lane
# accumulating. Each engine counts with its own run in the same workload.
# The buffers' figure is the specification's estimate, which the sign-off
# command adds to their Liberty power, scaled with the clock.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram7_2048x39 = 2.4
