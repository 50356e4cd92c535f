=====================================
Run record: make signoff and release 1.2
=====================================

Release 1.1 (commit ``55a6c43``, record ``release_1_1.rst``) was signed
off with four points open for an integrator: the sign-off command's
release bars had not been applied, ``make signoff`` needed a swap file
that no committed file makes, the top's hold at one chain input stood at
+1.4 ps behind a measured 16 ps allowance, and a few smaller findings.
This record gives the changes made since, the trial builds that chose
them, and the ``make signoff`` run of release 1.2.

1 Changes
=========

1.1 Hold at the top's ports
---------------------------

The port budgets count from the register that ``at_mean_arrival`` (the
procedure of the sign-off command's SDC file that the constraints source) picks when the constraints
are read: the one nearest the mean clock arrival in the timer's scenes at
that moment. Sign-off reads the constraints with one corner loaded and its
extracted wires already read. The layout's sessions read them straight
after loading the database, when the timer has one default scene, the
libraries read first (SS in a session of SS and FF) and no wires. Two
sessions on the globally routed and repaired top of trial build F0
(section below) showed the difference: without wires, with SS and FF or with FF
alone, the pick was ``g_buffer[0].u_buffer_control.pack_sample_q[0]``,
whose early arrival at FF was 292.1 ps; with FF alone and the global
route's wires read first it was ``u_config.target_value[4]`` at 265.7 ps,
26 ps earlier. Release 1.1's record put the difference down to the number
of corners; on these sessions the order of wires and constraints decided
it (on the clock-tree database, with no wires in either, SS and FF and FF
alone picked the same register).

The flow now repairs the ports' hold the way sign-off times them. The eco
stage, which already applied the route stage's changes to the shift clock
stages, loads FF alone, reads the route stage's extracted wires
(``5_route.spef``) before the constraints, and repairs hold with the same
10 ps margin; the routed cells stay locked, and every net of a new or
changed cell is routed again (incremental global route, then the detailed
router). The 16 ps allowance on the west inputs is gone from
``common.sdc`` and from the repair steps.

A first attempt (F0) repaired at FF alone after the route stage's global
route, with the global route made before the constraints were read. The
clock nets were then routed as plain signal nets, a clock leaf read
121 ps instead of 47 ps, the west inputs missed by up to 84 ps and the
repair added 840 buffers. It was stopped before detailed routing; the
clock nets need the constraints before they are routed, and the eco stage
has the routed wires ready.

1.2 Memory and the release bars
-------------------------------

The top's mutant check holds two proofs of about 22.5 GB (release 1.1
record, section 1.3). With ``-j 2`` both started together, as with the
default (``signoff run --only mutants -j 2`` on the frozen RTL, stopped
after 90 s with two 3.4 to 3.9 GB proofs growing side by side); with
``-j 1`` they ran one after the other. The top's whole runs in
``make signoff`` therefore take ``-j 1`` (``SIGNOFF_JOBS_castres_rte`` in
``scripts/signoff.mk``), and their prerequisites leave nothing to run
beside them.

A whole run under the release bars (``--release``) makes every check of a
plain run and fails on anything open. On the release 1.1 layout of the
engine, ``signoff run signoff/castres_engine.toml -D workload=func
--release -j 8`` gave SIGNOFF PASS with the same 28 checks as the plain
run (21.6 minutes, maximum resident set 12.5 GB). ``make signoff``'s four
runs now apply the release bars, so one run a level and workload serves
both, with the consoles in ``signoff_castres_*.txt`` as before.

CI's function check of the top (``make function-castres_rte``) ran the
bench, coverage and mutants. At ``-j 1`` on the frozen RTL (release 1.1
checkout, beside layout and sign-off runs) the bench took 31 minutes
(compile 8 minutes) and the whole check 68.9 minutes, at a peak of
23.2 GB in one process; CI had taken 22 to
25 minutes with the two proofs side by side and a swap file. Weighed: the
mutant check at one core in every CI run, about an hour of CI, against
leaving it to ``make signoff``, which runs it in both of the top's whole
runs of every release. CI now runs the top's bench and coverage at the
command's default cores and the engine's bench, coverage and mutants as
before; the top's mutant score is judged in ``make signoff``.

1.3 Smaller findings
--------------------

- The shift-gap verdict now prints the gap rounded to the 1 ps resolution
  at which it is judged, for example ``narrowest 0.9995 ns (u_engine1 to
  u_engine2), 1.000 ns at the 1 ps resolution judged, limit 1 ns``.
