=====================================
Castres-RTE specification
=====================================

1 Design
========

Castres-RTE re-estimates the detector targets of a nearline hard-disk read
channel when a sector fails LDPC decoding, and detects the sector again with
the new targets. It is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C). The segment engine ``castres_engine`` is a hardened partition placed
four times as ``u_engine0`` to ``u_engine3``. The top ``castres_rte`` holds the
engines, four sample buffers, the merge hub, the pass sequencer, the packet
decoder and the test logic. The ports, registers and packet formats are
specified in the interface document.

The reliability window ``WINDOW`` sets the engine's size. It was planned at
24 samples and set to 32 after the first synthesis of the engine, which
gave 13,417, 16,502 and 19,554 cells at 16, 24 and 32 against a planned
23,500 instances. No allowed value reaches the plan, and 32 comes nearest.

2 Function
==========

2.1 Accumulate
--------------

For each core index i of a lane, the engine adds the sample y(i) to the
entry {weak(i), pattern(i)} of its active table: the count grows by 1, the
sum by y(i) and the sum of squares by y(i)². The pattern is

  pattern(i) = d(i) + 2 d(i-1) + 4 d(i-2) + 8 d(i-3) + 16 d(i-4)

where d(j) is the decision of lane index j, and d(j) = 0 for j < 0.

The word minimum m(w) is the smallest LLR magnitude among the lane indices
5w to 5w+4 that the lane carries. The sample is weak when

  min { m(w) : w = floor(j/5), j = max(0, i-4) .. i }  <  WEAK_THRESHOLD

In load and redetect passes the magnitudes are those of the west LLRs, and
in a reestimate pass the stored word minimum stands for every index of its
word. The flag is therefore the same in all three kinds of pass.

2.2 Merge
---------

When every engine has written its last core sample, the top reads the
finished tables. For each pattern p it adds the four engines' entries
{0, p} (strong) and, when ``MERGE_MODE`` is 1, {1, p} (weak), giving the
count c, the sum s and the sum of squares q. Then

  mean4 = sign(s) floor(4 \|s\| / c), saturated to -128 .. 127

  square16 = floor(16 q / c), saturated to 65535

  variance16 = square16 - mean4², limited to 0 .. 65535

The pattern keeps its target t when c < ``MIN_COUNT`` or variance16 >
``VARIANCE_LIMIT``. ``MIN_COUNT`` is 4, a constant of the top and not a
configuration field: with one to three samples the mean's error is of the
order of the correction that the blend applies, so the target would follow
the noise of a few samples. Otherwise the new target is

  t' = t + ((mean4 - t) >>> BLEND_SHIFT)

where >>> is an arithmetic shift right (rounding toward minus infinity) of
the 9-bit difference. The new targets are broadcast to the shadow registers
of the four engines.

2.3 Detection
-------------

Each engine runs a 16-state soft-output Viterbi detector. The state after
step k is s = d(k) + 2 d(k-1) + 4 d(k-2) + 8 d(k-3). The branch from
state p = (s >> 1) + 8b to state s carries pattern 16b + s, so b is d(k-4).

Branch metric. For step k with sample y, a-priori LLR L (minus the
magnitude when the decision is 1, else the magnitude) and pattern P with
target t(P):

  e = clamp(4y - t(P), -127, 127)

  cost = max(L, 0) when P is odd (d(k) = 1), else max(-L, 0)

  BM(P) = floor(e² / 64) + 4 cost

On a tail step every branch metric is 0.

Add-compare-select. State metrics are 12-bit and compared modulo 4096.
With c0 and c1 the candidate metrics from b = 0 and b = 1,

  D = (c0 - c1) mod 4096, read as a 12-bit two's complement number

  decision b* = 1 when D > 0, else 0

  M'(s) = c_b*,  delta(s) = min(15, floor(\|D\| / 4))

All state metrics are 0 at the first word of a pass.

