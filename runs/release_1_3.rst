=============================================
Run record: surviving mutants and release 1.3
=============================================

Release 1.2 (commit ``8c554d9``, record ``release_1_2.rst``) was signed
off, but its mutant checks left eleven survivors and its ``make signoff``
took about 5.7 hours with the top's whole runs at one core, so it was
finished in parts. Release 1.3 changes the testbench, the interface and
the order of the sign-off runs. The RTL, constraints and flow are those of
release 1.2, and both levels' layouts came out identical (section 4).

1 Survivors
===========

Each survivor of release 1.2 was worked through the interface to find a
legal use that shows it at the ports. Five are now caught by checks added
to existing runs (each level's bench already holds the twelve runs that
the sign-off command allows). Six change no port in any legal use and stay
survivors, with the reason in the design review, section 2. The numbers
are those of the release 1.2 consoles, and the draw is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Mutant
     - Change
     - Run that now catches it, or why none can
   * - top 3 (all)
     - ``~rst_n_sync`` inverted in the buffer BIST clock gate's enable
     - Survivor: extra or missing BIST clock edges fall only while the
       grant is low, on flags that the next start reloads
   * - top 16 (all)
     - Test mode stuck at 0 on chain 12's scan output gate
     - Survivor: the engine's RTL ties that chain output low, so the RTL's
       ``scan_out[12]`` is 0 either way
   * - top 18 (all)
     - ``~word_first`` stuck at 1 in engine 1's core end
     - Survivor: every lane ends with 32 flush words, which the mark
       waits for, and ``rst_n`` clears the register
   * - top 28 (all)
     - Engine 0's reset synchronizer, first stage stuck at 1
     - Survivor: engine 0 leaves reset one edge early while every input
       is still in reset, and its early ``lane_ready`` is ANDed with the
       others'
   * - top 93 (control)
     - ``pointer_q == 3'd4`` stuck at 1 in engine 0's word buffer
       ``issue_free``
     - ``gaps``: passes with lane 0 (and lane 3) starting 48 cycles late;
       the pass-end mark's cycle is checked against the lane's last word
       (interface, section 4.4). The mutant gives ``pass-end mark 109
       cycles after the last word of lane 0, expected 111``.
   * - top 104 (control)
     - ``differs`` stuck at 0 in a reliability update of engine 2
     - ``extremes``: a last load pass with targets that follow only the
       newest transition and a-priori LLRs of 0, so that survivor paths
       stay apart and reliabilities come from deep exchange positions.
       The mutant gives ``pass 5 lane 2 index 517: LLR 1, expected 0``
       and 24 more mismatches.
   * - top 106 (control)
     - ``inflight_q`` stuck at 1 in buffer 1's next-word load
     - Survivor: the SRAM's output moves only when the next-word valid
       flag is 0, so the reloaded value is never used
   * - engine 4 (all)
     - Table 0's BIST write enable stuck at 1
     - Survivor: a march read writes what the element writes there a cycle
       later and the macro returns the old word; other writes touch only
       entries that a pass invalidates before use
   * - engine 19 (all)
     - ``delta[s] < survivor_reliability`` stuck at 0
     - ``extremes``, the same pass: ``pass 5 lane 2 index 32: LLR 1,
       expected 0`` and 58 more mismatches
   * - engine 31 (all)
     - ``word_valid`` stuck at 0 in the word buffer's previous minimum
     - ``config``: two last load passes in which patterns 11 and 31 each
       have one strong sample (lane 0 index 3 after a weak last lane 0
       word, lane 3 index 9,228), with the merge of strong entries alone.
       A lost sample keeps the target and sets status bit 3: ``status
       word of pass 5 FAILED got 0x09, expected 0x01``.
   * - engine 101 (control)
     - ``transfer`` inverted in ``issue_core_q``
     - ``config``, the same passes (the drawn cell is ``issue_core_q[3]``,
       which the lone sample at lane 3 index 9,228 reaches): the same
       status word line and 1,374 LLR mismatches

Each new check was seen to fail on its mutant and to pass without it, in
the testbench built from the sign-off command's mutated RTL of release 1.2
with the changed testbench (scratch builds, not committed). Top mutants
3, 16, 28 and 106 were also compared over the twelve runs, ``mode_switch``
and a scratch run of short ``rst_n`` pulses in mid-pass and around MBIST,
by a hash of ``east_valid``, ``east_llr``, ``scan_out`` and ``tdo`` at
both edges of ``clk`` and ``tck`` in every cycle: the hashes equalled
those of the unmutated RTL (mutant 16 was compared in ``workload`` and
``mode_switch`` alone), while mutant 0 changed them.

