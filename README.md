# Castres-RTE

Castres-RTE is the sector-retry target re-estimation and re-detection block
of a nearline hard-disk read channel. When a sector fails LDPC decoding, it
takes the sector's equalized samples and the decoder's tentative decisions,
learns the detector's expected sample for each 5-bit data pattern again,
and detects the sector again with a 16-state soft-output Viterbi detector
on the new targets. It is built in ASAP7 for 1.0 GHz at the SS corner: four
hardened segment engines (`castres_engine`, placed as `u_engine0` to
`u_engine3`) and the top `castres_rte`, with 12 SRAM macros.

![Routed top of release 1.6 (build I, the release run's layouts): sample buffers in the west bank, 2 by 2 engines, merge hub at the channel crossing](runs/castres_rte_final.png)

**Release 1.6: signed off.** One `make signoff` from a clean clone of
commit `b990246` gave SIGNOFF PASS for both levels in both workloads under
the release bars, and the project's own checks passed (record
`runs/release_1_6.rst`, section 5). Its layouts equal those of build I
(flow and RTL of commit `6a4f509`) byte for byte. Release 1.6 repairs four
defects of release 1.4's RTL and lays out both levels afresh from `rtl/`:

- A packet whose escape word comes in a pass, up to the status word's
  cycle, is dropped and counted; release 1.4 executed those from five
  cycles before the status word (interface, sections 5.2 and 7.3).
- The TAP applies Update-DR, Update-IR and Test-Logic-Reset on the falling
  edge of `tck`, so a `tck` stopped low keeps them (interface, section 9).
- No word of a cut packet is a sample (interface, section 5.2).
- The engines' statistics tables are idle in scan shift, as the sample
  buffers were (specification, section 5.4).

Release 1.4's functional change (a merged count below 4 keeps its target)
is now part of `rtl/`, `model/` and `tb/`. Its ECO stage, patch and
sign-off configuration (`flow/castres_rte/function_eco.mk`,
`flow/castres_rte/function_eco.tcl`, `scripts/eco/`, `eco/min_count.patch`,
`signoff/castres_rte_eco.toml`) stay in the tree outside the build and CI,
and run at commit `eaa6f5e`. The testbench checks of the repairs fail on
release 1.4's RTL and pass on release 1.6's, the scan shift simulation
requires every macro enable to be idle at every shift edge (it fails all
eight tables of release 1.4's engine), and the thirteen scenarios of the
testbench run in twelve runs at both levels, so that every one runs on
both levels' netlists: the gate-level check of the release run passed all
twelve runs on each level's synthesized and final netlists.

The 1.2 GHz grade (release 1.5, record `runs/release_1_5.rst`) was built
on release 1.4's RTL and is deferred until it is built on release 1.6's.

## Targets and results

The column of release 1.6 comes from its `make signoff` on a clean clone
of commit `b990246` (consoles in `runs/signoff_*.txt`, own checks in
`runs/own_checks.txt`) and from the deliverables made on build I, whose
layouts the release run rebuilt byte for byte (`make sizes`, `make
shift-hold`, `make port-hold`). The column of release 1.4 comes from its
`make signoff` on commit `eaa6f5e` (record `runs/release_1_4.rst`; its
consoles are in the repository's history at that commit).

| Target | Specification | Release 1.6 (signed off) | Release 1.4 | Run |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold in every mode at SS and FF | engine: setup +52.8 ps, hold +8.9 ps; top (engines by their views): setup +58.3 ps, hold +11.1 ps; flat across the hierarchy: setup +41.0 ps, hold +10.4 ps, all four modes; every data port of the top +22.6 ps or more at FF | engine: setup +50.1 ps, hold +10.2 ps; top: setup +94.6 ps, hold +11.3 ps; flat: setup +44.4 ps, hold +10.7 ps; ports +19.3 ps or more at FF | sign-off runs, own checks, `make port-hold` |
| Pass, first west word to the pass-end mark | at most 9,400 cycles | 9,373 | 9,373 | testbench `workload` |
| Latency, sample in to LLR out | at most `WINDOW` + 12 (44) | 41 | 41 | testbench `workload` |
| Size | about 109,000 instances (23,500 an engine, 15,000 the top's own) | 102,871 placed without taps, ties and fill (94.4%): 20,867 an engine, 19,391 the top's own, 12 SRAMs; 89,008 synthesized | 102,566 placed (94.1%), 89,020 synthesized | `make sizes` |
| Static IR per rail at 1.25x | 3% (2.0% top, 0.4% engine at simulated power) | functional: engine 0.39%, top 1.26%; shift: engine 0.08%, top 0.42% (estimates: SRAM power) | functional: engine 0.35%, top 1.26%; shift: engine 0.07%, top 0.39% | sign-off runs |
| Vt mix | SLVT at most 32% | 0.0% at both levels (a few SLVT clock stages at the top) | 0% | own checks |
| Hold buffers | under 8% of cell area | engine 0.46%, top 5.29% (1,559 buffers), whole block 1.27% | engine 1.10%, top 5.02%, block 1.73% | own checks |
| Skew per domain | 100 ps | flat `clk` 23.8 ps, scan clocks 15.8 to 18.9 ps, `tck` 8.3 ps | `clk` 37.1 ps, scan clocks 32.8 to 36.8 ps, `tck` 2.0 ps | own checks |
| Shift gaps | at least 1 ns mean to mean at SS and FF | narrowest 0.9997 ns at SS, 0.9998 ns at FF (1.000 ns at the 1 ps the check judges at; the five gaps sum to 5 ns) | 0.9995 ns at SS, 0.9999 ns at FF | own checks |
| Shift group size | at most a quarter of the flops | 21.2% (each engine), top 14.8% | 21.2%, top 14.7% | own checks |
| Scan chains | at most 1,000 flops, none crossing a partition | 28 chains of 685 to 715 flops, none crossing; every chain shifts alternating and random data on the final netlist, with all 12 macros idle at every shift edge | 28 chains of 685 to 713 flops | own checks |
| MBIST through IEEE 1149.1 | all twelve macros | march passes on the final netlists; a stuck bit in a sample buffer and in an engine table each reported at the TAP with the macro named | the same | own checks |
| Utilization of the engine | 54% | 53.6% (own check, cells and tables) | 54.4% (sign-off), 53.8% (own check) | own checks |
| Channels | at most 12 um | 11.92 um at most | 11.92 um | own checks |
| Outline | about 1.6:1, die at most 61,380 um2 | 310 x 198 um, 61,380 um2 (1.57:1); engine 84.24 um square | the same | sign-off runs |
| Layers | engines M1-M6, top M1-M7, power M8-M9 | engine signals on M2-M6; top's signals at most M7, supply to M9 | the same | sign-off runs |
| Coverage | 90% of lines and branches | engine RTL 100% and 100%; whole RTL 100% of lines and branches | 100% and 100% | sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control (release bars 85% and 70%) | engine 30 of 30 and 20 of 20; top 26 of 30 and 19 of 20 | engine 29 of 30 and 20 of 20; top 26 of 30 and 19 of 20 | sign-off runs |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the
reference model and the self-checking testbench, with the checks of the
four repairs and every scenario in the twelve runs of each level; the RTL
of both levels with the repairs and release 1.4's merge rule; constraints
for both levels in the four modes; both levels routed and filled to GDS
from `rtl/`; the whole sign-off runs of both levels in both workloads
under the release bars, in one `make signoff`, with SIGNOFF PASS each;
flat timing, skew, shift gaps, chains, scan shift with the macro enables,
the four-state reset run, the MBIST run on the final netlists and the
layout targets by the project's own checks, each seen to fail once on a
bad input; the hand-off views from the release run's clean clone
(`runs/handoff_manifest.txt`); shift hold and port hold reports and
instance counts on build I (the same layouts); the integration notes.

Open, not failing any check, and written down (record release 1.6,
section 6): `make signoff` took 364 minutes against the aim of three
hours; the new layouts do not keep release 1.4's pin places (53 of the
top's 144 pins and 124 of the engine's 138 moved), so a chip takes release
1.6's views whole; the engine's IR drop in the functional workload is
0.394% against its 0.4% share; the testbench leaves out escape words in
S-6 and S-7 and a cut packet just before a status word, and Update-IR on
the falling edge has no effect that the ports show with `tck` stopped;
the top's mutant draw leaves the five survivors that the design review
reasons unobservable at the ports (section 2), and the shift gaps meet
1 ns only at the check's 1 ps. Nothing is in `signoff/pending` or
`tb/pending`, since no check failed. The 1.2 GHz grade is built on
release 1.4's RTL and not on release 1.6's.

## Use

The test command, which CI runs:

    make -j3 ci

It runs the engine's flow through global placement with its checks and the
equivalence proof, writes the engine's views, runs the sign-off command's
early check at both levels (the top's on its synthesized netlist), and
runs the testbench and its coverage at both levels and the engine's
mutants through the sign-off command, and the 1.2 GHz grade's engine
through global placement with its checks, early run and proof. On this
machine `.ci/run` took 23.9 minutes from a clean clone of `8aa2bd0` with
an empty HOME.

The top's mutant check is left out of CI. It builds two models of about
23 GB, which the sign-off command builds side by side unless it has one
core, and side by side they do not fit in a machine of 48 GB without swap.
It runs in both of the top's whole runs of every `make signoff`.

`make signoff` rebuilds both levels from the checkout to GDS, runs the
sign-off command under the release bars on the engine in both workloads
(`signoff run signoff/castres_engine.toml -D workload=func --release`, or
`=shift`) and on the top likewise with `signoff/castres_rte.toml` and `-j
1`, and then the project's own checks and their negative tests. It needs
no swap. The top's runs take one core, so that each mutant check builds
its two models one after the other, and the top's shift run starts when
its func run has built them. The release bars refuse `--record`: after a
change that moves the figures, the figures of `runs/signoff.csv` are
written by whole runs of their own first (record release 1.6, section 4).
On the final layouts, `make handoff` writes the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF a corner and SDC a mode, with a
manifest) into `build/handoff/`, `make ir-maps` draws the IR maps from the
sign-off runs, `make shift-hold` writes the shift hold reports, `make
port-hold` the worst hold path at each of the top's data ports, and `make
sizes` counts the instances against the plan.

`make GRADE=1200 TARGET`, or `make TARGET-1200`, runs any of these
targets on the 1.2 GHz grade, in folders and sign-off runs named with
`_1200`; the grade copies its pins from the 1.0 GHz block's layouts, which
it builds first.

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
| `eco/` | release 1.4's functional change as a patch on release 1.3's sources, outside the build (it runs at commit `eaa6f5e`) |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC for each level and mode, and the clock period of each grade |
| `flow/` | floorplan, power, placement and clock scripts for each level, with the 1.2 GHz grade's settings (`grade_1200.mk`, each level's `grade_1200.tcl`) |
| `scripts/` | checks of the flow and of the targets that sign-off doesn't measure |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, layout pictures, IR maps, report excerpts |
