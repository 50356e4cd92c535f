==========================================
Run record: the 1.2 GHz grade, release 1.5
==========================================

Release 1.5 adds a 1.2 GHz grade of the released block for a faster
drive: ``castres_engine_1200`` and ``castres_rte_1200``, clocked at 0.833
ns, with the modules, ports, outlines, pins, macro places and channels of
release 1.4 (specification, section 14; integration notes, section 11).
The top is synthesized, placed and routed afresh from release 1.4's
function, the engine from ``rtl/``. No RTL of the grade differs from the
1.0 GHz block's. ``make`` still builds release 1.4: after every change
below, the 1.0 GHz engine's final netlist, database and views and the
patched top's final netlist and database were rebuilt and found equal, by
their SHA-256, to the hand-off manifest of release 1.4
(``runs/handoff_manifest.txt``). The GDS files carry the date they were
written and so differ by build.

1 How the grade is built
========================

One set of constraints serves both grades. Each level's mode files take
the period of ``clk`` from ``constraints/clock_period.sdc``, which gives
1000 ps unless ``CLK_PERIOD_PS`` is set; the grade's make settings
(``flow/grade_1200.mk``) and its sign-off configurations set it to 833.
``make GRADE=1200`` (or ``make TARGET-1200``) builds the grade in
``build/castres_engine_1200`` and ``build/castres_rte_1200``, and each
level's ``grade_1200.tcl`` holds the grade's layout settings, read after
``setup.tcl``.

Synthesis maps to RVT and LVT, as at 1.0 GHz, with the grade's period in
the constraints. The repairs after placement may swap a failing path's
cells to SLVT, which has the same footprints. A trial of synthesis with
SLVT as well ended the engine's route at +29.3 ps against +52.3 ps for
RVT and LVT alone, with 1,464 against 1,748 SLVT cells, so synthesis kept
its two flavours.

2 Worst paths and what was changed
==================================

The table below gives the worst ``clk`` paths at SS (func mode) at each
level's first placement and at the end, from the flow's own reports of
the final builds, the engine's build 3 and the top's build 4 (placement
with ideal clocks and no timing repair, the end on extracted wires after
fill).

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Level
     - Path class
     - Slack
     - Change and reason
   * - Engine
     - Branch metric adder chain (``u_branch_metric.error_q`` to
       ``metric_q``), full adders in series, at placement
     - -1.6 ps
     - The clock stage's setup repair sizes the chain and swaps cells on
       it to SLVT; at the end it is +42.6 ps.
   * - Engine
     - Accumulate forward, table to table through the forward
       multiplexer and the adder (G1), at the end
     - +39.0 ps
     - Repaired in the same way. No stage was added; the table's
       clock-to-output cannot be bought back by Vt.
   * - Top
     - East outputs (``u_east_output`` to ``east_valid``, ``east_llr``,
       303 ps budget, G2), at placement
     - +50.8 ps
     - None needed at the top's own reference. The east registers sit in the east strip and drive the
       pins through one buffer.
   * - Top
     - West inputs (400 ps input delay, 403 ps budget)
     - +30.2 ps (first build)
     - Hold buffers on these paths come from the hold repair at FF
       against a zero input delay; setup kept +30 ps or more.
   * - Top
     - West inputs again, ``west_llr[6]``, at the end (build 4)
     - +76.2 ps
     - The top's repair aims at 75 ps (section 3.5); the merge hub's
       adders and divider, the east outputs and the sequencer all lie
       above.
   * - Flat
     - Boundary paths between the top and the engines (G7), at the end
     - +39.0 ps
     - Flat timing across the hierarchy is the project's own check and
       ran on every routed grade build.

3 Builds that decided something
===============================

3.1 Engine outline (drop-in failed)
-----------------------------------

The first grade build sized the engine's core from its cell area at 54%,
as the 1.0 GHz flow does. The grade's synthesis came out larger, the
engine 85.32 um square against 84.24 um, and every pin moved. The drop-in
check failed on the engine's size and on 135 pin shapes, and on 111 of the
top's pins, which the top places from the engines' sizes. Fix: the grade
keeps the released core of 82.08 um (``fixed_core_side``). Utilization by
the project's own check went from 53.3% to 54.7%, inside the band.

3.2 Pins (drop-in failed)
-------------------------

