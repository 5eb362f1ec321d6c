R13: static drop with the supplies fed at rows of taps
=====================================================

Sign-off feeds each supply net over its block pins, which for us are the 71 M9 fingers of each net along their whole length. That is an ideal parent, and the fingers are only 0.064 um wide (about 6.3 ohm a micron at sign-off's 0.401 ohm a square), so we measured how much of the drop depends on it. The layout is R12's. ``make ir-taps`` writes, for each pitch, a configuration that includes ours and adds ``power.sources`` at rows of taps across every finger (scripts/supply_taps.py reads the finger positions from the routed DEF). Each pitch then runs ``signoff run ... --only power,ir`` with its own ``--out``. The 5 and 10 um rows ran first from scratch copies of the configuration, with exactly the points that the script now writes. The 20 and 40 um rows come from ``make ir-taps TAP_PITCHES="20 40"`` at commit c61512a; scratch runs with the VSS rows 0.5 um higher had given 6.45% and 14.26% on VSS.

.. list-table::
   :header-rows: 1

   * - Taps on every finger
     - VDD
     - VSS
     - Worst point
   * - along the whole length (R12)
     - 1.25%
     - 1.44%
     - snapshot banks
   * - every 5 um
     - 1.54%
     - 1.76%
     - u_ctx/u_snap3
   * - every 10 um
     - 2.54%
     - 2.75%
     - u_ctx/u_snap1, u_snap2
   * - every 20 um
     - 6.00%
     - 6.19%
     - u_ctx/u_snap0, u_snap1
   * - every 40 um
     - 20.40%
     - 14.35%
     - u_ctx/u_snap0, u_snap2

The power figure was 36.605 mW in every run, 31.7 mW of it in the nine macros, whose Liberty power comes on top of the specification's estimates.

Diagnosis
---------

The worst point is always at the four snapshot banks. They stand in one column of 25 um from the middle of the south edge and reach the grid only through the via stacks from their M4 stripes to the fingers that cross them, so their current runs along those fingers to the nearest tap. Away from the macros the standard cells saw at most 13.3 mV on VDD and 5.3 mV on VSS with taps every 20 um (read from the runs' ir/VDD.voltage.csv and ir/VSS.voltage.csv). The drop report gives each macro's supply a single point, so how the solver spreads a macro's current over its M4 stripes decides the worst figure, and we did not look into that further. All figures rest on the abstract SRAM models.

Fix
---

The drop must not hang on a feed that no parent can give, so the grid was changed (run R15). In a scratch power grid we first added M9 straps 0.768 um wide between the finger pairs, one for each net every 4.608 um, tied to the M8 straps by V8 arrays. Two faults showed. The grid's M8 to M9 connection also put V8 arrays on the fingers, next to the rail stacks' own cuts and closer than the V8 spacing by our reading of their positions, so they are now removed after the grid is built. And the power grid generator refused every via stack from a macro's M4 stripes to a wide strap as obstructed, since it would cross the reserved M7 tracks, while the M8 straps stop at the macros' halos. The macros now get M8 straps of their own, in the gaps between their M4 stripes, which tie their fingers to the wide straps above them. With straps of 0.768 um the scratch layout read 2.00% and 2.41% with taps every 20 um, 3.96% and 3.75% every 40 um, and 9.51% and 4.06% every 80 um. The straps were then widened to 0.96 um, which still keeps the fingers at the 0.5 um spacing that M9 wires under 1 um wide need.

Not run: a drop with the parent's grid and bumps, which is the parent's analysis.
