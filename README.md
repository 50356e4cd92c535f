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

![Release 1.4's ECO: the three new cells (green) and the nets they drive (yellow), in the channel between the eastern engines, 24 um square](runs/castres_rte_eco_cone.png)

**Release 1.5, the 1.2 GHz grade: in progress on the layouts of commit
`c30453b`, not signed off.** The grade (`castres_engine_1200`,
`castres_rte_1200`, `clk` at 0.833 ns) is a drop-in for the 1.0 GHz
block: the same function, modules, ports, outlines, pin places and macro
places, built afresh with its own synthesis, placement, clock trees and
routing, and SLVT cells where the repairs needed them (specification,
section 14; integration notes, section 11; record `runs/release_1_5.rst`;
picture `runs/castres_rte_1200_final.png`). In the working tree the
grade's engine gave SIGNOFF PASS in both workloads from whole runs, the
grade's top passed every other check of the sign-off command in both
workloads and its mutant check alone (26 of 30 and 19 of 20, the survivors of release 1.4), and the project's own checks passed 8 of 8
with their 8 negative tests, flat timing across the hierarchy at 0.833 ns
and the new drop-in check among them. Not yet done: the one `make
signoff-1200` from a clean checkout under the release bars, which signs
the grade off. Release 1.4 below stays the signed-off block, and `make`
still builds it byte for byte (record release 1.5).

**Release 1.4: commit `eaa6f5e`, signed off: every sign-off run gave SIGNOFF PASS.** Release 1.4 changes the
merge as a functional ECO on the routed top of release 1.3: a pattern whose
merged count is below 4 keeps its target, where release 1.3 kept only a
pattern with a count of 0 (specification, section 2.2). The top was not
synthesized, placed or routed again. A scripted stage synthesizes the
changed RTL, proves which register inputs changed (one of 6,403), and
patches the new cone into release 1.3's final database: three cells added,
the old cone's four removed, no start cell moved, 22 nets rerouted, in 47
seconds against the base top's 14 minutes. `rtl/` keeps release 1.3's
RTL, whose top `make` still builds byte for byte, and `model/` and `tb/`
its testbench with the two checks added after it; the change to all three
is the patch `eco/min_count.patch`, which make applies to a copy
(integration notes, section 10; record `runs/release_1_4.rst`).

Its `make signoff` ran as one command to its end, from a clean checkout
with an empty build folder on this machine with swap off, in 204
minutes, at a peak of 35.8 GB resident. Every whole sign-off run applied
the sign-off command's release bars (`--release`):

- `castres_engine`, func and shift: SIGNOFF PASS under the release bars,
  28 checks passed each (11 and 8 minutes). The engines are release 1.3's.
- `castres_rte` (the patched top, `signoff/castres_rte_eco.toml`), func:
  SIGNOFF PASS under the release bars, 32 checks passed,
  `frozen` among them (131 minutes at one core).
- `castres_rte`, shift: SIGNOFF PASS under the release bars, 32 checks passed
  (133 minutes at one core, beside the func run from its 48th minute).
- The project's own checks: 8 of 8 pass (flat timing, clock targets, scan
  chains, scan shift, reset state, layout targets, the new ECO timing
  target, MBIST), and each of their 8 negative tests fails as intended.

The patched top's sign-off configuration has the specification's limits
and a `[frozen]` table that holds ports, pins, pin order, outline,
placement and clock tree to release 1.3's top, with the four removed gates
as its only exceptions; its equivalence check compares the patched layout
with the synthesis of the changed RTL. The new testbench checks pass on the
patched RTL and fail on release 1.3's (`make top-eco-bench-negative`).

Release 1.3 (commit `70f91a0`, record `runs/release_1_3.rst`) was signed
off in the same way in 183 minutes, and its layouts are the base of the
ECO. The two checks added after it for a second draw of the engine's
mutants (seed 7) are part of release 1.4's testbench and have now had
whole sign-off runs.

## Targets and results

Every figure below comes from the `make signoff` run of release 1.4 on
commit `eaa6f5e` (consoles in `runs/signoff_*.txt`, own checks in
`runs/own_checks.txt`) or from the deliverables made on the same layouts
(`make sizes`, `make ir-maps`, `make shift-hold`, `make port-hold`, `make
handoff`), unless its row names another run. The top's timing, IR drop and
power equal release 1.3's to the figures' last digit. The column of the
1.2 GHz grade comes from its runs on the layouts of commit `c30453b` in
the working tree, not from a `make signoff-1200`: the engine's whole runs
in both workloads, the top's runs of every check but its mutants in both
workloads, and the project's own checks (record release 1.5, section 4).

