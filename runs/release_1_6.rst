=====================================================
Run record: four RTL repairs and release 1.6
=====================================================

Release 1.6 repairs four defects of release 1.4's RTL, three in the top and
one in the engine, and lays out both levels afresh from ``rtl/``. Release
1.4's functional change (a merged count below 4 keeps its target), which
was an ECO on release 1.3's routed top, is now part of ``rtl/``, ``model/``
and ``tb/``. The ECO's make include, stage script, patch and sign-off
configuration stay in the tree outside the build and CI
(``flow/castres_rte/function_eco.mk``, ``flow/castres_rte/function_eco.tcl``,
``scripts/eco/``, ``eco/min_count.patch``, ``signoff/castres_rte_eco.toml``)
and run at commit ``eaa6f5e``. The 1.2 GHz grade (release 1.5) is deferred
until it is built on this RTL.

1 The defects and their repairs
===============================

The four defects and their repairs are listed below. None loses data for a
host that keeps to the interface's protocol, but each breaks a stated rule.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Rule
     - Cause in release 1.4
     - Repair
   * - A packet during a pass, its merge included, is dropped and counted
       (interface 5.2, table 7.3)
     - ``castres_config`` judged a write two cycles after the packet's last
       word against ``pass_active``, which falls in the status word's
       cycle S. Packets with their escape word in S-5 to S were executed,
       and a ``PASS`` at S-2 started a pass.
     - The sequencer gives ``pass_window`` (``pass_start``, ``pass_active``
       and ``pass_active`` held two cycles on). The west input samples it
       when it decodes the escape word and passes it with the write
       (``write_in_pass``), by which the configuration accepts or drops.
   * - The TAP latches Update-DR and Update-IR on the falling edge of
       ``tck``, Test-Logic-Reset disables the test logic, and ``tck`` may
       stop at 0 (IEEE 1149.1)
     - ``castres_tap`` updated ``mbist_control`` and ``ir_q`` at the rising
       edge that leaves Update-DR or Update-IR, or the second in
       Test-Logic-Reset. With ``tck`` stopped after the falling edge the
       request was never applied or never cleared.
     - ``mbist_control`` and ``ir_q`` are falling-edge registers loaded in
       those states. Their names stay, so ``MBIST_CTRL`` crosses into
       ``clk`` as before.
   * - A cut packet's words are never samples (interface 5.2, design
       review S4)
     - ``castres_west_input`` went idle at the cut or bad word, and the
       rest of the packet's four cycles were taken as lane-0 samples.
       Every later lane-0 index was then two off.
     - ``rest_q`` keeps the remaining cycles as packet words. An escape
       word among them starts a new packet.
   * - Every macro enable is held inactive in scan shift (specification
       5.4)
     - ``castres_statistics`` drove the tables' enables from scan flops
       with no gate, so both tables of an engine were accessed on about
       half of its shift edges.
     - The engine gives ``memory_inhibit`` (``test_mode & scan_enable``),
       which holds the four table enables low, as the top does for its
       sample buffers.

2 Checks of the repairs
=======================

The checks went into existing runs of the testbench and into the scan
shift simulation of the final netlists. Each was run on release 1.4's RTL
or netlists (``rtl/`` at commit ``01529bd``, which holds the functional
change and none of the repairs) and fails there, and passes on release
1.6. The lines below are from those runs.

- ``packets`` adds seven load passes with writes whose escape words come in
  c+1 to c+3, S-5, S-4, S-3, S-1 and S (dropped), S+1 (taken), a ``PASS``
  packet at S-2 (dropped, no pass), and three cut packets in mid-traffic.
  Each write is first shown to change the next pass's lane-0 LLRs (1,185
  to 1,778 of them). On release 1.4's RTL 11 checks fail::

    CHECK writes from c+1, S-5 and S-1 dropped     FAILED  10144 mismatches, first at lane 0 index 0; lane 0 nearest with pattern 0 at 127, pattern 31 at -128 in force (0 differ)
    CHECK write from S-3 dropped, from S+1 taken   FAILED  6794 mismatches, first at lane 0 index 0; lane 0 nearest with pattern 0 at 127 in force (0 differ)
    CHECK cut packets' words are not samples       FAILED  6920 mismatches, first at lane 0 index 1996; lane 0 nearest with no write in force (6922 differ)
    CHECK PASS from S-2 starts no pass             FAILED  517 east words in 300 cycles of lane words

