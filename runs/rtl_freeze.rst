=====================================
Run record: RTL freeze and the outline
=====================================

The RTL is frozen at the tree of the commit that adds this record. Its last
change is commit ``24c1702`` (the table valid bits). The first full pass
took both levels to GDS and through whole sign-off runs in both workloads,
and none of its reports called for an RTL change. Its misses are in the
layout, the power grid and the clock balance, or are mutants that no port
shows (see the pending list). A later RTL change needs a reason from a
report, a review or a failing test.

The outline follows from the routed engine, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Engine outline
     - 84.24 um by 84.24 um (7,096 um2)
     - ``build/castres_engine/final.def``
   * - Engine utilization
     - 54.1% of the core (cells and tables)
     - layout targets script on the final engine
   * - Top die, width
     - 12.00 + 93.20 + 11.92 + 180.34 + 12.54 = 310 um
     - west channel with the core margin, buffer bank with its channel,
       bank to engines, two engines and the vertical channel, east strip
       with the core margin
   * - Top die, height
     - 12.02 + 180.36 + 5.62 = 198 um
     - south strip, two engines and the horizontal channel, north strip,
       each strip with the core margin
   * - Die area
     - 61,380 um2
     - 310 um by 198 um
   * - Aspect ratio
     - 1.57:1
     - against about 1.6:1 in the specification

Channel widths are those of the top's floorplan report: 10.92 um west,
11.88 um in the bank, 11.92 um from the bank to the engines, 11.86 um
vertical and 11.88 um horizontal between the engines, 11.46 um along the
east edge. The north strip (4.54 um) holds only the clock and reset pins.
