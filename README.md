# Castres-RTE

Castres-RTE is the sector-retry target re-estimation and re-detection block
of a nearline hard-disk read channel. When a sector fails LDPC decoding, it
takes the sector's equalized samples and the decoder's tentative decisions,
learns the detector's expected sample for each 5-bit data pattern again,
and detects the sector again with a 16-state soft-output Viterbi detector
on the new targets. It is built in ASAP7 for 1.0 GHz at the SS corner: four
hardened segment engines (`castres_engine`, placed as `u_engine0` to
`u_engine3`) and the top `castres_rte`, with 12 SRAM macros.

![Routed top: sample buffers in the west bank, 2 by 2 engines, merge hub at the channel crossing](runs/castres_rte_final.png)

**Status: not signed off.** Both levels are routed to GDS from the
committed flow and have whole sign-off runs in the functional and the shift
workload. The engine gives SIGNOFF PASS in both. The top passes every
check but its mutant score, and the project's own clock-targets script
finds the narrowest shift gap 12 ps under 1 ns. Both misses are listed in
`signoff/pending` with their figures and causes. The RTL is frozen (see
below).

## Targets and results

Figures come from the runs named. The engine's runs were made on the tree of
commit `e8add4e` and the top's on that of commit `b648eac`, with both levels
built by `make` from the committed flow; later commits change only documents
and records. "Engine runs" and "top runs" are the whole sign-off runs of
each level in the two workloads (console excerpts in `runs/signoff_*.txt`);
"own checks" are the project's scripts of `make signoff-own` on the same
layouts (`runs/own_checks.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold in every mode at SS and FF | engine: setup +36.4 ps, hold +10.4 ps; top (engines by their views): setup +16.1 ps, hold +5.7 ps; flat across the hierarchy: setup +11.3 ps, hold +5.8 ps, all four modes | engine runs, top runs, own checks |
| Pass, first west word to the pass-end mark | at most 9,400 cycles | 9,373 | testbench `workload` |
| Latency, sample in to LLR out | at most `WINDOW` + 12 (44) | 41 | testbench `workload` |
| Engine size | 23,500 instances planned | 19,557 synthesized cells at `WINDOW` 32 | engine runs, window_sizing |
| Top's own size | 15,000 instances planned | 11,027 synthesized cells | top runs |
| Static IR per rail at 1.25x | 3% (2.0% top, 0.4% engine at simulated power) | functional workload: engine 0.34%, top 1.26% from the bump pads; shift workload: engine 0.08%, top 0.42% | engine runs, top runs, power_grid |
| Vt mix | SLVT at most 32% | 0% at both levels | own checks |
| Hold buffers | under 8% of cell area | engine 0.92%, top 5.25%, whole block 1.62% | own checks |
| Skew per domain | 100 ps | flat `clk` 33.3 ps, scan clocks 23.1 to 26.0 ps, `tck` 4.1 ps | own checks |
| Shift gaps | at least 1 ns mean to mean at SS and FF | 0.9883 ns at SS, 0.9944 ns at FF, top to engine 0 (missed) | own checks, first_pass |
| Shift group size | at most a quarter of the flops | 21.2% (each engine), top 14.7% | own checks |
| Scan chains | at most 1,000 flops, none crossing a partition | 28 chains of 685 to 713 flops, none crossing; every chain shifts on the final netlist | own checks |
| Utilization of the engine | 54% | 54.1% | own checks |
| Channels | at most 12 um | 11.92 um at most | own checks |
| Outline | about 1.6:1 | 310 x 198 um, 61,380 um2 (1.57:1) | rtl_freeze |
| Layers | engines M1-M6, top M1-M7, power M8-M9 | engine signals on M2-M6; top's signals at most M7, supply to M9 | engine runs, top runs |
| Coverage | 90% of lines and branches | engine RTL 100% of lines, 99.5% of branches; whole RTL 100%, 99.8% | engine runs, top runs |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 18 of 20; top 24 of 30 (missed; 25 in its first run on the same layout) and 16 of 20 | engine runs, top runs |

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model (`model/`) and the self-checking testbench (`tb/`), eleven
runs that pass on the RTL and on both levels' netlists from random starts;
the RTL of both levels, frozen; constraints for both levels in the four
modes; both levels stitched, clocked, routed and filled, with GDS, and the
engine's LEF and Liberty for each corner; static IR in both workloads at
both levels; flat timing, skew, chains, scan shift simulation, four-state
reset simulation and the layout targets by the project's own scripts, each
seen to fail once on a bad input; coverage in CI.

Open: the top's mutant score (24 of 30, survivors that no port shows) and
the shift gaps (0.9883 ns). Both stand in `signoff/pending` with their
causes.

RTL freeze: the RTL is frozen at this tree; its last change is commit
`24c1702`. The routed engine is 84.24 um square at 54.1% utilization, which
with channels of at most 12 um gives the top's outline of 310 um by 198 um
(61,380 um2, 1.57:1). The derivation is in `runs/rtl_freeze.rst`. A later
RTL change needs a reason from a report, a review or a failing test.

## Use

The test command, which CI runs:

    make -j3 ci

It runs the engine's flow through global placement with its checks and the
equivalence proof, writes the engine's views, runs the sign-off command's
early check at both levels, and runs the testbench, its coverage and its
mutants at both levels through the sign-off command.

`make signoff` rebuilds both levels from the checkout to GDS, runs the
sign-off command on each level in both workloads
(`signoff run signoff/NAME.toml -D workload=func` or `=shift`), and then the
project's own checks and their negative tests.

The sign-off command `signoff` is installed on the machine and is the
project's sign-off; only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`. The testbench also runs in Verilator with
`tb/run_verilator.sh`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | package and wrappers (`common/`), engine, top, macro models |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power, placement and clock scripts for each level |
| `scripts/` | checks of the flow and of the targets that sign-off doesn't measure |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, layout pictures |