With the outline fixed, the pin placer still put 127 of the engine's 138
pins and 57 of the top's 144 elsewhere, because it places pins from the
netlist it is given. Fix: the grade places every signal pin as the
released layout has it (``pin_source``, ``flow/common/pins.tcl``), reading
the released engine's and the base top's final DEF, which make builds
first without the grade's settings. The drop-in check then passed.

3.3 Shift gaps (clock targets failed)
-------------------------------------

Flat timing of the first routed grade top read the gap from engine 3 to
the top at 0.9991 ns at SS (the check judges at 1 ps), where the flow's
own balance had read 0.9998 ns. The flow adds a measured correlation to
each engine's insertion as its view gives it; release 1.0's figure (-0.65
ps at SS, -0.10 ps at FF) no longer held for the grade's engine, whose
groups flat timing put 0.5 to 0.6 ps later at SS. Fix: the correlation is
a setting, -0.07 ps at SS and -0.05 ps at FF for the grade, measured from
that build, and the hand-built clock paths may take SLVT buffers, which
gives the trim a third step at SS against FF. Flat timing then read every
gap at 0.9998 ns or more at SS and 0.9996 ns at FF.

3.4 Shift gaps after the pins were copied (clock targets failed)
----------------------------------------------------------------

The build with the copied pins read 0.9994 ns at SS and FF in flat
timing. The trim of the routed top swaps each hand-built stage only to
another flavour of the same footprint, and with three flavours it had
combined only the first alternative of each stage, so SLVT was never
reached there. Fix: the trim combines every other flavour of up to three
stages at once. It then reached 999.75 ps and flat timing read 0.9998 ns
at both corners.

3.5 East outputs in flat timing (flat timing failed)
----------------------------------------------------

Flat timing of the same build failed on five east outputs, the worst at
-19.7 ps (``u_east_output.east_llr[0]`` to ``east_llr[0]``, func at SS),
where the top's own flow read +51.3 ps. In the flat session the output
budget counts from the register nearest the mean arrival of all 19,330
registers, which lay inside engine 1, and its clock path shares only the
``clk`` port with the east registers. The 5% derates on about 450 ps of
insertion on each side are then not credited back, about 40 ps more than
against a top register, as the top's own run and flow time it. Five
further ps were lost to the register of lane 0, placed 41 um south of its
pin behind nine buffers. Fix: the grade's top repairs to a setup margin of
75 ps (30 ps at 1.0 GHz), so that the east outputs keep the derates'
share in the top's own terms.

Build 4, with the 75 ps margin, read +76.2 ps at the top's worst path in
its own flow, and flat timing passed: setup +39.0 ps at worst, on the
engines' table-to-table paths, hold +12.4 ps, shift gaps 0.9996 ns at SS
and 0.9997 ns at FF. The margin cost the top hold buffers: 6.69% of its
cell area against 5.49% in build 3, under the 8% limit.

The figures of the four builds are in the table of runs (``runs.rst``).

4 Sign-off runs
===============

No ``make signoff-1200`` ran as one command in this release's work. The
runs below were made in the working tree on the layouts of commit
``c30453b`` (engine: build 3, top: build 4), each layout rebuilt by make
from committed files. Their consoles are ``signoff_castres_engine_1200-
func.txt`` and the three like it, and the own checks with their negative
tests are in ``own_checks_1200.txt``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - What ran
     - Verdict
   * - ``castres_engine_1200``, func and shift
     - Whole runs with ``--record``, which writes their figures to
       ``signoff.csv`` for later runs to be compared with
     - SIGNOFF PASS, 27 checks passed each
   * - ``castres_rte_1200``, func and shift
     - Every check but ``mutants``, with ``--record``
     - 29 checks passed each, nothing failed; mutants not run, so
       PARTIAL
   * - ``castres_rte_1200``, mutants
     - The mutant check alone at one core
     - PASS, 26 of 30 and 19 of 20 caught, the five survivors of release 1.4 (3, 16, 18, 28, 106), 58 minutes
   * - Own checks
     - ``make signoff-own-1200`` and ``make signoff-negative-1200``
     - 8 of 8 pass, 8 negative tests fail as intended

The lines below are from the top's func run.

::

    PASS  lvs          7 of 7 items passed, 262 s
    PASS  slack        84 of 84 items passed, 207 s
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=144.83 period_ns=0.833 setup_slack_ns=0.073607 hold_slack_ns=0.013504
    SIGNOFF PARTIAL castres_rte_1200-func (not signed off): 29 passed; not applicable: frozen,
      antenna, faults, record; not run: mutants

