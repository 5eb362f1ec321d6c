R04: first routed design
========================

Commit 90439c4 (residual decoder as of commit 5ef9ac6's parent, without its RANGE timing changes), ``make route route-timing audit gds THREADS=6``: 2 minutes 24 seconds from placement to the audit, plus 14 seconds for the GDS.

The run before it, on the same RTL, routed cleanly in signals but left 10,366 router markers, all V8 cut spacing in the supply grid: where an M8 strap lies over a rail of its own net under an M9 finger, the rail's M2-to-M9 via stack and the strap grid's M8-to-M9 via array put V8 cuts 0.017 um apart. The strap now joins its fingers through the stacks' M8 landings only, and the markers are gone. That run also failed the floorplan check on an aspect of 1.420, because the 2.16 um height step was absorbed by the width; the width now follows the aspect ratio.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS / TNS, SS (ps)
     - Setup WNS, FF (ps)
     - Hold WNS, SS / FF (ps)
     - core_clk skew, SS / FF (ps)
   * - placement, ideal clocks
     - +34.9 / 0
     - 
     - 
     - 
   * - after the tree and repair
     - +28.5 / 0
     - +198.5
     - +14.7 / +5.0
     - 40.6 / 24.9
   * - global route, before repair
     - +21.6 / 0
     - +200.3
     - -2.1 / -2.5
     - 
   * - routed, extracted
     - +21.3 / 0
     - +203.6
     - +13.2 / -0.8
     - 37.5 / 22.8

Skew counts all 9,142 core_clk sinks with the nine macros' clock pins, which are the latest (214 to 229 ps at SS against 191 ps for the earliest flip-flop). ring_clk skew is 4.3 ps.

::

   global route overflow 0
   violations total 0
   wire total   316683.9 um   (M6 20071.6, M7 14457.5)
   Clock trunks: 211 nets, 4912.1 um on M6-M7, 9684 pin-access stubs (188.3 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13074 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2504 M7 tracks from 0.016 um, 94537 shapes on M7 checked, 0 on a reserved track

The core is 160.272 by 114.480 um (aspect 1.400) at 52.75% utilization. One fast-corner hold endpoint misses by 0.8 ps after routing; it is left to the ECO stage. The GDS holds the fakeram7 macros as their LEF abstracts, because the kit ships no layout for them.
