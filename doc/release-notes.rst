Sagaing-CABAC release notes
===========================

Release 1.3
-----------

Release 1.3 mends five faults of the RTL that were found at the ports, and lays both grades out again from the mended RTL, with release 1.2's pins and with spare cells:

- A skipped CU with MaxNumMergeCand 1 sent a stale merge_idx in its PU record. merge_idx is now taken in the step that ends its PU and is 0 where the stream does not code it.
- A transform node below depth 0 whose split is inferred (log2TrafoSize above MaxTbLog2SizeY) and whose parent's chroma flags were 0 read cbf_luma, and the rest of the CTU was misparsed. Such a node now goes straight to its first descendant at the largest transform size.
- A segment without its SEQUENCE word, its tile words or its TILE_ROWS word hung the decoder until a core reset. The segment's first data word, met while the intake still waits for a parameter word, now raises PARAMETER.
- An MVD outside 16 bits was reported only after the following mvp_lX_flag, behind PU and MVD records that carried a wrapped value. The range is now checked after each component's sign, before the next operation, and the unit sends no PU or MVD record.
- A core reset that met a counter snapshot on its way to the ring left every counter at 0, or could mix two captures. The core half's held copy is no longer clocked in core reset, so the ring reads the previous snapshot or the one that the core took before its reset, whole.

Each fault has a case in the bench that fails without its mend and passes with it (run R33). The workload's cycles and bins are those of release 1.2, so the throughput figures stand. NODE_INFO still reads revision 1, which the locked register case reads, so software can't tell release 1.3 from 1.2 by that register.

The layout is new, since the netlist is. Both grades take their pins from release 1.2's pin table (``flow/release_pins.txt``), so the abstract is 1.2's pin for pin, but the timing at the boundary, the insertion delays and the chains' order are new: 1.3 goes into 1.2's place, and the parent times it again with 1.3's views. The spare ECO is 1.2's, with one change: a tie cell with no spare on its net is left out. Run R35, ``make signoff RELEASE=1`` from a clean checkout of commit 76ee19b, ended with ``SIGNOFF PASS sagaing_cabac_spares: 30 passed``, and run R36, ``make signoff GRADE=950 RELEASE=1`` from a clean checkout of the same commit, with ``SIGNOFF PASS sagaing_cabac_950_spares: 30 passed``. In both every check of the project's own, the views check and the spare check passed. Release 1.2 is rebuilt from its own commit, 8672ab9 (run R34 did so and got R31's and R32's figures).

