=====================================================
Run record: functional ECO of the top and release 1.4
=====================================================

Release 1.4 changes the merge rule of the specification, section 2.2: a
pattern whose merged count c is below 4 (``MIN_COUNT``, a constant of the
top) keeps its target, where release 1.3 kept only a pattern with c = 0.
With one to three samples the mean's error is of the order of the
correction that the blend applies. The engines do not change. The change
was made as an ECO on the routed top of release 1.3 (commit ``70f91a0``),
which was not synthesized, placed or routed again.

1 The change
============

The RTL change is one expression of the merge hub: the tag bit that
travels with each pattern through the divider is set for
``total_count_q < 4`` instead of ``total_count_q == 0``. The register and
tag names stay those of release 1.3, so that the changed logic maps onto
the routed database by name. The reference model changes in the same
place. The specification (section 2.2), the interface (section 4, status
bit 3), the design review (S3) and the integration notes (section 10)
describe the new rule.

RTL, model and testbench changes are the one patch ``eco/min_count.patch``
with its description at its head. ``rtl/`` keeps release 1.3's RTL, so
that ``make`` builds release 1.3's top byte for byte, and ``model/`` and
``tb/`` release 1.3's testbench with the two checks added after it; make
applies the patch without fuzz to a copy of those folders in
``build/castres_rte_eco/src``, and the released top's sign-off
configuration ``signoff/castres_rte_eco.toml`` takes its design
description from that copy (``scripts/eco/design_copy.py``).

2 Testbench
===========

The bench already holds the twelve runs that the sign-off command allows at
each level, so the checks went into existing runs. The extremes run now
ends with five cases, each a load pass followed by a redetect pass that
shows the targets through the LLRs. Patterns 0 and 31, the two that the
stimulus can make rare, are merged from the counts below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - ``MERGE_MODE``
     - Counts and outcome
   * - strong 1 and 0
     - 0
     - both kept, status bit 3 set
   * - strong 3 and 5
     - 0
     - 3 kept, 5 moved, bit 3 set
   * - strong 4 and 5
     - 0
     - both moved, bit 3 clear
   * - strong and weak 4 and 3
     - 1
     - 2 strong in engine 0 and 2 weak in engine 1 moved; 1 strong and 2
       weak kept, bit 3 set
   * - weak 5 with 4
     - 1
     - 5 weak over all four engines and 2 weak with 2 strong, both moved

A kept target must equal its written value (127 or -128) and a moved one
the blend of that value with the known mean, worked out in the bench from
the specification and not only from the model. The redetect pass shows
each target: the bench confirms beforehand that the LLRs differ when the
target takes its other outcome (197 to 635 LLRs) or a value one step away
(31 to 115).

Three existing checks change outcome under the new rule and now expect it:

- config, ``patterns with one strong sample kept`` (was ``patterns updated
  from lone strong samples``): patterns 11 and 31 have one strong sample
  each, and a count of 1 now keeps the target, so status bit 3 is set.
- config, the status words of passes 5 and 6 read 0x09 (was 0x01), for the
  same reason. They come from the model, so the bench was not edited there.
- extremes, ``counts below four keep their targets`` (was ``zero counts
  keep their targets``): in the all-ones pass patterns 1, 3, 7 and 15 have
  one sample each and are now kept too, so the model keeps 31 patterns
  instead of 27. Bit 3 is set as before.

Two earlier checks kept their outcome but lost their power: a lost or an
added lone sample no longer shows in status bit 3 when the count stays
under 4. The config run therefore gains two passes. One gives each of the
two lone-sample patterns three more strong samples in lane 1 (bit 3 clear
with four, set with a lost one). The other gives the partial-word pattern
three, so the sample that a wrong slot would add makes the fourth and
clears bit 3.

``make top-eco-bench-negative`` runs extremes and config on a copy of the
patched sources with release 1.3's merge hub. Both fail, with 16 failed
checks, among them::

  CHECK patterns with one strong sample kept     FAILED  status 0x01, bit 3 expected 1
  CHECK pattern 19 with 3 strong samples kept    FAILED  status 0x01, bit 3 expected 1
  CHECK strong 1 and 0: probe LLRs               FAILED  2408 mismatches
  CHECK strong 3 and 5: status bit 3             FAILED  status 0x01, bit 3 expected 1
  CHECK strong and weak 4 and 3: probe LLRs      FAILED  783 mismatches

With the patched merge hub all thirteen runs pass in Verilator (17 s in
all) and the twelve of the bench pass in the sign-off command's bench and
coverage checks. Two mutants of the new merge hub written by hand (``<=``
for ``<``, and the count taken from the strong entries only) were run in
scratch builds and each failed the bench.

3 The ECO stage
===============

``make top-eco`` (``flow/castres_rte/function_eco.mk``) builds the patched
top from the base's final database in four steps.

