=====================================
Run record: make signoff and release 1.1
=====================================

Release 1.0 (commit ``8d09b14``, record ``release_1_0.rst``) left the
engine's gate-level run and the top's crossing entry (both fixed after it),
the top's mutant score where a memory-bound proof was killed, the shift
gaps (0.9989 ns SS, 0.9975 ns FF) and the top's hold-buffer share (8.73%).
This record gives the changes made since, the trial builds that chose
them, and the ``make signoff`` run that followed.

1 Changes
=========

1.1 Shift gaps
--------------

Flat timing of the release 1.0 layouts against the top flow's own group
report (engines by their views and the engine's insertion figure) showed
two errors in the figure that the top balanced to:

- The engine's insertion was one number a corner, taken at an input
  transition of 18 ps at its clock pins. The routed top gives the pins
  17 to 24 ps at SS and 8 to 13 ps at FF, and the insertion moves with it,
  by about 0.35 ps a ps at SS and 0.25 ps a ps at FF (engine sessions at
  4 to 32 ps). The engines therefore stood 1.8 to 2.2 ps earlier at FF in
  flat timing than the flow had them, and 1.7 ps apart from each other at
  SS.
- With the transition taken into account, every engine still read 0.6 to
  0.7 ps later at SS in the flow than in flat timing (0.0 to 0.2 ps at FF),
  the same at all four pins. The cause was not traced; a likely one is the
  view's pin capacitance, the top of its range (2.37 fF against 1.79 fF),
  which would load the top's last stage more than the engine's wire and
  buffer do in flat timing.

The engine's insertion session now writes a table over input transitions
of 4 to 32 ps; the top reads it at each pin's early and late transition
and adds a correlation term of -0.65 ps (SS) and -0.10 ps (FF). On the
release 1.0 layouts the flow's group means then agreed with flat timing
to 0.1 ps at every group and corner.

Matching each engine to the top one path at a time still left up to
1.4 ps between neighbours, since a path's masters move it by different
amounts at SS and FF. A trim of the shift-only stages (the scan feed and
each engine's scan clock path, which set one group's arrival each) now
follows the balance: it lists each group's reachable arrivals at SS and
FF, takes each as a common aim within 5 ps of the func target, picks each
group's nearest change and then widens the narrowest gap group by group.
The route step trims with other sizes (the eco step routes them) and the
fill step with flavours alone.

1.2 Hold buffers of the top
---------------------------

The top's hold repair had been raised from 10 to 25 ps so that flat timing
held at the west inputs. The cause of that difference was found in the
budgets' reference register: ``at_mean_arrival`` takes the register
nearest the mean clock arrival. The layout steps time SS and FF in one
session and take the register nearest the mean at both; sign-off and flat
timing take one corner a session and the register nearest the mean at
that corner (flat timing among the engines' registers too). At FF the latter's early arrival stood 14 ps earlier for the
west inputs (229.1 ps against 243.2 ps) and 16.7 ps earlier for the chain
inputs (226.8 ps against 243.5 ps). The margin is back to 10 ps, and the
clock and route steps time the west inputs' hold 16 ps harder (a flag that
``common.sdc`` reads; sign-off and flat timing leave it unset).

1.3 The top's mutant proofs
---------------------------

The top's mutant check alone with ``-j 1`` (``signoff run --only mutants
-j 1``, 08:36 to 09:56 UTC on the frozen RTL, 4,751 s; a layout run of
the top, 2 to 5 GB, shared the machine from 08:50): the proof of
differences that no output uses peaked at 22.4 GB and took 688 s, the
proof of equivalence at 22.7 GB and 793 s; run one after the other both
finished, mutant 13 was set aside and
the score was 26 of 30 (17 of 20 in control), PASS. With the default
parallelism the two run side by side, 45 GB together, and on this machine
(47 GB, no swap) the kernel ended one of them in both release 1.0 runs.
The machine was given a 32 GB swap file before this run.

2 Trial builds
==============

Two builds of the top from the release's placement and tree, with the
engine of release 1.0, each through clock, route, eco, fill and final,
then flat timing and the project's clock and layout scripts:

.. list-table::
   :header-rows: 1

   * - Build
     - Hold repair
     - Trim
     - Setup, flow / flat (ps)
     - Hold, flow / flat (ps)
     - Top hold buffers
     - Narrowest gap, SS / FF (ns)
   * - release 1.0
     - 25 ps everywhere
     - none
     - +83.4 / +44.4
     - +16.9 / +3.9
     - 2,808 (8.73%)
     - 0.9989 / 0.9975
   * - D0
     - 10 ps, west inputs 16 ps harder
     - none (insertion table only)
     - +76.0 / +44.4
     - +9.2 / +2.6
     - 1,315 (4.72%)
     - 0.9992 / 0.9997
   * - D
     - as D0
     - route (sizes) and fill (flavours)
     - +75.9 / +44.4
     - +9.2 / +2.7
     - 1,315 (4.72%)
     - 0.9996 / 0.9998
   * - E
     - as D, chain inputs 16 ps harder at route
     - as D
     - +74.9 / +44.4
     - +9.0 / +9.0
     - 1,337 (4.78%)
     - 0.9996 / 0.9994

