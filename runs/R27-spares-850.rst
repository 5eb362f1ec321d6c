R27: spare cells on the 850 MHz release
=======================================

Working checkout at commits 6631eed to ff583dd: the release rebuilt from synthesis (``make spares THREADS=8``, whose final DEF and GDS equal those of the clean build at e51fcf3 byte for byte, ``make compare-layouts``), the spare ECO on it, the spare check, both grades' views and the port comparison, sign-off's lock, structure, frozen, equiv and rtl checks in a scratch folder, and then the first whole sign-off run of ``sagaing_cabac_spares`` with ``--record``.

Routing only the tie nets
-------------------------

The first tries routed the tie nets in the database itself and compared every other net's DEF statement with the release's.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Try
     - Result
   * - every other net marked untouchable, router's top layer M6 for the new nets
     - every net with wire on M7 routed anew (M7 wire 0 um, among them ``core_clk``'s trunks); the router routes anew any net with wire above its top layer
   * - the same, with the flow's layers and the tie nets alone held to M2 to M5
     - 152 released nets moved, among them two clock nets (``clknet_0_u_seq_u_param__0547_``, ``clknet_leaf_0_u_frontend_u_window__0165_``): the router moves sound wires to make way, untouchable or not
   * - every other net's wire turned into fixed special wiring in a scratch session, the tie nets' wiring spliced into the placed DEF
     - 0 released nets changed, 0 violations, 0 opens

The third is the ECO's method (``eco/route_nets.tcl``, ``eco/splice_routes.py``). Holding 59,289 nets as special wiring takes about a second, and the whole-die check of the result (``detailed_route -check_only``) another two.

Placement rounds
----------------

On a 14 um grid the first round left 8 pins without an access point, and the second, with those spares left out, put other spares into the freed sites whose pins were again shut in by released wires on M2. The flip-flop has M2 pins of its own, and five of them touched released M2 wires (corner spacing). We made three changes. A left-out spare's sites stay taken, so that no other spare goes there. The flip-flop goes only where no released M2 wire lies within 40 nm of the row's inner tracks. Violations of the scratch route are traced to the spare nearest the marker, which is left out, and the route of a round stops after 12 passes. The release's build then needed two rounds:

::

   Spares: 1292 cells in 83 clusters, 5 clusters dropped, 36 kinds without room, 0 left out, 1331 fillers and decaps removed
   [ERROR DRT-0073] No access point for spare_c01_03_aoi22/A1 (AOI22x1_ASAP7_75t_R). 22 pins have none (...)
   Spares: 1278 cells in 83 clusters, 5 clusters dropped, 36 kinds without room, 14 left out, 1316 fillers and decaps removed
   [INFO DRT-0199]   Number of violations = 0.
   Splice: wiring of 166 nets taken from build/spares/spares_scratch.def into build/spares/final.def

Grid pitch
----------

We placed (without routing) three grids on the release's layout and measured them with the spare check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grid
     - Spares, share
     - Largest distance
     - Utilization added
   * - 14 um pitch, 5 um reach
     - 1,522, 2.64%
     - 12.79 um (the snapshot banks)
     - 0.94 points
   * - 14 um pitch, 7 um reach
     - 1,590, 2.76%
     - 11.79 um (the above-row macros)
     - 0.99 points
   * - 15 um pitch, 7 um reach
     - 1,292, 2.24%
     - 10.57 um
     - 0.80 points

The 14 um grid has points over the macros and their pin space, and the clusters beside the macros that take their place are too far from the cells along the macros' edges. The 15 um grid, 11 by 8 points of 14.845 by 14.580 um, falls better against the macros and gives both the count and the distance that the plan asks for. It is the ECO's setting.

Results
-------

::

   Spares: 1278 in 83 clusters, 2.22% of 57559 placed cells, target 1.5% to 3.0% PASS
   Spare ties: 166 tie nets, 2762 pins, every input tied and every output open, 0 faults PASS
   Spare distance: 10.62 um from u_ctx/u_greater1/_432_ to cluster c02_02, the largest over 57559 placed cells, target 11.0 um PASS
   Spare utilization: 55.27% with spares, 54.47% without, 0.79 points added, target at most 3.0 PASS
   Spare ECO: 0 released cells moved, 0 removed, 1316 fillers and decaps gave way, 3897 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 166 tie nets routed (0 other new nets) PASS

The spare check was seen to fail on a copy of this DEF with one released inverter (``_433_``) moved by one site (``Spare ECO: 1 released cells moved ... FAIL``, ``SPARE CHECK FAIL``), and the port comparison on the 950 MHz grade's spare views in place of this grade's (140 inputs, 307 outputs and 149 hold arcs over 1 ps, ``PORT COMPARISON FAIL``).

The spares by kind: 83 each of ``buf2``, ``tiehi`` and ``tielo``, 82 of ``inv1``, ``nand2`` and ``nor2``, 81 of ``inv2``, ``aoi22`` and ``xor2``, 80 of ``aoi21`` and ``oai22``, 79 of ``buf4``, 78 of ``oai21``, 77 of ``nand3``, 76 of ``xnor2`` and 70 flip-flops. The five grid points without room for both ties lie over the macros.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flow's timing of record)
     - Release (R20, rebuilt)
     - With spares
   * - setup func SS / FF (ps)
     - +36.9 / +198.2
     - +32.8 / +198.1
   * - setup shift SS / FF (ps)
     - +212.4 / +699.2
     - +212.3 / +699.2
   * - hold SS / FF, both modes (ps)
     - +15.9 / +8.8
     - +11.7 / +8.7
   * - each input's hold at FF, largest move (ps)
     -
     - -0.98 (``ring_in_data[26]``)
   * - each output's clock-to-output, largest move over SS, TT, FF (ps)
     -
     - +0.79 (``syn_out_data[62]``, SS)
   * - each clock's insertion delay, largest move (ps)
     -
     - +0.10 (``ring_clk`` mean, TT)

The port comparison (``scripts/compare_ports.py``, 150 inputs, 311 outputs, both clocks, both modes) passed with every move within 1 ps. Setup and hold at SS both moved by 4.1 ps, on input paths alone and by the same amount on every input. The port budgets count from the register whose clock arrival lies nearest the mean at every corner, and the spare layout's extraction, which sees the tie wires beside released ones, moved the arrivals by a fraction of a picosecond and with them the choice: the views now name ``u_frontend/stage1[0]$_DFF_P_/CLK`` in place of ``u_res/u_parse/u_run/g_slot[4].slot_suffix[9]$_DFF_P_/CLK``. The mean arrivals moved by 0.1 ps at most, so a parent that times against the mean sees no change. We have not traced why the new reference costs both setup and hold at SS, and at FF the same moves stay under 1 ps.

Sign-off in a scratch folder
----------------------------

``signoff run signoff/sagaing_cabac_spares.toml --only lock,structure,frozen`` and then ``--only equiv,rtl``, each with its own ``--out``. The second run's rtl check was stopped after 23 minutes, unfinished, to leave the cores to the whole run below, which runs it again. Lock, structure and equiv passed with no ``[[allow]]`` entry: the spares' constant outputs drive no net and their inputs are on nets that a tie cell drives. Frozen failed twice:

::

   FAIL  frozen       5 of 7 items passed, 202 s
           fail clock_tree: 70 changes: spare_c00_01_dff (added), spare_c00_02_dff (added), ... and 65 more
           fail listed: 1 frozen.except names that match no change: FILLER_*

The check counts an added flip-flop as a change of the clock tree, though the spare's clock pin is on its cluster's tie-low net, and it counts no filler or decap at all. The configuration's ``except`` now names ``spare_*_dff`` with that reason, and no filler, since a name that matches no change fails. The fillers and decaps that give way (1,316) are counted by the spare check instead. Its figures: 1,278 cells added, 0 removed, resized or moved, 166 nets rerouted (the tie nets, which are new).

Sign-off
--------

The first whole run of the spare configuration (``signoff run signoff/sagaing_cabac_spares.toml --record``, started beside the 950 MHz grade's, the dry run's checks and CI) passed 21 checks in 37 minutes, among them lock, structure, frozen, lvs, placement, crossings, equiv, slack, corners, coverage, bench and sdc, and was then killed by the kernel's out-of-memory killer (``Out of memory: Killed process 22245 (python3)``, 9.9 GB resident) before it wrote a verdict or its figures. We did not start it again whole, for time. Its figures were recorded by two runs of the checks that give them, each with its own ``--out``: ``--record --only bench,size,slack,sdc,constrained,exceptions,power,routing,goals`` (8 passed, 14 figures written; goals failed there because ``die_area_um2`` comes from the placement check, which that run left out) and ``--record --only placement,goals`` (placement passed, 3 figures written; goals failed again, on the bench's figure, which that run left out). Together they wrote the configuration's 17 rows. The clean-checkout run R31 is the whole run of record.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - 1.1 (R20, and R24 for TT and wire length)
     - R27 (spares)
   * - setup func SS / TT / FF (ps)
     - +36.9 / +140.5 / +198.2
     - +32.8 / +140.5 / +198.1
   * - setup shift SS / TT / FF (ps)
     - +212.4 / +526.3 / +699.2
     - +212.3 / +526.2 / +699.2
   * - hold SS / TT / FF, both modes (ps)
     - +15.9 / +11.0 / +8.8
     - +11.7 / +11.0 / +8.7
   * - worst setup path at SS
     - ``coef_out_ready`` into the output stage's clock gate
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_hold_stage/u_icg/ENA``
   * - worst hold path at FF
     - ``scan_in[12]`` to ``u_ctx/stage_values[0]``
     - the same
   * - power at SS on the workload, leakage
     - 36.60 mW, 1.47 mW
     - 36.60 mW, 1.47 mW
   * - wire length
     - 308,209 um
     - 309,252 um
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not run
     - 1,278, 0, 0, 0; 166 (the tie nets, from the scratch run)

The own checks on the spare layout (``make BUILD_DIR=build/spares ECO_LAYOUT=spares PLACE_DEF=build/place.def STITCH_LOG=build/logs/global_place.log SCAN_STAGE=final`` with each target) passed: supply taps, the scan shift of all 22 chains on the final netlist with the spares (``SCAN SHIFT PASSED``, the same lengths as the stitcher's), utilization 52.23% at placement, SLVT 4.1% (2,402 of 58,837 cells), skew 55.9 ps over 9,206 sinks, and the audit (0, 0 and 0 faults, 228 trunk nets, 13,209 padded cells, 113,720 M7 shapes). The views check passed with ``Spare map: 1,278 spares in 83 clusters compared with build/spares/final.def, 0 differences``.