- ``mbist`` adds Test-Logic-Reset with ``tck`` stopped low, and the
  request set and cleared with ``tck`` stopped low after the falling edge
  in Update-DR. On release 1.4's RTL 4 checks fail::

    CHECK pass after Test-Logic-Reset, tck stopped FAILED  0 pass-end marks
    CHECK PASS refused, request set with tck stopped FAILED  486 east words in 300 cycles of lane words
    CHECK pass after request cleared, tck stopped  FAILED  0 pass-end marks
    CHECK PASS refused with tck stopped counted    FAILED  status 0x01, bit 2 expected 1

- The scan shift simulation now requires every enable of the twelve
  macros to be inactive at every shift edge (``ren_in`` and ``wen_in`` of
  each table, ``ce_in`` of each sample buffer, an unknown counted as
  active). On release 1.4's final netlists every table fails and every
  buffer passes::

    macro u_engine0/u_statistics.u_table0.u_macro       FAIL  fakeregfile_64x64, 1377 of 2268 edges of scan_clk_engine0 active, 352 of them unknown and 352 of those in the first 713 (ren_in 440 high and 352 unknown, wen_in 742 high and 336 unknown)
    macro g_buffer[0].u_buffer_control.u_ram.u_macro    PASS  fakeram7_2048x39, 0 of 2268 edges of scan_clk_top active (ce_in 0 high and 0 unknown, write select we_in 955 high and 97 unknown)
    scan shift  FAIL  0 of 28 chains did not deliver their pattern, 8 of 12 macros enabled or unjudged in shift

  A new negative test drives a buffer's ``ce_in`` from a scan input and
  must fail that buffer.

The reference model now dates every drop by the cycle that decides it, so
a drop of a packet whose last word comes less than four cycles before a
status word is expected in the next one (interface 4.4).

The testbench had thirteen runs and the sign-off command takes twelve a
level, so each level had left one out of its gate-level check:
``mode_switch`` had never run on the top's netlists and ``mbist_reset``
never on the engine's. The run ``reset_clk_mode_switch`` now runs
``reset_clk``, resets the design as a run starts, and runs
``mode_switch``, and both levels list the same twelve runs. Both scenarios
still run alone by their own names in the testbench's scripts.

Not checked by these runs: Update-IR on the falling edge has no effect
that the ports show with ``tck`` stopped; a cut packet just before a
status word and escape words in S-6 and S-7 are not driven; in the pass
that holds the S-4 and S cases, status bit 2 cannot tell those drops from
the one at c+2.

3 Builds
========

Each build ran the whole flow of both levels from synthesis, with the
engine's layout shared where it did not change. Figures are the flow's
final reports and the project's own checks on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Build
     - Change
     - Result
     - Cause and next step
   * - G
     - The repaired RTL with release 1.4's flow settings (commit
       ``6e8270b``)
     - Engine setup +41.0 ps, hold +10.4 ps; top +88.0 ps, +11.2 ps.
       Own checks: the shift gaps failed, 0.9990 ns at SS and 0.9991 ns at
       FF (``u_engine2`` to ``u_engine3``); the scan shift check passed,
       12 macros idle at every edge
     - The fill stage's trim, which may only swap a hand-built clock
       stage between RVT and LVT, found nothing past 999.03 ps. SLVT
       twins give each stage a third step.
   * - H
     - SLVT in the hand-built paths' flavours, with repair kept off SLVT
     - Fill trim 999.49 ps; flat timing 0.9995 ns at SS, judged 0.999 ns
       at the check's 1 ps, so the check failed
     - The trim moved one group at a time, and two of the narrowest gaps
       held each other. Moves of two groups at once were added.
   * - I
     - The trim's pair moves (commit ``bbbff8b``)
     - Fill trim 999.65 ps; flat timing 0.9997 ns at SS and 0.9998 ns at
       FF; top setup +52.4 ps, hold +11.0 ps; all own checks passed
     - Taken for the release run

