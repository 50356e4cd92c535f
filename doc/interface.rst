=====================================
Castres-RTE interface
=====================================

1 Overview
==========

Castres-RTE is driven by one clock, ``clk`` at 1.0 GHz, and an IEEE 1149.1
test access port on ``tck``. Samples and LLRs enter on four west lanes, LLRs
leave on four east lanes, and configuration packets travel in-band on west
lane 0. All data ports are sampled and driven on the rising edge of ``clk``.
Constants named in this document (``WINDOW``, lane lengths, register codes)
are those of the package ``castres_pkg``.

2 Top-level ports
=================

The ports of ``castres_rte`` are listed below. ``N`` is ``SCAN_CHAINS``
(28: six chains in each engine and four in the top).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Functional clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``west_valid``
     - in
     - 4
     - Lane k carries a word in this cycle
   * - ``west_sample``
     - in
     - 24
     - Lane k sample in bits 6k+5 to 6k, two's complement
   * - ``west_llr``
     - in
     - 20
     - Lane k LLR in bits 5k+4 to 5k, two's complement
   * - ``east_valid``
     - out
     - 4
     - Lane k carries an LLR, a pass-end mark or a status word
   * - ``east_llr``
     - out
     - 20
     - Lane k extrinsic LLR in bits 5k+4 to 5k; zero when not valid
   * - ``test_mode``
     - in
     - 1
     - Selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_enable``
     - in
     - 1
     - Shift enable of every scan flop
   * - ``scan_clk_top``
     - in
     - 1
     - Shift and capture clock of the top's own flops
   * - ``scan_clk_engine0`` to ``3``
     - in
     - 1 each
     - Shift and capture clock of engine k
   * - ``scan_in``
     - in
     - N
     - Chain inputs; chains 6k to 6k+5 belong to engine k, 24 to 27 to the top
   * - ``scan_out``
     - out
     - N
     - Chain outputs, forced to 0 while ``test_mode`` is low
   * - ``tck``
     - in
     - 1
     - Test clock, 25 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - Test mode select and test data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - Test data out, driven on the falling edge of ``tck``; 0 outside
       Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - Test reset, active low, asynchronous

3 Lane words and LLR format
===========================