The interface gained two statements. Section 4.4 gives the pass-end
mark's cycle from each lane's last word in a pass without gaps after the
last core word (111 cycles for lane 0, 110 for lanes 1 and 2, 112 for
lane 3 at ``WINDOW`` 32), which the testbench checks on every such pass.
Section 8.1 requires ``rst_n`` to stay low across at least one rising
edge of ``clk``: a shorter pulse also clears the synchronizers and resets
the domain, which the model, sampling ``rst_n`` at clock edges, does not
follow, and no run drives one. Writing section 4.4 showed that the
specification's pass timeline was wrong about the merge: ``table_done``
waits for the flush words to leave the word buffer, so the merge starts
about 12 cycles after the last words of lanes 1 and 2. The specification
(sections 4 and 13.7) and review row L2 now give the timeline as built,
which the measured 9,373 cycles always reflected.

2 Mutant scores
===============

The scores of the locked draw before and after, from the whole runs of
release 1.2 and 1.3, are given below with another draw of the engine's
mutants (``signoff run signoff/castres_engine.toml --only mutants --seed
7``, on a checkout of ``353cbac``, whose testbench is release 1.3's,
23:21 UTC).

.. list-table::
   :header-rows: 1

   * - Mutant check
     - all (release bar 85%)
     - control (release bar 70%)
   * - engine, release 1.2
     - 27 of 30
     - 19 of 20
   * - engine, release 1.3
     - 29 of 30
     - 20 of 20
   * - engine, release 1.3 testbench, draw of seed 7
     - 26 of 30
     - 19 of 20
   * - top, release 1.2
     - 26 of 30
     - 17 of 20
   * - top, release 1.3
     - 26 of 30
     - 19 of 20

The draw of seed 7 leaves five survivors that the locked draw does not
hold: ``'3'(j) < collect_count_q`` stuck at 1 in the word buffer's
``issue_core_q``, ``lane_ready_q`` stuck at 1, the nominal target at
reset inverted, the statistics' ``select_q`` reset lost, and the lane
input's ``tail_q`` stuck at 1. The new tests do not reach them, so they
were fitted to the gaps that the locked draw showed. They are open for
the next change of the testbench.

After release 1.3, two more checks were added for the draw of seed 7
(commits ``7d874cf`` to ``bd18411``, section 5): lane 3's partial last
word in ``config`` and a packet sent in test mode while the engines are
still in reset in ``mode_switch`` (interface, section 8.4, which now says
when the west lanes open after a test-mode reset). The same draw then
scored 28 of 30 and 19 of 20 (``--seed 7`` on a clone of ``54637cf``,
01:15 UTC), and the locked draw 29 of 30 and 20 of 20 (CI). The
nominal-target reset, the table select's reset and ``tail_q`` stay
survivors of that draw: the active targets load the shadow targets, which
reset to nominal, at the first word of every pass; both tables of an
engine are cleared alike and read through their valid bits, so the select
changes no output; and extra tail steps on lanes 0 to 2 only move flush
positions, whose LLRs are never sent.

3 Proofs, memory and time
=========================

The mutant check of a level builds two models of its RTL before it
simulates any mutant: the proof model, in which every drawn mutant sits
behind a select, and the spread model, which finds the survivors that
change only a RAM's pins while idle or reads that no output uses. Each is
one synthesis run over the whole flattened RTL, whose register exchanges
and tables become large multiplexer trees. Then every drawn mutant gets a
short proof of equivalence (52 a run at both levels, each with a CPU limit
of 20 s), every mutant that the benches do not catch gets a short spread
proof (35 s), and the rest are simulated. Catching survivors therefore removes only short proofs; the
two large models belong to no mutant and are built in every run.

