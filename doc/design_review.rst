=====================================
Castres-RTE design review
=====================================

1 Result
========

The design's plan, which the specification now carries, was reviewed
before any design work by reviewers who had no part in it. They worked
concrete cases through it step by step and recomputed its budgets, and
every finding below was shown with its failing case. The plan was then
fixed. A second review of the function and the interface, as
first specified, worked the same way and found the last four cases.

The findings are listed below with their fixes and the test or run that
covers each. Tests are runs of the testbench, goals are figures checked by
sign-off, and flow runs are checks on the implemented design. The status
column gives the result of the latest run of each: the testbench runs of
sign-off's bench check, the whole sign-off runs of both levels in both
workloads, and the project's own checks on the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Lane 3 has no flush samples, so its last ``WINDOW`` core LLRs stay
       in the exchange when the lane goes idle. 9,192 LLRs leave instead
       of 9,216 and the rest leak into the next pass.
     - Serious
     - The engine runs ``WINDOW`` tail steps after the last sample of
       lane 3.
     - ``workload``, ``gaps``
     - passed in the testbench
   * - R2
     - The ACS at step k settles d(k-4). Counting the window from step k
       gives ``WINDOW + 14`` cycles against the limit of ``WINDOW + 12``.
     - Serious
     - The four state bits are the first four window positions, and the
       exchange holds ``WINDOW - 4`` positions.
     - Goal latency_over_window
     - passed: 41 cycles at ``WINDOW`` 32
   * - R3
     - A buffer word keeps one minimum for five decisions, so a reestimate
       pass cannot rebuild a per-decision weak flag. Magnitudes 2, 15, 15,
       15, 15 then five of 15 give a strong sample live and a weak one
       from the buffer.
     - Serious
     - The weak flag is computed from the word minima in all three kinds of
       pass.
     - ``reestimate``
     - passed in the testbench
   * - R4
     - Two's complement saturation of an extrinsic LLR of -30 gives
       ``5'b10000``, the pass-end mark, on exactly the failing sectors.
     - Serious
     - Every LLR sent is saturated to +15 and -15.
     - ``extremes``
     - passed in the testbench
   * - R5
     - ``tck`` was defined only in func and mbist, so the TAP had no clock
       in shift and capture. ``scan_out`` was a live, unconstrained output
       in func and mbist.
     - Serious
     - ``tck`` is defined in all four modes, and the scan outputs are
       forced to 0 while ``test_mode`` is low.
     - Sign-off constrained and sdc checks in all four modes at both
       levels
     - passed at both levels in the whole runs of both workloads (top: 33
       constrained and 44 sdc items in all four modes)
   * - R6
     - The TAP's MBIST select drove the macro multiplexers on ``clk``
       without synchronization. Set during a redetect pass, it split a
       buffer access between BIST and functional drivers.
     - Serious
     - The request is synchronized into ``clk`` and granted only between
       passes. The grant register drives the multiplexers and gates.
       ``trst_n`` or a falling grant returns the controllers to idle.
     - ``mbist_during_pass``, ``reset_tap``
     - passed in the testbench
   * - R7
     - Five 1 ns gaps fill the 5 ns shift period exactly. A 30 ps
       difference between two groups' insertion delays leaves a gap of
       0.97 ns.
     - Serious
     - All five groups are built to one insertion-delay target in shift
       and func. The gaps are measured mean to mean and a shortfall is
       recorded with its figure.
     - Shift-gap script at SS and FF on the routed design
     - met at the reports' 1 ps in release 1.2: narrowest 0.9995 ns at
       SS and 0.9999 ns at FF on flat timing of the final layouts; the
       flow reads each engine's insertion at its pin's transition and trims
       the shift-only stages (first pass: 0.9883 ns and 0.9944 ns)
   * - R8
     - A payload LLR field of ``5'b10000`` restarted a packet, and a cut
       packet was taken as complete, so a sample could be written into a
       register.
     - Serious
     - The escape is recognized only outside a packet. Payload words keep
       LLR bit 4 at 0, and a packet needs consecutive valid cycles and
       even parity. A bad packet is dropped and counted.
     - ``packets``
     - passed in the testbench
   * - R9
     - The 2.4% was shared as 1.8% top and 0.6% engine. With alternating
       rails each bump serves 5,000 um2, and the platform's figures scale
       to about 3.7% with point feeds and 1.8% with pad-sized feeds at
       1.1 W/mm2, so the top had no margin. The engine's 0.6% was three
       times a measured block drop.
     - Serious
     - The share is 2.0% top and 0.4% engine at the simulated power. The
       top is fed over the pad footprints and its M8 and M9 straps are
       sized for it.
     - Static IR at first placement, then sign-off ir in both workloads
       (activity from ``workload`` and ``shift_power``)
     - passed: functional workload engine 0.34% and top 1.26% from the
       bump pads, shift workload engine 0.08% and top 0.42%
   * - L1
     - The weak flag can change within a run of one pattern, so a forward
       that compares the pattern alone adds a sample to the wrong entry.
     - Lesser
     - The forward compares all six address bits.
     - ``extremes``
     - passed in the testbench
   * - L2
     - A merge that starts after the flush reaches 9,404 cycles at
       ``WINDOW`` 32.
     - Lesser
     - The merge starts when every lane's last core sample is
       accumulated. As built, ``table_done`` also waits for the word
       buffer to run empty, flush words included, and the pass still ends
       at 9,373 cycles, 27 inside the limit (specification section 13.7).
     - Goal bench_pass_cycles
     - passed: 9,373 cycles
   * - L3
     - The merge hub's 512 registers (about 190 um2) exceed the 144 um2
       channel crossing.
     - Lesser
     - The hub's region extends about 50 um along the channel arms.
     - Floorplan check and placed layout picture
     - floorplan check passed; hub guided to the crossing
   * - L4
     - M7 is vertical, so every east-west signal of the top shares the
       central horizontal channel of about 700 tracks.
     - Lesser
     - No change. The top's east-west signals are about 420 (estimate),
       which the channel holds.
     - Global-route congestion report of the first top placement
     - no overflow; horizontal channel at 55%
   * - L5
     - The table's clock-to-output is 218 ps at the typical corner but 240
       ps with the derate for its typical-only view, inside the one-cycle
       accumulate loop.
     - Lesser
     - The 240 ps figure and 50 ps setup are used in the loop's budget.
     - Accumulate loop slack at SS
     - passed: accumulate loop met at SS
   * - S1
     - Tail steps only shifted the exchange, so the last four core bits of
       segment 3 never got a decision or a reliability.
     - Serious
     - Tail steps are full ACS steps with every branch metric and a-priori
       LLR at 0 (specification, section 2.3).
     - ``extremes``, ``workload`` (9,216 LLRs a lane, compared with the
       model)
     - passed in the testbench
   * - S2
     - Nothing cleared a statistics table before it was used again. A
       third pass added to the first pass's totals, and a reset pass's
       partial sums, the MBIST background and a stale forwarding register
       could all reach the merge.
     - Serious
     - Every entry has a valid bit, cleared at reset and at the first
       sample of a pass, and the forwarding register is invalidated then
       too (interface, section 7.2).
     - ``reset_clk``, ``mbist``, ``workload``
     - passed in the testbench
   * - S3
     - The use of weak entries in the merge and the result of a pattern
       with no samples were undefined.
     - Serious
     - ``MERGE_MODE`` selects strong entries alone or strong and weak
       together, and a pattern with a merged count below 4 keeps its
       target (specification, section 2.2, status bit 3).
     - ``config``, ``extremes``
     - passed in the testbench
   * - S4
     - A packet during a pass broke the latency limit on lane 0, and the
       remaining words of a cut packet could be taken as samples.
     - Serious
     - Packets are sent only between passes and are four words long. A
       packet whose escape word comes in a pass, up to the status word's
       cycle, is framed, dropped and counted. Every word in a packet's
       four cycles, cut or whole, is a packet word and never a sample.
       Outside a pass stray words are ignored (interface, section 5.2).
     - ``packets``
     - passed in the testbench

