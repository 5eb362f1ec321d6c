Sagaing-CABAC integration notes
===============================

The SoC carries two instances of ``sagaing_cabac``, one in each decode pipe. Each is a hard block of 163.296 by 116.640 um with its supplies on M9, its signal pins on M4 and M5, and every third M7 track left open for the video partition's feedthroughs. The block comes in two speed grades, 850 MHz and 950 MHz, built from the same RTL with the same outline, pins, reserved tracks and supply feed, so that either drops into the same place. These notes give what the parent needs to place, feed, clock, time and test it, with each grade's figures where they differ. What is seen at the ports and in the registers is in the interface note (Sagaing-CABAC interface), and the files handed over are listed in the specification (Sagaing-CABAC block specification, section Hand-off views).

These notes describe release 1.3. It keeps release 1.2's abstract (outline, pins, reserved tracks, supply pins) but is a new layout of the mended RTL, so its timing views, insertion delays, routed netlist and chain order are new, and a parent that had release 1.2 takes them. Figures of release 1.3 come from its release runs, R35 (850 MHz) and R36 (950 MHz), and those of release 1.2 beside them from runs R31 and R32, unless another run is named. Power and IR drop rest on the abstract SRAM models, so they are estimates.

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

The parent must tap every M9 stripe of each net, fingers and wide straps alike, in rows at most 20 um apart along the die. Sign-off feeds the supplies at exactly such rows (VDD from 10 um and VSS from 0.5 um above the south edge), and reads a static drop at SS on the workload of 1.32% on VDD and 1.23% on VSS at 850 MHz and of 1.12% on VDD and 1.14% on VSS at 950 MHz (the same to two decimals as release 1.2). The parent's own grid and bumps add their drop on top, so the specification's 3% a rail is shared. We take 1.5% of it for the block, fed this way, which leaves 1.5% for the parent, and the 950 MHz grade is held to that 1.5% by its own limit. Both grades use the same taps. Below M9 the 950 MHz grade's grid differs only over the four snapshot banks, whose stripes take stacks along their whole length (run R22). Both grades place their pins from release 1.2's pin table. Other pitches, for the 850 MHz grade on the same grid (run R16, whose grid and macros R20 keeps; not run again, and not run for the 950 MHz grade):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rows of taps, release 1.0's layout (runs R16, R20)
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
     - 850 MHz (R35)
     - 950 MHz (R36)
   * - block total
     - 36.55
     - 41.00
   * - of which the nine SRAM macros (Liberty figures and the specification's estimates, 1.5 and 0.6 mW at 850 MHz, 1.68 and 0.67 mW at 950 MHz)
     - 31.66
     - 35.27
   * - of which leakage
     - 1.48
     - 1.67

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
   * - ``core_clk``, 850 MHz (1.2: 193.0, 144.6, 117.4 ps)
     - 193.6 ps
     - 145.4 ps
     - 118.4 ps
   * - ``ring_clk``, 850 MHz (1.2: 115.3, 84.7, 67.8 ps)
     - 115.2 ps
     - 84.7 ps
     - 67.7 ps
   * - ``core_clk``, 950 MHz (1.2: 192.2, 144.2, 117.2 ps)
     - 220.7 ps
     - 164.2 ps
     - 132.8 ps
   * - ``ring_clk``, 950 MHz (1.2: 114.4, 84.3, 67.6 ps)
     - 117.3 ps
     - 86.2 ps
     - 68.9 ps

The nine SRAM macros hang on the register tree of ``core_clk``. The spread of arrivals over every ``core_clk`` sink, macros included, is 52.2 ps (850 MHz) and 30.8 ps (950 MHz) at SS on extracted parasitics. In release 1.3 the grades' ``core_clk`` trees differ by 27.1 ps at SS (15.0 ps at FF), so a parent balances its tree to the figures of the grade that it takes, and a parent built for release 1.2's 950 MHz grade moves its own tree by 28.5 ps at SS.

Timing at the boundary
----------------------

The port budgets are the specification's for each grade, counted from the mean clock arrival above. Every output comes straight from a flip-flop. Inputs are timed with a BUFx4 driving them and outputs with a load of 10 fF. The timing models carry these arcs at SS, TT and FF for both modes. The per-mode constraints in the views give each budget as the specification's number with ``-reference_pin`` on the clock pin of the register whose arrival is nearest the mean (``u_res/u_coef_fifo/coef_out_data[80]$_DFF_P_/CLK`` at 850 MHz and ``u_res/u_coef_fifo/coef_out_data[6]$_DFF_P_/CLK`` at 950 MHz in release 1.3), which holds for flat timing with the routed netlist. For timing against an ideal clock edge at the pin, add the mean insertion delay of the corner to each budget: an input budget of 530 ps at 850 MHz, for example, becomes 723.6 ps at SS, 675.4 ps at TT and 648.4 ps at FF on ``core_clk``, and one of 475 ps at 950 MHz becomes 695.7, 639.2 and 607.8 ps.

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

Minimum input and output delays are 0 ps from the mean arrival, and the block meets hold at FF with them. The parent's least input delay may go below 0 by no more than the least hold slack of that input at FF, with the constraints' BUFx4 driving every input, the clock pins included. The table gives that slack by interface and grade for release 1.3 (the spare layouts of the release runs R35 and R36) beside release 1.2 (runs R31 and R32), from the final timing (``build/spares/reports/final_port_hold_MODE_FF.rpt`` and ``build/950/spares/reports/final_port_hold_MODE_FF.rpt`` list every port). It is the same in both modes, and at SS every input has at least 22.4 ps at 850 MHz and 33.8 ps at 950 MHz. The parent's least input delay is the larger of the two grades' where it must take either. ``scan_en`` and ``scan_mode`` are constant in each mode and are not timed.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Inputs
     - 850 MHz, 1.3
     - 850 MHz, 1.2
     - 950 MHz, 1.3
     - 950 MHz, 1.2
     - Least input delay the parent must keep in 1.3, 850 / 950 MHz
   * - ``scan_in[21:1]``
     - +10.0 ps (``scan_in[18]``)
     - +8.7 ps
     - +11.4 ps (``scan_in[17]``)
     - +13.9 ps
     - -10.0 / -11.4 ps
   * - ``bs_in_*``
     - +10.4 ps (``bs_in_valid``)
     - +8.8 ps
     - +15.9 ps (``bs_in_data[23]``)
     - +13.1 ps
     - -10.4 / -15.9 ps
   * - ``syn_out_ready``
     - +14.3 ps
     - +9.6 ps
     - +18.4 ps
     - +26.9 ps
     - -14.3 / -18.4 ps
   * - ``coef_out_ready``
     - +17.6 ps
     - +10.8 ps
     - +23.4 ps
     - +29.0 ps
     - -17.6 / -23.4 ps
   * - ``ring_in_*``
     - +10.4 ps (``ring_in_node[3]``)
     - +10.8 ps
     - +9.4 ps (``ring_in_data[13]``)
     - +9.4 ps
     - -10.4 / -9.4 ps
   * - ``ring_node_id``
     - +45.3 ps
     - +17.9 ps
     - +48.2 ps
     - +19.2 ps
     - -45.3 / -48.2 ps
   * - ``scan_in[0]``
     - +21.1 ps
     - +22.8 ps
     - +12.7 ps
     - +23.4 ps
     - -21.1 / -12.7 ps

These slacks count from the budgets' reference register, the one whose clock arrival lies nearest the mean at every corner: in release 1.3 ``u_res/u_coef_fifo/coef_out_data[80]`` (850 MHz) and ``u_res/u_coef_fifo/coef_out_data[6]`` (950 MHz) for ``core_clk``, and ``u_ring/snap_ring[100]`` and ``u_ring/pic_width[5]`` for ``ring_clk``. The layout is new, so every input's hold and every output's clock-to-output delay moved against release 1.2: at FF the largest move of an input's hold is +37.6 ps (``scan_in[1]``) at 850 MHz and +30.5 ps (``ring_node_id[4]``) at 950 MHz, and at SS the largest move of a clock-to-output delay is +74.4 ps (``coef_out_info[4]``) and +108.9 ps (``coef_out_data[116]``). The port budgets hold in both grades, and the parent takes 1.3's timing models and the figures above.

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
   * - 3, 6, 8, 11, 14, 16, 19, 21
     - ``core_clk``
     - 439 each
     - inverted
   * - the other 13 of 1 to 21
     - ``core_clk``
     - 438 each
     - true

The chains are stitched by location after placement, so their order changes with every layout. The routed netlist in the hand-off views gives the order to take for test patterns.

A test session sets ``scan_mode`` high first, so that the resets bypass their synchronizers, and then raises ``scan_en`` to shift; capture cycles run with ``scan_en`` low and ``scan_mode`` still high. To leave test, ``scan_en`` and then ``scan_mode`` go low, and both resets are applied as at power-up before any functional traffic, since the shifted state is not a state of the design.

Spare cells and metal-only ECOs
-------------------------------

From release 1.2 each grade carries spare cells: clusters of 16 RVT cells (inverters and buffers of two drives, NAND2, NOR2, NAND3, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, a tie-high and a tie-low cell and a scan flip-flop) on a grid of about 15 um, every input on the cluster's own tie nets and every output open. They switch nothing and draw no clock, and the flip-flops are on no chain. The hand-off views list every spare in ``sagaing_cabac_spares.csv`` (instance, cell, origin, orientation, cluster), which the views check compares with the final DEF. The spares are added by an ECO on the release database that moves no released cell and reroutes no released net, so the abstract, the pins and the reserved tracks are those of the release layout, which in release 1.3 are release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Spare layout against its own release layout
     - 850 MHz, 1.3 (R35) and 1.2 (R31)
     - 950 MHz, 1.3 (R36) and 1.2 (R32)
   * - spares, clusters
     - 1,286 in 82; 1,278 in 83
     - 1,285 in 83; 1,286 in 83
   * - largest move of an input's hold at FF
     - -1.65 ps (``scan_in[18]``, and 93 other ``core_clk`` inputs over 1 ps); -0.98 ps
     - +0.11 ps (``scan_in[5]``); +1.34 ps
   * - largest move of an output's clock-to-output delay (SS, TT, FF)
     - +0.45 ps (``coef_out_data[65]``, SS); +0.79 ps
     - +1.03 ps (``coef_out_data[117]``, SS); +0.61 ps
   * - largest move of a clock's mean or extreme insertion delay
     - +0.01 ps; +0.10 ps
     - +0.02 ps; +0.04 ps

In release 1.3 the spare ECO moved the timing models' arcs and the insertion delays of both grades by well under 1 ps, but for one clock-to-output delay at 950 MHz (+1.03 ps at SS). At 850 MHz the inputs' hold at FF moved by up to 1.65 ps, because the register that the port budgets count from changed (section Timing at the boundary). The figures in these notes are the spare layouts', which are what the parent takes. The per-mode constraints in the views name each layout's own reference register, which the flat timing with the routed netlist follows.

A fix after tape-out is made as a metal-only ECO (Sagaing-CABAC block specification, section Spare cells and ECOs). The change comes as an RTL patch and a list of the spare pins to disconnect and connect. The netlist change names the cells, nets and spare cluster of the layout that it was derived on (``eco/revision2``, the dry run, names those of release 1.2's 850 MHz spare layout), so a change is derived again for each layout. ``make metal-eco ECO=NAME`` applies it to the spare layout, synthesizes the patched RTL again for the proofs, and routes only the changed nets on M2 to M6. Sign-off then proves the changed netlist against the patched RTL, checks that no cell or base layer moved and that M7 to M9 and their vias are unchanged, and runs the routing, drc, lvs and timing checks on the result. A metal-only ECO leaves the abstract, the pins and the supply grid as they are, but the block's timing views, netlist and parasitics change with it, and the parent takes the new ones.
