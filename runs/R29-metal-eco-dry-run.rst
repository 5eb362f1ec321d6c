R29: dry run of the metal-only ECO, revision 2 of the ID register
=================================================================

Working checkout at commit ff583dd: ``make metal-eco ECO=revision2 THREADS=4`` on run R27's spare layout of the 850 MHz grade, then sign-off's checks that judge such an ECO with ``signoff/sagaing_cabac_metal_eco.toml -D eco=revision2``, in three runs with their own ``--out`` (frozen, structure, equiv and rtl; routing, lvs, parasitics, slack, corners and electrical; drc), and further drc seeds. The dry run changes neither the committed RTL nor either released layout, and it is not released.

The change
----------

The revision field of address 0x00 (bits 15:8) goes from 1 to 2: ``NODE_INFO`` becomes 32'h2650_0200 in ``eco/revision2/rtl.patch``. In the release netlist bit 8 of the read data is an OA211 (``u_ring/_1433_``) whose input C is the select "address is not 0x00" (``u_ring/_0757_``), inverted by ``u_ring/_1434_``, and bit 9 has no term for address 0x00. Both feed the capture registers ``u_ring/ring_out_data[8]`` and ``[9]`` through the AO32 select of the ring's read and write data. ``eco/revision2/netlist.txt``:

- Bit 8: pin C of ``u_ring/_1433_`` moves from ``u_ring/_0757_`` to the tie-high net of cluster c02_07, so the bit reads 0 at address 0x00 and as before elsewhere.
- Bit 9: the spare ``spare_c02_07_nand2`` drives ``u_ring/_0826_`` with NAND2(``u_ring/_0825_``, ``u_ring/_0757_``) in place of the inverter ``u_ring/_1438_``, whose output is left open. The bit reads 1 at address 0x00 and as before elsewhere.

Cluster c02_07 is the nearest with both kinds (8.7 um of Manhattan distance from the NAND2 to the nearest cell of each of its three nets). Before the run, the two bits' D-input cones (85 cells, 43 inputs) were extracted from the netlist before and after the change and proved by a SAT miter against a reference written from the ring node's read mux with the old and the new ``NODE_INFO``: the old cone equals the old reference, the changed cone the new one, and the changed cone differs from the old reference only on a read of address 0x00. A wrong tie (low for high) and the NAND2's B on the opposite select were seen to fail that proof.

The flow
--------

::

   patch -p1 -d build/metal/revision2/source < eco/revision2/rtl.patch
   ECO design: 30 RTL files from build/metal/revision2/source, written to build/metal/revision2/design.json
   Metal ECO: 3 cells changed, 5 nets changed, 5 of them to route
   [INFO DRT-0199]   Number of violations = 0.
   Splice: wiring of 5 nets taken from build/metal/revision2/eco_scratch.def into build/metal/revision2/final.def
   [INFO DRT-9905] check_wiring: 0 faults.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Net
     - Layers before
     - Layers after
   * - ``u_ring/_0757_`` (4 pins)
     - M2 to M5, V1 to V4
     - M2 to M4, V1 to V3
   * - ``u_ring/_0825_`` (2 pins, then 3)
     - M2, M3, V1, V2
     - M2, M3, V1, V2
   * - ``u_ring/_0826_`` (2 pins)
     - M2, V1
     - M2, M3, V1, V2
   * - ``spare_c02_07_tie_hi`` (13 pins, then 14)
     - M2, M3, V1, V2
     - M2 to M4, V1 to V3
   * - ``spare_c02_07_tie_lo`` (22 pins, then 20)
     - M2 to M4, V1 to V3
     - M2 to M4, V1 to V3

