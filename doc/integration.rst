=====================================
Castres-RTE integration notes
=====================================

1 Design
========

Castres-RTE re-estimates the detector targets of a read channel after a
sector fails LDPC decoding and detects the sector again with the new
targets. It sits between the channel front end on its west edge and the
LDPC decoder on its east edge, and it is built in ASAP7 for 1.0 GHz at the
SS corner (0.63 V, 100 C). Its ports, registers and packets are specified
in the Castres-RTE interface, and its function and implementation in the
Castres-RTE specification.

The SoC contains two instances of ``castres_rte``, one for each actuator.
The instances share no state, memory, clock or test resource, and each is
connected to its own front end, decoder, test pins and bumps. The block is
a hard macro without parameters, because ``WINDOW`` and the scan chain
counts are fixed in the package ``castres_pkg``. Both instances use the
same views.

The block's signed-off figures are those of release 1.6 (commit
``b990246``), which repairs four rules of the interface and the
specification and lays out both levels afresh (section 10). Its figures in
these notes come from its layouts, built as build I and rebuilt byte for
byte by the release's sign-off run. The runs are recorded in the project's
run records.

2 Placement
===========

2.1 Outline
-----------

The die is 310 um by 198 um (61,380 um2), with the core 1.08 um inside
each edge. The top routes its signals on M1 to M7 and carries its supply
grid on M8 and M9 over the whole die, so the chip routes no signal across
the block. The four sample buffers stand in a bank along the west side,
the four engines in a 2 by 2 array east of it, and the test logic along
the south edge.

The block is placed in R0 or R180 to keep the bump sites of section 3.1
on their nets. A mirrored placement swaps VDD and VSS at every site, and
the chip's bump assignment must then follow.

2.2 Pins
--------

The pins are listed below by edge. Positions are pin centres along the
edge in the final layout, measured from the lower left corner of the die
in R0. The hand-off abstract gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 9 7 34 26 24

   * - Edge
     - Layer
     - Pins
     - Position (um)
     - Budget
   * - West
     - M4
     - Lane k: ``west_valid[k]``, ``west_sample[6k+5:6k]``,
       ``west_llr[5k+4:5k]``, 48 pins in all
     - y 187.0 to 188.1 (lane 0), 102.3 to 103.3 (lane 1), 57.1 to 58.2
       (lane 2), 15.4 to 16.4 (lane 3)
     - Input delay 400 ps of the 1.0 ns cycle, 0 ps minimum
   * - East
     - M4
     - Lane k: ``east_valid[k]``, ``east_llr[5k+4:5k]``, 24 pins in all
     - y 147.3 to 147.8 (lane 0), 102.3 to 102.7 (lane 1), 101.7 to 102.2
       (lane 2), 56.6 to 57.0 (lane 3)
     - Output delay 500 ps, 0 ps minimum, 20 fF load
   * - North
     - M5
     - ``clk``, ``rst_n``
     - x 201.4 and 201.3
     - ``rst_n`` reaches the reset synchronizers within 1 ns
   * - South
     - M5
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_enable``, ``scan_clk_top``
     - x 104.1 to 105.1, ``scan_enable`` at 71.1
     - ``tms``, ``tdi`` and ``tdo`` 16 ns (40% of ``tck``), ``trst_n``
       within 16 ns
   * - South
     - M5
     - ``scan_in[27:24]``, ``scan_out[27:24]`` (top chains)
     - x 12.0 to 12.3 (in), 104.7 to 105.0 (out)
     - 2 ns (40% of the scan period) against ``scan_clk_top``
   * - South
     - M5
     - ``scan_clk_engine0``, ``scan_clk_engine1``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
     - x 152.7 and 152.8 (clocks), 118.2 to 186.9 (chains)
     - 2 ns against the chain's engine scan clock
   * - South
     - M5
     - ``scan_clk_engine2``, ``scan_clk_engine3``, ``scan_in[23:12]``,
       ``scan_out[23:12]``
     - x 248.8 and 248.9 (clocks), 214.3 to 282.9 (chains)
     - 2 ns against the chain's engine scan clock

The lane budgets hold in func and mbist. In shift and capture the lanes
carry test data and are bounded by 2 ns alone. Every input was timed with
a BUFx2 driver, and every output into 5 fF apart from the east lanes.

