Runs
====

One row a run that decided something. runs/signoff.csv holds the main figures as ``signoff run ... --record --only`` wrote them on release 1.3's layouts in run R34, for each grade's release and spare configurations, with the bench's figures as written at commit 9f2efc1; each whole run's record check holds its own figures to them. From R18 on, slack and hold are the final timing's, on sign-off's timer. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the specification's uncertainty; before the clock tree, clocks are ideal. Area is standard-cell area after scan, without macros.

.. list-table::
   :header-rows: 1
   :widths: 7 11 16 9 9 9 9 8 9 13

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - 85f01be
     - detailed placement
     - -0.9
     - -0.9
     - not run
     - not run
     - not run
     - 51,378
     - 7,421
   * - R02
     - 3b700c3
     - synthesis at 2, 3, 4 lanes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 48,918 / 50,544 / 51,600
     - not measured
   * - R03
     - 7effad5
     - detailed placement
     - +46.9
     - 0.0
     - not run
     - not run
     - not run
     - 50,262
     - 7,522
   * - R04
     - 90439c4
     - routed, extracted
     - +21.3
     - 0.0
     - +13.2 SS, -0.8 FF
     - 0
     - 0 (router)
     - 50,262
     - 7,522
   * - R05
     - 90439c4
     - whole sign-off (stopped before rtl)
     - slack pass
     - 
     - slack pass
     - 0
     - 32 (M4.S.2, 41 of 204 windows)
     - 
     - 
   * - R06
     - def85ed
     - final (ECO), whole sign-off
     - +18.6
     - 0.0
     - +18.1 SS, +8.2 FF
     - 0
     - 0 (router)
     - 50,692
     - 7,572
   * - R07
     - def85ed
     - drc and lvs on the R06 layout, GDS without macro metal
     - not run
     - not run
     - not run
     - not run
     - 32 (M4.S.2, inside the kit's macro abstract)
     - 
     - 
   * - R08
     - 5e478ce
     - whole sign-off after the RTL freeze
     - +14.9
     - 0.0
     - +24.2 SS, +8.1 FF
     - 0
     - 32 (M4.S.2, macro abstract)
     - 50,734
     - 7,575
   * - R09
     - ce001ef
     - clean make signoff, SIGNOFF OPEN (drc only)
     - +15.0
     - 0.0
     - +25.3 SS, +8.1 FF
     - 0
     - 32 (M4.S.2, macro abstract)
     - 50,734
     - 7,575
   * - R10
     - d7371da
     - drc and lvs on R09's layout, GDS with and without the macros' abstracts; hand-off views
     - +15.0
     - 0.0
     - +25.3 SS, +8.1 FF
     - 0
     - 0 with the macros left empty, 32 with their abstracts drawn
     - 50,734
     - 7,575
   * - R11
     - 8a7e2a0
     - clean make signoff, SIGNOFF PASS
     - +15.0
     - 0.0
     - +25.3 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R12
     - 0cf324a
     - clean make signoff, SIGNOFF PASS, with the parameter-check cases
     - +15.0
     - 0.0
     - +25.3 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R13
     - c61512a
     - power and IR only, on R12's layout, fed at rows of taps every 5, 10, 20 and 40 um
     - not run
     - not run
     - not run
     - not run
     - not run
     - 50,734
     - 7,575
   * - R14
     - c61512a
     - clean make signoff, SIGNOFF PASS, with the latency reports in the views
     - +15.0
     - 0.0
     - +25.3 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R15
     - 27b018d
     - clean make signoff, SIGNOFF PASS, wide M9 straps and the supplies fed at rows of taps
     - +15.0
     - 0.0
     - +26.3 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R16
     - 138a1b4
     - clean make signoff, SIGNOFF PASS, via stacks from the macro stripes to the wide straps
     - +26.6
     - 0.0
     - +10.9 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R17
     - 9e8409c
     - clean make signoff, SIGNOFF PASS, R16's layout with the added pads marked as via landings
     - +26.6
     - 0.0
     - +10.9 SS, +8.1 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R18
     - a18e532
     - ECO and final timing again on R17's routed database, hold correlation (study)
     - +36.9
     - 0.0
     - +15.9 SS, +8.8 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R19
     - f4993cb
     - own checks on planted faults in copies of R17's build, each failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 50,734
     - 7,575
   * - R20
     - e51fcf3
     - clean make signoff RELEASE=1, SIGNOFF PASS, release 1.0
     - +36.9
     - 0.0
     - +15.9 SS, +8.8 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R21
     - 186f585
     - 950 MHz grade, first build to the final timing, power, ir and timing checks of sign-off
     - +28.5
     - 0.0
     - +32.2 SS, +9.1 FF
     - 0
     - 0
     - 50,709
     - not measured
   * - R22
     - a40c851
     - 950 MHz grade with stacks along the snapshot banks' stripes, power and ir, three drc samples
     - +17.1
     - 0.0
     - +33.1 SS, +9.1 FF
     - 0
     - 0
     - 50,709
     - 7,807.5
   * - R23
     - a9d5195
     - 950 MHz grade with the release's pins, views with the abstract comparison, recorded for sign-off
     - +15.1
     - 0.0
     - +33.1 SS, +9.0 FF
     - 0
     - 0
     - 50,709
     - 7,804.1
   * - R24
     - e51fcf3, e510763, b49291d
     - 850 MHz release rebuilt from clean clones and compared byte for byte; make signoff RELEASE=1 at e510763, SIGNOFF PASS
     - +36.9
     - 0.0
     - +15.9 SS, +8.8 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R25
     - 91ba7fe
     - clean make signoff GRADE=950 RELEASE=1, SIGNOFF PASS (29 passed, none open) with every own check and the views check passing, release 1.1's 950 MHz grade
     - +15.1
     - 0.0
     - +33.1 SS, +9.0 FF
     - 0
     - 0
     - 50,709
     - 7,804.1
   * - R26
     - 86accb4
     - bench in four states from X traced to the unreset ``nxn`` of the intra mode pipeline, the simulator's X handling and not a defect
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - R27
     - 6631eed to 6292eed
     - spare ECO on the 850 MHz release (1,278 spares, no released net rerouted), port comparison within 1 ps; the first whole sign-off of the spare configuration killed for memory after 21 passing checks, its figures recorded by two partial runs
     - +32.8
     - 0.0
     - +11.7 SS, +8.7 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R28
     - ff583dd to 6292eed
     - spare ECO on the 950 MHz grade (1,286 spares), inputs' hold at FF up to 1.34 ps over release 1.1, first whole sign-off of its spare configuration, recorded
     - +14.4
     - 0.0
     - +33.1 SS, +9.0 FF
     - 0
     - 0
     - 50,709
     - 7,804.1
   * - R29
     - ff583dd
     - metal-only ECO dry run, revision 2 of the ID register with one spare NAND2 and one tie net; sign-off's ECO checks
     - +32.8
     - 0.0
     - +11.7 SS, +8.7 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R30
     - 090e5f0
     - first try of release 1.2's runs from clean checkouts: 850 MHz passed everything; at 950 MHz SIGNOFF PASS, but the views check failed on make variables passed to the release's build, mended in 8672ab9
     - +32.8 / +14.4
     - 0.0
     - +11.7 SS, +8.7 FF / +33.1 SS, +9.0 FF
     - 0
     - 0
     - 50,734 / 50,709
     - 7,575 / 7,804.1
   * - R31
     - 8672ab9
     - release 1.2 at 850 MHz: ``make signoff RELEASE=1`` with spares from a clean checkout, SIGNOFF PASS, 30 passed, every own check, views and spare check passing; release layout equal to e51fcf3's; port comparison within 1 ps
     - +32.8
     - 0.0
     - +11.7 SS, +8.7 FF
     - 0
     - 0
     - 50,734
     - 7,575
   * - R32
     - 8672ab9
     - release 1.2 at 950 MHz: ``make signoff GRADE=950 RELEASE=1`` with spares from a clean checkout, SIGNOFF PASS, 30 passed, every own check, views and spare check passing; release layout equal to 91ba7fe's; inputs' hold slack at FF up to 1.34 ps over 1.1's
     - +14.4
     - 0.0
     - +33.1 SS, +9.0 FF
     - 0
     - 0
     - 50,709
     - 7,804.1
   * - R33
     - 61ad08c to ad09157
     - bench with the new cases on release 1.2's RTL (11 of 16 items, the five fault cases failing), on the mended RTL (16 of 16, coverage and mutants passing) and with each mend taken out in turn (each fault's run fails)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - R34
     - 61ad08c to 76ee19b
     - both grades of the mended RTL to GDS with spares: the pin placer moved 409 of 467 pins and one cluster's tie net had no load, so both grades take release 1.2's pin table and unloaded tie cells go; figures of the four configurations recorded; release 1.2 rebuilt at 8672ab9 for comparison
     - +24.1 / +4.7
     - 0.0
     - +22.4 / +26.8 SS, +9.0 / +9.1 FF
     - 0
     - 0
     - 51,155 / 50,870
     - 7,626.3 / 7,596.9
   * - R35
     - 76ee19b
     - release 1.3 at 850 MHz: ``make signoff RELEASE=1`` with spares from a clean checkout, SIGNOFF PASS, 30 passed, every own check, views and spare check passing; layouts equal to R34's; abstract equal to release 1.2's
     - +24.1
     - 0.0
     - +22.4 SS, +9.0 FF
     - 0
     - 0
     - 51,155
     - 7,626.3
   * - R36
     - 76ee19b
     - release 1.3 at 950 MHz: ``make signoff GRADE=950 RELEASE=1`` with spares from a clean checkout, SIGNOFF PASS, 30 passed, every own check, views and spare check passing; layouts equal to R34's
     - +4.7
     - 0.0
     - +26.8 SS, +9.1 FF
     - 0
     - 0
     - 50,870
     - 7,596.9
   * - R37
     - d912ed1
     - the throughput rule's missing costs measured with a probe on 22 bench runs: a node after a CU of one bin costs 2 bubbles, 7 cycles outside BUSY_COUNT between segments of three words, at most 2 cycles of intra hand-over wait a TU and 3 a CU
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - R38
     - e1e34d1
     - the claim proofs' PDR engine run 24 times on each proof's model: with SymbiYosys's anytime schedule the drain proof went past 15 s on 3 runs, with it off on none; the proofs now run without it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - R39
     - eada2b8
     - the node's second bubble measured with the probe of R37 on skipped CUs of one and two bins and PCM CUs of one and two bins: it follows every skipped CU with MaxNumMergeCand 1 (374 bubbles with one bin or two) and no PCM CU
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
