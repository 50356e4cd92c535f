=====================================
Run record: closure of the first pass's misses
=====================================

The first full pass left the top's mutant score under its bar, the shift
gaps under 1 ns, every path from ``rst_n`` to a data pin false at the top,
and the top's setup slack at SS hanging on one placement (+38.4 ps in one
build, +11.3 ps in the next). Each was taken to its cause. Three trial
builds of both levels were made outside the sign-off run: build A (reset
synchronizer cell, setup margins, engine insertion without its driver in
every scene), build B (the committed insertion session) and build C (B with
the top's hold margin of section 3). Build C has the design inputs of the
sign-off run's commit. The figures of the sign-off run itself are in its
own record.

1 Reset exceptions
==================

Synthesis folded the synchronizers' test bypass (``test_mode ? rst_n :
synchronized reset``) into the reset logic of every register, where case
analysis on ``test_mode`` cannot stop it. The top's func and mbist
constraints therefore made every path from ``rst_n`` to a data pin false,
which would also have hidden a real use of ``rst_n`` in logic. The bypass
is now one kit cell (``u_bypass``, AO22 with its select inverter) inside
the synchronizer's wrapper, so the same case analysis stops ``rst_n`` at
the cell. The func and mbist constraints bound ``rst_n`` to the
synchronizers' clear pins alone (the top's, and each engine's ``rst_n`` pin
where the engines are read by their views), by one period and without a
hold check, because the assertion is asynchronous and the release is
synchronized. The sign-off configurations lose the crossing entry that
covered the folded bypass, which the crossing check found to match nothing
once the cell stood.

The timing model of a block leaves out exceptions given with ``-through``
or ``-to`` (the layout tool warns of it), so the engine's view never
carried its ``rst_n`` exception; the line was removed from the view's
constraints, and the view's ``rst_n`` arcs are bounded by the top's func
constraints.

``scripts/reset_endpoints.tcl`` counted the endpoints that ``rst_n``
reaches in flat timing on the netlists of the first pass (before) and of
build A (after), each with the committed constraints and with a copy
whose ``rst_n`` exceptions are removed and whose ``rst_n`` is timed from
``clk``. Each count is one session of the layout tool with ``MODE``,
``SDC`` (the mode's file or the copy, made with ``grep -v -- "-from
[get_ports rst_n]"`` and a closing ``set_input_delay 0 -clock clk
[get_ports rst_n]``), ``TOP_NETLIST`` and ``BLOCK_NETLIST`` (the exports of
``make signoff-export``) and ``MACROS`` set:

.. list-table::
   :header-rows: 1

   * - Mode
     - Before, timed
     - Before, reachable
     - After, timed
     - After, reachable
   * - func
     - 164 (142 clock-gate enables, 22 gate pins)
     - 4,169 (4,017 D, 142 ENA, 10 RESETN)
     - 10 (RESETN)
     - 10 (RESETN)
   * - mbist
     - 148 (141 clock-gate enables, 7 gate pins)
     - 4,182 (4,031 D, 141 ENA, 10 RESETN)
     - 10 (RESETN)
     - 10 (RESETN)

Before, 4,027 register data and clear pins behind ``rst_n`` were false
(the sign-off command's exception check had counted 7,612 excepted
endpoints over its own set of paths). After, nothing from ``rst_n`` is
false in func or mbist: it reaches the ten clear pins of the five
synchronizers and nothing else. Flat timing of build A passed setup in all
four modes at SS and FF (worst +33.9 ps, func SS, inside an engine) and hold
(+9.4 ps, func FF).

2 Shift gaps
============

The top balances its five shift groups to one mean register arrival, and
takes each engine's part behind its clock pin from the engine's own run.
That run drove the clock pins through the BUFx2 of the engine's
constraints, which counted 16.0 ps (SS) and 7.4 ps (FF) of driver into the
insertion, and flat timing then put the engines 11.5 ps (SS) early. The
engine's insertion is now taken in a session of its own
(``flow/castres_engine/insertion.tcl``) in which the clock pins have the
transition that the top's tree gives them (18 ps; 13 to 26 ps at SS and 7
to 13 ps at FF measured on the routed top) and no driver, since the top
counts its last clock buffer itself. The sign-off command's constraint
check requires a driving cell on every input, so the engine's sign-off
constraints keep the BUFx2 and only the insertion session drops it.

.. list-table::
   :header-rows: 1

   * - Build
     - Engine insertion, SS / FF (ps)
     - Narrowest gap, SS (ns)
     - Narrowest gap, FF (ns)
     - Engines against the top, SS (ps)
   * - first pass, three builds
     - 262.9 / 139.6
     - 0.944, 0.9881, 0.9883
     - 0.9944
     - -11.7
   * - build A
     - 240.8 / 133.2
     - 0.9970
     - 0.9967
     - -0.1 (mean), spread 3.7
   * - build B
     - 242.7 / 134.5
     - 0.9967
     - 0.9980
     - -0.8 (mean), spread 3.5
   * - build C
     - 242.7 / 134.5
     - 0.9989
     - 0.9975
     - +0.3 (mean), spread 1.7

The engines now arrive with the top on average, within 1 ps. What is left
is the spread between the four engines, 3 to 4 ps at SS, which the flow's
balance does not see: it adds one insertion figure to each engine pin,
while each pin gets its own transition from the top's tree. Five gaps fill
the 5 ns period exactly, so their sum is 5 ns, and every gap reaches 1 ns
only when all five groups arrive at exactly the same time. With any spread
at all, one gap is under 1 ns. The target stays in the pending list with the
best figure.

