R35: sign-off of the 850 MHz grade with spare cells, release 1.3
================================================================

Commit 76ee19b, ``make signoff RELEASE=1 THREADS=8`` in a fresh clone with the lock folder beside it, 48 minutes beside run R36. It rebuilt the release from the mended RTL to GDS in build/ with release 1.2's pins, applied the spare ECO in build/spares/, ran sign-off with signoff/sagaing_cabac_spares.toml under its release bars, and then the reset check, the supply taps, the scan shift on the final netlist, the own checks, the audit and the views on the spare layout, and the spare check. The make log ends ``MAKE_EXIT=0``. In the same clone ``make port-comparison`` then compared each port's timing of the spare layout with the release layout's. The final DEF and GDS of both layouts equal those of run R34's working build byte for byte (``scripts/compare_layouts.py``).

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 135 s
   PASS  frozen       7 of 7 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  crossings    7 of 7 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 487 s
   PASS  macros       11 of 11 items passed, 532 s
   PASS  power        4 of 4 items passed, 702 s
   PASS  parasitics   3 of 3 items passed, 760 s
   PASS  electrical   13 of 13 items passed, 761 s
   PASS  corners      11 of 11 items passed, 762 s
   PASS  slack        36 of 36 items passed, 762 s
   PASS  bench        16 of 16 items passed, 856 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  routing      6 of 6 items passed, 1188 s
   PASS  exceptions   3 of 3 items passed, 1226 s
   PASS  constrained  19 of 19 items passed, 1226 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  sdc          23 of 23 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 1440 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  rtl          7 of 7 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 1904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Items worth reading: ``ir`` 1.3225% on VDD and 1.2263% on VSS, both at the snapshot banks; ``frozen`` 1,286 cells added, 0 removed, resized or moved, 164 nets rerouted; ``rtl`` 289 of 289 outputs and 7,882 of 9,502 registers' next states proved, 0 differences in 64 random runs; ``mutants`` 27 of 30 and 20 of 20, with the survivors of run R33; ``drc`` no marker in the 41 windows of its sample.

Spare ECO and own checks
------------------------

::

   Spares: 1294 cells in 82 clusters, 6 clusters dropped, 18 kinds without room, 0 left out, 1268 fillers and decaps removed
   Spares: 1286 cells in 82 clusters, 6 clusters dropped, 18 kinds without room, 8 left out, 1260 fillers and decaps removed
   Splice: wiring of 164 nets taken from build/spares/spares_scratch.def into build/spares/final.def
   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS
   scan shift: 22 chains, 9500 flip-flops reported, 1500 shift cycles, 0 failures
   Utilization: 52.46% (53420 cells 7835.5 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS
   SLVT share: 4.4% (2590 SLVT, 5180 LVT, 50872 RVT of 58642 cells in final.def), limit 35% PASS
   Clock skew: 52.2 ps over 9215 core_clk sinks (9206 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 227.5 to 279.7 ps, slow corner, final.def, final.spef, limit 80 ps PASS
   Clock trunks: 240 nets, 5454.3 um on M6-M7, 9968 pin-access stubs (198.9 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13192 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113629 shapes on M7 checked, 0 on a reserved track or within 0.032 um of one
   Clock arrival func: core_clk mean SS 193.6 ps, TT 145.4 ps, FF 118.4 ps
   Abstract: 469 pins, 467 ports in the netlist, 0 missing, 0 extra, supplies missing: none
   VIEWS PASS
   Spares: 1286 in 82 clusters, 2.24% of 57356 placed cells, target 1.5% to 3.0% PASS
   Spare distance: 10.69 um from u_ctx/_10609_ to cluster c04_01, the largest over 57356 placed cells, target 11.0 um PASS
   Spare ECO: 0 released cells moved, 0 removed, 1260 fillers and decaps gave way, 3901 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 164 tie nets routed (0 other new nets) PASS
   SPARE CHECK PASS

The chains are 294 flip-flops on ``ring_clk`` and, on ``core_clk``, 13 of 438 and 8 of 439 (release 1.2: one of 437 and 20 of 438), since the mended RTL has 9 more flip-flops. No cluster lost its tie cell to the rule of commit 4b9a757 on this layout. The spares by kind: 82 each of ``aoi22``, ``buf4``, ``inv1``, ``inv2``, ``tiehi`` and ``tielo``, 81 each of ``buf2``, ``nand2``, ``nor2``, ``oai21`` and ``oai22``, 80 each of ``aoi21``, ``nand3`` and ``xor2``, 76 of ``xnor2`` and 73 flip-flops.

Abstract and boundary against release 1.2
-----------------------------------------

``scripts/check_views.py --compare`` with the abstract of release 1.2's spare layout, rebuilt at 8672ab9 in run R34:

::

   Other grade: 469 pins and 851 reserved tracks compared with .../rel12/build/spares/views/sagaing_cabac.lef, 0 differences

The boundary timing against release 1.2 is run R34's (the layouts are the same): inputs' hold at FF up to +37.6 ps, clock-to-output at SS up to +74.4 ps, insertion up to -11.9 ps. Against the release layout of this commit the spare layout moved the inputs' hold at FF by up to -1.65 ps (``scan_in[18]``, and 93 other ``core_clk`` inputs by -1.55 to -1.63 ps), because the budgets' reference register changed from ``u_res/u_coef_fifo/coef_out_data[21]`` to ``coef_out_data[80]``; the timing models moved by 0.45 ps at most and the insertion delays by 0.01 ps:

::

   input hold func FF: 150 compared, largest move -1.65 ps (scan_in[18]), 94 over 1.0 ps FAIL
   clock to output func SS: 311 compared, largest move +0.45 ps (coef_out_data[65]), 0 over 1.0 ps PASS
   insertion delay func SS: 10 compared, largest move +0.00 ps (core_clk mean), 0 over 1.0 ps PASS
   PORT COMPARISON FAIL

The port comparison is not part of ``make signoff``, and its miss is a statement about the reference register, not a fault of the layout: the integration notes give the spare layout's figures.

Not run: drc on windows beyond the default sample, IR drop at tap pitches other than 20 um.