1. Synthesis of the patched copy, by the base's script and constraints.
2. ``scripts/eco/changed_points.py`` compares the two synthesized
   netlists at every register, clock gate and macro input and at every
   output port (6,403 points). 2,186 cones differ in structure, since
   synthesis maps the whole design again, and each is handed to an SMT
   solver (z3) over the registers' and ports' values. One point differs:
   ``u_merge_hub.u_divider.input_tag_q[5]/D``. The other 2,185 are proved
   equal. On a copy of the base netlist with two pins of one gate swapped
   the script finds exactly the register input behind that gate, and on
   the base against itself it finds none.
3. ``scripts/eco/cone_patch.py`` copies the new cone of that input down to
   the first nets that the base netlist has too and that the layout still
   drives from the same cell: three gates on the count registers' outputs
   and on one gate of the base (``_16574_``).
4. ``flow/castres_rte/function_eco.tcl`` edits the base top's final
   database. It disconnects the register input, adds the three cells,
   removes the four gates of the old cone, which are left without loads,
   places the new cells with every start cell locked, routes the touched
   nets incrementally, fills and writes the patched top. The new cells went
   into the sites of the removed ones (one moved 5.7 um from where its
   pins pulled it), so no filler had to be taken out.

The cone, as the sign-off command's ``[frozen]`` figures and the stage's
change list give it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Cells and nets
   * - Register patched
     - ``u_merge_hub.u_divider.input_tag_q[5]`` (D input)
   * - Cells added (3)
     - ``eco_2`` AND4x1 on ``total_count_q[9:6]``, ``eco_1`` AND5x1 on
       ``eco_2`` and ``total_count_q[5:2]``, ``eco_0`` AND5x1 on ``eco_1``,
       ``_16574_`` and ``total_count_q[16:14]``
   * - Cells removed (4)
     - ``_16575_`` AND5x1, ``_16576_`` AND4x1, ``_16577_`` AND3x1,
       ``_16578_`` AND5x1: the old zero-count cone
   * - Cells resized, moved
     - 0, 0
   * - Nets rerouted
     - 22 by ``[frozen]`` (17 touched by the stage; the router also
       re-laid five neighbours)
   * - Router markers, fillers removed
     - 0, 0 (3 fillers added in the leftover sites)

In the release run the ECO's steps took 47 seconds in all, from the
patched sources to the patched GDS: synthesis 12 s, the changed points
14 s, the edits under 1 s, the layout stage 15 s with its timing reports,
the GDS 5 s. The base top took 14 minutes from its synthesis to its GDS in
the same run (03:53:31 to 04:07:41 UTC), and the ECO waits for it.

The worst paths through the patched register input, from the stage's
timing on the base's extracted wires before the edit and on its own
extraction after it, all scenes loaded:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path to ``input_tag_q[5]/D``
     - Release 1.3 (old cone)
     - Release 1.4 (new cone)
   * - Setup, ``clk``
     - +638.0 ps from ``total_count_q[13]``
     - +616.2 ps from ``total_count_q[9]``
   * - Setup, scan clock
     - +4,518.0 ps
     - +4,496.2 ps
   * - Hold
     - +44.0 ps from ``total_count_q[0]``
     - +53.7 ps from ``total_count_q[14]``

The top's worst slack in each scene did not change in the stage's own
timing (``eco_timing``, own checks).

4 make signoff
==============

``make signoff`` ran as one command on a clean clone of ``eaa6f5e`` with
an empty build folder and swap off, sampled every 3 s by
``scripts/measure/memory_profile.py``, from 03:51:48 to 07:15:26 UTC
(204 minutes), exit status 0, at a peak of 35.8 GB
resident (``memory_make_signoff_1_4.txt``). It built the engine, release
1.3's top and the ECO, then ran the whole sign-off runs under the release
bars and the own checks.

- The base top's final DEF equals release 1.3's byte for byte, and its
  synthesized netlist too. The patched top's DEF equals that of the ECO
  stage's first run on a copy of release 1.3's build, so the stage repeats
  exactly at four threads.
- ``castres_engine``, func 03:53:36 to 04:04:12 and shift 04:04:13 to
  04:12:40: SIGNOFF PASS, 28 checks passed each, setup +50.1 ps and hold
  +10.2 ps, mutants 29 of 30 and 20 of 20. The engine's bench runs the
  whole chip around the engine with ``rtl/`` and ``tb/``, that is release
  1.3's top and the testbench before the patch.
- ``castres_rte`` func (``signoff/castres_rte_eco.toml``), 04:12:40 to
  06:23:36 at one core: SIGNOFF PASS, 32 checks passed, ``frozen`` among
  them, and ``antenna`` and ``faults`` not applicable. ``equiv`` and
  ``rtl`` proved the patched layout equal to the synthesis of the patched
  RTL and to that RTL.
- ``castres_rte`` shift, from 05:01:00: 05:01:00 to 07:13:36 at one core: SIGNOFF PASS, 32
  checks passed, the same as func.