The table gives each model's peak resident memory and time, from the
synthesis logs of the release 1.3 runs (the top's func run, with the
shift run's in brackets) and from a sampled run of the top's mutant check
alone at one core (22:41 UTC on ``dd6d1ce``, ``scripts/measure/
memory_profile.py``, every 2 s).

.. list-table::
   :header-rows: 1

   * - Step
     - Engine, per run
     - Top, per run
     - Top, check alone at one core (sampled)
   * - Proof model
     - 6.0 GB, 1.7 min
     - 23.8 GB, 7.0 min (23.8 GB, 6.8 min)
     - 23.6 GB, 8.2 min
   * - Spread model
     - 5.9 GB, 1.6 min
     - 23.5 GB, 6.3 min (23.5 GB, 7.9 min)
     - 23.3 GB, 8.4 min
   * - Equivalence proofs of drawn mutants
     - 52, under 0.5 GB each
     - 52, under 0.5 GB each
     - —
   * - Spread proofs of the mutants not caught
     - 5, for 3 mutants
     - 9, for 7 mutants (9)
     - —

With more than one core the command builds both models side by side: the
engine's take 12 GB together, the top's 47 GB, which a machine of 48 GB
without swap cannot hold beside the rest of a run. The top's runs
therefore keep one core, and no other setting of the command separates
the two models. What changed is the order of the runs: the top's shift
run now starts as soon as the func run has built its two models
(``scripts/signoff/wait_for_models.sh``, which waits for both model logs
of the func run to end, or for the func run to end), so the two runs
overlap for all but their first 21 minutes. The engine's runs keep the
command's default cores.

4 make signoff
==============

Before it, the gate simulation of the new testbench was run on release
1.2's final netlists (``signoff run ... --only gatesim -j 6`` at both
levels, 23:21 to 23:28 UTC on ``353cbac``): 24 of 24 items passed at each
level, so the longer runs hold on the netlists too.

``make signoff`` ran on a clean clone of ``70f91a0`` with an empty build
folder, swap off (``swapon`` lists nothing; 47 GB), sampled every 3 s by
``memory_profile.py`` (excerpt in ``memory_make_signoff_1_3.txt``). It
started at 23:33:52 UTC.

.. list-table::
   :header-rows: 1

   * - Part
     - Start to end (UTC)
     - Minutes
     - Verdict
   * - Both levels to GDS
     - 23:33 to 23:51
     - 17
     - —
   * - ``castres_engine`` func
     - 23:35 to 23:45
     - 11
     - SIGNOFF PASS, 28 passed
   * - ``castres_engine`` shift
     - 23:45 to 23:55
     - 10
     - SIGNOFF PASS, 28 passed
   * - ``castres_rte`` func, one core
     - 23:55 to 02:13
     - 138
     - SIGNOFF PASS, 31 passed
   * - ``castres_rte`` shift, one core, from the func run's models
     - 00:17 to 02:35
     - 138
     - SIGNOFF PASS, 31 passed
   * - Own checks and negative tests
     - 02:35 to 02:37
     - 2
     - 7 of 7 PASS, 7 negative tests fail as intended
   * - Whole ``make signoff``
     - 23:33 to 02:37
     - 183
     - exit 0

The resident memory of the whole command peaked at 34.3 GB
(01:05 UTC, the shift run's proof model beside the func run's
checks, before CI started), and the system's available memory never fell below
15.8 GB, with CI and a second draw of the engine's mutants running
beside it for part of the time. Both levels' layouts are those of release
1.2: the final DEFs are byte-identical and the GDS files equal apart from
their date stamps, so the hand-off views, IR maps, shift and port hold
reports and instance counts of release 1.2 stand.

The top's figures did not move: setup +94.6 ps and hold +11.3 ps, IR
1.26% and 120.0 mW in the functional workload, IR 0.39% and 36.6 mW in
the shift workload. The engine's: setup +50.1 ps, hold +10.2 ps, IR 0.35% and 0.07%.

5 CI
====

``.ci/run`` on a clean clone of ``54637cf`` with an empty ``HOME``, swap
off, beside the two top runs: exit 0 in 4.6 minutes, at a peak of
19.1 GB resident (01:07 to 01:12 UTC). The top's mutant check stays out
of CI. Alone at one core it builds its two models in about 17 minutes and
simulates its 52 drawn mutants one after the other, and the top's function
check took 69 minutes that way in release 1.2; with more cores its models
do not fit beside each other. Weighed against CI's aim of 20 minutes, the
check runs in both of the top's whole runs of every ``make signoff``.

6 Not done
==========

- The aim of three hours for ``make signoff`` was missed by 3 minutes
  (183 minutes). The top's
  whole runs at one core take over two hours each, and the command offers
  no way to run the two models of a mutant check apart with more cores.
- The draw of seed 7 was run on the release testbench and after the two
  later checks; the top's mutants were not drawn again.
- The top's survivors were shown unchanged at the ports by hashing in a
  scratch build over the runs named in section 1, not by a proof: the
  command's proofs did not decide them within their limits.
- The two checks added after the release (section 2) have passed the
  bench, coverage and the engine's mutant check in CI, but no whole
  sign-off run.