| Target | Specification | Measured | 1.2 GHz grade (release 1.5, in progress) | Run |
|---|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold in every mode at SS and FF | engine: setup +50.1 ps, hold +10.2 ps; top (engines by their views): setup +94.6 ps, hold +11.3 ps; flat across the hierarchy: setup +44.4 ps, hold +10.7 ps, all four modes; every data port of the top +19.3 ps or more at FF (`make port-hold`, `runs/port_hold.txt`) | 0.833 ns: engine setup +44.5 ps, hold +12.1 ps (whole runs); top setup +73.6 ps, hold +13.5 ps (runs without mutants); flat setup +39.0 ps, hold +12.4 ps, all four modes; every data port of the top +13.9 ps or more at FF (`make port-hold-1200`) | sign-off runs, own checks |
| Pass, first west word to the pass-end mark | at most 9,400 cycles | 9,373 | 9,373 (7,807.7 ns, goal at most 7,831 ns) | testbench `workload` |
| Latency, sample in to LLR out | at most `WINDOW` + 12 (44) | 41 | 41 | testbench `workload` |
| Size | about 109,000 instances (23,500 an engine, 15,000 the top's own) | 102,566 placed without taps, ties and fill (94.1%): 21,123 an engine, 18,062 the top's own (the ECO added 3 and removed 4), 12 SRAMs; 89,020 synthesized, the top's from the changed RTL | 107,497 placed without taps, ties and fill (98.6%): 22,210 an engine, 18,645 the top's own, 12 SRAMs; 91,798 synthesized (`make sizes-1200`) | `make sizes` (`runs/sizes.txt`) |
| Static IR per rail at 1.25x | 3% (2.0% top, 0.4% engine at simulated power) | functional workload: engine 0.35%, top 1.26% from the bump pads; shift workload: engine 0.07%, top 0.39% (estimates: SRAM power) | (1.8% top, 0.6% engine) functional: engine 0.45%, top 1.52%; shift: engine 0.08%, top 0.41% (estimates: SRAM power 2.4/1.2 mW, shift 0.24/0.12 mW) | sign-off runs, `runs/ir_maps/` |
| Vt mix | SLVT at most 32% | 0% at both levels | SLVT 6.9% (engine), 8.2% (top), 7.1% (block) | own checks |
| Hold buffers | under 8% of cell area | engine 1.10%, top 5.02% (1,408 buffers), whole block 1.73% | engine 1.50%, top 6.69% (1,960 buffers), whole block 2.34% | own checks |
| Skew per domain | 100 ps | flat `clk` 37.1 ps, scan clocks 32.8 to 36.8 ps, `tck` 2.0 ps | flat `clk` 38.7 ps, scan clocks 25.6 to 38.7 ps, `tck` 2.6 ps | own checks |
| Shift gaps | at least 1 ns mean to mean at SS and FF | narrowest 0.9995 ns at SS, 0.9999 ns at FF: every gap 1.000 ns at the reports' 1 ps, the resolution the check judges at and prints (the five sum to 5 ns, so no gap can exceed 1 ns by more than the others fall short) | narrowest 0.9996 ns at SS, 0.9997 ns at FF (1.000 ns at the check's 1 ps) | own checks |
| Shift group size | at most a quarter of the flops | 21.2% (each engine), top 14.7% | 21.2% (each engine), top 14.7% | own checks |
| Scan chains | at most 1,000 flops, none crossing a partition | 28 chains of 685 to 713 flops, none crossing; every chain shifts alternating and random data on the final netlist | 28 chains of 685 to 713 flops, none crossing; every chain shifts on the final netlist | own checks |
| MBIST through IEEE 1149.1 | all twelve macros | march passes on the final netlists; a stuck bit in a sample buffer and in an engine table each reported at the TAP with the macro named | march passes on the final netlists, both stuck bits found | own checks (`runs/mbist.txt`) |
| Utilization of the engine | 54% | 54.4% (sign-off), 53.8% (own check, cells and tables) | 54.8% (own check, in the released outline) | sign-off runs, own checks |
| Channels | at most 12 um | 11.92 um at most | 11.92 um at most | own checks |
| Outline | about 1.6:1, die at most 61,380 um2 | 310 x 198 um, 61,380 um2 (1.57:1) | 310 x 198 um, as released; engine 84.24 um square; pins as released (drop-in check) | sign-off runs |
| Layers | engines M1-M6, top M1-M7, power M8-M9 | engine signals on M2-M6; top's signals at most M7, supply to M9 | as at 1.0 GHz | sign-off runs |
| Coverage | 90% of lines and branches | engine RTL 100% of lines and branches; whole RTL 100% and 100% | engine RTL 100% of lines and branches; whole RTL 100% and 100% | sign-off runs |
| Functional ECO (own targets) | no start cell moved, cells added and removed as the cone needs, setup and hold in every mode at SS and FF at most 5 ps worse than release 1.3, hold buffers under 8% | `[frozen]`: 0 moved or resized, 3 added, 4 removed, 22 nets rerouted; every scene's setup and hold unchanged (`eco_timing`); hold buffers 5.02% of the top's area | none: the grade holds release 1.4's function, built afresh | sign-off runs, own checks |
| Mutants | 26 of 30, 14 of 20 in control (release bars 85% and 70%) | engine 29 of 30 and 20 of 20; top 26 of 30 and 19 of 20; six survivors that no legal use sees (design review, section 2) | engine 29 of 30 and 20 of 20; top 26 of 30 and 19 of 20 (its mutant check alone) | sign-off runs |
| Drop-in (own target of the grade) | size, pin names, layers and places of both levels as released | — | both abstracts equal to release 1.4's | own check `drop_in` |