Each path also starts on the cells' M1 pins, with a V1 cut. No wire of any other net, no cell, no fill and nothing on M6 to M9 changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Timing (SS, ``func``)
     - Spare layout (R27)
     - After the ECO
   * - setup at ``ring_out_data[8]`` / ``[9]`` (ps, ``ring_clk`` at 100 MHz)
     - +5,296.3 / +5,350.0
     - +5,293.9 / +5,333.4
   * - hold at ``ring_out_data[8]`` / ``[9]`` (ps)
     - +68.5 / +61.3
     - +66.3 / +59.2
   * - worst setup func SS / FF, hold SS / FF (ps)
     - +32.8 / +198.1, +11.7 / +8.7
     - +32.8 / +198.1, +11.7 / +8.7
   * - audit: trunk, padding, reserved-track faults
     - 0, 0, 0
     - 0, 0, 0

Sign-off's ECO checks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Check (run, own ``--out``)
     - Result
     - What it showed
   * - frozen (proofs)
     - 10 of 10
     - base layers, pins, pin order and outline unchanged, and no change on M7, V6, V7, M8, V8 or M9; cells added, removed, resized and moved 0, nets rerouted 5
   * - structure (proofs)
     - 6 of 6
     - no latch, loop, constant output, unread input, undriven net or net with several drivers
   * - equiv (proofs)
     - 6 of 6
     - 289 of 289 outputs and 9,491 of 9,491 registers' next states equal to the patched RTL synthesized again
   * - rtl (proofs)
     - 7 of 7
     - 289 of 289 outputs and 7,890 of 9,493 registers' next states proved equal to the patched RTL, the rest on 64 random runs of 20,000 cycles with no difference (as in the releases)
   * - routing (layout)
     - 6 of 6
     - 0 of 59,565 signal nets open, 0 violations, 0 shorts, no net above M7
   * - lvs, parasitics, corners (layout)
     - 7, 3 and 11 of them
     - the GDS traced to the netlist, every loaded net annotated
   * - slack (layout)
     - 36 of 36
     - setup func SS +32.8 ps (``coef_out_ready`` into the output stage's clock gate), hold func SS +11.7 ps
   * - electrical (layout)
     - 13 of 13
     - slew, capacitance and fanout
   * - drc (drc, default sample)
     - pass
     - no marker of a judged rule in 41 windows, none of them over a changed wire

The changed wires lie in windows 3.10, 3.11 and 4.11 (column.row of the die's 17 by 12 windows, from the south-west), and the default sample reached none of them. Sign-off's drc writes a sample's window clips before it checks them, so we started seeds 1, 3, 4, 5, 8 and 10 to 18, read which windows each had clipped, and stopped those that reached none of the three. Seed 7 reaches 3.10 and 4.11 and seed 14 reaches 3.11 (``signoff run ... --only drc --seed N``, each with its own ``--out``), and both ran to the end:

::

   PASS  drc          3 of 3 items passed, 3912 s      (seed 7)
   PASS  drc          3 of 3 items passed, 3924 s      (seed 14)

``scripts/drc_windows.py --nets=build/metal/revision2/eco_nets.txt`` over the three samples:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Net
     - Windows under its wire, checked
   * - ``spare_c02_07_tie_hi``
     - 2 of 2
   * - ``spare_c02_07_tie_lo``
     - 1 of 1
   * - ``u_ring/_0757_``
     - 2 of 2
   * - ``u_ring/_0825_``
     - 2 of 2
   * - ``u_ring/_0826_``
     - 2 of 2

The three samples together checked 94 of 204 windows with no marker of a judged rule. The script still exits 1 because two snapshot banks lie in no checked window, which matters for the whole layout but not for this change, whose base layers are the spare layout's.

The own checks then ran on the ECO's final netlist and DEF (``make BUILD_DIR=build/metal/revision2 ECO_LAYOUT=metal PLACE_DEF=build/place.def STITCH_LOG=build/logs/global_place.log SCAN_STAGE=final`` with each target): supply taps, the scan shift of all 22 chains (``SCAN SHIFT PASSED``), utilization 52.23% at placement, SLVT 4.1% and skew 55.9 ps over 9,206 sinks, as on the spare layout. The ECO used no spare flip-flop, so no clock or chain changed.

The bench is left out. The lock holds it at revision 1, and its register case reads 0x26500100 at address 0x00, so on the patched RTL it would fail by design. The equiv and rtl checks prove the changed netlist against the patched RTL instead, which is what the bench's register case would show.
