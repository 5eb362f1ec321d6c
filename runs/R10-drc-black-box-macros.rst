R10: drc again with the macros left empty, and the hand-off views
=================================================================

The layout of commit d7371da, rebuilt with ``make gds route-timing THREADS=8`` in about 15 minutes, came out with R09's figures to the last digit (setup +15.0 / +199.4 ps, hold +25.3 / +8.1 ps, skew 33.0 ps). The drc row of signoff/pending, open since R05 with a reason that starts with ``tool:``, was tried again under sign-off 1.6d, on three GDS files of that layout. Each run had its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Command
     - Result
   * - a
     - as in R09: each fakeram7 cell holds its LEF abstract, pins also on the metal's drawing layer
     - ``--only drc``
     - drc open, the same 32 M4.S.2 markers at the input FIFO macro
   * - b
     - the fakeram7 cells left empty, as the kit has no layout of them
     - ``--only drc,lvs``
     - drc 3 of 3, lvs 7 of 7
   * - b, seed 2
     - as b
     - ``--only drc --seed 2``
     - drc 3 of 3 on another sample of 41 windows (40,371 markers in the stock classes, against 39,460 in run b)

Run b printed::

   PASS  lvs          7 of 7 items passed, 182 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28
   PASS  drc          3 of 3 items passed, 843 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 39460 markers lie in 13 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row sagaing_cabac:drc in signoff 1.6d: remove the row if its fault is mended

Diagnosis
---------

A macro cell with no shapes is a black box to the command. It draws the macro's LEF pins itself and leaves out markers that lie among those pins on their own layer, since they belong to the abstract. With the abstract drawn into our GDS, the macros counted as drawn and their own 24 nm gap between a signal pin and a supply stripe was judged. R07's second GDS still held the outline, the pin shapes and the labels in the macro cells, so they were not black boxes there either. Our wires only overlap the pins, so nothing of the block was hidden by the change. The windows of each sample touch all nine macros.

The GDS merge (flow/gds.py) now leaves the macro cells empty and fails if one holds a shape. The drc row is removed from signoff/pending. The whole sign-off on the new GDS is R11.

Hand-off views
--------------

``make views`` was run on the same layout. Its check passed::

   Timing views func: 311 outputs, largest clock-to-output SS 702.4 ps, TT 469.6 ps, FF 341.3 ps, 0 outputs out of corner order
   Timing views shift: 311 outputs, largest clock-to-output SS 702.4 ps, TT 469.6 ps, FF 341.3 ps, 0 outputs out of corner order
   Abstract: 469 pins, 467 ports in the netlist, 0 missing, 0 extra, supplies missing: none
   Abstract: 851 reserved M7 tracks, 0 under a blockage
   VIEWS PASS

It failed, as it should, on a copy of the views in which the SS model of ``func`` stood in for the FF one and the M7 blockage covered the whole die (311 outputs out of corner order, 851 reserved tracks under a blockage, ``VIEWS FAIL``). A fast model written in a session with both corners loaded was also tried. In this version of the layout tool it took the fast delays all the same (FF 341.3 ps), so the check passed it. The flow keeps one corner a session regardless, as the hazard is known from other versions.