3 Setup margin
==============

The worst path at SS in func, in both builds of the first pass, ran inside
the merge hub from ``mean_q`` to ``blended_q``: a ripple of eleven full
adders (FAx1) with its repair buffers, 920 ps of logic behind a clock gate.
Its wires are short (0.5 to 1.9 fF a net), so the hub's spread along the
channel arms does not set it. The cause was the repair: the top repaired
setup to zero slack at placement, clock and routing, so whatever routing
and extraction took or gave decided the end result (+38.4 ps in one build,
+11.3 ps in the next). The top now repairs to a margin of 30 ps and the
engine to 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure (func, SS)
     - First pass
     - Build A
     - Build B
   * - Top, global route (ps)
     - +11.9
     - +67.3
     - —
   * - Top, final (ps)
     - +11.3
     - +100.6
     - +99.0
   * - Engine, final (ps)
     - +36.4
     - +33.9
     - +44.4
   * - Flat timing (ps)
     - +11.3
     - +33.9
     - +44.4

Flat timing of build B failed hold by 6.8 ps at FF in func and mbist, at a
west input (``west_sample[1]`` to ``u_west_input.lane_sample[1]``) that the
flow had met by 9.4 ps. The port budgets count from the register nearest
the mean clock arrival. The flow, which reads the engines by their views,
takes it from the top's registers (early arrival 243.0 ps at FF), and flat
timing takes it from the engines' (226.8 ps). The top's hold repair now aims
at 25 ps in place of 10, for that difference. In build C the top's flow
ended at +16.9 ps of hold at FF and flat timing at +3.9 ps (``west_llr[11]``
to its lane register), with setup at +83.4 ps in the top's flow and +44.4 ps
in flat timing (inside an engine).

4 Mutants
=========

The top's ``all`` draw had left six survivors at 24 of 30 (bar 26). The
testbench gained three kinds of test, written from the interface, which
now states each outcome:

- ``rst_n`` asserted in the middle of an MBIST march (run ``mbist_reset``,
  interface section 8.2): the status over the TAP reads 0 while ``rst_n``
  is low, the held request and start run a new march after the reset, a
  packet in the first cycle that accepts a word is refused and counted,
  and an inverted march then fails all twelve macros.
- Every output in every cycle that the interface defines: ``scan_out`` at 0
  while ``test_mode`` is low, ``tdo`` at 0 outside the shift states, and
  the east lanes from the first edge of a reset and between passes.
- Lane 3 started in a quiet span with targets that keep every state's
  start metric on a different predecessor, so that the start metrics reach
  the first core LLRs (interface section 2.3 sets them to 0 at a pass's
  first word), after a reset in the middle of a pass (run ``reset_clk``).

The reset synchronizer's new cells brought two survivors into the engine's
draw (``rst_n`` inverted at the bypass, and the clock multiplexer's select
stuck at its inverter), and its score fell to 25 of 30. Run ``mode_switch``
(interface section 8.4) takes a pass through test mode from mid-traffic:
capture pulses with ``rst_n`` high keep the state, ``clk`` moves nothing in
test mode and the scan clocks nothing outside it, ``rst_n`` low resets the
east lanes through the bypass, and a packet follows in the first cycle after
the functional reset. The MBIST reset, ``tdo``, ``scan_out`` and lane 3
checks were each seen to fail on a broken copy of the RTL or the bench
(scratch builds, not committed); the earlier start of the east-lane check
was not. The ``mode_switch`` checks failed on the engine's two new
survivors.

.. list-table::
   :header-rows: 1

   * - Mutant check (``--only mutants``)
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - Wall time
     - Largest process
   * - top, first pass
     - 24
     - 16
     - —
     - —
   * - top, RTL of the first pass, with the MBIST and output tests
     - 26
     - 17
     - 24 min
     - 23.1 GB
   * - engine, reset cell, before ``mode_switch``
     - 25
     - —
     - —
     - —
   * - engine, reset cell, with ``mode_switch``
     - 27
     - 18
     - 11 min
     - 5.8 GB

Survivors that no test at the ports reaches, at the top: the BIST clock
gate's reset term (every reset during a run still clocks the buffer BIST
once, because the grant or the busy flag is high at that edge; other extra
edges only touch flags that the next start clears), the scan-output gate
of an engine chain (the engines' RTL ties ``scan_out`` low, and only the
stitched netlist carries chain data), the ``word_first`` term of the
accumulate's core end (every pass ends each lane with 32 flush words, and
``rst_n`` clears the register), and engine 0's synchronizer releasing one
edge early (engine 0 then sees only the top's reset-state outputs, and the
top combines its ``lane_ready`` with the other three engines'). At the
engine, three survivors are left: the BIST write enable stuck on (the
March C- overwrites and rereads every word, and a load pass clears the
valid bits before any read), a reliability update that needs near-tie
sectors, and a weak flag moved between passes that seldom changes a
rounded target.

The top's equivalence proofs, which could set survivors aside, did not
finish in any run. The check starts two Yosys processes of about 21 GB
each side by side; on this 47 GB machine, alone or not, they fill the
memory and are killed (``yosys exited with -9``), so the survivors are
counted as survivors.