Register exchange. Each state holds ``WINDOW - 4`` entries E(s, j), each a
bit and a 4-bit reliability, for j = 0 .. ``WINDOW`` - 5. At step k, with
survivor p = (s >> 1) + 8 b* and competitor q = (s >> 1) + 8 (1 - b*):

  E'(s, 0) = (b*, delta(s))

  E'(s, j) = U(E(p, j-1), E(q, j-1), delta(s)) for j >= 1

  U((u, r), (v, ·), delta) = (u, min(r, delta)) when u differs from v,
  else (u, r)

The output of step k is U(E(p0, W-5), E(q0, W-5), delta(0)) taken from
state 0, with p0 and q0 its survivor and competitor. It is the bit of lane
index k - ``WINDOW``, with reliability r. Its LLR is r when the bit is 0
and -r when it is 1, and the extrinsic LLR is

  clamp(LLR - L(k - WINDOW), -15, 15)

where L(k - ``WINDOW``) is the a-priori LLR of that index. Steps are the lane
words of the pass, followed on lane 3 by ``WINDOW`` tail steps, whose bits
take part in the exchange like any other so that the last four core bits get
decisions and reliabilities. Only core indices send an LLR.

2.4 Reference model
-------------------

The transaction-level model ``castres_model`` computes these equations, the
pass outcomes of the interface document and the status word, and serves as
the testbench's scoreboard.

3 Pipeline and latency
======================

The path from a west lane word to its east LLR is registered at every
stage listed below. The stage counts are those of the interface (section
4.3). The state metric register and the decision and metric-difference
register load at the same edge, so the ACS takes one cycle from the
registered branch metrics to the registered decisions.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - West input register
     - 1
   * - Lane alignment (live or buffered sample with the live LLR)
     - 1
   * - Engine input register
     - 1
   * - Branch metric
     - 2
   * - ACS with state metric, decision and metric-difference registers
     - 1
   * - Window (4 state bits, then ``WINDOW - 4`` exchange positions)
     - ``WINDOW``
   * - Extrinsic LLR register
     - 1
   * - Engine output register
     - 1
   * - East output register
     - 1
   * - Total
     - ``WINDOW + 9``

The limit is ``WINDOW + 12`` cycles (44 at ``WINDOW`` 32), which leaves a
margin of 3 cycles. The ACS recursion and the accumulate forward are each a
one-cycle loop and cannot be retimed into more stages. Every engine port is
registered inside the engine, so every path across the partition boundary
starts or ends at a register. The accumulate path branches off after the
engine input register and is not on the west-to-east path.

4 Pass timeline
===============

A load pass starts with the ``PASS`` packet on west lane 0. The lane words
are accepted from the fourth cycle after the packet's last word, and the
lanes then run independently. Each engine accumulates its core samples,
runs the detector over all its lane words and sends one LLR for each core
index. On lane 3 the engine runs ``WINDOW`` tail steps after the last word.

The merge starts once every engine has written its last core sample into
its table and its word buffer has run empty (``table_done``). Flush words
pass through the word buffer like core words, so on a lane without gaps the
merge waits for the lane's last word. It reads
the 64 entries of each finished table at one address a cycle, adds the four
engines' entries, divides to means and variances in a pipelined divider,
blends and broadcasts the 32 targets to the shadow registers. The pass-end
mark and the status word follow once the broadcast is complete and every
lane has sent its last LLR.

The budget for a load pass without gaps is given below. Cycle 0 is the
cycle of the first west word. The figures come from the RTL simulation of
the workload run, those inside the merge to within a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Last cycle
   * - Lane words up to the last word of lanes 1 and 2 (index 9,263)
     - 9,264
     - 9,263
   * - Input, alignment and engine input registers, word buffer, ``table_done``
     - 12
     - 9,275
   * - Table readout (64 addresses), four-way add, division, variance, limit,
       blend and broadcast
     - 95
     - 9,370
   * - Pass end and the mark on east lane 0
     - 3
     - 9,373
   * - Limit, first west word to the mark
     - 9,400
     -