The trial sign-off runs on build G, with every check but those of the
testbench and those that read the engine's whole run, passed every check
at the engine and 20 at the top.

A first CI run of the new build on a clean clone of ``74768f6`` stopped
in the engine's constraint check: with SLVT in the engine's flavour list
the check read 202 SLVT Liberty cells that the engine's database has no
LEF for. The top now takes its own list (``TOP_LAYOUT_FLAVOURS``).

The new layouts do not keep release 1.4's pin places: 53 of the top's 144
pins and 124 of the engine's 138 pins differ in layer or place, so a chip
takes release 1.6's views whole. The grade's flow can copy pins from a
released layout (``pin_source``); the 1.0 GHz flow was not given release
1.4's pins.

4 Sign-off runs on build I
==========================

The first ``make signoff`` of release 1.6 was started with ``--record``
beside the release bars, because the new layouts move the record's
figures (the top's cell area by 4.9% and its setup slack by 32 ps against
release 1.1's figures in ``runs/signoff.csv``). The sign-off command
refused it at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were then written by runs of their own on build I. A first
set with ``--only`` gave the top a power of 23.4 mW, since a level above
counts each engine by its own run only when that run says PASS, and the
engine's runs had been partial. The engine's whole runs and then the
top's runs of every check but its mutants were made again with
``--record``, and their figures replace release 1.1's in
``runs/signoff.csv``. The consoles are in ``release_1_6/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Release 1.4 (``make signoff``)
     - Release 1.6, build I
   * - Engine setup, hold
     - +50.1 ps, +10.2 ps
     - +52.8 ps, +8.9 ps
   * - Engine IR, func (VDD), shift
     - 0.35%, 0.07%
     - 0.394%, 0.084% (share 0.4%)
   * - Engine power, func and shift
     - 24.3 mW, 7.3 mW
     - 24.2 mW, 7.3 mW
   * - Engine mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Top setup, hold
     - +94.6 ps, +11.3 ps
     - +58.3 ps, +11.1 ps
   * - Top IR, func and shift
     - 1.26%, 0.39%
     - 1.26%, 0.42%
   * - Top power, func and shift
     - 119.9 mW, 36.6 mW
     - 120.2 mW, 36.8 mW
   * - Flat timing setup, hold
     - +44.4 ps, +10.7 ps
     - +41.0 ps, +10.4 ps
   * - Shift gaps, SS and FF
     - 0.9995 ns, 0.9999 ns
     - 0.9997 ns, 0.9998 ns

The engine's whole runs gave SIGNOFF PASS with 27 checks each, its
gate-level check passing all twelve runs, ``mbist_reset`` and
``reset_clk_mode_switch`` among them, on the synthesized and the final
netlist from three random starts and from all ones. The top's runs of every check but its mutants passed 29 checks each with nothing failed, among them ``levels`` (the engine's runs say PASS), coverage of 100% of 988 lines and 505 branches, and the gate-level check of all twelve runs, ``reset_clk_mode_switch`` among them, on the top's synthesized and final netlists. The
engine's runs took 44 minutes each side by side (11 and 8 minutes in
release 1.4), most of it in the gate-level check of the longer
``packets`` run.

The project's own checks passed 7 of 7 on build I, and their 8 negative
tests failed as intended (``release_1_6/own_checks.txt``). CI on a clean
clone of ``6a4f509`` passed in 21.9 minutes, beside the record runs.

5 make signoff
==============