- Own checks: flat timing, clock targets, scan chains, scan shift, reset
  state, layout targets, ``eco_timing`` and MBIST, 8 of 8, from 07:13:36 to
  07:15:26, and each of the 8 negative tests failed as intended
  (``own_checks.txt``). Flat timing equals release 1.3's in every mode and
  corner (setup +44.4 ps at func SS, hold +10.7 ps at FF).

The top's func run built its mutant check's two models later than in
release 1.3 (the spread model at 04:44 to 04:48 and the proof model at
04:56 to 05:01, 23.3 and 23.6 GB), after 32 minutes of its other checks,
so the shift run waited 48 minutes for them, against 21 in release 1.3.
The peak of 35.8 GB came at 05:41, with the shift run's proof model beside
the func run. The top's mutant draw is unchanged: 26 of 30 and
19 of 20, with the survivors 3, 16, 18, 28 and 106 of release 1.3 (design
review, section 2).

The sign-off command's slack of the patched top equals release 1.3's in
every mode and corner, to the 0.1 ps it reports. Its ``[frozen]`` figures
and the other changed figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (func run)
     - Release 1.3
     - Release 1.4
   * - Setup slack, func and mbist, SS / FF
     - +94.6 / +301.3 ps
     - +94.6 / +301.3 ps
   * - Setup slack, shift, SS / FF
     - +158.8 / +508.1 ps
     - +158.8 / +508.1 ps
   * - Setup slack, capture, SS / FF
     - +672.2 / +1,318.4 ps
     - +672.2 / +1,318.4 ps
   * - Hold slack, every mode, SS / FF
     - +34.4 / +11.3 ps
     - +34.4 / +11.3 ps
   * - Cell area of the top's own cells
     - 2,429.76 um²
     - 2,429.67 um²
   * - Wire length
     - 145,334 um
     - 145,364 um
   * - Power, functional workload
     - 119.95 mW
     - 119.95 mW
   * - Synthesized cells of the top
     - 10,959
     - 11,106
   * - Cells added, removed, resized, moved
     - —
     - 3, 4, 0, 0
   * - Nets rerouted
     - —
     - 22

5 CI
====

``.ci/run`` ran on clean clones with an empty HOME and swap off, sampled
by ``scripts/measure/memory_profile.py``: on ``eaa6f5e`` in 8.0 minutes
beside the release run's layout stages, and on ``3960ec0`` alone in 5.8
minutes at a peak of 19.2 GB resident, exit status 0 both. CI now runs the
top's early check on the synthesis of the patched RTL and the top's bench
and coverage on the patched copy of the sources, and installs ``patch``.
The commits after ``eaa6f5e`` add ``make top-eco-bench-negative``, the
tool-layer notes and the release's documents; none changes an input of a
flow stage or of a sign-off run.

6 What failed or went unchecked
===============================

- ``make signoff`` took 204 minutes against the aim of three hours, 21
  more than release 1.3. The top's runs keep one core, and the top's func
  run built its mutant models after 32 minutes of other checks, so the
  shift run, which waits for them (``scripts/signoff/wait_for_models.sh``),
  started 27 minutes later than in release 1.3. The wait reads the model
  logs that the sign-off command writes; it worked, but has no way to make
  the command build the models sooner.
- The new merge checks put the counts of 0 to 5 on patterns 0 and 31 only,
  the two that the stimulus can make rare. None combines a count of four or
  more with a variance above the limit; the earlier extremes passes at a
  limit of 0 cover that rule. A target is shown to differ from its other
  outcome and from the value one step away, not from every other value.
- ``changed_points.py`` compares the two synthesized netlists. That the
  routed base still computes the base synthesis at the nets that the patch
  reuses (``_16574_`` and the registers' outputs) is not checked by it; the
  sign-off command's ``equiv`` and ``rtl`` checks of the patched layout are
  what prove the result. Its behaviour on a netlist with two pins swapped,
  and on the base against itself, was run by hand and is not a make target.
- The ``[frozen]`` exceptions name the four removed gates of release 1.3's
  synthesis. A base built from other RTL or another synthesis would need
  the list written again.
- The paths through the patched input in section 3 come from the ECO
  stage's own timing, the worst over all scenes, and not from the sign-off
  command, which reports the worst path of each mode and corner only.
- The two hand-written mutants of the new merge hub ran in scratch builds
  that are not committed.
- The ECO stage's second placement attempt, which takes fillers out around
  a new cell that lands more than 10 um from its start place, has not run:
  in this ECO every new cell found a site within 5.7 um.
- The clean-up after the release removed an unused option from
  ``changed_points.py`` (commit after ``88999fa``); its changed points and
  edits came out identical on the release 1.4 build.
- The ECO stage's wire clean-up repeats the few lines of ``eco.tcl`` that
  do the same for the timing ECO. ``eco.tcl`` is a script of the frozen
  base, so the two were not folded into one procedure.
- The engine's sign-off bench runs the chip with release 1.3's merge hub
  around the engine, since ``rtl/`` and ``tb/`` stay as released. The
  patched top's bench runs the engine's RTL inside the patched top.
