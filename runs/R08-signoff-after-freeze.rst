R08: first whole sign-off run after the RTL freeze
==================================================

Commit 5e478ce, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it: the clean rebuild to GDS took about 5 minutes, then the sign-off run (72 minutes with ``-j 4``) and the project's own checks. The RTL is the frozen one (commit eb2f5ea): dependent segments dropped after an error, a picture start awaited after a core reset, the intra mode unit emptied on an error, the final 0x03 dropped, and ``coef_out_ready`` taken off the coefficient FIFO's walk. The outline is the frozen 163.296 x 116.640 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R08
   * - cells after synthesis / placed and routed
     - 50,692 / 56,621
     - 50,734 / 56,537
   * - flip-flops
     - 9,489
     - 9,491
   * - setup WNS SS / FF (ps), flow, extracted
     - +18.6 / +197.2
     - +14.9 / +200.1
   * - hold WNS SS / FF (ps), flow, extracted
     - +18.1 / +8.2
     - +24.2 / +8.1
   * - sign-off setup / hold slack (ps)
     - pass
     - +33.5 (func, SS) / +7.3 (FF)
   * - IR drop (sign-off)
     - 1.44%
     - 1.44% (9.06 mV)
   * - line / branch coverage
     - above 90%
     - 99.2% / 98.6%
   * - mutants, general / control
     - 24 of 30 / 19 of 20
     - 26 of 30 / 19 of 20

Sign-off passed lock, size, design, placement, structure, grid, coverage, lvs, crossings, macros, equiv, power, routing, ir, parasitics, slack (36 of 36), corners, bench (16 of 16), exceptions, constrained, clocks, sdc, mutants and, for the first time, rtl (7 of 7; 1,610 of 29,278 compare points rest on 20,000 random cycles, the rest are proved). drc stayed open on its pending row (M4.S.2 inside the macro abstract, run R07). Three checks failed::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst load_slew8063/A 0.3394 ns (at most 0.32), u_res/u_parse/u_gate_tu/u_icg/SE 0.3394 ns (at most 0.32)
   FAIL  gatesim      1 of 24 items passed
           fail synth/case=short,traffic=coef_stall,reset=core,seed=11: fails from seed2: BENCH FAIL: syn_out record 0 differs
   FAIL  record       (no runs/signoff.csv yet)

Diagnosis and fixes
-------------------

- electrical: the twelve pins are one branch of the scan enable tree, driven by an INVx1 over about 50 um. The flow's timing view holds ``scan_en`` and ``scan_mode`` at 0 by case analysis, so the slews behind them are never propagated and ``repair_design`` never saw the branch (with both ports free our own timing reads 360 ps on the same pins). The repair on global routes and the ECO stage now judge and repair slew and capacitance with both ports free and 10% of each limit in hand (commit 449d921); a rerun of the route stages reported 24.7% headroom.
- gatesim: every failing run took a garbage record or beat in the first two edges of the power-up reset, from one random start each (``got ... e0c9e599e679fa5e`` at 2 ns). The synchronizer stages start unknown at power-up, so the ports mean nothing until the first reset has passed them, and the bench was ready to take a transfer from time zero. The bench now holds both readies low until the first reset ends, and the interface says so (commit ce001ef). A gate-level rebuild of the same netlist with that bench passed from the failing starts.
- record: the run's figures had never been recorded; they are recorded after the next clean run.

A search of 630 runs that moves the OVERRUN and EARLY_PARAM cuts across five streams was also repeated on the frozen RTL: 592 pass, and every one of the 20 single-cut failures is at a cut whose expected output depends on how bypass bins are grouped into operations, which the model and the RTL do differently (listed as open in the README).