An LLR is a 5-bit two's complement number, positive when the bit is more
likely 0. The hard decision of an LLR is its sign bit, so an LLR of 0 decides
0. The decoder saturates its LLRs to +15 and -15, and the block saturates
every LLR that it sends to the same range. The code -16 (``5'b10000``) is
reserved: on west lane 0 it starts a configuration packet, and on east lane 0
it marks the end of a pass.

A sample is a 6-bit two's complement number (-32 to +31). A target is an
8-bit two's complement number with two fraction bits (Q6.2), so that a
target of 4t stands for a sample value of t.

4 Passes
========

4.1 Segments
------------

A codeword of 36,864 bits is split into four segments of 9,216 core bits.
West lane k carries segment k. Lanes 1 to 3 start with 16 warm-up samples,
the last 16 of the previous segment. Lanes 0 to 2 end with ``WINDOW`` flush
samples, the first of the next segment. The lane index i counts the words of
one lane in one pass from 0.

The lane lengths are given in the following table.

.. list-table::
   :header-rows: 1

   * - Lane
     - Words (``WINDOW`` 32)
     - Core indices
   * - 0
     - 9,216 + ``WINDOW`` (9,248)
     - 0 to 9,215
   * - 1, 2
     - 16 + 9,216 + ``WINDOW`` (9,264)
     - 16 to 9,231
   * - 3
     - 16 + 9,216 (9,232)
     - 16 to 9,231

4.2 Kinds of pass
-----------------

A pass is started by a write to the ``PASS`` register (section 6). The three
kinds of pass are listed below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - West lanes carry
     - Samples from
     - Decisions from
     - Sample buffers
     - East lanes
   * - load
     - 1
     - samples and LLRs
     - west lanes
     - west LLR signs
     - samples, decisions and word minima written
     - extrinsic LLRs
   * - redetect
     - 2
     - LLRs (sample field ignored)
     - sample buffers
     - west LLR signs
     - decisions and word minima rewritten
     - extrinsic LLRs
   * - reestimate
     - 3
     - nothing
     - sample buffers
     - stored decisions
     - read only
     - pass-end mark only

In a load or redetect pass the lanes are independent: each lane's words may
come with gaps (``west_valid`` low), and the lane's LLRs leave with the same
gaps. The lane words of a pass are accepted from the fourth cycle after the
last word of the packet that started it. A word in the three cycles between
is not a sample, and an escape word there starts a packet that is dropped
and counted (section 5.2). Words on a lane after its last word of the pass
are ignored. In a reestimate pass the block reads the buffers at one word a
cycle on every lane and ignores the west lanes apart from packets.

4.3 LLR output and latency
--------------------------

In a load or redetect pass each east lane sends exactly 9,216 extrinsic LLRs,
one for each core bit of its segment, in bit order. The LLR of the bit with
lane index i leaves ``WINDOW + 9`` cycles after the cycle in which word i was
presented on the west lane, when the lane's words come without gaps. With
gaps, the LLR of index i leaves 9 cycles after word i + ``WINDOW`` is
presented. Lane 3's tail steps follow its last word, one a cycle. The
specification's limit is ``WINDOW + 12`` cycles. The words of a packet sent
on lane 0 during a pass are not samples, so they delay lane 0 like a gap.

4.4 Pass end
------------

A pass ends when the new targets are in the shadow registers of all four
engines and the last LLR of every lane has been sent. Its end is marked on east
lane 0 by the reserved code ``5'b10000`` followed in the next cycle by a
status word. After a reestimate pass the mark comes 9,377 cycles after the
last word of its ``PASS`` packet. From the first west word of a load pass to
the mark takes at most 9,400 cycles when the lanes come without gaps. The
targets come into force in every engine at the first sample of the next
pass.

In a load or redetect pass in which lanes 0 to 2 come without gaps from
their last core word to their last word and lane 3's last three words come
in consecutive cycles, the time of the mark is fixed. Each lane ends a
number of cycles after the cycle in which its last word was presented, as
given in the following table, and the mark is sent in the cycle in which the
last of the four lanes ends. When the four lanes start together without
gaps, lanes 1 and 2 end last and the mark comes 9,373 cycles after the
first west word. A gap after a lane's last core word, or before one of lane
3's last two words, can bring the mark earlier.

.. list-table::
   :header-rows: 1

   * - Lane
     - Last word to lane end, cycles (``WINDOW`` 32)
   * - 0
     - 111
   * - 1, 2
     - 110
   * - 3
     - 112

The status word is given below.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 1:0
     - Kind of the pass that ended
   * - 2
     - A packet was dropped or a pass start refused since the previous status word
   * - 3
     - The merge kept the previous target of at least one pattern (merged count below 4, or variance above the limit)
   * - 4
     - Always 0

A drop or refusal of a packet whose last word (for a cut packet, the word
that cuts it) comes less than four cycles before a status word is reported
in the next one.

5 Configuration packets
=======================

5.1 Format
----------

A packet is four words on west lane 0 in consecutive cycles with
``west_valid[0]`` high: the escape word, whose LLR field is ``5'b10000``,
and three payload words. The sample field of the escape word is ignored.
Each payload word carries ten payload bits, its LLR bits 3 to 0 above its
six sample bits, and its LLR bit 4 must be 0. The three payload words form
P[29:0], the first word in bits 9 to 0.

.. list-table::
   :header-rows: 1

   * - Bits of P
     - Field
   * - 3:0
     - Register address
   * - 19:4
     - Register data
   * - 20
     - Parity: P[20:0] has an even number of ones
   * - 29:21
     - Ignored

5.2 Framing and errors
----------------------

The escape code is recognized only outside a packet. A packet is dropped,
and counted in status bit 2, when it is cut (``west_valid[0]`` low in one of
its cycles, or a payload word with LLR bit 4 set) or when its parity fails.
A cut packet ends in the cycle that cuts it, but every word in its four
cycles is a packet word and never a sample. An escape word in the rest of
its cycles starts a new packet. Outside a pass, a word on any lane that is
not part of a packet is ignored.

Packets are sent only between passes, that is, from the cycle after a
status word, or after reset, until a ``PASS`` write. A packet belongs to a
pass when its escape word reaches the port from the cycle after the last
word of the ``PASS`` packet that started the pass up to and including the
cycle of the pass's status word. Such a packet is framed, dropped and
counted, and its words are not samples. The status word that reports it is
given in section 4.4. An escape word from the cycle after the status word on
is between passes. A write to an undefined address is ignored.

6 Configuration registers
=========================

The registers are listed below. Data bits above a register's field are
ignored. Every register is reset by ``rst_n``. A write takes effect in the
cycle after the packet's last word, and its value is used from the next pass
start on.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x0
     - ``PASS``
     - 1:0
     - 0
     - Writing 1, 2 or 3 starts a load, redetect or reestimate pass. Writing 0 does nothing. Refused, and counted in status bit 2, while MBIST is granted.
   * - 0x1
     - ``WEAK_THRESHOLD``
     - 3:0
     - 4
     - A sample is weak when a word minimum under its pattern is below this value
   * - 0x2
     - ``BLEND_SHIFT``
     - 1:0
     - 1
     - New target is old + ((mean - old) >>> shift); 0 replaces the target
   * - 0x3
     - ``VARIANCE_LIMIT``
     - 15:0
     - 0xFFFF
     - A pattern whose variance (x16) exceeds this keeps its target
   * - 0x4
     - ``MERGE_MODE``
     - 0
     - 1
     - 1 adds weak entries to strong ones in the merge; 0 uses strong entries only
   * - 0x5
     - ``TARGET_WRITE``
     - 12:0
     - none
     - Sets the target whose pattern is in data bits 12 to 8 to the value in data bits 7 to 0, in every engine, in force from the next pass start

At reset every target holds its nominal value ``nominal_target`` of
``castres_pkg``: 12 times the sum of the response (1, 2, 3, 2, 1) weighted
by +1 for each 1 and -1 for each 0 among the pattern's five bits.

7 Memories and shared resources
================================

7.1 Sample buffers
------------------

Sample buffer k holds lane k. Word w holds lane indices 5w to 5w+4: sample
5w+j in bits 6j+5 to 6j, the decision of index 5w+j in bit 30+j, and in bits
38 to 35 the smallest LLR magnitude of the word. The last word of a lane is
partial, and its minimum is taken over the indices present. In a redetect
pass the buffer word is read ahead of its first LLR and written back once its
five LLRs have arrived, with new decisions and a new minimum. The read of
the next word is always issued before the write-back of the current one, so
the two never address the same word.

7.2 Statistics tables
---------------------

Each engine has two tables, used alternately: the table select changes at
the first sample of each pass. Entry {weak, pattern} holds the count in bits
13 to 0, the signed sum of samples in bits 33 to 14 and the sum of squares in
bits 57 to 34. Bits 63 to 58 are 0. Each entry has a valid bit, cleared by
reset and, for the table that is starting, at the first sample of a pass. An
entry whose valid bit is clear reads as zero in the accumulate and in the
readout, so no pass adds to an older pass's totals, to a reset pass's partial
sums or to the MBIST background.

The accumulate reads an entry at one edge and writes it at the next. When
two consecutive core samples address the same entry, the second uses the
registered result of the first. The forwarding register is invalidated at the
first sample of a pass.

The merge reads the table of the pass that is ending, after the engine's
last core sample of the pass has been written into it. It never reads the
table that is being accumulated.

7.3 Requests that meet
----------------------

The outcome where two requests meet on one resource is given below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Packet whose escape word comes from the cycle after the ``PASS``
       packet up to the status word (section 5.2)
     - Dropped and counted (status bit 2); its words are not samples
   * - MBIST request during a pass
     - Granted after the pass end mark; the pass is unaffected
   * - ``PASS`` write while MBIST is granted
     - Refused and counted (status bit 2)
   * - ``PASS`` write while a change of the MBIST request crosses into
       ``clk``
     - The order is free. The pass runs and is unaffected, or it is refused
       and counted (status bit 2).
   * - Same-address read and write of a table
     - The read returns the old word; the accumulate forwards the new one
   * - Buffer write-back and prefetch
     - Never the same word; the prefetch is issued first
   * - Target broadcast during a pass
     - Loads the shadow registers only; the active targets change at the next pass start

8 Resets
========

8.1 Functional reset
--------------------

``rst_n`` resets the whole ``clk`` domain: the lanes, the sequencer, the
configuration registers, the targets, the table valid bits, the MBIST
controllers and the MBIST grant. A pass in progress is abandoned and its
partial table sums are never used. The TAP keeps its state, so an MBIST
request that it still holds is granted again after reset.

``rst_n`` must be held low across at least one rising edge of ``clk``.
Each partition releases its reset through its own two-stage synchronizer.
West words presented before the fifth rising edge of ``clk`` after ``rst_n``
rises are ignored, so a packet must start at that edge or later. East lanes
are not valid from the first rising edge of ``clk`` after ``rst_n`` falls
until a pass sends an LLR or a pass-end mark.

8.2 Functional reset during memory BIST
---------------------------------------

``rst_n`` stops an MBIST run at once. While ``rst_n`` is low,
``MBIST_STATUS`` reads 0 in its grant, done and fail bits, the first two
once their synchronizers to ``tck`` have followed. What follows the
release depends on the request bit that ``MBIST_CTRL`` holds when ``rst_n``
rises, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Request bit
     - Outcome after the release
   * - 1
     - The grant returns before the first packet after the reset can end, so
       a ``PASS`` write in that packet is refused and counted in status bit
       2. If the start bit is also set, the returning grant starts a run
       (section 9). Done and the fail bits read 0 until that run ends.
   * - 0
     - No grant is given. A packet that starts at the fifth rising edge of
       ``clk`` can start a pass, and its lane words own the sample buffers
       from the first one.

A run overwrites the sample buffers whether it ends or not, so the pass
after it must be a load pass.

8.3 Test reset
--------------

``trst_n`` resets only the TAP: the instruction becomes ``IDCODE`` and the
MBIST control register clears. The MBIST request then falls, the grant falls
and the MBIST controllers return to idle. Functional traffic on ``clk`` is
not affected.

8.4 Test mode
-------------

While ``test_mode`` is high, the registers of each shift group are clocked
by the group's scan clock (``scan_clk_top`` for the top, ``scan_clk_engine0``
to ``3`` for the engines) and ``clk`` is deselected at every clock
multiplexer. While ``test_mode`` is low, the scan clocks are deselected. The
reset synchronizers are bypassed in test mode, so ``rst_n`` is applied
directly as the synchronous reset of every ``clk``-domain register, with no
synchronizer delay. ``test_mode`` must change only while ``clk`` and all five
scan clocks are low, because the clock multiplexers are not glitch-free.

