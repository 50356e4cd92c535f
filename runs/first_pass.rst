=====================================
Run record: first full pass to sign-off
=====================================

Both levels were rebuilt from the committed flow with the supply grids of
the power grid record, the engine first, and each was taken through whole
sign-off runs in the functional and the shift workload. The project's own
checks then ran on the final layouts (``make signoff-own``).

1 Engine
========

The engine routed with no violation. Its whole runs give SIGNOFF PASS in
both workloads (``signoff_castres_engine-func.txt``,
``signoff_castres_engine-shift.txt``). The functional run had first failed
on its two pending rows (IR and the record), which no longer failed, and was
run again once they were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - func workload
     - shift workload
   * - Setup slack, SS (ps)
     - +36.4
     - +36.4
   * - Hold slack, FF (ps)
     - +10.4
     - +10.4
   * - Power (mW)
     - 24.3
     - 7.3
   * - Static IR, worst rail
     - 0.34% (2.4 mV, VSS)
     - 0.08%

Timing is the same in both runs, since only the workload differs.

2 Top
=====

The top's first whole run on the rebuilt layout failed crossings in
capture. The configuration's ``[vars]`` table had been inserted ahead of
``related_clocks``, which TOML then read as a variable, so the five scan
clocks were taken as unrelated. The key was moved above the table. The same
run passed timing in all modes, IR from the bump pads at 1.26% (8.8 mV at
engine 3, limit 2.0%), DRC, LVS, gate-level simulation and coverage, and
left the mutants open at 25 of 30. The mutant proofs that might set
survivors aside were killed for memory (20 GB) while the other checks ran
beside them.

Flat timing on the layout before the reset constraint below failed setup
by 61.9 ps in func and mbist at SS, from ``rst_n`` through an engine's
reset synchronizer bypass into its table readout registers:

::

   Startpoint: rst_n (input port)
   Endpoint: u_engine3/u_statistics.table_data_q[61]$_SDFFE_PP0P_
   ...
    98.7  486.9 ^ u_engine3/_21135_/Y (OA222x2_ASAP7_75t_R)
   ...
          -61.9   slack (VIOLATED)

Synthesis folds the bypass multiplexer into each register's reset logic,
where case analysis on ``test_mode`` cannot block it. The top's func and
mbist constraints now make the paths from ``rst_n`` to data pins false,
with that reason, and the top was rebuilt. Flat timing then passed in every
mode and corner.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Before
     - After
   * - Setup, func SS (ps)
     - -61.9
     - +11.3
   * - Hold, func FF (ps)
     - +9.4
     - +5.8
   * - Skew of ``clk`` (ps)
     - 37.8
     - 33.3
   * - Narrowest shift gap, SS (ns)
     - 0.9881
     - 0.9883

The rebuild placed differently and its setup slack at SS fell from +38.4 ps
to +11.3 ps at the flow's final stage, on a path inside the merge hub's
blend. It still passes.

3 Shift gaps
============

The top's flow balances the five groups to within 0.8 ps of each other,
for a narrowest gap of 0.9996 ns, by its own figures. Flat timing puts each
engine's registers 11.5 ps (SS) and 5.6 ps (FF) earlier than the flow
expects. The flow takes an engine's insertion from the engine's own run,
whose constraints drive the clock pins through a BUFx2. The same routed
engine without that driver reads 16.0 ps less at SS and 7.4 ps less at FF
(262.9 ps against 246.9 ps), which accounts for the difference. Because
five gaps fill the 5 ns period, one of them stays at or under 1 ns however
well the groups are balanced, so the target stays listed as missed.