5 The two grades
================

The two grades are compared below. The 1.0 GHz figures are release 1.4's
(``make signoff`` of commit ``eaa6f5e``), the 1.2 GHz figures the runs of
section 4. Flat timing is the project's own check across the hierarchy,
in ps, setup at SS and hold at FF for each mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz (release 1.4)
     - 1.2 GHz grade
   * - Period
     - 1.000 ns
     - 0.833 ns
   * - Engine setup, hold (sign-off, worst mode)
     - +50.1, +10.2 ps
     - +44.5, +12.1 ps
   * - Top setup, hold (sign-off, engines by views)
     - +94.6, +11.3 ps
     - +73.6, +13.5 ps
   * - Top setup at SS by mode: func, shift, capture, mbist
     - not kept
     - +73.6, +224.9, +1,008.8, +73.6 ps
   * - Flat setup at SS: func, shift, capture, mbist
     - +44.4, +147.7, +666.5, +44.4 ps
     - +39.0, +214.4, +999.7, +39.0 ps
   * - Flat hold at SS: func, shift, capture, mbist
     - +34.9 in every mode
     - +19.6, +32.6, +32.6, +19.6 ps
   * - Flat hold at FF, every mode
     - +10.7 ps
     - +12.4 ps
   * - Port hold at FF, worst data port
     - +19.3 ps (``tdi``)
     - +13.9 ps (``tms``)
   * - Power, top with its engines (func, shift)
     - 119.95, 36.59 mW
     - 144.83, 37.64 mW
   * - Power, one engine (func, shift)
     - 24.18, 7.27 mW
     - 29.27, 7.46 mW
   * - IR, engine (func, shift), limit 0.4% and 0.6%
     - 0.35%, 0.07%
     - 0.45%, 0.08%
   * - IR, top (func, shift), limit 2.0% and 1.8%
     - 1.26%, 0.39%
     - 1.52%, 0.41%
   * - SLVT share: engine, top, block
     - 0%, 0%, 0%
     - 6.9%, 8.2%, 7.1%
   * - Hold buffers: engine, top, block
     - 1.10%, 5.02%, 1.73%
     - 1.50%, 6.69%, 2.34%
   * - Cell area: engine, top's own
     - 3,158, 2,430 um²
     - 3,226, 2,492 um²
   * - Engine utilization (own check)
     - 53.8%
     - 54.8%
   * - Instances placed, without taps, ties and fill
     - 102,566
     - 107,497
   * - Shift gaps, narrowest at SS and FF
     - 0.9995, 0.9999 ns
     - 0.9996, 0.9997 ns
   * - Pass, latency
     - 9,373 cycles, 41
     - 9,373 cycles (7,807.7 ns), 41
   * - Layout run time on this machine
     - 16 min, both levels and the ECO (release 1.4's make signoff)
     - engine about 3 min, top about 21 min (builds 3 and 4)

The power and the IR drop rest on the SRAMs' estimated power (2.4 and 1.2
mW in func, 0.24 and 0.12 mW in shift at the grade).

6 Not done or not closed
========================

- The grade is not signed off. ``make signoff-1200`` has not run as one
  command from a clean checkout, and no run of either grade's levels ran
  under the release bars (``--release``); the runs of section 4 wrote the
  record figures that such a run will compare with.
- The top's whole runs were not made: its mutant check ran alone
  (section 4, console ``signoff_castres_rte_1200-mutants.txt``), and each
  workload's other checks ran without it, so every check of the command
  passed on the grade's top but never in one run.
- The engine's sign-off bench still simulates the chip with release 1.3's
  top around the engine, as at release 1.4.
- ``make handoff-1200`` wrote the grade's views in the working tree, but
  no manifest of them is kept in ``runs/``, since the views are not
  released.
- The top's IR estimate at placement (``4_ir.rpt``) puts 9 and 11 of
  21,167 pins past 1.8%, all at the merge hub's clock gate, as release 1.4's
  estimate did against 2.0%. Sign-off's analysis of the routed grid reads
  1.52%; the estimate's outlier was not traced.
- The top's 75 ps margin is a setting for the grade as a whole. The cause
  it answers is confined to the east output ports, and a margin on those
  paths alone was not tried.
- Shift gaps pass only at the check's 1 ps resolution, as in every
  release (G9).