The pass therefore ends 27 cycles inside the limit. Lanes 1 to 3 send
their last LLR at cycle 9,231 + ``WINDOW`` + 9 (9,272 at ``WINDOW`` 32),
well before the merge ends, so the mark waits for the merge alone. Because
the merge waits for the flush words, the timeline grows by one cycle for
each step of ``WINDOW``. The interface gives the mark's exact cycle for
lanes that end at different times (section 4.4).
A redetect pass follows the same timeline. A reestimate pass steps
through the buffers at one lane index a cycle on every lane, and the
interface gives the cycle of its mark (section 4.4).

5 Memories
==========

5.1 Macros
----------

The design contains 12 SRAM macros of the ASAP7 platform, each behind a
wrapper, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 20 34

   * - Macro
     - Size (um)
     - Count
     - Wrapper
     - Use
   * - ``fakeram7_2048x39``, single port
     - 20.33 x 166.6
     - 4, top
     - ``castres_sample_ram``
     - Sample buffer of lane k
   * - ``fakeregfile_64x64``, 1R1W
     - 8.36 x 28.0
     - 8, two per engine
     - ``castres_table_ram``
     - Statistics tables, used alternately

5.2 Word formats
----------------

The word formats are given below. A sample buffer word holds five lane
indices, and a table entry holds the totals of one {weak, pattern}.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Memory
     - Bits
     - Field
   * - Sample buffer
     - 29:0
     - Samples 5w to 5w+4, sample 5w+j in bits 6j+5 to 6j
   * -
     - 34:30
     - Decisions, index 5w+j in bit 30+j
   * -
     - 38:35
     - Smallest LLR magnitude of the indices present
   * - Statistics table
     - 13:0
     - Count
   * -
     - 33:14
     - Signed sum of samples
   * -
     - 57:34
     - Sum of squares
   * -
     - 63:58
     - 0

5.3 Access
----------

A buffer word holds five lane indices, so a lane needs one word every five
cycles. A load pass writes one word every five cycles, a reestimate pass
reads one, and a redetect pass reads the word ahead of its first LLR and
writes it back with the new decisions and minimum, so it uses two cycles in
five. The statistics table is read at one edge and written at the next by
the accumulate. A read of the address that is written in the same cycle
returns the old word, and the accumulate forwards the new one (interface,
section 7.2).

5.4 Timing and test
-------------------

Both macros have a typical-only Liberty view. They are timed with a 10%
derate, which gives a clock-to-output of 240 ps (218 ps at the typical
corner), and with 50 ps of setup and of hold at every pin. Every figure that
rests on these views, SRAM timing and power included, is an estimate.

During scan shift (``test_mode`` and ``scan_enable`` high) every macro
enable is held inactive, in the engines' statistics tables as in the top's
sample buffers, to avoid writing the macros with shift data and to keep
their current out of the shift edges. A capture or reset edge in test mode
can write the macros, so a scan test leaves their contents undefined, and
the pass after it must be a load pass. Memory BIST runs a March C- on all
twelve macros at once through the test access port (interface, section 9).

6 Clocks
========

The clocks of ``castres_rte`` are listed below. The scan clocks rise at
their listed offset and are high for half the period. The engines see the
clocks ``clk`` and ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Clock
     - Period
     - Waveform
     - Modes
   * - ``clk``
     - 1.0 ns
     - Rises at 0 ns
     - func, mbist
   * - ``tck``
     - 40 ns
     - Asynchronous to every other clock
     - func, shift, capture, mbist
   * - ``scan_clk_top``
     - 5.0 ns
     - Rises at 0 ns
     - shift, capture
   * - ``scan_clk_engine0``
     - 5.0 ns
     - Rises at 1 ns in shift, 0 ns in capture
     - shift, capture
   * - ``scan_clk_engine1``
     - 5.0 ns
     - Rises at 2 ns in shift, 0 ns in capture
     - shift, capture
   * - ``scan_clk_engine2``
     - 5.0 ns
     - Rises at 3 ns in shift, 0 ns in capture
     - shift, capture
   * - ``scan_clk_engine3``
     - 5.0 ns
     - Rises at 4 ns in shift, 0 ns in capture
     - shift, capture

