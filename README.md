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

**Release 1.0: commit `8d09b14`, not signed off.** One `make signoff`
from a clean checkout of that commit built both levels to GDS and ran the
sign-off command on each level in both workloads and the project's own
checks (record `runs/release_1_0.rst`). Both levels ended at SIGNOFF FAIL,
and two of the project's own checks missed:

- The engine's gate-level check failed on one testbench run
  (`mode_switch`), whose check of `scan_out` in test mode did not follow
  the interface. The testbench was corrected after the run (commit
  `27c2cfe`), and a whole run of the engine in the func workload on the
  same layout then gave SIGNOFF PASS (commit `95a6b71`,
  `runs/signoff_castres_engine-func_fixed.txt`); `make signoff` is still
  due.
- The top failed its crossing, mutant, level and record checks (below).
- The narrowest shift gap is 0.9989 ns at SS and 0.9975 ns at FF (limit
  1 ns). Five gaps fill the 5 ns period, so the target holds only with all
  five shift groups equal to the picosecond.
- The top's hold buffers are 8.73% of its own cell area (limit under 8%;
  2.38% over the block), after its hold repair was raised for flat timing.

The top's two runs passed timing, IR, DRC, LVS, equivalence and the
gate-level runs and failed four items, each taken to its cause after the
run. A reset crossing into each engine's own synchronizer was left unlisted
when the entry for the old folded bypass was removed; it is listed now, and
the crossing check then passed on the same layout. The mutant score was 25
of 30 (bar 26): the proof that sets one survivor aside ran beside a second
proof of about 21 GB and was killed for memory on this 47 GB machine, while
the mutant runs in which it finished reached 26 of 30. The level check
reads the engine's FAIL, and the record check compared the new figures with
the old ones, which were renewed with the sign-off command's `--record`
after the run.

## Targets and results

Every figure below comes from the `make signoff` run on commit `8d09b14`
(consoles in `runs/signoff_*.txt`, own checks in `runs/own_checks.txt`),
unless its row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold in every mode at SS and FF | engine: setup +50.1 ps, hold +10.2 ps; top (engines by their views): setup +90.1 ps, hold +2.8 ps; flat across the hierarchy: setup +44.4 ps, hold +3.9 ps, all four modes | sign-off runs, own checks |
| Pass, first west word to the pass-end mark | at most 9,400 cycles | 9,373 | testbench `workload` |
| Latency, sample in to LLR out | at most `WINDOW` + 12 (44) | 41 | testbench `workload` |
| Size | about 109,000 instances (23,500 an engine, 15,000 the top's own) | 104,045 placed without taps, ties and fill (95.5%): 21,123 an engine, 19,541 the top's own, 12 SRAMs; 88,873 synthesized | `make sizes` (`runs/sizes.txt`) |
| Static IR per rail at 1.25x | 3% (2.0% top, 0.4% engine at simulated power) | functional workload: engine 0.35%, top 1.26% from the bump pads; shift workload: engine 0.07%, top 0.43% (estimates: SRAM power) | sign-off runs, `runs/ir_maps/` |
| Vt mix | SLVT at most 32% | 0% at both levels | own checks |
| Hold buffers | under 8% of cell area | engine 1.10%, top 8.73% (missed), whole block 2.38% | own checks |
| Skew per domain | 100 ps | flat `clk` 36.9 ps, scan clocks 32.8 to 36.9 ps, `tck` 1.5 ps | own checks |
| Shift gaps | at least 1 ns mean to mean at SS and FF | 0.9989 ns at SS, 0.9975 ns at FF (missed) | own checks, `runs/closure.rst` |
| Shift group size | at most a quarter of the flops | 21.2% (each engine), top 14.7% | own checks |
| Scan chains | at most 1,000 flops, none crossing a partition | 28 chains of 685 to 713 flops, none crossing; every chain shifts alternating and random data on the final netlist | own checks |
| MBIST through IEEE 1149.1 | all twelve macros | march passes on the final netlists; a stuck bit in a sample buffer and in an engine table each reported at the TAP with the macro named | own checks (`runs/mbist.txt`) |
| Utilization of the engine | 54% | 54.4% (sign-off), 53.8% (own check, cells and tables) | sign-off runs, own checks |
| Channels | at most 12 um | 11.92 um at most | own checks |
| Outline | about 1.6:1, die at most 61,380 um2 | 310 x 198 um, 61,380 um2 (1.57:1) | sign-off runs |
| Layers | engines M1-M6, top M1-M7, power M8-M9 | engine signals on M2-M6; top's signals at most M7, supply to M9 | sign-off runs |
| Coverage | 90% of lines and branches | engine RTL 100% of lines, 99.5% of branches; whole RTL 100% and 100% | sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | engine 27 of 30 and 19 of 20; top 25 of 30 (missed; 26 where the proofs finished) and 16 of 20 | sign-off runs |

The shift hold reports of both levels and of flat timing at SS and FF are
excerpted in `runs/shift_hold/`, the IR maps of both rails in both
workloads are in `runs/ir_maps/`, and the hand-off views' manifest is
`runs/handoff_manifest.txt`.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model (`model/`) and the self-checking testbench (`tb/`); the RTL
of both levels, frozen at its last change (`d453fd9`, the reset
synchronizer's bypass as one kit cell, see `runs/closure.rst`); constraints
for both levels in the four modes, with the reset exceptions through the
synchronizers' clear pins alone; both levels routed and filled to GDS;
static IR in both workloads at both levels; flat timing, skew, chains, scan
shift, the four-state reset run and the MBIST run on the final netlists by
the project's own scripts, each seen to fail once on a bad input; the
hand-off views (`make handoff`), IR maps, shift hold reports and instance
counts; the integration notes (`doc/integration.rst`).

Open: whole sign-off runs of both levels with the corrected testbench and
the top's new crossing entry (each fix passed its check on the same
layouts, not yet a whole run); the top's mutant score, which reaches the
bar only when the sign-off command's memory-bound proof finishes; the shift
gaps; the top's hold-buffer share. The last two stand in `signoff/pending`,
the others in the release record, each with its figure and cause.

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
project's own checks and their negative tests, the MBIST run on the final
netlists among them. On the final layouts, `make handoff` writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF a corner
and SDC a mode, with a manifest) into `build/handoff/`, `make ir-maps`
draws the IR maps from the sign-off runs, `make shift-hold` writes the shift
hold reports, and `make sizes` counts the instances against the plan.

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
| `runs/` | table of runs, run records, layout pictures, IR maps, report excerpts |