The shift hold reports of both levels and of flat timing at SS and FF are
excerpted in `runs/shift_hold/`, the IR maps of both rails in both
workloads are in `runs/ir_maps/`, and the hand-off views' manifest is
`runs/handoff_manifest.txt`.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the
reference model (`model/`) and the self-checking testbench (`tb/`); the RTL
of both levels, frozen at release 1.3 (last change `d453fd9`, the reset
synchronizer's bypass as one kit cell, see `runs/closure.rst`), and the
functional change of release 1.4 as the patch `eco/min_count.patch`;
constraints for both levels in the four modes, with the reset exceptions
through the synchronizers' clear pins alone and no allowance in the port
budgets; both levels routed and filled to GDS; the functional ECO of
release 1.4 on the routed top, with its `[frozen]` table, its equivalence
with the changed RTL and its own timing target; SIGNOFF PASS of both
levels in the functional and the shift workload under the release bars,
from one `make signoff` (release 1.4); static IR in both workloads at both
levels; flat timing, skew, shift gaps, chains, scan shift, the four-state
reset run, the MBIST run on the final netlists, the layout targets and the
ECO's timing by the project's own scripts, each seen to fail once on a bad
input; the new testbench checks seen to fail on release 1.3's RTL; the
hand-off views (`make handoff`, whose manifest states the functional
change), IR maps, shift hold and port hold reports and instance counts;
the integration notes (`doc/integration.rst`).

Open for release 1.5, the 1.2 GHz grade (record release 1.5, section 6):
the one `make signoff-1200` from a clean checkout under the release bars
has not been run, so the grade is not signed off; the top's mutant check
ran apart from its other checks, not in one whole run. Closed for the grade, in the
working tree: its constraints (one set with the 1.0 GHz block, the period
the one value that differs), both levels routed to GDS at 0.833 ns as a
drop-in, the engine's whole runs in both workloads, every check of the top
(its mutants in a run of their own), the project's own checks with the drop-in
check, the IR maps (`runs/ir_maps_1200/`), shift hold and port hold
reports (`runs/shift_hold_1200/`, `runs/port_hold_1200.txt`) and the
record figures in `runs/signoff.csv`.

Open for release 1.4: nothing is in `signoff/pending` or `tb/pending`. Not closed and
written down: `make signoff` took 204 minutes against an aim of three
hours, because the top's whole runs keep one core and the top's shift run
waited 48 minutes for the func run's mutant models (21 in release 1.3);
five mutants of the top's locked draw and one of the engine's survive,
and three of the engine's draw of seed 7 (record release 1.3), each with
the reason why no legal use sees it (design review, section 2); the new
merge checks put the counts of 0 to 5 on two patterns only (0 and 31),
and none combines a count of four or more with a variance above the limit
(record release 1.4, section 6); the insertion correlation term (-0.65 ps
at SS, -0.10 ps at FF) that the top's shift balance adds was traced to the
engine's first clock wire at the boundary between the top and the engine's
view, but not modelled (`runs/release_1_2.rst`, section 1.4); the shift
gaps meet 1 ns only at the check's 1 ps resolution; CI does not run the
top's mutant check (below); the engine's sign-off bench simulates the chip
with release 1.3's top around the engine, since `rtl/` and `tb/` stay as
released (record release 1.4, section 4).

## Use

The test command, which CI runs:

    make -j3 ci

It runs the engine's flow through global placement with its checks and the
equivalence proof, writes the engine's views, runs the sign-off command's
early check at both levels (the top's on the synthesis of its ECO's RTL),
and runs the testbench and its coverage at both levels and the engine's
mutants through the sign-off command. The top's bench runs on the patched
copy of the sources; the engine's, which simulates the whole chip around
the engine, on `rtl/` and `tb/`. On this machine with swap off `.ci/run`
took 5.8 minutes from a clean clone of `3960ec0` at a peak of 19.2 GB
resident (record release 1.4, section 5).

The top's mutant check is left out of CI. It builds two models of about
23 GB, which the sign-off command builds side by side unless it has one
core, and side by side they do not fit in a machine of 48 GB without swap.
At one core the top's function check took 69 minutes; the check runs in
both of the top's whole runs of every `make signoff` instead.

`make top-eco` builds the patched top from release 1.3's top: the patched
copy of the sources, its synthesis, the changed points, the cone edits, the
ECO stage on the final database and the GDS, in `build/castres_rte_eco/`.
`make top-eco-bench-negative` runs the two testbench runs that the change
touches on release 1.3's merge hub and requires both to fail.

`make signoff` rebuilds both levels and the ECO from the checkout to GDS,
runs the sign-off command under the release bars on the engine in both
workloads (`signoff run signoff/castres_engine.toml -D workload=func
--release`, or `=shift`) and on the patched top likewise with
`signoff/castres_rte_eco.toml` and `-j 1`, and then the project's own
checks and their negative tests, the MBIST run on the final netlists among
them. It needs no swap. The top's runs take one core, so that each mutant
check builds its two models one after the other, and the top's shift run
starts when its func run has built them. On this machine with swap off it
took 204 minutes from a clean checkout: the engine, release 1.3's top
and the ECO to GDS in 16 minutes, the engine's runs 11 and 8, the top's
func and shift runs 131 and 133 minutes side by side after the func run's
first 48, the own checks and negative tests 2; the peak resident memory
was 35.8 GB (record release 1.4, section 4). On the final
layouts, `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF a corner and SDC a mode, with a manifest) into
`build/handoff/`, `make ir-maps` draws the IR maps from the sign-off runs,
`make shift-hold` writes the shift hold reports, `make port-hold` the worst
hold path at each of the top's data ports, and `make sizes` counts the
instances against the plan.

`make GRADE=1200 TARGET`, or `make TARGET-1200`, runs any of these
targets on the 1.2 GHz grade, in folders and sign-off runs named with
`_1200`: `make signoff-1200` builds the grade's layouts, and release
1.4's, whose pins the grade copies, and signs off
`castres_engine_1200` and `castres_rte_1200` as `make signoff` does
release 1.4, with the drop-in check among the own checks, and `make
handoff-1200` writes the grade's views with a manifest that names the
grade. CI also runs the grade's engine through global placement with its
checks, early run and equivalence proof; `.ci/run` took 8.4 minutes from a
clean clone of `c30453b` with an empty HOME.

The sign-off command `signoff` is installed on the machine and is the
project's sign-off; only SIGNOFF PASS is signed off. The synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`. The testbench also runs in Verilator with
`tb/run_verilator.sh`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | package and wrappers (`common/`), engine, top, macro models, as in release 1.3 |
| `eco/` | the functional change of release 1.4, a patch on `rtl/`, `model/` and `tb/` |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC for each level and mode, and the clock period of each grade |
| `flow/` | floorplan, power, placement and clock scripts for each level, with the 1.2 GHz grade's settings (`grade_1200.mk`, each level's `grade_1200.tcl`) |
| `scripts/` | checks of the flow and of the targets that sign-off doesn't measure |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | table of runs, run records, layout pictures, IR maps, report excerpts |