The clock uncertainties are given below. Hold is met at the FF corner as
well as at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup
     - Hold
   * - ``clk``
     - 30 ps
     - 8 ps
   * - Scan clocks
     - 150 ps
     - 8 ps
   * - ``tck``
     - 150 ps
     - 8 ps

The crossings between ``tck`` and ``clk`` carry only the MBIST request,
start and done flags, each through ``castres_sync``. The MBIST result bits
are held until done is seen, so they are stable when sampled in ``tck``.

7 Resets
========

``rst_n`` and ``trst_n`` are asynchronous and independent. Each partition
releases ``rst_n`` through its own two-stage ``castres_reset_sync``, and
every other register of the ``clk`` domain takes the synchronized reset
synchronously, because ASAP7 has no scan flop with an asynchronous reset.
The synchronizers are bypassed while ``test_mode`` is high. Only the
synchronizers and the TAP have asynchronous resets.

A reset of the ``clk`` domain alone (``rst_n`` low, ``trst_n`` high) resets
the lanes, the sequencer, the configuration registers, the targets to their
nominal values, the table valid bits, the MBIST controllers and the MBIST
grant. A pass in progress is abandoned, and its partial table sums are never
used because the valid bits are clear. The TAP keeps its instruction and
its MBIST control register, so an MBIST request that it still holds is
granted again after the reset ends. Status reads through the TAP continue
and show the grant low while the reset lasts.

A reset of the ``tck`` domain alone (``trst_n`` low, ``rst_n`` high) resets
only the TAP. Its instruction becomes ``IDCODE`` and its MBIST control
register clears, so the request falls, the grant falls in ``clk`` and the
MBIST controllers return to idle. A run in progress is abandoned and the
macros return to their functional drivers. Functional traffic on ``clk``
continues unchanged.

No port accepts a transfer while the logic behind it is in reset. The west
lanes ignore every word presented before the fifth rising edge of ``clk``
after ``rst_n`` rises, which is the first edge at which a word (a packet's
escape word) is accepted. The top starts no pass until every engine reports
``lane_ready``. The interface gives the cycles in which the east lanes are
not valid around a reset (section 8.1). The TAP ignores ``tms`` and
``tdi`` while ``trst_n`` is low and leaves Test-Logic-Reset at the first
rising edge of ``tck`` with ``tms`` low after ``trst_n`` rises.

8 Modes
=======

The four timing modes are set by case analysis as given below. The MBIST
grant is the ``clk`` register that drives the macro port multiplexers, the
engines' ``mbist_enable`` and the BIST clock gates.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 14 44

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - MBIST grant
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk``, ``tck``
   * - shift
     - 1
     - 1
     - 0
     - Five scan clocks, staggered, ``tck``
   * - capture
     - 1
     - 0
     - 0
     - Five scan clocks in phase, ``tck``
   * - mbist
     - 0
     - 0
     - 1
     - ``clk``, ``tck``

``tck`` is defined in every mode, so the TAP registers and ``tdo`` are
timed in shift and capture too. The scan outputs are forced to 0 while
``test_mode`` is low, so they are constant in func and mbist.

9 Test
======

9.1 Shift groups
----------------

The block has full scan. The four engines and the top are five shift
groups, each clocked by its own scan clock on its own edge in shift. Each
group's clock root is a ``castres_clock_mux`` that selects the scan clock
while ``test_mode`` is high. In the top the multiplexer is at the root of
the top tree, and in an engine it is behind the ``clk`` and ``scan_clk``
pins.

The package team sized the on-die decoupling and the bump current from the
charge drawn per clock edge (On-Chip PDN Noise Characterization and
Modeling, section 2, charge per clock cycle). Its budget assumes that no
more than a quarter of the flops switch on any shift edge. The groups are
listed below with their planned share of the flops, which keeps every shift
edge under that quarter.

.. list-table::
   :header-rows: 1

   * - Group
     - Scan clock
     - Chains
     - Share of flops (estimate)
     - Shift edge
   * - Top
     - ``scan_clk_top``
     - 24 to 27
     - 13%
     - 0 ns
   * - Engine 0
     - ``scan_clk_engine0``
     - 0 to 5
     - 22%
     - 1 ns
   * - Engine 1
     - ``scan_clk_engine1``
     - 6 to 11
     - 22%
     - 2 ns
   * - Engine 2
     - ``scan_clk_engine2``
     - 12 to 17
     - 22%
     - 3 ns
   * - Engine 3
     - ``scan_clk_engine3``
     - 18 to 23
     - 22%
     - 4 ns

