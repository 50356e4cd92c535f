=====================================
Run record: supply grids for static IR
=====================================

The engine's first whole sign-off run read 1.10% of static drop on both
rails in the functional workload, against the engine's share of 0.4%. The
worst pins were the two tables (7.5 mV) and, next, the clock and hold
buffers at the row ends beside them (6.0 mV). Each table draws 5.5 mW in
that run, about a quarter of the engine, nearly all of it the clock-pin
energy of its Liberty view (1.345 pJ an edge on each of its two clock
pins). The engine grid crossed each table's M4 supply bars with one or two
M5 straps at the 5.4 um core pitch, and fed the M1 and M2 rails from M5
straps 5.4 um apart.

Grid options were compared on the routed engine with the flow's own static
analysis (the grid rebuilt on a copy of the routed database, each
instance's power from the sign-off run's power report, feeds on the M6
pins). That analysis reads about 1.4 times the sign-off command's figure on
the same grid, so it served to rank the options, not to judge them.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - M5 over the tables (um)
     - Worst drop, own analysis
     - Worst pin
   * - 5.4
     - 5.4
     - none
     - 1.58%
     - table 1
   * - 5.4
     - 5.4
     - 1.08
     - 1.12%
     - clock buffer beside table 1
   * - 2.7
     - 5.4
     - 1.08
     - 0.55%
     - clock buffer beside table 1
   * - 2.7
     - 2.7
     - 1.08
     - 0.53%
     - clock buffer beside table 1
   * - 2.16
     - 5.4
     - 1.08
     - 0.43%
     - clock buffer beside table 0
   * - 2.16
     - 2.7
     - 1.08
     - 0.40%
     - clock buffer beside table 0
   * - 1.62
     - 5.4
     - 1.08
     - 0.33%
     - clock buffer beside table 1

The dense straps over the tables removed the tables' own drop. What was
left is the rails' run to the nearest M5 strap, which the M5 pitch sets, so
the core pitch went to 2.16 um and M6 to 2.7 um. At 1.62 um the via
stacks from M2 to M5 would block a third more of M3 and M4 for a further
0.07 points. The engine was rebuilt with that grid: it routed with no
violation, setup +25.7 ps and hold +11.2 ps at the flow's final stage.

The top's M7 straps, 10.8 um apart for each rail, were the only layer that
meets the engines' M6 pins. The sign-off command places an engine's
current at its centre line, and in the top's first run each M6 pin carried
1.1 mA over 4.8 um of M6 to the nearest M7 crossing, which made the
engines the worst pins of the top (8.9 mV). M7 went to 5.4 um for each
rail. The top's first whole sign-off run also fed its grid over every M9
strap; the specification feeds it over the bump pads, so the flow's feed
points under each 16 um pad now go to the sign-off configuration.

The figures of the sign-off runs on the rebuilt levels are in the README's
table of targets, from the whole runs named there.
