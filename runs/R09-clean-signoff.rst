R09: clean make signoff after the fixes of R08
==============================================

Commit ce001ef, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it: 62 minutes in all, of which about 5 for the rebuild to GDS and 55 for the sign-off run with ``-j 4``. The make target exited 0. While the run was going, ``signoff run signoff/sagaing_cabac.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record --record`` on the same build wrote the 17 main figures to runs/signoff.csv (committed as written), and the whole run's record check then compared its own figures with them. A run of the same flow at commit 449d921 was stopped for the bench fix and decided nothing.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (16.67, 10.38) in sagaing_cabac ... [open: tool: ...]
   PASS  rtl          7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN sagaing_cabac (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - setup WNS SS / FF (ps), flow, extracted
     - +14.9 / +200.1
     - +15.0 / +199.4
   * - hold WNS SS / FF (ps), flow, extracted
     - +24.2 / +8.1
     - +25.3 / +8.1
   * - sign-off worst setup / hold (ps)
     - +33.5 / +7.3
     - +32.9 / +7.2
   * - slew and capacitance headroom with the test ports free
     - -12.5% (12 pins over)
     - 24.7%
   * - electrical, gatesim
     - 11 of 13, 1 of 24
     - 13 of 13, 24 of 24
   * - skew, flow report / own check (ps)
     - 32.6 / not run
     - 33.0 / 56.1
   * - IR drop VDD / VSS
     - 1.25% / 1.44%
     - 1.25% / 1.44%
   * - audit: trunk, padding, reserved-track faults
     - not run
     - 0, 0, 0
   * - SLVT share
     - not run
     - 5.3%

The project's own checks, from the same target::

   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   Utilization: 52.23% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   SLVT share: 5.3% (2975 SLVT, 5848 LVT, 47714 RVT of 56537 cells in final.def), limit 35% PASS
   Clock skew: 56.1 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 194.8 to 250.9 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0

The route stage's repair with the test ports free already took the scan enable branch back under its limit, so the ECO's first round found 24.7% of headroom and only added seven hold cells. What stays open is the drc row (run R07) and, outside sign-off, the RTL proof of the equivalence chain (signoff/pending, ``equiv-rtl``).
