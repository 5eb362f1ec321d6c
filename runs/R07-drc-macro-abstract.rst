R07: where the M4.S.2 markers come from
=======================================

Database of R06 (commit def85ed), ``signoff run signoff/sagaing_cabac.toml --only drc,lvs -j 4`` with a changed GDS. R05 and R06 both failed drc on one rule outside the stock classes, always at the mirrored input FIFO macro::

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (16.67, 10.38) in sagaing_cabac, (16.67, 10.81) in sagaing_cabac, (16.67, 11.53) in sagaing_cabac and 29 more; stock blocks have none
           note: the deck ran on 41 of the die's 204 windows; --seed draws others

Diagnosis
---------

Each marker is an edge at x 16.672 um, exactly as tall as one macro pin (for example y 10.368 to 10.392, the pin ``wd_in[4]``). In the LEF of fakeram7_128x64 the M4 supply stripes run from x 0.048 to 16.672 um and the signal pins from 0 to 0.024 um, and 34 of the 138 signal pins share their y range with a VDD or VSS stripe. The gap between pin and stripe is 24 nm, under the rule's 40 nm, in every orientation, and it is the same in all five 128x64 instances. Our wire to a pin only overlaps the pin and adds nothing.

To see whether our GDS was the source, the GDS was streamed again with the macros as outline, pin layer and labels only, with no macro shape on a drawing layer, and the two checks were run again:

.. list-table::
   :header-rows: 1

   * - Check
     - R06 (pins drawn)
     - R07 (no macro metal drawn)
   * - drc, M4.S.2 markers
     - 32, window at the input FIFO macro
     - 32, the same places
   * - lvs
     - pass
     - pass (7 of 7)

The window that the command cut (``drc/window39.gds``) holds the stripe end and the pin on M4's drawing layer even from the second GDS, so the command draws the kit macro's LEF metal into the window itself. The markers therefore lie between two shapes of the kit's abstract, and no change to the block's layout can remove them. Running the deck on our own 10 um clips of the R06 GDS at the input FIFO macro and at the lower coefficient FIFO macro gave 32 M4.S.2 markers at each, so the windows that have not been drawn yet will show the same.

Outcome
-------

The GDS stays as it was in R06 (pins also on the drawing layer), because the change made no difference. The drc item stays open in signoff/pending with a reason that starts with ``tool:``. Every other rule found by the deck lies in the stock classes, and the router's own check reports no violation.