The effect of one rising clock edge on the ``clk``-domain registers is given
below for ``scan_enable`` low. ``rst_n`` clears neither the TAP registers
nor the macros in either mode, but a clock edge in test mode can write the
macros (specification, section 5.4).

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - ``test_mode``
     - ``rst_n``
     - Rising edge
     - Effect
   * - 0
     - 0 or 1
     - ``clk``
     - Normal operation, with ``rst_n`` through the synchronizers (section 8)
   * - 0
     - 0 or 1
     - Any scan clock
     - None
   * - 1
     - 0 or 1
     - ``clk``
     - None
   * - 1
     - 0
     - Scan clock of a group
     - Every register of the group takes its reset value
   * - 1
     - 1
     - Scan clock of a group
     - The registers of the group advance exactly as at a rising edge of
       ``clk`` in func mode (capture)

After the first rising edge of ``scan_clk_top`` with ``test_mode`` high and
``rst_n`` low, ``east_valid`` and ``east_llr`` are 0. Because a deselected
clock moves no register, a pass that is stopped with ``clk`` low and taken
through test mode without a scan clock edge continues unchanged when
``test_mode`` returns low and ``clk`` restarts.

The west lanes open only when the top and all four engines are out of
reset, and in test mode each group leaves reset at the edges of its own scan
clock. After a test-mode reset, a word presented at a rising edge of
``scan_clk_top`` is ignored unless it is the third or a later such edge with
``rst_n`` high and every engine has had a rising edge of its scan clock with
``rst_n`` high before it. Capture pulses of ``scan_clk_top`` alone therefore
never start a packet. In func mode the engines are ready before the top's own
release, so section 8.1 applies.

