Sagaing-CABAC integration notes
===============================

The SoC carries two instances of ``sagaing_cabac``, one in each decode pipe. Each is a hard block of 163.296 by 116.640 um with its supplies on M9, its signal pins on M4 and M5, and every third M7 track left open for the video partition's feedthroughs. The block comes in two speed grades, 850 MHz and 950 MHz, built from the same RTL with the same outline, pins, reserved tracks and supply feed, so that either drops into the same place. These notes give what the parent needs to place, feed, clock, time and test it, with each grade's figures where they differ. What is seen at the ports and in the registers is in the interface note (Sagaing-CABAC interface), and the files handed over are listed in the specification (Sagaing-CABAC block specification, section Hand-off views).

Figures of the 850 MHz grade come from run R20, its release run, and those of the 950 MHz grade from run R25, unless another run is named. Power and IR drop rest on the abstract SRAM models, so they are estimates.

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

Every layer from M1 to M9 is blocked over the whole die except the reserved M7 tracks. The supply stripes are pins on M9 under that blockage, so the parent reaches them from above with V9 vias. The reserved tracks are the vertical M7 tracks at x = 0.016 + 0.192 k um from the block's origin (851 tracks). The parent can route north-south feedthroughs on them at minimum width. No shape of the block lies on them, supply vias included.

Supplies
--------

VDD and VSS are pins on M9, in two kinds of stripe that run the full height of the die. Narrow fingers, 0.064 um wide, come in pairs every 2.304 um, with VSS centred at x = 0.112 + 2.304 k um and VDD at x = 0.304 + 2.304 k um (71 of each). Their via stacks go down to the M1 and M2 rails and to the macros' M4 supply pins, between the reserved M7 tracks. Wide straps, 0.96 um wide, lie between the pairs, VDD centred at x = 1.360 + 4.608 k um (36) and VSS at x = 3.664 + 4.608 k um (35). M8 straps over the rails, and over each macro between its M4 stripes, tie the fingers to the wide straps. Each macro stripe also has single via stacks up to every wide strap of its net that crosses it, one on each free M7 track under the strap. The parent joins the stripes from its Pad-layer grid with V9 vias.

The parent must tap every M9 stripe of each net, fingers and wide straps alike, in rows at most 20 um apart along the die. Sign-off feeds the supplies at exactly such rows (VDD from 10 um and VSS from 0.5 um above the south edge), and reads a static drop at SS on the workload of 1.32% on VDD and 1.23% on VSS at 850 MHz, and of 1.12% and 1.14% at 950 MHz. The parent's own grid and bumps add their drop on top, so the specification's 3% a rail is shared. We take 1.5% of it for the block, fed this way, which leaves 1.5% for the parent, and the 950 MHz grade is held to that 1.5% by its own limit. Both grades use the same taps. Below M9 the 950 MHz grade's grid differs only over the four snapshot banks, whose stripes take stacks along their whole length (run R22), and its pins are placed from a table of the release's floorplan (run R23). Other pitches, for the 850 MHz grade on the same grid (run R16, whose grid and macros R20 keeps; not run again, and not run for the 950 MHz grade):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rows of taps
     - VDD
     - VSS
   * - every 10 um
     - 0.93%
     - 0.73%
   * - every 20 um (sign-off)
     - 1.32%
     - 1.23%
   * - every 40 um
     - 2.91%
     - 2.38%