The shares are rounded and are checked after the first synthesis. In
capture the five groups are clocked in phase, so the quarter budget applies
to shift edges only.

9.2 Scan chains
---------------

``castres_pkg`` fixes six chains in each engine and four in the top
(``SCAN_CHAINS`` 28). The chains are planned at 900 flops at most against
a limit of 1,000, so an engine can hold up to 5,400 scan flops and the top
up to 3,600. A chain never crosses a partition. Chains 6k to 6k+5 belong to
engine k and chains 24 to 27 to the top. The TAP registers are not scanned,
because they hold the test configuration during shift. Clock gates take
their test enable from ``scan_enable``.

9.3 Memory BIST
---------------

Memory BIST is controlled through the TAP (interface, section 9). The
request is synchronized into ``clk`` and granted only between passes, and
a ``PASS`` write is refused while it is granted. The top's controller tests
the four sample buffers and collects the start and the results of the
engines' controllers, which test their own tables. The BIST controllers are
clock-gated outside mbist.

10 Floorplan
============

10.1 Outline and placement
--------------------------

The outline is a wide rectangle of about 1.6:1, estimated at 300 um by
188 um to start. The four sample buffers stand upright in a bank on the
west side, as two back-to-back pairs whose pin edges face the
buffer-control channels, in lane order. West of the bank a channel holds
the lane input registers and the packet decoder next to the west pins.

The engines, about 80 um square each, form a 2 by 2 array east of the bank.
Engines 0 and 1 are the north and south of the west column, engines 2 and 3
of the east column. The north row is placed R0 and the south row MX, so
every engine's table, target, clock and test pins face the central
horizontal channel, its lane pins face west and its LLR pins face east.
Channels are at most 12 um wide.

The merge hub is centred on the crossing of the two central channels, where
the 256 table bits converge and from where the targets fan out. Its 512
readout and target registers take about 190 um2, more than the 144 um2 of
the crossing, so its region extends about 50 um along the channel arms. The
east output registers stand in a strip along the east edge, and the TAP,
the buffer BIST and the test control along the south edge under the test
pins.

10.2 Pins
---------

The top's pins are placed by interface and edge as listed below. West and
east lanes are in lane order with lane 0 northmost.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Interface
     - Ports
     - Pins
     - Edge
   * - Clock and reset
     - ``clk``, ``rst_n``
     - 2
     - North, above the vertical channel
   * - West lanes
     - ``west_valid``, ``west_sample``, ``west_llr``
     - 48
     - West
   * - East lanes
     - ``east_valid``, ``east_llr``
     - 24
     - East
   * - Scan
     - ``test_mode``, ``scan_enable``, five scan clocks, ``scan_in``,
       ``scan_out``
     - 63
     - South
   * - JTAG
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - South

10.3 Layers
-----------

Engines route on M1 to M6 and the top on M1 to M7, so the top crosses the
engines only on M7. M8 and M9 carry power. M7 runs vertically, so every
east-west signal of the top (lanes 2 and 3, the LLRs of engines 0 and 1,
the tables, the targets and the MBIST controls) uses the central horizontal
channel. These are about 420 signals against about 700 horizontal tracks on
M2, M4 and M6 (estimate).

11 Clock distribution
=====================

Five gaps of 1.0 ns fill the 5.0 ns shift period exactly, so the gaps hold
only if the five groups' mean register arrivals are equal. Every group is
therefore built to one insertion-delay target, the same in func and in
shift. An engine builds its own tree behind its clock multiplexer. The top
builds its own tree and the paths from the scan clock pins to the engine
clock pins to that target, which equals an engine's pin-to-register
insertion delay plus its approach route.