Every budget is counted from the mean arrival of the clock at the block's
registers, not from the clock pin. In the final layout the registers of
every group are clocked 459 to 463 ps after the ``clk`` pin at SS and
245 to 246 ps at FF (the top flow's arrival report at its final stage,
release 1.6). The chip's clock tree should therefore reach the block's ``clk`` pin
about that much ahead of the front end's and the decoder's registers, or
their paths lose the difference from their share.

3 Supply
========

3.1 Grid and bumps
------------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide, which
run north to south over the whole die. Each rail has a strap every
6.25 um, and the two rails alternate 3.125 um apart. The grid continues on
M8 and M7 down to the engines' M6 supply pins.

Bumps are at 50 um pitch over the block, with pads of 16 um. The 24 bump
sites of one instance are given below, in microns from the lower left
corner of the die in R0. VDD and VSS alternate along rows and columns, so
each instance has 12 of each. Sign-off fed the grid on the M9 straps under
each pad (384 points on VDD, 576 on VSS), so the chip's bumps must land on
these sites for the IR figures below to hold.

.. list-table::
   :header-rows: 1

   * - y
     - x = 30
     - 80
     - 130
     - 180
     - 230
     - 280
   * - 174
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 124
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 74
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 24
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

3.2 Power and IR drop
---------------------

The power and the static IR drop of one instance in each workload are given
below, at TT (0.70 V, 25 C). The func workload is a redetect pass on a
random high-noise sector with every engine accumulating, and the shift
workload shifts alternating data through every chain on the staggered
clocks. Each engine counts with its own run in the same workload, and each
sample buffer with the specification's estimate (2 mW in func, 0.2 mW in
shift) on top of its Liberty power. The SRAM views are typical only, so
every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 26 26

   * - Workload
     - Power
     - Current
     - Top, bumps to engine pins (VDD, VSS)
     - Engine, pins to cells (VDD, VSS)
   * - func
     - 120.2 mW
     - 172 mA
     - 1.26% (8.82 mV at ``u_engine3``), 1.20%
     - 0.39%, 0.36% (2.76 mV)
   * - shift
     - 36.8 mW
     - 53 mA
     - 0.42% (2.93 mV), 0.39%
     - 0.08%, 0.08%

Power and the top's drops come from the top's sign-off runs of release
1.6, the engine's drops from the engine's runs. The current is the power
over 0.70 V. The limit is 3% per rail at 1.25 times each workload's power,
which is 2.4% at the simulated power, shared as 2.0% for the top and 0.4%
for the engine. The two
levels' drops add, to at most 1.65% on VDD in the func workload. In that
workload an instance draws about 14 mA through each VDD bump on average,
and its power density is about 2.0 W/mm2. The SoC's two instances draw
twice these totals when both run the same workload. No run covers memory
BIST.

4 Clocks
========

The clocks at the block's pins are listed below. The scan clocks are high
for half their period and rise at the offsets given, which are defined at
the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 12 36 28

   * - Pin
     - Frequency
     - Waveform and source
     - Modes
   * - ``clk``
     - 1.0 GHz
     - SoC functional clock
     - func, mbist. Held low in shift and capture.
   * - ``tck``
     - 25 MHz
     - SoC test access chain, asynchronous to every other clock
     - Every mode
   * - ``scan_clk_top``
     - 200 MHz
     - Tester, rises at 0 ns
     - shift, capture. Held low in func and mbist.
   * - ``scan_clk_engine0`` to ``3``
     - 200 MHz
     - Tester, rises at 1, 2, 3 and 4 ns in shift and at 0 ns in capture
     - shift, capture. Held low in func and mbist.

The block was timed with 30 ps of setup and 8 ps of hold uncertainty on
``clk``, and 150 ps and 8 ps on the scan clocks and ``tck``. Its five
trees are balanced to one insertion delay, so a difference between the
chip's paths to the five scan clock pins of one instance narrows a shift
gap one for one. The narrowest gap is already under 1 ns (section 12), so
those five paths must be matched as closely as the chip allows.

5 Reset
=======

``rst_n`` resets the ``clk`` domain and ``trst_n`` the TAP. Both are
asserted asynchronously, and each partition releases ``rst_n`` through its
own two-stage synchronizer, so ``clk`` must run when ``rst_n`` rises. The
synchronizers are bypassed while ``test_mode`` is high. At power-up both
resets should be asserted. ``tck`` must be held while ``trst_n`` rises,
because the TAP takes its reset asynchronously. In mission mode
``trst_n`` may be held low, which keeps memory BIST off.