Setup and hold of the flow are the top's final report (func SS and the
worst FF scene), flat timing is the project's check over four modes at SS
and FF. In D0 the flow's own report and flat timing agreed on every group
mean to 0.1 ps; the one-path-at-a-time balance left engine 0 0.8 ps after
engine 1 at SS, which the trim of D removed.

Build D is the committed flow. Build E also timed the chain inputs 16 ps
harder in the route step: its flat hold rose to +9.0 ps, but the trim then
found a narrowest FF gap of 0.9994 ns only. A third build, which timed the
chain inputs harder in the clock step too, left the merge path from the
sequencer to the east output at +1.9 ps of setup after its route step's
repair stopped short; it was not run further.

3 The sign-off run
==================

``make signoff`` ran once, as one command, on a clean clone of commit
``55a6c43`` with an empty build folder and a 32 GB swap file, on
2026-12-21 from 11:15:46 to 12:36:18 UTC (80.5 minutes). It built both
levels from the sources to GDS, ran the sign-off command on each level in
the functional and the shift workload (the engine's runs beside the top's
layout, as the make rule lays down; no two whole runs overlapped), and then
the project's own checks and their negative tests. The top's final DEF and
netlist have the same SHA-256 as build D's. Beside the run, from 12:03 to
12:07 during the top's func run, ``make sizes handoff top-images`` ran in
the same folder; the shift hold reports and IR maps were made after it.
Nothing else ran on the machine. Consoles: ``signoff_castres_*.txt``; own
checks: ``own_checks.txt``; MBIST: ``mbist.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``castres_engine``, func
     - SIGNOFF PASS (28 passed)
   * - ``castres_engine``, shift
     - SIGNOFF PASS (28 passed)
   * - ``castres_rte``, func
     - SIGNOFF PASS (31 passed)
   * - ``castres_rte``, shift
     - SIGNOFF PASS (31 passed)
   * - Own checks
     - 7 of 7 pass
   * - Negative tests
     - 7 of 7 fail as intended

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top (engines by their views)
     - Flat
   * - Setup slack, SS (ps)
     - +50.1
     - +82.9
     - +44.4
   * - Hold slack, FF (ps)
     - +10.2
     - +1.4
     - +2.7
   * - Power, func / shift (mW)
     - 24.2 / 7.3
     - 119.9 / 36.6
     - —
   * - Static IR, func / shift (limit 0.4% engine, 2.0% top)
     - 0.35% / 0.07%
     - 1.26% / 0.39%
     - —
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
     - —
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 100%
     - —
   * - Narrowest shift gap, SS / FF (ns)
     - —
     - —
     - 0.9996 / 0.9998
   * - Hold buffers (share of cell area)
     - 562 (1.10%)
     - 1,315 (4.72%)
     - 3,563 (1.68%, block)

Both of the top's mutant proofs finished in both runs: memory in use
peaked at 48.2 GB (physical memory full, a few GB in swap), and mutant 13
(the buffer BIST's expected bit in its start cycle) and one control mutant
were set aside as changing no output. The survivors are those of the
closure record (3, 16, 18, 28 in the ``all`` draw). The record check
compared the run's figures with ``signoff.csv``, whose top rows had been
renewed on build D (placement, routing and power, ``--record``), and
passed.

The top's least hold is the chain input ``scan_in[24]`` into
``u_mbist_control.settle_q[3]`` at FF in shift and capture, +1.4 ps in the
sign-off runs and +2.7 ps in flat timing. Its budget counts from
``u_merge_hub.part_squares_q[24]`` in those one-corner sessions and from a
register 16.7 ps later in the layout's two-corner sessions, so the flow
met it with 9.2 ps. Build E, which timed the chain inputs 16 ps harder at
route, held it at +9.0 ps but missed a shift gap (0.9994 ns at FF); that
trade was not taken.

The shift gaps meet 1 ns at the reports' 1 ps resolution, which the
project's check applies: the narrowest are 0.9996 ns (SS, top to engine 0)
and 0.9998 ns (FF, engine 3 to the top), with the five group means within
0.7 ps of each other at SS and 0.4 ps at FF.

4 Deliverables and release
==========================

From the same build folder: ``make sizes`` (``sizes.txt``: 102,482 placed
instances without taps, ties and fill, 94.0% of the planned 109,000),
``make handoff`` (``handoff_manifest.txt``), the layout pictures, ``make
shift-hold`` (excerpts in ``shift_hold/``) and ``make ir-maps``
(``ir_maps/``). ``signoff run --release`` was not run. Release 1.1 is
commit ``55a6c43`` and these layouts.