2 Surviving mutants
===================

Each mutant that survives the testbench was worked through the interface
to find a legal use that shows it at the ports. The runs added for the
others are listed in the release 1.3 record. The mutants below change no
port in any legal use, so they stay survivors of the locked draw. The
numbers are those of release 1.6's sign-off consoles; the engine's draw
leaves no survivor.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no legal use sees it
   * - top 3
     - ``~rst_n_sync`` inverted in the enable of the buffer BIST's clock
       gate
     - A reset during a march still reaches the controller at its first
       edge, because the grant or the busy flag is high then. The other
       extra or missing edges fall while the grant is low and change only
       the controller's flags, address, element and expected data, which
       the next start reloads. The buffers ignore the BIST port while the
       grant is low, and the MBIST controller reads done and fail only in
       a march that it started, after the buffer has cleared them.
   * - top 16
     - Test mode stuck at 0 on the B pin of chain 12's scan output gate
     - The A pin is engine 2's first scan output, which the engine's RTL
       ties low because chains are stitched after synthesis. The RTL's
       ``scan_out[12]`` is 0 with or without the mutant, and only the
       stitched netlist carries chain data there (scan shift check).
   * - top 18
     - ``~word_first`` stuck at 1 in engine 1's core end
     - It adds a core end only at a first word that is not a core word
       while ``previous_core_q`` is set. Every lane 1 run ends with 32
       flush words, the mark waits for them, and the next pass cannot
       start before the mark. A pass is left early only through
       ``rst_n``, which clears the register in either mode.
   * - top 28
     - Engine 0's reset synchronizer with its first stage stuck at 1
     - Engine 0 leaves reset one edge before the rest. At that edge every
       input of engine 0 comes from a top register still in reset, and its
       registers keep their reset values, except ``lane_ready_q``. The top
       uses that only ANDed with the other engines' into the west input's
       ready register, which waits for the top's own release, so the
       first word is still accepted at the fifth edge.
   * - top 107
     - ``inflight_q`` stuck at 1 in the load condition of buffer 1's
       next-word register
     - The register then reloads the SRAM's output while a word is held
       and no read is in flight. That output moves only on a prefetch read,
       a write-back after a pop, or BIST, and the next-word valid flag is
       0 in each of those cases, so the reloaded value is never used.