- The hand-off notes on ``rst_n`` were rewritten from what the views hold
  (read in ``castres_engine_FF.lib`` and ``castres_rte_FF.lib`` of the
  hand-off): the engine's view gives ``rst_n`` setup and hold arcs against
  ``clk`` and ``scan_clk``, the top's against ``clk``, since the views hold
  no case analysis or exception, while the functional constraints bound it
  only to the synchronizers' clear pins.
- ``mbist_tb.sv``, ``reset_state_tb.sv`` and ``scan_shift_tb.sv`` share
  one harness (``top_harness.svh``: ports, netlist, clocks, verdict,
  watchdog). On trial build F's netlists the three gave the same verdict
  lines as release 1.1, and their negative tests failed as before.
- The fill step trims the shift groups without the per-path balance ahead
  of the trim: on trial build F both gave the same flavour swaps and a
  byte-identical final DEF.
- Flat timing writes each data port's worst hold path, and ``make
  port-hold`` times the top with the engines' views in every mode at SS
  and FF the way sign-off does (wires before constraints) and lists the
  ten worst paths of each (section 4).

1.4 The insertion correlation term
----------------------------------

The top's engine insertion carries -0.65 ps (SS) and -0.10 ps (FF), so
that the flow's shift group means agree with flat timing. The suspect was
the views' clock pin capacitance. ``scripts/reports/engine_clock_pins.tcl``
(``LEVEL=top`` and ``flat``, ``CORNER=SS`` and ``FF``, on trial build F)
printed the net from each engine's last scan clock stage in the top:

.. list-table::
   :header-rows: 1

   * - Engine 0, scan clock
     - Top with views, SS
     - Flat, SS
     - Top with views, FF
     - Flat, FF
   * - Net capacitance, pins + wire (fF)
     - 1.770 + 1.093 = 2.863
     - 1.578 + 1.285 = 2.863
     - 2.218 + 1.093 = 3.311
     - 2.026 + 1.285 = 3.311
   * - Driver output, mean of early and late (ps)
     - 1219.07
     - 1219.01
     - 1114.56
     - 1114.48
   * - Engine pin, mean (ps), and transitions
     - 1219.76, 21.2 / 23.4
     - —
     - 1115.36, 11.0 / 12.0
     - —
   * - Engine registers' mean arrival (ps)
     - 1219.76 + 243.98 (table) = 1463.74
     - 1462.99
     - 1115.36 + 132.05 (table) = 1247.41
     - 1247.30

