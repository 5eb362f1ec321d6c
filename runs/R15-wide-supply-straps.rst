R15: wide M9 straps, and the supplies fed at rows of taps
=========================================================

Commit 27b018d, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it, 70 minutes, while run R14 and the scratch runs below shared the machine. Run R13 showed that the grid of 0.064 um fingers held the drop under 3% only when the parent fed every finger at least every 10 um. Since then the power grid has wide M9 straps of 0.96 um between the finger pairs, tied to the M8 straps by V8 arrays, and M8 straps of 0.16 um over each macro in the gaps between its M4 stripes, which tie the macro's fingers to the wide straps above it. The V8 arrays that the strap grid also drops on the fingers under the M8 straps (5,357) are removed after the grid is built. Sign-off now feeds each net at rows of V9 taps 20 um apart across every M9 stripe, read from signoff/sagaing_cabac.taps.toml, and ``make signoff`` checks that file against the layout. The RTL, constraints and every other stage are unchanged.

::

   PASS  ir           2 of 2 items passed, 3200 s
           note: static, with ideal supplies: VDD at the 642 points of power.sources; VSS at the 636 points of power.sources
   PASS  drc          3 of 3 items passed, 3001 s
   PASS  routing      6 of 6 items passed, 1858 s
   SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   Clock skew: 57.4 ps over 9206 core_clk sinks (...), late arrival 196.9 to 254.3 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0

Placement is R14's (the placed DEF's components are the same). The clock arrival read 3 to 4 ps later at SS than in R14 (211.4 against 207.8 ps at the earliest sink), which we put down to the extraction seeing the wide straps and the M8 straps over the macros; we did not trace it further. The ECO stage then added three hold buffers where R14 added four, 56,536 cells in all, and the flow's hold at SS rose from 25.3 to 26.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (fingers only)
     - R15 (wide straps)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - static drop, fed along every M9 pin
     - 1.25% / 1.44%
     - not run
   * - static drop, rows of taps every 10 um
     - 2.54% / 2.75% (R13)
     - 1.50% / 1.74%
   * - static drop, rows of taps every 20 um
     - 6.00% / 6.19% (R13)
     - 1.89% / 2.23% (sign-off)
   * - static drop, rows of taps every 40 um
     - 20.40% / 14.35% (R13)
     - 3.51% / 3.42%
   * - setup / hold at SS, flow (ps)
     - +15.0 / +25.3
     - +15.0 / +26.3
   * - setup / hold, sign-off (ps)
     - +32.9 / +7.2
     - +33.3 / +7.2
   * - clock skew, own check (ps)
     - 56.1
     - 57.4

The 10 and 40 um rows ran as ``make ir-taps TAP_PITCHES="10 40"`` on a scratch build of the same commit, whose final DEF was byte for byte R15's.

Not run: drc on all windows (sign-off samples 41 of 204), and the parent's own grid and bumps.
