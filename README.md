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

**Release 1.2: commit `8c554d9`, signed off: every sign-off run gave SIGNOFF PASS.** Its `make signoff` started
from a clean checkout with an empty build folder on this machine with swap
off (47 GB, no swap file), and every whole sign-off run applied the sign-off
command's release bars (`--release`; record `runs/release_1_2.rst`):

- `castres_engine`, func and shift: SIGNOFF PASS under the release bars,
  28 checks passed each.
- `castres_rte`, func: SIGNOFF PASS under the release bars, 31 checks
  passed (160 minutes at one core).
- `castres_rte`, shift: SIGNOFF PASS under the release bars, 31 checks
  passed (153 minutes at one core).
- The project's own checks: 7 of 7 pass (flat timing, clock targets, scan chains, scan
  shift, reset state, layout targets, MBIST), and each of their 7 negative
  tests fails as intended.

The top's whole runs take one core (`-j 1`), so that the mutant check's
two proofs of about 22.5 GB run one after the other and fit in memory.
They then took 160 and 153 minutes, and the release could not wait for
`make signoff` to reach the top's shift run after its func run: `make` was
stopped 91 minutes into the top's func run, once that run had passed its
proofs, and the top's shift run (the make rule's command line) and the own
checks (`make -k signoff-own`, `signoff-negative`, `signoff-summary`) were
started by hand beside the func run's last hour. The record gives the
times of each part.

Since release 1.1 (`55a6c43`, record `runs/release_1_1.rst`): the top's
last hold repair runs at FF alone with the routed wires read before the
constraints, as sign-off times the port budgets, so the 16 ps allowance on
the west inputs is gone and every port of the top holds +19.3 ps or more at
FF in every mode (was +1.4 ps at `scan_in[24]`); `make signoff` applies
the release bars and needs no swap; CI runs the top's bench and coverage
but leaves its mutants to `make signoff` (below); the netlist benches share
one harness, and the shift-gap verdict names the resolution it judges at.

## Targets and results

