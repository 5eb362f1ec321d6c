R36: sign-off of the 950 MHz grade with spare cells, release 1.3
================================================================

Commit 76ee19b, ``make signoff GRADE=950 RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 52 minutes beside run R35. It rebuilt the grade from the mended RTL to GDS in build/950/ with release 1.2's pins, applied the spare ECO in build/950/spares/, ran sign-off with signoff/sagaing_cabac_950_spares.toml under its release bars, and then the own checks, the audit, the views (with the 850 MHz release's abstract built in build/ for the comparison) and the spare check. The make log ends ``MAKE_EXIT=0``. ``make port-comparison GRADE=950`` followed in the same clone. The final DEF and GDS of both layouts equal those of run R34's working build byte for byte.

Verdict
-------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 505 s
   PASS  slack        36 of 36 items passed, 506 s
   PASS  corners      11 of 11 items passed, 506 s
   PASS  bench        16 of 16 items passed, 762 s
   PASS  macros       11 of 11 items passed, 813 s
   PASS  power        4 of 4 items passed, 821 s
   PASS  routing      6 of 6 items passed, 1027 s
   PASS  clocks       16 of 16 items passed, 1197 s
   PASS  exceptions   3 of 3 items passed, 1197 s
   PASS  constrained  19 of 19 items passed, 1197 s
   PASS  sdc          23 of 23 items passed, 1197 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  rtl          7 of 7 items passed, 1595 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Items worth reading: ``slack`` with +4.7 ps the worst setup (func, SS), a clock gating check into the coefficient FIFO's ``u_gate_hold`` (run R34); ``ir`` 1.1179% on VDD and 1.1417% on VSS against the grade's 1.5%; ``frozen`` 1,285 cells added, 0 removed, resized or moved, 166 nets rerouted; ``rtl`` 289 of 289 outputs and 7,903 of 9,502 registers' next states proved; ``mutants`` 27 of 30 and 20 of 20 with the same survivors.

Own checks, views and spares
----------------------------

::

   Spares: 1285 cells in 83 clusters, 5 clusters dropped, 33 kinds without room, 10 left out, 1280 fillers and decaps removed
   Splice: wiring of 166 nets taken from build/950/spares/spares_scratch.def into build/950/spares/final.def
   scan shift: 22 chains, 9500 flip-flops reported, 1500 shift cycles, 0 failures
   Utilization: 52.56% (53819 cells 7854.2 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   SLVT share: 8.8% (5190 SLVT, 8288 LVT, 45361 RVT of 58839 cells in final.def), limit 35% PASS
   Clock skew: 30.8 ps over 9215 core_clk sinks (9206 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 237.6 to 268.4 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 225 nets, 5402.4 um on M6-M7, 9696 pin-access stubs (192.4 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13180 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 123046 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Clock arrival func: core_clk mean SS 220.7 ps, TT 164.2 ps, FF 132.8 ps
   Clock arrival func: ring_clk mean SS 117.3 ps, TT 86.2 ps, FF 68.9 ps
   Other grade: 469 pins and 851 reserved tracks compared with build/views/sagaing_cabac.lef, 0 differences
   VIEWS PASS
   Spares: 1285 in 83 clusters, 2.23% of 57554 placed cells, target 1.5% to 3.0% PASS
   Spare distance: 10.59 um from u_seq/u_records/_2750_ to cluster c06_05, the largest over 57554 placed cells, target 11.0 um PASS
   Spare ECO: 0 released cells moved, 0 removed, 1280 fillers and decaps gave way, 3839 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 166 tie nets routed (0 other new nets) PASS
   SPARE CHECK PASS

The reset check, the supply taps and the scan shift passed as in run R35, with the same chains. The ``core_clk`` tree is 28.5 ps later at SS than release 1.2's (220.7 against 192.2 ps) and its spread 19.5 ps smaller (30.8 against 50.3 ps). The grade's abstract equals the 850 MHz grade's of this commit, and so release 1.2's (run R35).

Boundary
--------

Against release 1.2 (run R34, the same layouts): inputs' hold at FF up to +30.5 ps (``ring_node_id[4]``), clock-to-output at SS up to +108.9 ps (``coef_out_data[116]``), insertion up to +28.5 ps. Against the release layout of this commit:

::

   input hold func FF: 150 compared, largest move +0.11 ps (scan_in[5]), 0 over 1.0 ps PASS
   clock to output func SS: 311 compared, largest move +1.03 ps (coef_out_data[117]), 1 over 1.0 ps FAIL
   insertion delay func SS: 10 compared, largest move +0.02 ps (core_clk rise largest), 0 over 1.0 ps PASS
   PORT COMPARISON FAIL

One clock-to-output delay moved by 1.03 ps at SS (0.61 ps at TT, 0.48 ps at FF), from the coupling of the tie wires; the comparison is not part of ``make signoff``.

Not run: drc on windows beyond the default sample, IR drop at tap pitches other than 20 um.