The worst point in both grades is at the four snapshot banks, which stand in one column of 25 um from the middle of the south edge and draw about 11 mW together at sign-off's estimate at 950 MHz. The drop report draws each macro's current from its stripes at the macro's centre, so most of the drop there lies in the stripes and their via stacks. Run R16 added the stacks under the wide straps, which took the drop at 20 um from 1.89% and 2.23% (run R15) to the figures above. Before run R15 the grid had only the fingers, and needed taps every 5 um on every finger to stay under 2% (run R13).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Power at SS 0.63 V 100 C, on the sustained workload (mW)
     - 850 MHz (R20)
     - 950 MHz (R25)
   * - block total
     - 36.6
     - 41.0
   * - of which the nine SRAM macros (Liberty figures and the specification's estimates, 1.5 and 0.6 mW at 850 MHz, 1.68 and 0.67 mW at 950 MHz)
     - 31.7
     - 35.3
   * - of which leakage
     - 1.5
     - 1.7

Clocks
------

``core_clk`` runs at 850 MHz or 950 MHz by grade and ``ring_clk`` at 100 MHz, asynchronous to each other. In scan shift both run at 100 MHz. Each has its own tree inside the block, so the parent brings each to its pin and balances its own tree against the block's insertion delay below. The figures are the mean arrival at the block's registers, midway between early and late, from an ideal edge at the pin. The parent's own driver at the pin adds its delay on top.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean insertion delay
     - SS
     - TT
     - FF
   * - ``core_clk``, 850 MHz
     - 193.0 ps
     - 144.6 ps
     - 117.4 ps
   * - ``ring_clk``, 850 MHz
     - 115.3 ps
     - 84.7 ps
     - 67.8 ps
   * - ``core_clk``, 950 MHz
     - 192.2 ps
     - 144.2 ps
     - 117.2 ps
   * - ``ring_clk``, 950 MHz
     - 114.4 ps
     - 84.3 ps
     - 67.6 ps

The nine SRAM macros hang on the register tree of ``core_clk``. The spread of arrivals over every ``core_clk`` sink, macros included, is 55.9 ps (850 MHz) and 50.3 ps (950 MHz) at SS on extracted parasitics. A parent that takes either grade balances its tree to that grade's figures, which differ by under 1 ps on ``core_clk``.

Timing at the boundary
----------------------

The port budgets are the specification's for each grade, counted from the mean clock arrival above. Every output comes straight from a flip-flop. Inputs are timed with a BUFx4 driving them and outputs with a load of 10 fF. The timing models carry these arcs at SS, TT and FF for both modes. The per-mode constraints in the views give each budget as the specification's number with ``-reference_pin`` on the clock pin of the register whose arrival is nearest the mean (``u_res/u_parse/u_run/g_slot[4].slot_suffix[9]$_DFF_P_/CLK`` in run R20; the 950 MHz views name their own), which holds for flat timing with the routed netlist. For timing against an ideal clock edge at the pin, add the mean insertion delay of the corner to each budget: an input budget of 530 ps at 850 MHz, for example, becomes 723.0 ps at SS, 674.6 ps at TT and 647.4 ps at FF on ``core_clk``, and one of 475 ps at 950 MHz becomes 667.2, 619.2 and 592.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Interface
     - Outside the block, 850 MHz
     - Outside the block, 950 MHz
     - Note
   * - bitstream input
     - 530 ps in and out
     - 475 ps in and out
     -
   * - syntax output
     - 590 ps in and out
     - 528 ps in and out
     -
   * - coefficient output
     - 765 ps in and out
     - 685 ps in and out
     - ``coef_out_ready`` reaches only the load enables of the two-beat output stage at the east pins, about 376 ps (850 MHz) or 333 ps (950 MHz) inside
   * - register ring
     - 4 ns in and out
     - 4 ns in and out
     - ``ring_node_id`` is a strap and is timed as a ring input
   * - scan
     - 3 ns in and out, shift mode only
     - 3 ns in and out, shift mode only
     -

Minimum input and output delays are 0 ps from the mean arrival, and the block meets hold at FF with them. The parent's least input delay may go below 0 by no more than the least hold slack of that input at FF, with the constraints' BUFx4 driving every input, the clock pins included. The table gives that slack by interface and grade, from the final timing of runs R20 and R25 (``build/reports/final_port_hold_MODE_FF.rpt`` and ``build/950/reports/final_port_hold_MODE_FF.rpt`` list every port). It is the same in both modes, and at SS every input has at least 15.9 ps at 850 MHz and 33.1 ps at 950 MHz. The parent's least input delay is the larger of the two grades' where it must take either. ``scan_en`` and ``scan_mode`` are constant in each mode and are not timed.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Inputs
     - Least hold slack at FF, 850 MHz
     - Least hold slack at FF, 950 MHz
     - Least input delay the parent must keep, 850 / 950 MHz
   * - ``scan_in[21:1]``
     - +8.8 ps (``scan_in[12]``)
     - +12.7 ps (``scan_in[8]``)
     - -8.8 / -12.7 ps
   * - ``bs_in_*``
     - +8.9 ps (``bs_in_data[58]``)
     - +12.0 ps (``bs_in_data[47]``)
     - -8.9 / -12.0 ps
   * - ``syn_out_ready``
     - +9.7 ps
     - +25.7 ps
     - -9.7 / -25.7 ps
   * - ``coef_out_ready``
     - +10.9 ps
     - +27.6 ps
     - -10.9 / -27.6 ps
   * - ``ring_in_*``
     - +11.8 ps (``ring_in_addr[5]``)
     - +10.3 ps (``ring_in_node[5]``)
     - -11.8 / -10.3 ps
   * - ``ring_node_id``
     - +18.9 ps
     - +20.2 ps
     - -18.9 / -20.2 ps
   * - ``scan_in[0]``
     - +23.8 ps
     - +24.3 ps
     - -23.8 / -24.3 ps

Since these margins are a few picoseconds, the parent should time the boundary paths flat once its own tree is built. The crossings between the two clocks are inside the block and carry their own bounds. None of them reaches a port.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronized by three stages in its own domain. The clock must run while a reset is low, for at least 8 edges of its clock. Either reset can be applied alone, and they can be released in either order. The interface note (section Resets) gives what each does to the ports.

At power-up both clocks run and both resets are held low, each for at least 8 edges of its own clock. The ring answers accesses from the first cycle after ``ring_rst_n`` has passed its synchronizer. The picture size is then written through the ring (PIC_WIDTH, PIC_HEIGHT and CTB_SIZE), and the core takes its copy at the first picture start after its own reset, so the bitstream can begin with that picture's parameter words.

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

A test session sets ``scan_mode`` high first, so that the resets bypass their synchronizers, and then raises ``scan_en`` to shift; capture cycles run with ``scan_en`` low and ``scan_mode`` still high. To leave test, ``scan_en`` and then ``scan_mode`` go low, and both resets are applied as at power-up before any functional traffic, since the shifted state is not a state of the design.
