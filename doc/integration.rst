Sagaing-CABAC integration notes
===============================

The SoC carries two instances of ``sagaing_cabac``, one in each decode pipe. Each is a hard block of 163.296 by 116.640 um with its supplies on M9, its signal pins on M4 and M5, and every third M7 track left open for the video partition's feedthroughs. These notes give what the parent needs to place, feed, clock, time and test it. What is seen at the ports and in the registers is in the interface note (Sagaing-CABAC interface), and the files handed over are listed in the specification (Sagaing-CABAC block specification, section Hand-off views).

Figures below come from run R14 unless another run is named. Power and IR drop rest on the abstract SRAM models, so they are estimates.

Placement
---------

The abstract is drawn for orientation R0 (north up), and only that orientation was built and checked. The die is the core, with no ring around it, and its height is 432 rows of 0.270 um.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 72
     - bitstream input (``bs_in_*``)
   * - east
     - M4
     - 241
     - coefficient output (``coef_out_*``), and the syntax output (``syn_out_*``) north of it
   * - north
     - M5
     - 106
     - register ring (``ring_*``), ``ring_clk`` and ``ring_rst_n``
   * - south
     - M5
     - 48
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[21:0]``, ``scan_out[21:0]``

Every layer from M1 to M9 is blocked over the whole die except the supply fingers on M9 and the reserved M7 tracks. The reserved tracks are the vertical M7 tracks at x = 0.016 + 0.192 k um from the block's origin (851 tracks). The parent can route north-south feedthroughs on them at minimum width. No shape of the block lies on them, supply vias included.

Supplies
--------

VDD and VSS are pins on M9. Each net has 71 fingers, 0.064 um wide and running the full height of the die at a pitch of 2.304 um. VDD fingers are centred at x = 0.304 + 2.304 k um and VSS fingers at x = 0.112 + 2.304 k um. Below them, M8 straps and via stacks reach the M1 and M2 rails and the macros' M4 supply pins. The parent joins the fingers from its Pad-layer grid with V9 vias.

The fingers are narrow, because their via stacks to the rails must land between the reserved M7 tracks, so the block's drop depends on how densely the parent taps them. Sign-off feeds each net along the whole length of every finger, and reads a static drop of 1.25% on VDD and 1.44% on VSS at SS on the workload (run R12), against the specification's 3% a rail. With the fingers fed only at V9 taps on every finger, evenly spaced along it, the same layout reads (run R13):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Taps on every finger
     - VDD
     - VSS
   * - along the whole length
     - 1.25%
     - 1.44%
   * - every 5 um
     - 1.54%
     - 1.76%
   * - every 10 um
     - 2.54%
     - 2.75%
   * - every 20 um
     - 6.00%
     - 6.45%
   * - every 40 um
     - 20.40%
     - 14.26%

The worst point is always at the four snapshot banks, which stand in one column of 25 um from the south edge and draw their supply only through the fingers that cross them. The parent must therefore feed every finger along its length, or at least every 5 um along it, to keep the block's own drop under 2% and leave the rest of the 3% to its own grid and bumps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power at SS 0.63 V 100 C, on the sustained workload
     - mW
     - Run
   * - block total
     - 36.6
     - R12
   * - of which the nine SRAM macros (Liberty figures and the specification's estimates of 1.5 and 0.6 mW)
     - 31.7
     - R12
   * - of which leakage
     - 1.5
     - R12

Clocks
------

``core_clk`` runs at 850 MHz and ``ring_clk`` at 100 MHz, asynchronous to each other. In scan shift both run at 100 MHz. Each has its own tree inside the block, so the parent brings each to its pin and balances its own tree against the block's insertion delay below. The figures are the mean arrival at the block's registers, midway between early and late, from an ideal edge at the pin. The parent's own driver at the pin adds its delay on top.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean insertion delay
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 195.4 ps
     - 145.8 ps
     - 118.1 ps
   * - ``ring_clk``
     - 115.6 ps
     - 84.9 ps
     - 67.9 ps

The nine SRAM macros hang on the register tree of ``core_clk``. The spread of arrivals over every ``core_clk`` sink, macros included, is 56.1 ps at SS (run R12).

Timing at the boundary
----------------------

The port budgets are the specification's, counted from the mean clock arrival above. Every output comes straight from a flip-flop. Inputs are timed with a BUFx4 driving them and outputs with a load of 10 fF. The timing models carry these arcs at SS, TT and FF for both modes, and the per-mode constraints give the budgets as numbers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside the block
     - Note
   * - bitstream input
     - 530 ps in and out
     -
   * - syntax output
     - 590 ps in and out
     -
   * - coefficient output
     - 765 ps in and out
     - ``coef_out_ready`` reaches only the load enables of the two-beat output stage at the east pins, about 376 ps inside
   * - register ring
     - 4 ns in and out
     - ``ring_node_id`` is a strap and is timed as a ring input
   * - scan
     - 3 ns in and out, shift mode only
     -

Minimum input and output delays are 0 ps from the mean arrival. The worst hold slack inside the block was +7.2 ps at FF (run R12), judged with an ideal edge at the clock pins, so the parent should time the boundary paths flat once its own tree is built. The crossings between the two clocks are inside the block and carry their own bounds. None of them reaches a port.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronized by three stages in its own domain. The clock must run while a reset is low, for at least 8 edges of its clock. Either reset can be applied alone. The interface note (section Resets) gives what each does to the ports.

Scan
----

Every flip-flop is a scan flip-flop on one of 22 chains, and no chain mixes clocks. Shift runs with ``scan_en`` and ``scan_mode`` high, at 100 MHz on both clocks. ``scan_mode`` also bypasses the reset synchronizers, so each reset input drives its domain's reset directly. The kit's scan flip-flop has only an inverted output, so a chain of odd length returns ``scan_in`` inverted at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``ring_clk``
     - 294
     - true
   * - 1
     - ``core_clk``
     - 437
     - inverted
   * - 2 to 21
     - ``core_clk``
     - 438 each
     - true

The chains are stitched by location after placement, so their order changes with every layout. The routed netlist in the hand-off views gives the order to take for test patterns.
