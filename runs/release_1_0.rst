=====================================
Run record: make signoff and release 1.0
=====================================

``make signoff`` ran once, as one command, on a clean clone of commit
``8d09b14`` with an empty build folder, on 2026-12-21 from 05:15 to 07:28
UTC (133 minutes). It
built both levels from the sources to GDS, ran the sign-off command on each
level in the functional and the shift workload, and then the project's own
checks and their negative tests. The engine's two runs overlapped the top's
layout, as the make rule lays down, and no two whole runs overlapped. The
own checks and their negative tests were started by hand with ``make
signoff-own`` and ``make signoff-negative`` in the same folder once the top's
layout stood, beside the top's func run, and ``make signoff`` ran again
only the two that had failed and the negative tests when it reached them.
Other work shared the machine during the run: a CI run of the same commit
in the first hour, a trial of the engine's gate-level check on the same
layout, and the deliverables of section 5. The top's func run therefore
had less memory than a run alone. The shift run's mutant check had the
machine to itself and lost the same proof. Release 1.0 is this commit and
these layouts. The consoles are in ``signoff_castres_*.txt`` and the own
checks in ``own_checks.txt``.

1 Results
=========

The verdict of each step is given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Failed
   * - ``castres_engine``, func
     - SIGNOFF FAIL (27 passed)
     - gatesim: run ``mode_switch`` on the final netlist
   * - ``castres_engine``, shift
     - SIGNOFF FAIL (27 passed)
     - the same
   * - ``castres_rte``, func
     - SIGNOFF FAIL (27 passed)
     - crossings, mutants (25 of 30), levels, record
   * - ``castres_rte``, shift
     - SIGNOFF FAIL (27 passed)
     - the same
   * - Own checks
     - 5 of 7 pass
     - clock targets (shift gaps), layout targets (the top's hold buffers)
   * - Negative tests
     - 7 of 7 fail as intended
     - —

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top (engines by their views)
     - Flat
   * - Setup slack, SS (ps)
     - +50.1
     - +90.1
     - +44.4
   * - Hold slack, FF (ps)
     - +10.2
     - +2.8
     - +3.9
   * - Power, func / shift (mW)
     - 24.2 / 7.3
     - 120.0 / 36.8
     - —
   * - Static IR, func / shift (limit 0.4% engine, 2.0% top)
     - 0.35% / 0.07%
     - 1.26% / 0.43%
     - —
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 25 of 30 / 16 of 20
     - —
   * - Coverage, lines / branches
     - 100% / 99.5%
     - 100% / 100%
     - —
   * - Clock skew (ps)
     - 33.2
     - —
     - 36.9 (``clk``)
   * - Narrowest shift gap, SS / FF (ns)
     - —
     - —
     - 0.9989 / 0.9975

2 Engine gate-level run
=======================

Both engine runs failed one item of the gate-level check, the new run
``mode_switch`` on the final netlist, from every start:

::

   fail final/test=mode_switch: fails from seed1, seed2, seed3, ones: BENCH FAIL
   CHECK capture pulses between passes            FAILED  east_valid 0000
   CHECK clk deselected in test mode              FAILED  30 clk edges

The run passed on the RTL and on the synthesized netlist. Its check that
the outputs hold still also required ``scan_out`` at 0 while ``test_mode``
was high. The interface gives ``scan_out`` the chains' data in test mode and
forces it to 0 only while ``test_mode`` is low. The RTL has no chains, so
its ``scan_out`` stays 0, but the final netlist's chains put out their last
flop. The testbench was corrected after the run (commit ``27c2cfe``): it
judges ``scan_out`` with ``test_mode`` low alone. A first guess, that the
sign-off configuration's hold of ``test_mode`` at 0 on the final netlist
was the cause, was tried on the same layout and did not change the failure
(equivalence and the RTL check passed with ``test_mode`` free).

With the corrected testbench, the sign-off command's bench, coverage,
mutant and gate-level checks were run on an engine layout byte for byte the
same as this run's (final DEF and netlist of equal SHA-256, from the same
flow inputs):

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