The first accepted access after each reset is given below.

.. list-table::
   :header-rows: 1

   * - Reset
     - First accepted access
   * - ``rst_n``
     - A west word at the fifth rising edge of ``clk`` after ``rst_n``
       rises, which can be the escape word of the first packet. Earlier
       words are ignored.
   * - ``trst_n``
     - The first rising edge of ``tck`` with ``tms`` low after ``trst_n``
       rises, which leaves Test-Logic-Reset with ``IDCODE`` selected.
       ``tms`` and ``tdi`` are ignored while ``trst_n`` is low.

A reset of one domain alone leaves the other running. ``rst_n`` abandons a
pass in progress and restores every ``clk`` register and target to its
reset value. The interface gives the cycles in which the east lanes are
not valid (section 8.1). An MBIST request still held in the TAP is granted
again after the reset. ``trst_n`` abandons an MBIST run, returns the macros
to their functional drivers and leaves functional traffic unaffected.

6 Host protocol
===============

6.1 Passes
----------

The SoC's retry controller runs the block between decoding attempts. A
pass is run as follows:

1. Between passes, send a configuration packet on west lane 0 for each
   register to change (four consecutive words, interface section 5).
2. Send a packet that writes ``PASS`` with 1 (load), 2 (redetect) or 3
   (reestimate).
3. From the fourth cycle after that packet's last word, drive the lane
   words of the pass. A load pass carries samples and LLRs, a redetect
   pass LLRs alone, and a reestimate pass nothing.
4. Take 9,216 extrinsic LLRs from each east lane in a load or redetect
   pass. The LLR of core word i leaves ``WINDOW + 9`` cycles (41) after
   word i when the lane has no gaps.