``make signoff`` ran as one command on a clean clone of ``b990246`` with
an empty build folder and swap off, sampled every 3 s by
``scripts/measure/memory_profile.py``, from 12:32:45 to 18:36:15 UTC
(364 minutes), exit status 0, at a peak of 32.4 GB resident
(``memory_make_signoff_1_6.txt``; the least free memory, 3.6 GB, came
while the mutant check below ran beside it). It built both levels from ``rtl/`` to
GDS, then ran the whole sign-off runs under the release bars and the own
checks. The commits after ``6a4f509`` change documents and ``runs/``
only, so the run judged the RTL, testbench and flow of build I.

- Both levels' synthesized netlists and final DEFs, and the engine's SS
  timing view, equal build I's byte for byte, so the release judged build
  I's layouts, and the sizes and hold reports made on build I stand for
  them. ``make handoff`` then wrote the hand-off views from the release
  run's clean clone (manifest ``handoff_manifest.txt``, commit
  ``b990246``, work tree clean).
- ``castres_engine``, func 12:34 to 13:14 and shift 13:14 to 13:54:
  SIGNOFF PASS, 28 checks passed each (the 27 of build I's runs and
  ``record``, which compared with the figures that build I's runs wrote),
  setup +52.8 ps, hold +8.9 ps, IR 0.394% and 0.084%, mutants 30 of 30
  and 20 of 20, the gate-level check of all twelve runs, ``mbist_reset``
  and ``reset_clk_mode_switch`` among them, on the engine's synthesized
  and final netlists.
- ``castres_rte`` func, 13:55 to 18:11 at one core: SIGNOFF PASS, 31
  checks passed (``frozen``, ``antenna`` and ``faults`` not applicable),
  setup +58.3 ps, hold +11.1 ps, IR 1.26%, power 120.2 mW, coverage 100%
  of 988 lines and 505 branches, ``levels`` (the engine's run says PASS),
  mutants 26 of 30 and 19 of 20, and the gate-level check of all twelve
  runs, ``reset_clk_mode_switch`` among them, on the top's synthesized
  and final netlists from three random starts and from all ones.
- ``castres_rte`` shift, 14:11 to 18:33 at one core: SIGNOFF PASS, 31
  checks passed, the same as func; IR 0.42%, power 36.8 mW, mutants 26
  of 30 and 19 of 20.
- Own checks: flat timing, clock targets, scan chains, scan shift, reset
  state, layout targets and MBIST, 7 of 7, from 18:33 to 18:36, and each
  of the 8 negative tests failed as intended (``own_checks.txt``). Their
  figures equal build I's (flat setup +41.0 ps, hold +10.4 ps; shift gaps
  0.9997 ns at SS and 0.9998 ns at FF; 12 macros idle at every shift
  edge).

The top's mutant check scored 26 of 30 and 19 of 20, as in release 1.4,
with the same five survivors in the same statements (numbered 3, 16, 18, 28
and 107 in this draw; design review, section 2). A run of that check
alone on build I (``--only mutants -j 1``, 12:33 to 13:46, beside the
engine's runs) gave the same score and survivors before the top's runs
began. The engine's draw leaves no survivor. The repairs change none of
the lines or modules that the five survivors mutate (in ``castres_rte.sv``
they only wire two new signals), so the design review's reasons, worked
out on release 1.3's RTL, were not worked through again.

The top's runs took longer than release 1.4's (131 minutes for the func
run): at one core the top's checks run nearly one after another, the
gate-level check compiles each netlist's bench in one compiler process at
a time and runs the longer ``packets`` run from four starts, and the
mutant check builds its bench again.

6 Not done, and weak points
===========================

- ``make signoff`` took 364 minutes against the aim of three hours (204
  in release 1.4), because the top's runs at one core took 256 and 262
  minutes (section 5). One core is the only bound the sign-off command
  offers on its two mutant models of about 23 GB. The engine's two runs,
  80 minutes one after the other, could run side by side; that was not
  tried.
- The new layouts do not keep release 1.4's pin places (section 3).
- The testbench leaves out escape words in S-6 and S-7 and a cut packet
  just before a status word, and Update-IR on the falling edge has no
  effect that the ports show with ``tck`` stopped (section 2).
- The engine's IR drop in the functional workload, 0.394%, is within
  0.006 points of its 0.4% share.