The gaps between adjacent groups are measured mean to mean at SS and at FF
on the routed design and must be at least 1 ns. A shortfall is recorded
with its figure. Skew is at most 100 ps in every clock domain on flat
timing.

Clock gates (``castres_clock_gate``) switch off the branch metric, ACS and
register exchange when a lane is idle, the accumulate pipeline outside core
samples, the shadow targets outside a broadcast, the merge hub during a
pass, and the BIST controllers outside mbist.

12 Power grid and IR budget
===========================

12.1 Grid
---------

Power is on M8 and M9, with bumps at 50 um pitch over the block and VDD and
VSS alternating, so each rail's bump serves 5,000 um2. The engine grid has
M1 rails and M5 and M6 straps, with its supply pins on M6. The top has M7,
M8 and M9 straps, and its grid reaches the engines' M6 pins through M7. The
top is fed over the footprint of each bump pad on the M9 straps.

Each rail's straps lie 2.16 um apart on the engine's M5 and 2.7 um apart on
its M6, so that no rail segment runs more than about 1 um to a via. Each
table draws about a quarter of the engine's power, so M5 straps cross its
M4 supply bars every 1.08 um. The top's M7 straps lie 5.4 um apart for each
rail over the engines.

12.2 Budget
-----------

The static IR limit is 3% per rail at 1.25 times the power of each
workload. Static drop is linear in current, so the limit is 2.4% at the
simulated power. The drops of the two levels add, and the budget is shared
as given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Drop at simulated power
   * - Top
     - Bumps to the engine supply pins and the top's own cells
     - 2.0%
   * - Engine
     - Supply pins to the engine's cells
     - 0.4%
   * - Total
     -
     - 2.4%

An estimate scaled from the platform's grid figures puts the top's drop at
about 1.8% at an expected 1.1 W/mm2 with pad-sized feeds, so the top's share
has little margin and its M8 and M9 straps are sized for it. Static IR is
first estimated at the first placement and then signed off at both levels
in both workloads.

12.3 Workloads
--------------

The two workloads are a redetect pass on a random high-noise sector with
all engines accumulating, and a shift of alternating data through every
chain. The SRAM power used for IR is given below. It is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Functional, each
     - Shift, each
   * - ``fakeram7_2048x39``
     - 4
     - 2 mW
     - 0.2 mW
   * - ``fakeregfile_64x64``
     - 8
     - 1 mW
     - 0.1 mW
   * - Total
     - 12
     - 16 mW
     - 1.6 mW

13 Derivation of the main sizes and margins
===========================================

13.1 Sample buffer depth
------------------------

A buffer holds 2,048 words of five samples, or 10,240 samples. The longest
lanes (1 and 2) carry 16 + 9,216 + ``WINDOW`` samples, which is 9,256
(1,852 words) at ``WINDOW`` 24 and 9,264 (1,853 words) at 32. The buffer
keeps at least 195 words spare over the whole accepted range of
``WINDOW``.

13.2 Table entry widths
-----------------------

An engine accumulates at most 9,216 samples of 6 bits into one entry in a
pass. The widths follow from that bound as given below.

.. list-table::
   :header-rows: 1

   * - Field
     - Largest value
     - Width
     - Range of the width
   * - Count
     - 9,216
     - 14 bits
     - 16,383
   * - Sum
     - 9,216 x (-32) = -294,912
     - 20 bits signed
     - -524,288 to 524,287
   * - Sum of squares
     - 9,216 x 1,024 = 9,437,184
     - 24 bits
     - 16,777,215

No field can overflow, even with every sample of a segment under one
pattern, and 58 of the 64 bits are used.

13.3 Merge widths
-----------------

The merge adds the four engines' entries, up to 36,864 samples a pattern,
which needs a 16-bit count, a 22-bit signed sum and a 26-bit sum of
squares. Because every sample lies in -32 to +31, mean4 lies in -128 to
+124 and square16 is at most 16,384, so the divider yields quotients of at
most 15 bits. Because mean4² cannot exceed 16 q / c, variance16 is never
negative and is at most 16,384. The saturations of section 2.2 therefore
never act on valid entries. The blended target lies between the old target
and mean4, so it fits 8 bits without saturation.

