Sagaing-CABAC manufacturability audit
=====================================

The product's pin-access and yield rules ask three things of the routed block: clock trunks only on M6 and M7, one placement site of padding on each side of every cell with six or more signal pins and of every clock gate, and no shape of the block on every third M7 track, which the video partition takes for its feedthroughs. We check all three on the final routed database with the audit script (``scripts/audit.tcl``), which ``make audit`` runs and ``make signoff`` runs after sign-off. ``make views`` puts its report beside the other hand-off views as ``sagaing_cabac_audit.rpt``. The script fails on any fault, and it also fails when it finds no routed net or no trunk net, so that an empty or wrong database is never passed.

Clock trunks
------------

Each clock (``core_clk`` and ``ring_clk``) is followed from its port, net by net. A cell passes the clock on when it has one signal output and either one signal input (a buffer or an inverter) or is a clock gate reached on its clock pin. Every other input pin that the clock reaches is a sink, a register or macro clock pin. A net that reaches at least one sink is a leaf net. Every other net of the clock, from the port down to the nets that feed the last buffer level above the leaf clusters, is a trunk net, and the walk goes on through each clock gate's output.

Every wire and via shape of a trunk net must lie on M6 and M7. A shape that reaches below M6 is allowed only as a pin-access stub: it must lie wholly within 0.5 um of one of the net's own pins (the box of the cell pin or port, grown by 0.5 um), on any layer from M1 up to M6, so that it serves only the drop from the trunk to the pin. Any other shape below M6, or above M7, is a fault. The report gives the trunk nets, their wire length on M6 and M7, the stubs with their length, and the faults.

Padding
-------

A cell is padded when its LEF master has six or more signal pins (supply pins not counted) or is a clock gate (``ICG*``). For each padded cell the audit takes the one site (0.054 um) just west of it and the one just east of it in its row, and requires both to be empty. A site counts as empty when nothing but filler or decap cells (LEF class CORE SPACER) covers it, since those are placed after legalization and carry no signal. Another standard cell or a macro over either site is a fault, named with the side and the neighbour. The flow places with the same rule (one site each side of the same masters), so a fault means that a later step moved a cell.

Reserved M7 tracks
------------------

The reserved tracks are every third track of the M7 track grid from its first track, at x = 0.016 + 0.192 k um from the block's origin. The audit first checks that the grid is uniform. It then takes every M7 shape of the block, signal wires, vias with an M7 landing and the power grid's special wires alike, and fails any whose extent across the track comes closer than the M7 spacing (0.032 um) to the metal of a minimum-width wire on a reserved track (the track's centre line with half the M7 width on each side), since a feedthrough there would break spacing or short to it. The report gives the number of M7 shapes checked and the faults.

Result
------

Counts from the release runs of release 1.3, on the spare layouts that the hand-off views come from (run R35 for 850 MHz, run R36 for 950 MHz):

.. list-table::
   :header-rows: 1
   :widths: 28 30 30 12

   * - Rule
     - Checked, 850 MHz
     - Checked, 950 MHz
     - Faults
   * - clock trunks on M6 and M7
     - 240 trunk nets, 5,454.3 um on M6 and M7, 9,968 pin-access stubs (198.9 um)
     - 225 trunk nets, 5,402.4 um on M6 and M7, 9,696 pin-access stubs (192.4 um)
     - 0 and 0
   * - padding
     - 13,192 padded cells, both sides
     - 13,180 padded cells, both sides
     - 0 and 0
   * - reserved M7 tracks
     - 113,629 M7 shapes against 851 reserved tracks
     - 123,046 M7 shapes against 851 reserved tracks
     - 0 and 0

Release 1.2's spare layouts (runs R31 and R32) gave 228 and 224 trunk nets, 13,209 and 13,237 padded cells and 113,720 and 123,045 M7 shapes, with no fault, the same counts as the release layouts under them. The spares add no clock net and no wire above M5, and no spare has six or more signal pins or is a clock gate, so the padding rule asks nothing of them.

Each of the three checks was seen to fail once on a planted fault (a trunk wire moved to M4, a padded cell's neighbour moved against it, and a wire laid on a reserved track), as the run record of run R19 describes.