The load on the top's last stage is the same in both to the last digit:
the views' pin capacitance (1.77 fF at SS, 2.22 fF at FF) stands for the
engine's input wire and its first cells, and the driver's output differs
by 0.06 to 0.08 ps only. The view's pin capacitance is not the cause. The
engine's parasitics are not either: the insertion table made from the
exported SPEF that flat timing reads (a copy of the engine's insertion
session with its extraction replaced by reading that file, run by hand
and not committed) equals the flow's to 0.01 ps. What
remains lies between the top's last stage and the engine's first cells:
flat timing, from the driver
to the engine's registers, gives 243.98 ps at SS, where the top's delay
to the pin (0.69 ps) and the table at the pin's transition (243.98 ps)
add to 244.67 ps; at FF 132.82 ps against 132.85 ps. The split of that
wire's delay between the two sides of the boundary, where the view ends
the top's wire on a lumped capacitance and the table drives the engine's
port with an ideal ramp, was not modelled, and the measured term stays
(-0.75 ps SS and -0.11 ps FF measured on build F, -0.65 and -0.10 in the
flow, from release 1.0's layouts).

2 Trial builds
==============

Build F is the top of the committed flow from the release 1.1 top's
placement and tree (built again from ``6c1746e``: its final netlist has
release 1.1's SHA-256, and its flat timing and the sign-off command's
timing give release 1.1's figures), through
clock, route, eco, fill and final by hand, then the engine and top exports,
flat timing, the clock and layout checks and ``make port-hold``:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold repair
     - Setup, sign-off / flat (ps)
     - Hold, sign-off / flat (ps)
     - Worst port at FF, views / flat (ps)
     - Top hold buffers
     - Narrowest gap, SS / FF (ns)
   * - release 1.1
     - 10 ps, west inputs 16 ps harder
     - +82.9 / +44.4
     - +1.4 / +2.7
     - +2.7 / +2.7 (``scan_in[24]``)
     - 1,315 (4.72%)
     - 0.9996 / 0.9998
   * - F
     - 10 ps at SS and FF, then 10 ps at FF alone with the routed wires
     - +94.6 / +44.4
     - +11.3 / +10.7
     - +19.3 / +19.3 (``tdi``)
     - 1,408 (5.02%)
     - 0.9995 / 0.9999

The sign-off figures of build F come from ``signoff run --only slack``;
the ports' figures from ``make port-hold`` (top with views from the flow's
final extraction, which read ``scan_in[24]`` at +2.7 ps on release 1.1
where sign-off's own extraction read +1.4 ps). The eco stage found 27
endpoints under its 10 ps margin at FF (the worst ``west_sample[3]`` at
-8.6 ps) and added 152 buffers; after it every port held at least +19 ps.

3 The sign-off run
==================

``make signoff`` started on a clean clone of commit ``8c554d9`` with an
empty build folder, on this machine with swap off (47 GB, no swap file),
at 17:20:10 UTC on 2026-12-21, in a memory control group of its own that
was sampled every 5 s. It built both levels to GDS (the top's final
netlist equals build F's) and ran the engine's two runs beside the top's
layout, then the top's func run from 17:48:03, at one core. The top's
whole runs at one core proved far longer than the plain runs of release
1.1 (19 and 25 minutes): by 19:19 the func run, 91 minutes in, had passed
its proofs (18:07 to 18:34) but not its gate-level runs, design rule
check and mutant simulations. To finish within the time set for the
release, ``make`` was stopped there (its two processes killed, the func
run left running), and two steps that ``make signoff`` would have run
after it were started by hand in the same folder at 19:19:58:

- the top's shift run, with the make rule's command line
  (``signoff run signoff/castres_rte.toml -D workload=shift --release
  -j 1``, console and exit status in the make rule's files), beside the
  func run's remaining hour, after the func run's proofs, so that the two
  runs' proofs did not overlap;
- the project's own checks, their negative tests and the summary (``make
  -k signoff-own``, ``make -k signoff-negative``, ``make
  signoff-summary``), which rest on the final layouts and not on the
  sign-off runs.

Beside the run, from 17:10 to 17:51, a sign-off run of trial build F under
the release bars (stopped at 17:51, its proof of 22 GB ran from 17:25 to
17:47) and from 17:52 to 17:58 ``make handoff sizes top-images`` in the
same folder shared the machine; CI's measured run (section 3.2) ran from
18:38 to 18:43, after the func run's proofs. ``make port-hold
shift-hold`` ran after the own checks, ``make ir-maps`` after the top's
runs.

3.1 Verdicts
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Wall time
   * - Both levels to GDS, engine views and insertion, top to GDS and IR
     - done
     - 17:20 to 17:47 (27 minutes)
   * - ``castres_engine``, func, under the release bars
     - SIGNOFF PASS (28 passed)
     - 17:22 to 17:34 (12 minutes)
   * - ``castres_engine``, shift, under the release bars
     - SIGNOFF PASS (28 passed)
     - 17:34 to 17:48 (14 minutes)
   * - ``castres_rte``, func, under the release bars, one core
     - SIGNOFF PASS (31 passed)
     - 17:48 to 20:28 (160 minutes)
   * - ``castres_rte``, shift, under the release bars, one core (by hand)
     - SIGNOFF PASS (31 passed)
     - 19:20 to 21:53 (153 minutes)
   * - Own checks (by hand)
     - 7 of 7 pass
     - 19:20 to 19:23
   * - Negative tests (by hand)
     - 7 of 7 fail as intended
     - in the own checks' time

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top (engines by their views)
     - Flat
   * - Setup slack, SS (ps)
     - +50.1
     - +94.6 ps
     - +44.4
   * - Hold slack, FF (ps)
     - +10.2
     - +11.3 ps
     - +10.7
   * - Worst data port, hold at FF (ps)
     - —
     - +19.3 (``make port-hold``)
     - +19.3
   * - Power, func / shift (mW)
     - 24.2 / 7.3
     - 120.0 / 36.6
     - —
   * - Static IR, func / shift (limit 0.4% engine, 2.0% top)
     - 0.35% / 0.07%
     - 1.26% / 0.39%
     - —
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 and 17 of 20
     - —
   * - Shift gaps, narrowest, SS / FF (ns)
     - —
     - —
     - 0.9995 / 0.9999
   * - Hold buffers, share of cell area
     - 1.10% (562)
     - 5.02% (1,408)
     - 1.73% of the block

3.2 Memory and time
-------------------

Peak resident memory is the largest sum of resident sets in the step's
control group over the 5 s samples; the control group's own maximum, which
counts the page cache too, is given beside it. The machine had no swap in
any of them.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak resident (GB)
     - Group maximum with cache (GB)
   * - ``make signoff`` up to 19:19 (layouts, engine runs, top func run's
       first 91 minutes, with its proofs)
     - 119 minutes
     - 29.6
     - 32.6
   * - Top shift run (by hand)
     - 153 minutes
     - 28.3
     - 30.3
   * - Own checks and negative tests (by hand)
     - 2 minutes 50 seconds
     - 0.8
     - 2.1
   * - ``.ci/run``, clean clone of ``b2d0d0a``, empty HOME
     - 4 minutes 53 seconds
     - 18.3
     - 19.8

The least memory the machine had available in the first part was 2.3 GB,
while the trial build's sign-off run (a proof of 22 GB) ran beside it; the
project's own runs alone stayed under 30 GB. ``make signoff`` as one
command on this machine takes about the sum of its parts (28, 160, the
shift run's and 3 minutes), about 5.7 hours.

4 Hold at the top's ports, before and after
===========================================

The ten worst hold paths at the top's data ports at FF over the four modes,
from ``make port-hold``: the top with the engines' views, as sign-off
times it (``runs/port_hold_1_1.txt`` on the release 1.1 layouts, built
again from ``6c1746e``; ``runs/port_hold.txt`` on release 1.2's), one row a
port and its worst path, with the modes in which that path is the worst.
The chain input ``scan_in[24]`` reads +30.8 ps in release 1.2. The sign-off runs'
own worst hold at FF was +1.4 ps (``scan_in[24]``) in release 1.1 and
+11.3 ps in release 1.2, where it is an internal path
(``u_east_output.east_llr[9]``); flat timing gives the same ports within
2 ps.

.. list-table::
   :header-rows: 1

   * - Release 1.1: slack (ps), modes, port
     - Release 1.2: slack (ps), modes, port
   * - +2.7, shift and capture, ``scan_in[24]``
     - +19.3, all four, ``tdi``
   * - +13.7, func and mbist, ``west_sample[15]``
     - +20.5, all four, ``tms``
   * - +14.0, func and mbist, ``west_llr[11]``
     - +28.7, func and mbist, ``west_llr[9]``
   * - +14.1, func and mbist, ``west_sample[3]``
     - +29.2, func and mbist, ``west_llr[19]``
   * - +15.8, func and mbist, ``west_sample[2]``
     - +29.4, func and mbist, ``west_llr[8]``
   * - +16.2, func and mbist, ``west_sample[4]``
     - +29.9, func and mbist, ``west_sample[14]``
   * - +16.4, func and mbist, ``west_llr[12]``
     - +30.0, func and mbist, ``west_sample[10]``
   * - +16.5, func and mbist, ``west_sample[12]``
     - +30.0, func and mbist, ``west_sample[5]``
   * - +16.6, func and mbist, ``west_sample[5]``
     - +30.1, func and mbist, ``west_sample[18]``
   * - +17.0, func and mbist, ``west_sample[7]``
     - +30.4, func and mbist, ``west_llr[13]``

Every west input (``west_*``) and chain input (``scan_in*``) now holds
more than the +5 ps aimed at, in sign-off's way of timing and in flat
timing; the thinnest ports are the TAP inputs ``tdi`` and ``tms``, whose
budget counts from ``tck``'s registers and which no step changed. Setup
in flat timing stayed at +44.4 ps, the top's hold buffers rose from 1,315
(4.72% of its cell area) to 1,408 (5.02%), and the shift gaps moved by
0.1 ps (0.9995 ns SS, 0.9999 ns FF).

5 What failed, was stopped or went unchecked
============================================

- ``make signoff`` did not run as one command to its end: it was stopped
  after 119 minutes, during the top's func run, and the top's shift run
  and the own checks were started by hand (section 3). Its total time is
  therefore the sum of its measured parts, not one measurement.
- The top's whole runs at one core take hours each; a ``make signoff`` on
  this machine is now longer than the plain runs of release 1.1 by a
  factor of about five. Nothing shorter keeps the two proofs apart: the
  sign-off command offers cores as its only bound, and ``-j 2`` already
  started both proofs together.
- Build F0 (section 1.1) was stopped at its hold repair.
- CI no longer runs the top's mutant check (section 1.2).
- The insertion correlation term stays a measured constant (section 1.4).
- The sign-off runs of trial build F (``--only slack``, ``--only
  placement,routing,power,slack,size,record``) were partial runs; a whole
  run of build F under the release bars was stopped at 17:51, after 13 of
  its checks had passed, to keep its second proof away from ``make
  signoff``'s runs.

6 Review of the change
======================

The change since release 1.1 was read again against its checks.
Mended: ``scripts/reports/port_hold.tcl`` repeated the hand-off's loading
of the top with its views; it now calls ``load_level`` of
``flow/handoff/load.tcl``, and ``make port-hold`` on release 1.2's layouts
gave a byte-identical summary. Left as it is: the three netlist benches
each set the harness's eight parameters in a block of the same shape,
since their values differ, which is the point of the block.