13.4 State metric width
-----------------------

The largest branch metric is floor(127² / 64) + 4 x 15 = 252 + 60 = 312.
Any state is reached from any other in four steps, so the spread of the
state metrics is at most 4 x 312 = 1,248, and that of the candidate metrics
at most 1,560. A modulo comparison is exact while the spread is below half
the modulus, so 12 bits (modulus 4,096, half 2,048) are enough and 11 bits
(half 1,024) are not. The reliability ``delta = min(15, floor(|D| / 4))``
fits 4 bits.

13.5 Accumulate cycle
---------------------

The accumulate reads the table at one edge and writes the updated entry at
the next. Of the 1,000 ps cycle, the derated clock-to-output takes 240 ps,
the write setup 50 ps and the setup uncertainty 30 ps, which leaves about
680 ps for the add and the forward multiplexer. The square of the sample
must therefore be formed ahead of the loop.

13.6 Latency margin
-------------------

The west-to-east path takes ``WINDOW + 9`` cycles against a limit of
``WINDOW + 12``, a margin of 3 cycles at every ``WINDOW`` from 16 to 32.
No stage can be added to the path without a change to that limit.

13.7 Pass budget
----------------

The last core sample is presented at cycle 9,231, but each engine's
``table_done`` also waits for the flush words to leave its word buffer, so
the last tables are done at about cycle 9,275, 12 cycles after the last
words of lanes 1 and 2. With 98 cycles from there through the merge, the
mark is sent at cycle 9,373, 27 cycles inside the limit of 9,400 at
``WINDOW`` 32 (section 4).

13.8 Size and die area
----------------------

The plan put the block at about 109,000 instances, 23,500 in each engine
and 15,000 in the top's own logic. An engine of about 80 um by 80 um at
54% utilization holds about 3,460 um2 of cells and macros. Its two tables
take 468 um2, which leaves about 2,990 um2 for 23,500 standard-cell
instances, or about 0.13 um2 an instance (estimate). Four engines, the
12 um channels, the buffer bank of 4 x 20.33 um by 166.6 um, the top's own
15,000 instances and the edge strips fit the starting outline of 300 um by
188 um (estimate).

The engine's size is set by ``WINDOW`` (section 1), and the largest
allowed value, 32, gives the most cells. Even at 32 the block stays under
the plan, so no allowed ``WINDOW`` from 16 to 32 reaches the planned
109,000 instances. No logic is added to reach them. The planned size is
replaced by the sizes of release 1.6 (build I) at ``WINDOW`` 32, given
below. Cells are counted without taps, tie cells, fill and decap,
and the block's totals hold the 12 macros. The buffers and inverters that
layout adds for repair, hold and the clock trees account for nearly all
of the growth from synthesis to placement.

.. list-table::
   :header-rows: 1

   * - Part
     - Plan
     - Synthesized
     - Placed
   * - Engine, each
     - 23,500
     - 19,514
     - 20,867
   * - Top's own logic
     - 15,000
     - 10,940
     - 19,391
   * - Block, four engines, the top and the 12 macros
     - 109,000
     - 89,008 (81.7%)
     - 102,871 (94.4%)

The top's own logic grows most from synthesis to placement, with 1,559
hold buffers and the repair buffers of its long channel wires. By the
engine's sign-off runs, its placed standard cells cover 3,146 um2, about
0.15 um2 an instance instead of the estimated 0.13 um2, so the routed engine came out
at 84.24 um square at 53.6% utilization of its core by cells and tables.
From it and channels of at most 12 um the outline was fixed at RTL freeze
at 310 um by 198 um (61,380 um2, 1.57:1).

14 The 1.2 GHz grade
====================

