=====================================
Castres-RTE runs
=====================================

1 Table of runs
===============

Each run that decided something is listed below with the stage it reached
and its figures. Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the
SRAMs and the specification's uncertainties. Clocks are ideal before the
clock tree. Overflow is that of global routing; a dash marks a figure that
the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 8 8 8 9 7 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - window_sizing
     - engine
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - 19,554 cells at ``WINDOW`` 32
   * - engine_place
     - engine
     - placement
     - +49.3
     - 0
     - +20.3
     - —
     - —
     - 3,632 um², 53.3%
   * - engine_route
     - engine
     - routed, filled, views
     - +26.8
     - 0
     - +10.9 (FF)
     - 0
     - 0
     - 3,175 um² cells, 54.7%
   * - top_place
     - top
     - placement, global route
     - +58.8
     - 0
     - +29.6
     - 0
     - —
     - 44,215 um², 73%
   * - top_route
     - top
     - routed, filled
     - +31.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 61,380 um² die, 73.9%
   * - signoff_castres_engine
     - engine
     - whole sign-off run
     - +32.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.7%
   * - signoff_castres_rte
     - top
     - whole sign-off run
     - +31.9
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 61,380 um² die, 73.9%
   * - power_grid
     - engine
     - routed, filled, views
     - +25.7
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3,178 um² cells, 54.1%
   * - first_pass (engine runs)
     - engine
     - whole sign-off runs, func and shift
     - +36.4
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.1%
   * - first_pass (top flow)
     - top
     - routed, filled, GDS
     - +11.3
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - first_pass (top runs)
     - top
     - whole sign-off runs, func and shift
     - +16.1
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - closure build A (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +100.6 (flat +33.9)
     - 0
     - +9.2 (FF; flat +9.4)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - closure build B (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +99.0 (flat +44.4)
     - 0
     - +9.1 (FF; flat -6.8)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - closure build C (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +83.4 (flat +44.4)
     - 0
     - +16.9 (FF; flat +3.9)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - release_1_0 (engine runs)
     - engine
     - make signoff, whole runs, func and shift
     - +50.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.4%
   * - release_1_0 (top runs)
     - top
     - make signoff, whole runs, func and shift
     - +90.1
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 61,380 um² die, 74.2%

   * - closure build D0 (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +76.0 (flat +44.4)
     - 0
     - +9.2 (FF; flat +2.6)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - closure build D (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +75.9 (flat +44.4)
     - 0
     - +9.2 (FF; flat +2.7)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - closure build E (top flow)
     - top
     - routed, filled, GDS; flat timing
     - +74.9 (flat +44.4)
     - 0
     - +9.0 (FF; flat +9.0)
     - 0
     - 0
     - 61,380 um² die, 74%
   * - release_1_1 (engine runs)
     - engine
     - make signoff, whole runs, func and shift
     - +50.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.4%
   * - release_1_1 (top runs)
     - top
     - make signoff, whole runs, func and shift
     - +82.9
     - 0
     - +1.4 (FF)
     - 0
     - 0
     - 61,380 um² die, 74.0%
   * - release_1_2 build F0 (top flow)
     - top
     - global route; hold repair at FF alone, stopped
     - —
     - 0
     - -83.8 (FF, west inputs, before repair)
     - —
     - —
     - 840 hold buffers added; clock nets routed before the clocks were read
   * - release_1_2 build F (top flow)
     - top
     - routed, filled, GDS; flat timing, sign-off slack
     - +94.6 (flat +44.4)
     - 0
     - +11.3 (FF; flat +10.7)
     - 0
     - 0
     - 61,380 um² die; top hold buffers 5.02%
   * - release_1_2 (engine runs)
     - engine
     - make signoff, whole runs under the release bars, func and shift
     - +50.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.4%
   * - release_1_2 (top runs)
     - top
     - make signoff, whole runs under the release bars at one core, func; shift by hand
     - +94.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 61,380 um² die, 74.0%
   * - release_1_3 (engine runs)
     - engine
     - make signoff, whole runs under the release bars, func and shift
     - +50.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.4%
   * - release_1_3 (top runs)
     - top
     - make signoff as one command, whole runs under the release bars at one core, func and shift side by side
     - +94.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 61,380 um² die, 74.0%

   * - release_1_4 (ECO stage)
     - top
     - functional ECO on release 1.3's final database, routed and filled
     - +101.1
     - 0
     - +11.5 (FF)
     - —
     - 0
     - 61,380 um² die; 3 cells added, 4 removed
   * - release_1_4 (engine runs)
     - engine
     - make signoff as one command, whole runs under the release bars, func and shift
     - +50.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.4%
   * - release_1_4 (top runs)
     - top
     - make signoff as one command, whole runs under the release bars at one core, func and shift side by side, on the patched top
     - +94.6
     - 0
     - +11.3 (FF)
     - 0
     - 0
     - 61,380 um² die, 74.0%

   * - release_1_5 grade build 1
     - both
     - routed to GDS, first grade build (pins and engine outline from the grade's own netlists)
     - +52.2 engine, +30.2 top
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - engine 85.32 um square; drop-in failed
   * - release_1_5 grade build 2
     - both
     - routed to GDS, released engine outline, SLVT clock stages, grade correlation
     - +46.8 engine, +77.4 top
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - pins still moved; shift gaps 0.9998 ns, flat +46.8 ps
   * - release_1_5 grade build 3
     - both
     - routed to GDS, pins as released, trim over every flavour
     - +39.0 engine, +51.3 top
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - drop-in passes; flat -19.7 ps at the east outputs
   * - release_1_5 (engine runs)
     - engine
     - whole runs with ``--record``, func and shift, on build 3's engine
     - +44.5
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 7,096 um² die, 54.8% (own check)
   * - release_1_5 grade build 4
     - top
     - routed to GDS, setup margin 75 ps
     - +76.2
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 44,632 um², 74%; flat +39.0 ps, drop-in passes
   * - release_1_5 (top runs)
     - top
     - every check but mutants, func and shift, on build 4; mutants in a run of their own (26 of 30, 19 of 20)
     - +73.6
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 61,380 um² die

   * - release_1_6 build G
     - both
     - routed to GDS from the repaired RTL with release 1.4's flow settings
     - +41.0 engine, +88.0 top
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - shift gaps failed, 0.9990 ns at SS (flat)
   * - release_1_6 build H
     - top
     - routed to GDS, SLVT twins for the hand-built clock stages
     - —
     - 0
     - —
     - 0
     - 0
     - shift gaps failed, 0.9995 ns judged 0.999 ns
   * - release_1_6 build I
     - top
     - routed to GDS, trim moves of two groups at once
     - +52.4
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 44,684 um², 74%; own checks 7 of 7, shift gaps 0.9997 ns
   * - release_1_6 (engine runs)
     - engine
     - whole runs with ``--record``, func and shift, on build I
     - +52.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 7,096 um² die, 53.6% (own check)
   * - release_1_6 (top runs)
     - top
     - every check but mutants with ``--record``, func and shift, on build I
     - +58.3
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 61,380 um² die
   * - release_1_6 (top mutants)
     - top
     - the mutant check alone (``--only mutants -j 1``) on build I
     - —
     - —
     - —
     - —
     - —
     - 26 of 30, 19 of 20
   * - release_1_6 (engine release runs)
     - engine
     - make signoff as one command on ``b990246``, whole runs under the release bars, func and shift
     - +52.8
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 7,096 um² die; SIGNOFF PASS
   * - release_1_6 (top release runs)
     - top
     - make signoff as one command on ``b990246``, whole runs under the release bars at one core, func and shift side by side
     - +58.3
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 61,380 um² die; SIGNOFF PASS; mutants 26 of 30, 19 of 20

2 Records
=========

Each run above has a short record beside this file: window_sizing.rst,
engine_place.rst, engine_route.rst, top_place.rst, top_route.rst,
power_grid.rst, first_pass.rst, rtl_freeze.rst, closure.rst (builds A to
C), release_1_0.rst, release_1_1.rst (builds D0, D and E, the top's
mutant check run alone with ``-j 1``, the ``--record`` runs on build D, and
the run of release 1.1), release_1_2.rst (builds F0 and F, the top's
function check at one core, the engine's run under the release bars on
release 1.1's layout, and the run of release 1.2, with the port hold
tables port_hold_1_1.txt and port_hold.txt) and release_1_3.rst (the
surviving mutants, the mutant checks' proofs and memory, and the run of
release 1.3), release_1_4.rst (the functional ECO of the top and the
run of release 1.4), release_1_5.rst (the 1.2 GHz grade's builds and
runs, whose consoles and own checks are in the files named with
``_1200``) and release_1_6.rst (the four RTL repairs and builds G to I,
whose consoles, own checks, sizes and hold reports are in the folder
release_1_6, and the release run of section 5). The sign-off runs'
console lines of the latest release, 1.6, are in
signoff_castres_engine-func.txt, signoff_castres_engine-shift.txt,
signoff_castres_rte-func.txt and signoff_castres_rte-shift.txt, their
the figures that each run's record check compares with in signoff.csv
(written by the sign-off command's ``--record`` on release 1.6's build I),
the project's own checks in own_checks.txt, and the release run's memory
in memory_make_signoff_1_6.txt. The table's
first column names them. The console lines of earlier whole runs were
replaced by those of later ones and stay in the history of the
repository.