To return to func mode after a test-mode reset, ``rst_n`` is held low while
``test_mode`` falls and is then released with ``clk`` running. The west
lanes accept a packet from the fifth rising edge of ``clk`` after ``rst_n``
rises, as after any reset.

9 Test access port
==================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures ``4'b0001``. It has no boundary register. The
instructions are listed below; any other code selects ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE`` (after reset)
     - 32 bits, ``0x0CA57001``; the manufacturer field is zero
   * - ``1000``
     - ``MBIST_CTRL``
     - 3 bits: 0 request, 1 start, 2 invert expected data
   * - ``1001``
     - ``MBIST_STATUS``
     - 16 bits, read only (below)
   * - ``1111``
     - ``BYPASS``
     - 1 bit

The instruction register is updated in Update-IR and ``MBIST_CTRL`` in
Update-DR, both on the falling edge of ``tck``. On the falling edge of
``tck`` in Test-Logic-Reset, ``IDCODE`` is selected and ``MBIST_CTRL`` is
cleared, which turns the request off. ``tck`` can be stopped at 0 for any
length of time without loss of state. Capture-DR of ``MBIST_CTRL`` loads its
present value.

The request is synchronized into ``clk`` and granted when no pass is active.
The grant follows the request within four rising edges of ``clk`` after
``MBIST_CTRL`` is updated. A run starts at each rising edge of start while
the grant is held, and when the grant comes with start set. A run tests all
twelve macros at once with a March C- (up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0) over every word. With invert set, every read expects
the complement of the written data, so every macro must fail.

