R11: clean make signoff, SIGNOFF PASS
=====================================

Commit 8a7e2a0, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it. The GDS now leaves the fakeram7 cells empty (R10), the bench pulses the ring reset in capture mode too, and ``make signoff`` ends with the hand-off views and their check. The run took 81 minutes in all: about 15 for the rebuild to GDS, 71 for the sign-off run with ``-j 4`` (longer than R09's 55, as a CI run and an equivalence proof shared the machine), and the rest for the project's own checks and the views. The make target exited 0. A first run at commit 1182694 was stopped during sign-off when the bench changed, and decided nothing.

::

   PASS  lvs          7 of 7 items passed, 455 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28
   PASS  slack        36 of 36 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 3044 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 39460 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 3302 s
   PASS  rtl          7 of 7 items passed, 4255 s
           note: not a full proof: 1610 of 29278 compare points rest on 20000 random cycles (...)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks that followed all passed::

   scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 0 failures
   RTL: RESET X-CHECK PASSED
   netlist: RESET X-CHECK PASSED
   Utilization: 52.23% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   SLVT share: 5.3% (2975 SLVT, 5848 LVT, 47714 RVT of 56537 cells in final.def), limit 35% PASS
   Clock skew: 56.1 ps over 9206 core_clk sinks (...), slow corner, final.def, final.spef, limit 80 ps PASS
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   VIEWS PASS

The layout is the same as R09's, so every timing, power and size figure is R09's to the last digit, and the record check compared them with runs/signoff.csv as recorded then. The utilization line counts the placed netlist's cells after scan, which is why it reads 52.23% against the 51.09% of the netlist at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R11
   * - verdict
     - SIGNOFF OPEN (drc on its pending row)
     - SIGNOFF PASS
   * - drc: markers outside the stock classes
     - 32 (M4.S.2, inside the fakeram7_128x64 abstract)
     - 0
   * - sign-off worst setup / hold (ps)
     - +32.9 / +7.2
     - +32.9 / +7.2
   * - IR drop, worst rail
     - 1.44%
     - 1.44%
   * - gatesim, rtl, record
     - 24 of 24, 7 of 7, 19 of 19
     - 24 of 24, 7 of 7, 19 of 19

Not checked by this run: sign-off's rtl check still rests 1,610 of its compare points on random cycles. The proof of the synthesized netlist against the RTL (``make equiv-rtl``) is a separate run, which ended EQUIVALENT after 718 s on 8 threads on the same netlist and is in CI from commit 6cad322.