3 The 1.2 GHz grade
===================

The grade's plan (specification, section 14) was reviewed before its first
synthesis. Cases G1 to G5 were worked through the plan as it was written,
and G6 to G14 came from a second pass over the plan that was given only
the requirements, the grade's plan, its limits and release 1.4's measured
figures. The status column gives the result of the grade's
runs named in the record of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The accumulate loop holds the table's derated clock-to-output (240
       ps) and its write setup (50 ps), so 833 - 30 - 240 - 50 = 513 ps
       remain for the add, the forward multiplexer and the wires, against
       680 ps at 1.0 GHz. SLVT does not speed the macro.
     - Serious
     - Vt swaps and sizing on the adder and forward cone, no extra stage.
     - Engine's placed and final timing at SS
     - passed: accumulate forward +39.0 ps at SS (engine flow, final); engine sign-off setup +44.5 ps
   * - G2
     - The east outputs keep their 500 ps output delay, which leaves 303 ps
       from the mean clock arrival at the east registers to the pins.
     - Serious
     - The east ports are driven straight from registers in the east
       strip, sized for the 20 fF load.
     - Port slack at SS in sign-off, port hold at FF
     - passed: top sign-off setup +73.6 ps; flat timing +39.0 ps at worst, on engine paths, with no east output among its worst
   * - G3
     - An IR split of 2.0% and 0.4% fails at the engine: its 0.35% at 1.0
       GHz scales to about 0.42% at 1.2 GHz.
     - Serious
     - The grade shares the 2.4% as 1.8% top and 0.6% engine (the grade's
       limits).
     - Sign-off's ir at both levels in both workloads
     - passed: engine 0.45% and 0.08%, top 1.52% and 0.41% (func, shift)
   * - G4
     - The drop-in keeps the engine's outline, so any upsizing raises its
       54% utilization.
     - Lesser
     - Vt swaps before upsizing, since SLVT keeps the footprint.
     - Layout targets on the grade's engine
     - passed: engine at 54.8% in the released outline, 6.9% SLVT
   * - G5
     - Faster cells at FF shorten hold paths, and release 1.4's top spends
       5.02% of its cell area on hold buffers already.
     - Lesser
     - Hold buffers counted at each level against 8%, port hold at FF.
     - Layout targets, port hold report
     - passed: hold buffers 1.50% (engine), 6.69% (top); port hold +13.9 ps at FF or more
   * - G6
     - With the 500 ps output delay, the east path is left 303 ps. Counted
       from the clock port, an insertion delay of about 200 ps, 50 ps
       clock-to-output and the load leave nothing.
     - Serious as reported
     - No change. Sign-off and the constraints count port budgets from the
       mean clock arrival at the port registers (specification, section
       14.2), so the insertion delay is outside the 303 ps. G2 remains.
     - As G2
     - as G2
   * - G7
     - Release 1.4's worst flat path (+44.4 ps) is worse than the engine's
       own run (+50.1 ps) and the top's with the engines' views (+94.6
       ps). At 833 ps both levels could pass while flat timing fails by
       about 120 ps.
     - Serious
     - Flat timing across the hierarchy runs on the grade from its first
       routed top, and boundary paths are read there. Every boundary
       register sits in a level that repairs to a margin.
     - Flat timing at 833 ps in every mode at SS and FF
     - passed: flat setup +39.0 ps, hold +12.4 ps; failed at -19.7 ps on the east outputs before the top's 75 ps margin (record release 1.5, section 3.5)
   * - G8
     - The engine measures 53.8% by the project's own check, so about 14
       um2 remain before 54.0% while its worst path must gain about 117 ps.
     - Serious
     - Vt swaps (same footprint) before upsizing, utilization checked at
       the first placement. A miss is listed with its figure.
     - Layout targets on the grade's engine
     - passed: 54.8%, target 54% within 3 points
   * - G9
     - Five 1 ns gaps fill the 5 ns shift period, so any spread of the
       group means leaves one gap under 1 ns. Release 1.4 measured 0.9995
       ns at SS, which meets 1 ns at the check's 1 ps resolution.
     - Serious, inherited
     - No change to the plan. The grade's trees are balanced as before,
       and the record gives the gaps unrounded beside the verdict.
     - Clock targets (shift gaps) on the grade
     - passed at the 1 ps resolution: narrowest 0.9996 ns at SS, 0.9997 ns at FF
   * - G10
     - Scaled to 1.2 GHz the drops are 1.51% and 0.42%, and a further 22%
       from SLVT leakage and hold buffers would take the top to 1.85%.
     - Lesser
     - The split stays. The top's M8 and M9 straps carry no signals, and
       the top's IR estimate at its first placement is judged against
       1.8% at the grade's memory figures.
     - The top's IR estimate, sign-off's ir
     - passed: top 1.52% at sign-off; the estimate at placement puts 9 of 21,167 pins past 1.8%, all at the hub clock gate, as at 1.0 GHz
   * - G11
     - The plan kept the shift SRAM estimates at 0.2 and 0.1 mW, while the
       grade's figures are a tenth of the functional ones, 0.24 and 0.12
       mW, 17% less power in the shift workload.
     - Lesser
     - The grade takes 0.24 and 0.12 mW in shift, the larger figures.
     - Sign-off's ir in the shift workload
     - passed: top 0.41%, engine 0.08% in shift
   * - G12
     - One ``make signoff`` of both grades does not fit a working session.
     - Lesser
     - No change. Each grade has its own target, ``make signoff`` and
       ``make signoff-1200``, and both build from a clean checkout.
     - Release runs
     - open: ``make signoff-1200`` not yet run as one command
   * - G13
     - 9,400 cycles of 0.833 ns are 7,830.2 ns, so the goal of 7,831 ns
       equals the cycle limit at that period.
     - Lesser
     - No change. The goal is judged by sign-off from the bench's cycles.
     - Goal ``pass_time_ns``
     - passed: 7,807.7 ns (9,373 cycles)
   * - G14
     - G1's 513 ps leaves out the 5% late derate, so the add, the forward
       multiplexer and the wires must fit in about 489 ps of underated
       delay.
     - Lesser
     - As G1. The engine's repair works on the derated paths.
     - As G1
     - as G1