5. Wait for the pass-end mark (``5'b10000``) on east lane 0 and take the
   status word in the next cycle. The next packet can start in the cycle
   after the status word.

New targets are in force from the start of the next pass. West lane k
carries segment k of the codeword with the lane lengths of the interface
(section 4.1). The lanes are independent and can have gaps. A load pass
without gaps ends within 9,400 cycles of its first west word (9,373 in the
testbench's workload run).

6.2 Errors
----------

A packet sent during a pass, a cut or malformed packet, and a ``PASS``
write while memory BIST is granted are dropped and reported in status bit
2. A refused or dropped ``PASS`` write sends nothing. A host that sees no
LLR on lane 0 nine cycles after lane 0's word ``WINDOW``, or no mark 9,377
cycles after a reestimate's ``PASS`` packet, writes ``PASS`` again. Status
bit 3 reports that at least one pattern kept its previous target. A write
to an undefined address is ignored.

7 Test access
=============

7.1 Modes
---------

The block is timed in four modes, set at its pins as given below. The
pins that a mode holds were timed as constants, so the chip must keep them
at those values.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 20 42

   * - Mode
     - ``test_mode``
     - ``scan_enable``
     - Clocks
     - Other pins held
   * - func
     - 0
     - 0
     - ``clk``, ``tck``
     - Scan clocks and every ``scan_in`` low
   * - shift
     - 1
     - 1
     - Five scan clocks, staggered, ``tck``
     - ``clk`` low, ``rst_n`` high
   * - capture
     - 1
     - 0
     - Five scan clocks in phase, ``tck``
     - ``clk`` low, ``rst_n`` and the west lanes steady around the
       capture edge
   * - mbist
     - 0
     - 0
     - ``clk``, ``tck``
     - Scan clocks and every ``scan_in`` low, MBIST granted through the TAP

``scan_out`` is forced to 0 while ``test_mode`` is low.

7.2 Scan chains
---------------

The block has full scan in 28 chains, six in each engine and four in the
top, of 685 to 713 flops. No chain crosses a partition. The chains are
given below. A chain with an odd number of flops delivers the complement
of the bit shifted in, because the scan flops have inverted outputs
only.

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Scan clock
     - Flops
     - ``scan_out``
   * - 6k to 6k+3
     - Engine k
     - ``scan_clk_engine<k>``
     - 686 each
     - As shifted in
   * - 6k+4, 6k+5
     - Engine k
     - ``scan_clk_engine<k>``
     - 685 each
     - Inverted
   * - 24 to 27
     - Top
     - ``scan_clk_top``
     - 713 each
     - Inverted

A full load takes 713 shift cycles, 3.57 us at 200 MHz. The chain lists
with each flop's position and inversion are written by the layout flow at
each level. The own checks traced all 28 chains through the final netlists
against those lists, and shifted patterns through every chain in a
simulation of the final netlists on the staggered clocks. The TAP
registers (52 flops on ``tck``) are not on any chain.

7.3 Shift groups of the two instances
-------------------------------------

The package team sized the on-die decoupling and the bump current for no
more than a quarter of the flops switching on any shift edge.
The four engines and the top of one instance are five groups on their own
edges, and the largest takes 21.2% of the instance's 19,370 flops (each
engine 4,116, the top 2,854, own checks). The budget holds for each
instance as long as its own five scan clocks keep their stagger.

The budget counts the flops of one instance, and no analysis of the block
covers both instances switching on one edge. No edge should therefore
carry groups of both instances. Either of two schemes keeps to that:

1. One instance shifts while the five scan clocks of the other are held
   low. The two instances can share the tester's five clocks and are
   loaded in turn.
2. Both instances shift together, the second with its five scan clocks
   0.5 ns after those of the first. The SoC then shifts ten groups on ten
   edges 0.5 ns apart, each instance keeps its own 1 ns gaps, and no edge
   carries more than 4,116 flops.

Capture clocks all groups of an instance at once, which the budget does
not cover. Capturing the two instances on separate pulses keeps the
package from seeing both at once.

7.4 Test access port
--------------------

Each instance has its own IEEE 1149.1 TAP with a 4-bit instruction
register, which captures ``4'b0001``, and no boundary register. ``tms``
and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo`` is
driven on the falling edge. The two TAPs can be chained on one ``tck``,
``tms`` and ``trst_n``, with the first ``tdo`` driving the second
``tdi``. The instruction register path is then 8 bits long, and the
instance not being accessed is set to ``BYPASS``. Both instances return
the same IDCODE. ``tck`` can be stopped at 0 for any length of time
without loss of state (interface, section 9). The instructions are listed
below.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - ``IDCODE``, selected at reset
     - 32 bits, ``0x0CA57001``
   * - ``1000``
     - ``MBIST_CTRL``
     - 3 bits: 0 request, 1 start, 2 invert expected data
   * - ``1001``
     - ``MBIST_STATUS``
     - 16 bits, read only: 0 grant, 1 done, 5:2 buffer fails, 13:6 table
       fails (interface, section 9)
   * - ``1111`` and every other code
     - ``BYPASS``
     - 1 bit

7.5 Memory BIST
---------------

Memory BIST runs a March C- on all twelve macros of an instance at once,
on ``clk`` with ``test_mode`` low. A run is made as follows:

1. Select ``MBIST_CTRL`` and set the request bit.
2. Select ``MBIST_STATUS`` and wait for the grant bit. The grant is given
   only between passes.
3. Set the start bit in ``MBIST_CTRL`` with the request held. The edges
   that start a run are given in the interface (section 9).
4. Wait for the done bit in ``MBIST_STATUS`` and read the fail bits.
5. Clear the request to return the macros to functional use.

A run with the invert bit set must report every macro failing, which
checks the comparators.

8 Hand-off views
================

``make handoff`` builds the views below into ``build/handoff/`` from the
final layouts as they stand, for ``castres_rte`` and for
``castres_engine``. The chip needs the top's views. The engine's serve
flat timing across the hierarchy and checks inside the engines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``NAME.gds``
     - Layout. The top's holds the four engines' layouts. The SRAM macros
       have no layout in the ASAP7 platform and stay empty cells.
   * - ``NAME.lef``
     - Abstract with the pins and the obstructions
   * - ``NAME_SS.lib``, ``NAME_FF.lib``
     - Timing views at the sign-off corners, SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``NAME_TT.lib``
     - Timing view at TT (0.70 V, 25 C), an estimate only
   * - ``NAME.v``
     - Routed gate-level netlist
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Extracted parasitics for each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``,
       ``NAME_mbist.sdc``
     - Constraints of each mode, written by the layout tool from the
       project's mode files
   * - ``MANIFEST.txt``
     - Every file with its size and checksum, and the commit it was built
       from

The SRAM models are typical only and are timed with a 10% derate, so
every SRAM figure in the views is an estimate.

9 Sizes
=======

The placed block holds 102,871 instances without taps, tie cells and
fill, against the planned 109,000 (specification, section 13.8). Each
engine holds 20,867, the top's own logic 19,391, and the 12 SRAM macros
count once each. ``make sizes`` writes the full table with the synthesized
counts beside them.

10 Release 1.6
==============

Release 1.6 changes the behaviour at the ports in four places, each to
the rule that the interface and the specification already stated. A
packet whose escape word comes in a pass, up to the status word's cycle,
is dropped and counted (interface, section 5.2). A cut packet's words are
never samples (section 5.2). The TAP applies Update-DR, Update-IR and
Test-Logic-Reset on the falling edge of ``tck`` (section 9). The engines'
statistics tables are idle in scan shift (specification, section 5.4). A
host that keeps to the interface's protocol sees no change.

Both levels are synthesized, placed and routed afresh from ``rtl/``, which
holds the merge rule of release 1.4 too. The outline, the engine's outline,
the macro places, the bump sites and the grid are those of release 1.4,
but the pins were placed again: 53 of the top's 144 pins and 124 of the
engine's 138 differ in layer or place (section 2.2 gives the new places),
so a chip takes release 1.6's views whole. The hand-off views are written
by ``make handoff`` as before.

11 The 1.2 GHz grade
====================

The 1.2 GHz grade (specification, section 14) is a drop-in for the 1.0 GHz
block. Its levels ``castres_engine_1200`` and ``castres_rte_1200`` keep
the modules ``castres_engine`` and ``castres_rte``, their ports, the
outline of 310 um by 198 um, the engine's outline of 84.24 um square, every
pin's layer and place, the macro placement and the channels. A chip that
integrated the 1.0 GHz block takes the grade by changing its views, and
times ``clk`` at 0.833 ns with the same uncertainties and port budgets in
picoseconds (section 2). ``make handoff-1200`` writes the grade's views
into ``build/handoff_1200/`` under the modules' names, with a manifest
that names the grade.

The grade needs no RTL of its own. Both levels are built from ``rtl/``,
so both grades have one function. The grade differs from the 1.0 GHz block in its layout only:
its own synthesis, placement, clock trees and routing, with SLVT cells
where the repairs needed them. ``make GRADE=1200`` (or ``make
TARGET-1200``) builds it in ``build/castres_engine_1200/`` and
``build/castres_rte_1200/``, while ``make`` builds the 1.0 GHz block. The grade's flow keeps the engine's core at 82.08 um and places
every pin of both levels where the released layouts have them, so that
the pins do not follow the grade's own netlists. The project's own
drop-in check compares each level's abstract
of the grade with the released one and fails on any difference in size,
pin names, layers or places.

The grade is not signed off. It was built and checked on the RTL of
release 1.4 (record release 1.5), and it is deferred until it is built on
release 1.6's RTL. Its views are for trial integration until then.

12 Open items
=============

Release 1.6 is signed off. The figures that pass with the least room are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Figure
     - Effect on integration
   * - Shift gaps
     - 0.9997 ns at SS and 0.9998 ns at FF, 1.000 ns at the reports' 1 ps,
       on flat timing of the final layouts (own checks). Five gaps fill the
       5 ns period, so every gap reaches 1 ns only with all five groups
       equal; they are equal to within 0.5 ps.
     - Skew between the chip's paths to one instance's scan clock pins
       adds to the shortfall one for one (section 4).
   * - Hold at the TAP inputs
     - +22.6 ps at FF (``tdi``) against the JTAG budget counted from the
       register nearest the mean arrival of ``tck``, in every mode, with
       the engines by their views and in flat timing.
     - The tester and the front end hold their inputs until the block's
       mean clock arrival, as the budgets state (section 2).
   * - Engine IR drop
     - 0.394% on VDD in the functional workload, against the engine's share
       of 0.4% (sign-off run of the engine).
     - The chip's bumps must land on the sites of section 3.1.

Section 2.2's pin places and the clock arrivals of section 2 come from
release 1.6's layouts. The power and drops of section 3.2 come from its
sign-off runs: the top's for power and the top's drops, the engine's for
its drops.