A whole run of the engine in the func workload then followed, at commit
``95a6b71`` on the same layout, and gave SIGNOFF PASS with 28 checks passed
(``signoff_castres_engine-func_fixed.txt``). It is not part of ``make
signoff``, so the engine stands at SIGNOFF FAIL in this record until the
next one, and its shift workload was not run again.

3 Top
=====

Both top runs passed timing in every mode at SS and FF (setup +90.1 ps,
hold +2.8 ps with the engines by their views), static IR from the bump pads
(1.26% and 0.43%), DRC, LVS, equivalence, the gate-level runs, coverage
(100% of lines and branches) and the outline goal (61,380 um2). Four items
failed in each:

::

   fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_engine3.rst_n (clk)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for differences that no output uses: yosys exited with -9
   fail castres_engine: build/signoff/castres_engine-func/report.json says FAIL
   fail excepted_endpoints: 2532, recorded as 7612 (within 0.02)

- Crossings: the configuration's entry for the folded bypass also covered
  ``rst_n`` into the engines' ``rst_n`` pins, which the top sees through
  the engines' views as timed against ``clk``. It was removed because the
  engine's own check found it matching nothing. The pins lead to each
  engine's own two-stage synchronizer, which the engine's run checks as a
  reset crossing; an entry of its own now lists them (commit ``953609b``),
  and ``--only crossings`` then passed on the same layout (13 of 13).
- Mutants: 25 of 30. The survivors are those of the closure record plus
  the buffer BIST's expected bit in its start cycle (mutant 13), which the
  proof of differences that no output uses sets aside when it finishes.
  That proof runs beside a second one, each near 21 GB, and on this 47 GB
  machine one of them is killed: in these two runs it was this one, while
  in the mutant runs of the closure record and in the first CI run of this
  session it finished and the score was 26 of 30. The design and the draw
  were not changed.
- Levels: the top's level check reads the engine's run, which failed.
- Record: the figures moved with the rebuild (excepted endpoints 7,612 to
  2,532 with the reset exceptions through the clear pins, setup +16.1 to
  +90.1 ps, cell area 2,463 to 2,541 um2). They were renewed after the run
  with the sign-off command's ``--record`` on the same layout.

4 Own checks
============

Flat timing passed in all four modes at SS and FF (setup +44.4 ps at func
SS inside an engine, hold +3.9 ps at func FF on a west input), with the
reset exceptions now through the synchronizers' clear pins alone. Skew,
chains, scan shift (alternating then random data through all 28 chains on
the staggered clocks), the four-state reset run and the MBIST run on the
final netlists passed. Two checks failed:

- Shift gaps: 0.9989 ns at SS and 0.9975 ns at FF (limit 1 ns). The
  engines now arrive with the top to within 0.3 ps on average; the gaps
  need all five groups equal to the picosecond (see the closure record).
- Hold buffers: 8.73% of the top's own cell area (2,808 buffers, limit
  under 8%). The top's hold repair was raised from 10 to 25 ps so that flat
  timing holds at the west inputs, and it buffered every path under 25 ps.
  The block's share is 2.38%. Repair aimed at the port paths alone is the
  next step.

Both stand in the pending list with their figures.

5 Deliverables from these layouts
=================================

From the same build folder, after the layouts stood: ``make handoff`` (26
views and the manifest, ``handoff-check`` passes), ``make sizes``
(``sizes.txt``: 104,045 placed instances without taps, ties and fill
against the planned 109,000), ``make shift-hold`` (excerpts in
``shift_hold/``), ``make ir-maps`` (pictures in ``ir_maps/``), the MBIST run
on the final netlists (``mbist.txt``) and the layout pictures.

6 Release
=========

No level gave SIGNOFF PASS, so ``signoff run --release`` was not run. Release
1.0 is not signed off. Its open items are the engine's gate-level run and
the top's crossing entry (both fixed after the run and passed by the checks
concerned on the same layouts, to be confirmed by the next whole run), the
top's mutant score where the memory-bound proof is killed, the shift gaps
and the top's hold-buffer share.