Figures of 1.3 come from the release runs R35 and R36, whose layouts equal byte for byte those of run R34, and those of 1.2 from runs R31 and R32.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 850 MHz, 1.3
     - 850 MHz, 1.2
     - 950 MHz, 1.3
     - 950 MHz, 1.2
   * - sign-off, release run
     - PASS, 30 checks (R35)
     - PASS, 30 checks (R31)
     - PASS, 30 checks (R36)
     - PASS, 30 checks (R32)
   * - worst setup, func at SS / FF
     - +24.1 / +205.8 ps
     - +32.8 / +198.1 ps
     - +4.7 / +173.6 ps
     - +14.4 / +165.5 ps
   * - worst hold at SS / FF, both modes
     - +22.4 / +9.0 ps
     - +11.7 / +8.7 ps
     - +26.8 / +9.1 ps
     - +33.1 / +9.0 ps
   * - least hold at an input at FF
     - +10.0 ps (``scan_in[18]``)
     - +8.7 ps (``scan_in[12]``)
     - +9.4 ps (``ring_in_data[13]``)
     - +9.4 ps (``ring_in_node[5]``)
   * - mean ``core_clk`` insertion delay at SS / FF
     - 193.6 / 118.4 ps
     - 193.0 / 117.4 ps
     - 220.7 / 132.8 ps
     - 192.2 / 117.2 ps
   * - cells after synthesis (sign-off's count); spares, clusters
     - 51,155; 1,286 in 82
     - 50,734; 1,278 in 83
     - 50,870; 1,285 in 83
     - 50,709; 1,286 in 83
   * - utilization at placement, and of the final die with spares
     - 52.46%, 55.29%
     - 52.23%, 55.27%
     - 52.56%, 55.35%
     - 52.30%, 55.33%
   * - power at SS on the workload, leakage
     - 36.55 mW, 1.48 mW
     - 36.60 mW, 1.47 mW
     - 41.00 mW, 1.67 mW
     - 41.02 mW, 1.64 mW
   * - static IR drop at SS, VDD / VSS
     - 1.32% / 1.23%
     - 1.32% / 1.23%
     - 1.12% / 1.14%
     - 1.12% / 1.14%
   * - SLVT share, clock skew
     - 4.4%, 52.2 ps
     - 4.1%, 55.9 ps
     - 8.8%, 30.8 ps
     - 8.1%, 50.3 ps
   * - audit: trunk, padding, reserved-track faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, mutants (run R33)
     - lines 99.61%, branches 99.00%; 27 of 30 and 20 of 20
     - lines 99.6%, branches 98.9%; 27 of 30 and 19 of 20
     - the same bench
     - the same bench

Release 1.2's weaknesses stand, with these changes:

- The 950 MHz grade's worst setup slack is +4.7 ps, a clock gating check into the coefficient FIFO's ``u_gate_hold`` from the bit window through the engine and the residual decoder's run decoder. The mended logic is not on it.
- The boundary timing, the insertion delays (28.5 ps more at SS on the 950 MHz grade's ``core_clk``) and the chain order are those of a new layout, so the parent times 1.3 again with its views. The abstract is 1.2's.
- NODE_INFO reads revision 1, as in 1.2.
- The metal-only ECO's dry run (``eco/revision2``) belongs to release 1.2's layout and was not derived again for 1.3.
- The snapshot case tries two delays a bench run, set by the seed.

Release 1.2
-----------

Release 1.2 holds both grades of release 1.1 with spare cells, and the metal-only ECO flow that a fix after tape-out would use:

- Each grade's release layout is rebuilt by the default build as before (its final DEF and GDS equal byte for byte those of clean builds at e51fcf3 and 91ba7fe, runs R27 and R28), and ``make spares`` then adds 83 clusters of 16 spare kinds into the sites of fillers and decaps, ties every spare input to its cluster's tie cells and routes only the tie nets (Sagaing-CABAC block specification, section Spare cells and ECOs). No released cell moves and no released net is rerouted.
- ``make signoff`` and ``make signoff GRADE=950`` sign off the spare layouts with their spare configurations, whose ``[frozen]`` tables start from the release layouts. Run R31, ``make signoff RELEASE=1`` from a clean checkout of commit 8672ab9, ended with ``SIGNOFF PASS sagaing_cabac_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults``, and run R32, ``make signoff GRADE=950 RELEASE=1`` from a clean checkout of the same commit, with ``SIGNOFF PASS sagaing_cabac_950_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults``. In both every check of the project's own, the views check and the spare check passed, and the release layout under the spares was equal byte for byte to a clean build at the grade's release commit. A first try of both runs at commit 090e5f0 (run R30) passed at 850 MHz, but the 950 MHz grade's views check failed there, because the make file passed the spare layout's variables on to the build of the release's abstract; 8672ab9 mends that and changes nothing else.
- ``make metal-eco ECO=NAME`` applies an RTL patch and a netlist change of spare pins to the spare layout, routes only the changed nets and proves the result against the patched RTL. Its dry run, revision 2 of the ID register on the 850 MHz grade, passed sign-off's ECO checks (run R29). It is not released: the released layouts read revision 1.
- The hand-off views of the spare layouts add ``sagaing_cabac_spares.csv``, the map of every spare.
- Releases 1.0 (commit e51fcf3, run R20) and 1.1 (commit 91ba7fe, run R25) are rebuilt by the default build of this release: ``make gds`` and ``make gds GRADE=950`` give their final DEF and GDS byte for byte (runs R31 and R32 compared them with clean builds at those commits), and ``make signoff SPARES=0``, with or without ``GRADE=950``, signs off a release layout alone with the grade's own configuration, as for release 1.1.

Figures of 1.2 come from the release runs R31 and R32, those of 1.1 from runs R20 (with R24) and R25.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 850 MHz, 1.2
     - 850 MHz, 1.1
     - 950 MHz, 1.2
     - 950 MHz, 1.1
   * - sign-off, release run
     - PASS, 30 checks (R31)
     - PASS (R20)
     - PASS, 30 checks (R32)
     - PASS (R25)
   * - worst setup, func at SS / FF
     - +32.8 / +198.1 ps
     - +36.9 / +198.2 ps
     - +14.4 / +165.5 ps
     - +15.1 / +164.6 ps
   * - worst hold at SS / FF, both modes
     - +11.7 / +8.7 ps
     - +15.9 / +8.8 ps
     - +33.1 / +9.0 ps
     - +33.1 / +9.0 ps
   * - least hold at an input at FF
     - +8.7 ps (``scan_in[12]``)
     - +8.8 ps
     - +9.4 ps (``ring_in_node[5]``)
     - +10.3 ps
   * - largest move against 1.1: input hold at FF, clock-to-output, insertion
     - 0.98, 0.79, 0.10 ps
     - 
     - 1.34, 0.61, 0.04 ps
     - 
   * - spares, clusters, share of the placed cells
     - 1,278, 83, 2.22%
     - none
     - 1,286, 83, 2.23%
     - none
   * - largest distance from a placed cell to a cluster
     - 10.62 um
     - 
     - 10.55 um
     - 
   * - utilization of the die, final, with spares
     - 55.27%
     - 54.47%
     - 55.33%
     - 54.52%
   * - power at SS on the workload, leakage
     - 36.60 mW, 1.47 mW
     - 36.60 mW, 1.47 mW
     - 41.02 mW, 1.64 mW
     - 41.01 mW, 1.64 mW
   * - static IR drop at SS, VDD / VSS
     - 1.32% / 1.23%
     - 1.32% / 1.23%
     - 1.12% / 1.14%
     - 1.12% / 1.14%
   * - SLVT share, clock skew
     - 4.1%, 55.9 ps
     - 4.2%, 55.9 ps
     - 8.1%, 50.3 ps
     - 8.3%, 50.3 ps
   * - frozen: cells added; nets rerouted
     - 1,278; 166 tie nets
     - 
     - 1,286; 166 tie nets
     - 

The 850 MHz grade of 1.2 drops into 1.1's place: each input's hold at FF, each output's clock-to-output delay and each clock's insertion delay are within 1 ps of 1.1's. The 950 MHz grade of 1.2 is not a drop-in for 1.1 by the inputs' hold at FF: the hold slack of the ``core_clk`` inputs grew, to more margin, by up to 1.34 ps, because the register that the port budgets count from changed. Its clock-to-output and insertion delays are within 1 ps, and the integration notes give the new input hold figures. Release 1.1's weaknesses stand, with these added:

- The budgets' reference register follows arrivals that the spares' tie wires moved by fractions of a picosecond, which moved every input's setup and hold at SS by 4.1 ps at 850 MHz.
- 13 and 11 clusters have no flip-flop, where released M2 wires crossed their rows, and 14 and 11 spares were left out where the router could not reach their pins.
- The dry run's bench was not run, since the lock holds it at revision 1.
- The first whole sign-off run of the 850 MHz spare configuration, which was to record its figures, was killed for memory after 21 passing checks, and two runs of the checks that give the figures recorded them instead (run R27). Run R31's record check passed against those rows.

Release 1.1
-----------

Release 1.1 holds two speed grades of ``sagaing_cabac`` from the same frozen RTL (commit eb2f5ea), the same bench and the same outline, pins, reserved M7 tracks, supply feed and modes, so that chip integration can put either into the same place:

- 850 MHz: release 1.0 unchanged. ``make signoff`` builds it, as before, and from commit e510763 on its final DEF and GDS are equal byte for byte to those of the release commit e51fcf3, with the same setup and hold per mode and corner, hold at each input, cells, drop and skew (run R24). Release 1.0 is now rebuilt by the default build of later commits: a clean checkout of e51fcf3 itself fails sign-off's lock check, because the lock now also holds the grade's limits file, which that commit lacks.
- 950 MHz: new. ``make signoff GRADE=950`` builds it in build/950/ and signs it off with the grade's limits (Sagaing-CABAC block specification, section Speed grade 950 MHz). Run R25, ``make signoff GRADE=950 RELEASE=1`` from a clean checkout of commit 91ba7fe, ended with ``SIGNOFF PASS sagaing_cabac_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and every check of the project's own and the views check passed.

``make views GRADE=950`` builds the grade's views in build/950/views/, the same set as the release's, and its check compares the grade's abstract with the release's pin by pin (name, direction, layer, rectangle) and track by track, and fails on any difference. The integration notes give each grade's insertion delays, hold at the inputs, port budgets and drop.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 850 MHz (runs R20, R24)
     - 950 MHz (run R25)
   * - core clock period
     - 1,176.47 ps
     - 1,052.63 ps
   * - worst setup, func at SS / FF
     - +36.9 / +198.2 ps
     - +15.1 / +164.6 ps
   * - worst hold at SS / FF, both modes
     - +15.9 / +8.8 ps
     - +33.1 / +9.0 ps
   * - least hold at an input at FF
     - +8.8 ps (``scan_in[12]``)
     - +10.3 ps (``ring_in_node[5]``)
   * - port budgets: bitstream, syntax, coefficient
     - 530, 590, 765 ps
     - 475, 528, 685 ps
   * - ``core_clk`` mean insertion delay, SS / TT / FF
     - 193.0 / 144.6 / 117.4 ps
     - 192.2 / 144.2 / 117.2 ps
   * - throughput on the workload
     - 1.338 bins a cycle
     - 1.338 bins a cycle
   * - cells after synthesis / placed and routed
     - 50,743 / 57,559
     - 50,718 / 57,694
   * - SLVT share
     - 4.2%
     - 8.3%
   * - clock skew over every ``core_clk`` sink
     - 55.9 ps
     - 50.3 ps
   * - static IR drop at SS, VDD / VSS (limit)
     - 1.32% / 1.23% (3%, of which the block keeps 1.5%)
     - 1.12% / 1.14% (1.5%)
   * - power at SS on the workload
     - 36.6 mW
     - 41.0 mW
   * - ECO hold buffers
     - 446
     - 159

What limits the 950 MHz grade's clock is the same as at 850 MHz: ``coef_out_ready`` into the output stage's clock gate (+15.1 ps), then the residual decoder's parse paths (+22.2 ps) and the bin engine's offset (+29.6 ps). The grade's known weaknesses are those of release 1.0 below, with these added:

- Its worst setup slack is 15.1 ps, under half of the 850 MHz grade's, and it is the same path, into the output stage's clock gate, whose clock arrives early.
- The grid over the snapshot banks differs from the release's below M9, and its stacks were checked by sign-off's drc only in the windows that the samples of runs R22 and R25 drew.
- Its pins are copied from the release's floorplan, so its own pin order was never chosen for its netlist.
- The drop at tap pitches other than 20 um was not run for the grade.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``sagaing_cabac``, the HEVC CABAC syntax decoder of one decode pipe, to chip integration, at 850 MHz. It is commit e51fcf3, signed off by run R20: ``make signoff RELEASE=1`` from a clean checkout of that commit, which rebuilt the design to GDS, ended with ``SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and passed every check of the project's own. The commits after it up to 7074030 add run records, documents, a corrected comment in the flow and a script that tabulates drc windows for the record, and none of them changes the build. Later commits add the 950 MHz grade of release 1.1 and leave the default build's layout as it was (run R23).

Contents
~~~~~~~~

``make views`` builds the hand-off views under build/views/ (Sagaing-CABAC block specification, section Hand-off views, lists them):

- the routed GDS and the LEF abstract, with every third M7 track left open for the video partition's feedthroughs,
- timing models for the ``func`` and ``shift`` modes at SS, TT and FF, each written with its own corner alone, and each clock's insertion delay at each corner,
- the constraints of each mode with the port budgets, each referred to the clock pin of the register nearest the mean clock arrival,
- the routed netlist, with and without supply connections, and its parasitics,
- the manufacturability audit's report (Sagaing-CABAC manufacturability audit),
- the ring register map as CSV, generated from the ring node's address decode and checked against the interface's register table.

The integration notes (Sagaing-CABAC integration notes) give the pin edges, the supply feed that the parent must give, the reserved tracks, the clock insertion delays, the hold at the inputs, and the reset and test sequences.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 1.0 (run R20)
   * - core clock
     - 850 MHz; worst setup +36.9 ps at SS (``func``), +198.2 ps at FF
   * - hold
     - +15.9 ps at SS and +8.8 ps at FF in both modes, above the ECO's 8 ps margin; the flow's final timing agrees with sign-off to 0.1 ps
   * - throughput on the workload
     - 1.338 bins a cycle (I pictures 1.579, P 1.206, B 1.170)
   * - die
     - 163.296 x 116.640 um = 19,046.9 um2, utilization 52.23% with the placed cells, aspect 1.400
   * - cells
     - 50,743 after synthesis, 57,559 placed and routed, nine fakeram7 macros
   * - SLVT share
     - 4.2%
   * - clock skew over every ``core_clk`` sink
     - 55.9 ps at SS
   * - clock insertion delay, ``core_clk`` at SS / TT / FF
     - 193.0 / 144.6 / 117.4 ps
   * - static IR drop at SS, taps every 20 um
     - 1.32% on VDD, 1.23% on VSS (estimates on abstract SRAM models)
   * - power at SS on the workload
     - 36.6 mW, of which the macros 31.7 mW and leakage 1.5 mW (estimates)
   * - manufacturability audit
     - trunk faults 0 (228 trunk nets), padding faults 0 (13,209 cells), reserved-track faults 0 (113,720 M7 shapes)
   * - coverage, mutants
     - lines 99.6%, branches 98.9%; mutants 27 of 30 and 19 of 20
   * - drc
     - no marker in 124 of 204 windows over five samples

Checks
~~~~~~

Sign-off ran every check of its block configuration under its release bars. The project's own checks ran in the same run: the scan shift simulation through all 22 chains, the four-state reset simulation of the RTL and the synthesized netlist, utilization, SLVT share, clock skew over every ``core_clk`` sink, the manufacturability audit, the supply taps against the layout, and the check of the hand-off views. CI (``make test``) ran the model tests, the bench with coverage and mutants, the claim checkers and proofs, both equivalence proofs, the flow through global placement with the floorplan check, and the early sign-off. Sign-off's drc reads 41 of the die's 204 windows in a run; further samples on the same GDS covered every macro and every pin edge (run R20).

Known weaknesses
~~~~~~~~~~~~~~~~

- P and B pictures alone decode at 1.206 and 1.170 bins a cycle, under the 1.25 that the whole workload reaches because its I picture carries 47% of the bits. Each type still covers 800 Mbit/s at its own bins per bit, by 9% and 8%, and the slowest single B picture by 1%.
- The worst setup path is ``coef_out_ready`` to the output stage's clock gate (+36.9 ps at SS), and the worst hold is at the scan inputs (+8.8 ps at FF), so the parent has little room on either (integration notes, Timing at the boundary).
- The ECO stage repairs hold with the router's timer, with a measured 1 ps allowance over its margin. The final timing on sign-off's timer checks the margin.
- The timing of record reads the kit's clock gate Liberty from a copy without its conditional fall arc, as sign-off does.
- One surviving mutant, the reset term of a clock gate over unreset record data, is judged equivalent by reading only, and the drain claim rests on its proof since the bench reaches that state rarely.
- Under the team's simulator in four states from X, two bench cases fail where Verilator and sign-off's gate-level runs from random and all-ones starts pass. This has not been traced.
- Power and IR drop rest on abstract SRAM models with one current point per macro. At taps every 40 um the drop stays under 3% but exceeds the block's 1.5% share.
- The README lists the other known weaknesses.

Not run
~~~~~~~

- Sign-off's drc checks a sample of windows, and five samples covered 124 of the 204 windows of the die, not all of them.
- The IR drop at tap pitches other than 20 um was not run again on the release layout (run R16's figures stand).
- Sign-off's rtl check rests part of its compare points on random cycles; the separate equivalence proofs in CI cover them.
- The timing models were checked for corner order and completeness, not against a parent's own timing.
- No silicon, and no layout of the fakeram7 macros, which the kit supplies only as abstracts.
