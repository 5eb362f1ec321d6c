R28: spare cells on the 950 MHz grade
=====================================

Working checkout at commit ff583dd: ``make spares GRADE=950 THREADS=4``, which rebuilt the grade from synthesis (its final DEF and GDS equal those of the clean build at 91ba7fe byte for byte, ``make compare-layouts GRADE=950``) and applied the spare ECO with the settings of run R27, then the spare check, the views of both layouts, the port comparison and the first whole sign-off run of ``sagaing_cabac_950_spares`` with ``--record``.

The grade's placement rounds:

::

   Spares: 1297 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 0 left out, 1281 fillers and decaps removed
   Spares: 1287 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 10 left out, 1274 fillers and decaps removed
   Spares: 1286 cells in 83 clusters, 5 clusters dropped, 31 kinds without room, 11 left out, 1274 fillers and decaps removed
   [INFO DRT-0199]   Number of violations = 0.

The first round left ten spares without pin access, the second one spare (``spare_c06_07_aoi22``) with a violation of its tie wiring, and the third was clean.

Results
-------

::

   Spares: 1286 in 83 clusters, 2.23% of 57694 placed cells, target 1.5% to 3.0% PASS
   Spare ties: 166 tie nets, 2785 pins, every input tied and every output open, 0 faults PASS
   Spare distance: 10.55 um from u_ctx/u_last/_495_ to cluster c02_00, the largest over 57694 placed cells, target 11.0 um PASS
   Spare utilization: 55.33% with spares, 54.52% without, 0.80 points added, target at most 3.0 PASS
   Spare ECO: 0 released cells moved, 0 removed, 1274 fillers and decaps gave way, 3919 cells added (0 neither spares nor fillers); 0 released nets rerouted, 0 lost, 166 tie nets routed (0 other new nets) PASS

The spares by kind: 83 each of ``oai21``, ``tiehi`` and ``tielo``, 82 each of ``buf2``, ``buf4``, ``inv1``, ``inv2``, ``nand2``, ``nand3`` and ``nor2``, 80 of ``aoi21`` and ``oai22``, 79 of ``aoi22``, 78 of ``xor2``, 74 of ``xnor2`` and 72 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (flow's timing of record)
     - Release (R25, rebuilt)
     - With spares
   * - setup func SS / FF (ps)
     - +15.1 / +164.6
     - +14.4 / +165.5
   * - setup shift SS / FF (ps)
     - +190.8 / +610.6
     - +190.7 / +610.6
   * - hold SS / FF, both modes (ps)
     - +33.1 / +9.0
     - +33.1 / +9.0
   * - each input's hold at FF, largest move (ps)
     -
     - +1.34 (``coef_out_ready``), 94 inputs over 1 ps
   * - each output's clock-to-output, largest move over SS, TT, FF (ps)
     -
     - +0.61 (``coef_out_valid``, SS)
   * - each clock's insertion delay, largest move (ps)
     -
     - +0.04 (``core_clk``, SS)
   * - the timing models' input hold and setup arcs, largest move (ps)
     -
     - -0.31 and +0.48 (``coef_out_ready``, SS)

The port comparison failed on the inputs' hold at FF:

::

   input hold func FF: 150 compared, largest move +1.34 ps (coef_out_ready), 94 over 1.0 ps FAIL
   clock to output func SS: 311 compared, largest move +0.61 ps (coef_out_valid), 0 over 1.0 ps PASS
   input hold arc func SS: 150 compared, largest move -0.31 ps (coef_out_ready), 0 over 1.0 ps PASS

Every ``core_clk`` input moved by about the same amount, in the direction of more hold margin. The port budgets count from the register whose clock arrival lies nearest the mean at every corner, and in the spare layout that is ``u_res/u_parse/s[115]$_SDFF_PP0_/CLK`` in place of ``u_seq/u_intra/left_mode[9][3]$_DFFE_PP_/CLK``. The timing models' own constraint arcs, which count from the clock pin, moved by 0.31 ps at most, and the mean arrivals by 0.04 ps. The move can't be taken back by the ECO, since the choice of reference follows from arrivals that the tie wires' coupling moved by fractions of a picosecond, and the constraints are the release's. The release notes therefore say that the 950 MHz grade of 1.2 is not a drop-in for 1.1 by its input hold figures, and the integration notes give the new ones.

Sign-off
--------

The first whole run of the spare configuration, ``signoff run signoff/sagaing_cabac_950_spares.toml --record`` in the working checkout, ended with ``SIGNOFF PASS sagaing_cabac_950_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and wrote its 17 figures to runs/signoff.csv. Its figures beside release 1.1's (run R25):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - R25 (1.1)
     - R28 (spares)
   * - setup func SS / TT / FF (ps)
     - +15.1 / +112.1 / +164.6
     - +14.4 / +113.2 / +165.5
   * - setup shift SS / TT / FF (ps)
     - +190.8 / +463.6 / +610.6
     - +190.7 / +463.5 / +610.6
   * - hold SS / TT / FF, both modes (ps)
     - +33.1 / +18.5 / +9.0
     - +33.1 / +18.5 / +9.0
   * - worst setup path at SS
     - ``coef_out_ready`` to ``u_res/u_coef_fifo/u_gate_out/u_icg/ENA``
     - the same
   * - power at SS on the workload, leakage
     - 41.0 mW, 1.6 mW
     - 41.02 mW, 1.64 mW
   * - static drop VDD / VSS
     - 1.12% / 1.14%
     - 1.12% / 1.14%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not run
     - 1,286, 0, 0, 0; 166 (the tie nets)
   * - cells placed (sign-off), wire length
     - 57,694, 307,079 um
     - 58,980, 308,084 um
