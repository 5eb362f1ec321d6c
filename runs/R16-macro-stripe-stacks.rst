R16: via stacks from the macro stripes to the wide straps
=========================================================

Commit 138a1b4, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it, 64 minutes.

In run R15 the worst drop sat on the four snapshot banks: 14.0 mV on VSS and 11.9 mV on VDD at the banks' supply points, while no standard cell saw more than 1.2 mV. The drop report draws each macro's current from its M4 stripes at the macro's centre, and its branch currents showed where the voltage went. A 64x28 bank is 14.6 um wide, so each of its stripes crossed only six fingers of its net, and each crossing had one stack of single cuts from V4 to V8 (about 46 ohm in sign-off's resistances). The grid generator had refused the stacks under the wide straps, because its via arrays there would span the strap and cross reserved M7 tracks. The larger 128x64 macros have about four times as many stacks for 1.3 times the current, and read 4 mV.

The power grid stage now copies a finger's stack onto every free M7 track centre under each wide strap of the stripe's net, at least 0.096 um inside the strap and 0.5 um from the stripe's ends, with one M8 pad along each row of stacks. That adds 4,600 stacks over the nine macros. Nothing else changed. We first added the same stacks to R15's routed layout by script and ran only power and IR on it, which gave 1.32% and 1.23% with taps every 20 um, and then rebuilt from the power grid on.

::

   Power grid: 5357 V8 arrays on fingers under M8 straps removed
   Power grid: 4600 via stacks from macro stripes to wide straps added
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.3225 % (at most 3), 8.33 mV at u_ctx/u_snap3/u_macro (81.667, 22.56)
           pass drop/VSS: 1.2263 % (at most 3), 7.73 mV at u_ctx/u_snap1/u_macro (81.667, 9.216)
   PASS  drc          3 of 3 items passed, 2856 s
   SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Clock skew: 60.8 ps over 9206 core_clk sinks (...), late arrival 201.7 to 262.5 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0

Global placement was the same as R15's, and from detailed placement on the layout differs, which we put down to the new stacks over the macros; we did not trace it further. Before the ECO the worst hold was 6.0 ps, under the ECO's margin, and the ECO added 83 hold buffers where R15 added three. Sign-off's worst hold fell from +7.2 to +3.5 ps at FF, now on the path from ``scan_in[5]`` to a scan input.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - static drop, rows of taps every 10 um
     - 1.50% / 1.74%
     - 0.93% / 0.73%
   * - static drop, rows of taps every 20 um (sign-off)
     - 1.89% / 2.23%
     - 1.32% / 1.23%
   * - static drop, rows of taps every 40 um
     - 3.51% / 3.42%
     - 2.91% / 2.38%
   * - setup / hold at SS, flow (ps)
     - +15.0 / +26.3
     - +26.6 / +10.9
   * - setup / hold, sign-off (ps)
     - +33.3 / +7.2
     - +34.6 / +3.5
   * - clock skew, flow / own check (ps)
     - 32.6 / 57.4
     - 50.4 / 60.8
   * - cells placed and routed
     - 56,536
     - 57,196
   * - SLVT share
     - 5.3%
     - 4.2%

Drops are VDD / VSS. The 10 and 40 um rows ran as ``make ir-taps TAP_PITCHES="10 40"`` on R16's build. A second drc sample (``--seed 2``) on R16's GDS also passed, and windows of both samples cover parts of the input FIFO, snapshot and coefficient FIFO macros with their new stacks.

CI then failed at this commit in the floorplan check, which takes a supply wire on M3 to M7 for a strap unless it carries the shape type that the grid generator gives its via landings, and the added M6 and M7 pads had the strap type (9,200 failures). Commit 9e8409c gives them the finger pads' type. Run R17, ``make signoff THREADS=8`` from a clean clone of that commit (63 minutes), rebuilt the same layout, with placed, routed and final DEFs equal to R16's once the shape type is set aside, and ended with SIGNOFF PASS and the same figures. CI passed at 9e8409c in 13 minutes.

Not run: drc on all windows (the above-row macros lie in no window of either sample), and the parent's own grid and bumps.