The 1.2 GHz grade is a second implementation of the released design for a
faster drive, a drop-in for the 1.0 GHz block. Its levels are
``castres_engine_1200`` and ``castres_rte_1200``. They keep the modules
``castres_engine`` and ``castres_rte``, the instance names, ports,
outline of 310 um by 198 um, the engine's outline of 84.24 um square, pin
positions, macro placement and channels of the 1.0 GHz block, so that chip
integration changes nothing but the views. Both levels are synthesized,
placed and routed afresh from ``rtl/``, and no RTL differs from the
1.0 GHz block's. The figures of this section come from the grade's builds
on the RTL before the repairs of interface sections 5.2 and 9 and of
section 5.4, and the grade has not been built on the present RTL. The
grade's flow keeps the engine's core
at 82.08 um and places every pin of both levels where the released
layouts have it, since the pin placer would otherwise follow the grade's
own netlists.

14.1 Clocks
-----------

``clk`` has a period of 0.833 ns in func and mbist, with 30 ps of setup
and 8 ps of hold uncertainty, and hold is also checked at FF. The scan
clocks keep their 5 ns period and 1 ns stagger, and ``tck`` its 40 ns.
The period is the one value in which the grade's constraints differ from
the 1.0 GHz block's.

14.2 Budgets
------------

The budgets at 0.833 ns are derived below. The west input delay and the
east output delay stay in picoseconds, because they are the front end's
logic and the channel to the decoder, which do not scale with this block's
clock. Port budgets count from the mean clock arrival at the port
registers, so the insertion delay lies outside them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Budget
     - Derivation
   * - West input to its register
     - 403 ps
     - 833 - 400 input delay - 30 uncertainty
   * - East register to output
     - 303 ps
     - 833 - 500 output delay - 30 uncertainty
   * - Engine side of a boundary path
     - 333.2 ps
     - 40% of 833 ps (section 10)
   * - Top side of a boundary path
     - 499.8 ps
     - 60% of 833 ps
   * - Accumulate add and forward
     - 513 ps, about 489 ps underated
     - 833 - 30 - 240 clock-to-output - 50 write setup, then 5% late
       derate
   * - Pass
     - 9,400 cycles, 7,830.2 ns
     - The cycle limit at 0.833 ns. The goal ``pass_time_ns`` is at most
       7,831 ns.

Latency stays at most ``WINDOW`` + 12 cycles, and neither one-cycle loop
nor the west-to-east path gains a stage.

Across the hierarchy the east output budget counts from the register
nearest the mean arrival of every register, which can lie inside an
engine. Its clock path shares only the ``clk`` port with the east
registers, so the 5% derates on about 450 ps of insertion on each side
are not credited back, about 40 ps, as they are against a top register.
The grade's top therefore repairs to a setup margin of 75 ps, against 30
ps at 1.0 GHz, and keeps that share on its own port paths.

14.3 Threshold voltage
----------------------

Synthesis maps to RVT and LVT alone, as at 1.0 GHz. After placement the
layout's timing repairs may swap a cell on a failing path for its SLVT
twin, which has the same footprint, so a swap moves no cell and keeps the
engine's utilization at 54%. The paths that set the period are the ACS
recursion, the accumulate forward with the table's clock-to-output, the
merge hub's adders and the divider. The buffers of the hand-built
clock paths may be SLVT as well, which gives the balance of the five shift
groups a third step between SS and FF. SLVT may take at most 32% of the
instances at each level and in the block. Hold at FF gets worse with
SLVT, and hold buffers stay under 8% of each level's cell area.

14.4 IR drop and memory power
-----------------------------

Power grows with the clock, so the grade shares the 2.4% static budget at
simulated power as 1.8% at the top and 0.6% at the engine. Release 1.4
measured 1.26% and 0.35% in the functional workload, about 1.51% and
0.42% at 1.2 GHz before any SLVT leakage. The top's M8 and M9 straps carry
no signals and are the cheaper place to hold its share. They stay as at
1.0 GHz, and the top's IR estimate at its first placement is judged
against 1.8% at the grade's memory figures.

The SRAM power estimates scale with the clock. They are given below, and
are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Functional, each
     - Shift, each
   * - ``fakeram7_2048x39``
     - 4
     - 2.4 mW
     - 0.24 mW
   * - ``fakeregfile_64x64``
     - 8
     - 1.2 mW
     - 0.12 mW
   * - Total
     - 12
     - 19.2 mW
     - 1.92 mW