Every figure below comes from the `make signoff` run of release 1.2 on
commit `8c554d9` (consoles in `runs/signoff_*.txt`, own checks in
`runs/own_checks.txt`) or from the deliverables made on its layouts, unless
its row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 1.0 GHz, setup and hold in every mode at SS and FF | engine: setup +50.1 ps, hold +10.2 ps; top (engines by their views): setup +94.6 ps, hold +11.3 ps; flat across the hierarchy: setup +44.4 ps, hold +10.7 ps, all four modes; every data port of the top +19.3 ps or more at FF (`make port-hold`, `runs/port_hold.txt`) | sign-off runs, own checks |
| Pass, first west word to the pass-end mark | at most 9,400 cycles | 9,373 | testbench `workload` |
| Latency, sample in to LLR out | at most `WINDOW` + 12 (44) | 41 | testbench `workload` |
| Size | about 109,000 instances (23,500 an engine, 15,000 the top's own) | 102,567 placed without taps, ties and fill (94.1%): 21,123 an engine, 18,063 the top's own, 12 SRAMs; 88,873 synthesized | `make sizes` (`runs/sizes.txt`) |
| Static IR per rail at 1.25x | 3% (2.0% top, 0.4% engine at simulated power) | functional workload: engine 0.35%, top 1.26% from the bump pads; shift workload: engine 0.07%, top 0.39% (estimates: SRAM power) | sign-off runs, `runs/ir_maps/` |
| Vt mix | SLVT at most 32% | 0% at both levels | own checks |
| Hold buffers | under 8% of cell area | engine 1.10%, top 5.02% (1,408 buffers), whole block 1.73% | own checks |
| Skew per domain | 100 ps | flat `clk` 37.1 ps, scan clocks 32.8 to 36.8 ps, `tck` 2.0 ps | own checks |
| Shift gaps | at least 1 ns mean to mean at SS and FF | narrowest 0.9995 ns at SS, 0.9999 ns at FF: every gap 1.000 ns at the reports' 1 ps, the resolution the check judges at and prints (the five sum to 5 ns, so no gap can exceed 1 ns by more than the others fall short) | own checks |
| Shift group size | at most a quarter of the flops | 21.2% (each engine), top 14.7% | own checks |
| Scan chains | at most 1,000 flops, none crossing a partition | 28 chains of 685 to 713 flops, none crossing; every chain shifts alternating and random data on the final netlist | own checks |
| MBIST through IEEE 1149.1 | all twelve macros | march passes on the final netlists; a stuck bit in a sample buffer and in an engine table each reported at the TAP with the macro named | own checks (`runs/mbist.txt`) |
| Utilization of the engine | 54% | 54.4% (sign-off), 53.8% (own check, cells and tables) | sign-off runs, own checks |
| Channels | at most 12 um | 11.92 um at most | own checks |
| Outline | about 1.6:1, die at most 61,380 um2 | 310 x 198 um, 61,380 um2 (1.57:1) | sign-off runs |
| Layers | engines M1-M6, top M1-M7, power M8-M9 | engine signals on M2-M6; top's signals at most M7, supply to M9 | sign-off runs |
| Coverage | 90% of lines and branches | engine RTL 100% of lines, 99.5% of branches; whole RTL 100% and 100% | sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | engine 27 of 30 and 19 of 20; top 26 of 30 and 17 of 20 | sign-off runs |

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
synchronizers' clear pins alone and no allowance in the port budgets; both
levels routed and filled to GDS; SIGNOFF PASS of both levels in the functional and the shift workload under the release bars (release 1.2; the top's shift run and the own checks started by hand, see above); static IR in both
workloads at both levels; flat timing, skew, shift gaps, chains, scan
shift, the four-state reset run, the MBIST run on the final netlists and
the layout targets by the project's own scripts, each seen to fail once on
a bad input; the hand-off views (`make handoff`), IR maps, shift hold and
port hold reports and instance counts; the integration notes
(`doc/integration.rst`).

Open: nothing is in `signoff/pending` or `tb/pending`. `make signoff` has not yet run as one command to its end with the top's runs at one core (above). Not
closed and written down: the insertion correlation term (-0.65 ps at SS,
-0.10 ps at FF) that the top's shift balance adds was traced to the
engine's first clock wire at the boundary between the top and the engine's
view, but not modelled (`runs/release_1_2.rst`, section 1.4); the shift
gaps meet 1 ns only at the check's 1 ps resolution; CI does not run the
top's mutant check (below).

## Use

The test command, which CI runs:

    make -j3 ci

It runs the engine's flow through global placement with its checks and the
equivalence proof, writes the engine's views, runs the sign-off command's
early check at both levels, and runs the testbench and its coverage at both
levels and the engine's mutants through the sign-off command. On this
machine with swap off `.ci/run` took 4 minutes 53 seconds from a clean
clone of `b2d0d0a` at a peak of 18.3 GB resident (record, section 3).

The top's mutant check is left out of CI. It holds two proofs of about
22.5 GB, which the sign-off command runs side by side unless it has one
core, and side by side they do not fit in a machine of 48 GB without swap.
At one core the top's function check took 69 minutes where CI took 22 to
25 with a swap file; the check runs in both of the top's whole runs of
every `make signoff` instead.

`make signoff` rebuilds both levels from the checkout to GDS, runs the
sign-off command under the release bars on each level in both workloads
(`signoff run signoff/NAME.toml -D workload=func --release`, or `=shift`;
the top's with `-j 1`), and then the project's own checks and their
negative tests, the MBIST run on the final netlists among them. It needs
no swap: the top's runs, at one core with nothing beside them, keep its two
proofs apart. Its parts took, on this machine with swap off: both levels to
GDS and the engine's two runs 28 minutes, the top's func and shift runs
160 and 153 minutes, the own checks and negative tests 3 minutes, about
5.7 hours in all; the peak resident memory was 29.6 GB and no step
used swap (record, section 3). On the final
layouts, `make handoff` writes the hand-off views (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF a corner and SDC a mode, with a manifest) into
`build/handoff/`, `make ir-maps` draws the IR maps from the sign-off runs,
`make shift-hold` writes the shift hold reports, `make port-hold` the worst
hold path at each of the top's data ports, and `make sizes` counts the
instances against the plan.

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