The ``MBIST_STATUS`` register is given below. Done and the fail bits are
held from the end of a run until the next start or ``rst_n``. The fall of
the request and ``trst_n`` keep them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - Grant, synchronized to ``tck``
   * - 1
     - Done, synchronized to ``tck``
   * - 5:2
     - Fail, sample buffers 0 to 3
   * - 13:6
     - Fail, engine k table t in bit 6 + 2k + t
   * - 15:14
     - 0

10 Engine ports
===============

The ports of ``castres_engine`` are listed below. Every input is registered
inside the engine and every output leaves a register. ``E`` is
``ENGINE_SCAN_CHAINS``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``scan_clk``
     - in
     - 1 each
     - Functional and scan clock, selected by ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - Reset, synchronized inside
   * - ``test_mode``, ``scan_enable``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - E each
     - Scan chains
   * - ``lane_ready``
     - out
     - 1
     - The engine's reset has been released
   * - ``lane_valid``
     - in
     - 1
     - A step: a sample with its decision and LLR magnitude
   * - ``lane_sample``
     - in
     - 6
     - Sample
   * - ``lane_decision``
     - in
     - 1
     - Decision of this index
   * - ``lane_magnitude``
     - in
     - 4
     - LLR magnitude (a-priori LLR is minus this when the decision is 1)
   * - ``lane_first``
     - in
     - 1
     - First word of the pass on this lane
   * - ``lane_core``
     - in
     - 1
     - Core index: accumulate and send an LLR
   * - ``lane_last``
     - in
     - 1
     - Last word of the pass on this lane
   * - ``lane_tail``
     - in
     - 1
     - With ``lane_last``: run ``WINDOW`` tail steps after this word
   * - ``lane_threshold``
     - in
     - 4
     - Weak threshold in force, stable during a pass
   * - ``llr_valid``, ``llr_value``
     - out
     - 1, 5
     - Extrinsic LLR of a core index
   * - ``table_read``, ``table_addr``
     - in
     - 1, 6
     - Readout of the finished table
   * - ``table_data``
     - out
     - 64
     - Entry read three cycles after ``table_read``; zero for an invalid entry
   * - ``table_done``
     - out
     - 1
     - The pass's last core sample is in the table; cleared at the next first word
   * - ``target_valid``, ``target_index``, ``target_value``
     - in
     - 1, 5, 8
     - Loads one shadow target
   * - ``mbist_enable``
     - in
     - 1
     - Granted: the tables belong to the BIST controller
   * - ``mbist_start``, ``mbist_invert``
     - in
     - 1 each
     - Start a run (rising edge), expect complemented data
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 2
     - Run finished, fail of each table (held until the next start)
