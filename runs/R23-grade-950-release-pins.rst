R23: the 950 MHz grade takes the release's pins
===============================================

Commit a9d5195, ``make -j 2 GRADE=950 THREADS=8 gds route-timing`` in the working checkout from synthesis on, then ``make GRADE=950 views``, the own checks, the audit, and sign-off's power and ir checks alone (``--only power,ir``, its own ``--out``).

Failure
-------

``make GRADE=950 views`` on run R22's layout failed its new comparison with the release's abstract:

::

   Other grade: pin bs_in_data[14]: INPUT SIGNAL M4 0 26.688 0.084 26.712 against INPUT SIGNAL M4 0 26.112 0.084 26.136
   Other grade: pin bs_in_data[15]: INPUT SIGNAL M4 0 26.784 0.084 26.808 against INPUT SIGNAL M4 0 26.208 0.084 26.232
   abstract differs from build/views/sagaing_cabac.lef in 434 places
   VIEWS FAIL

The size, the layers and the reserved tracks agreed, but 434 of the 467 signal pins sat elsewhere on their edges. The floorplan gives each group of pins its edge and span, and within that the pin placer orders the pins by the netlist. Synthesis at the grade's clock gives a different netlist, and with it another order. Runs R21 and R22 were therefore not drop-ins.

Change
------

``scripts/write_pins.tcl`` writes every signal pin of the release's floorplan (name, layer, rectangle) to a table in the release's build folder, and make builds that floorplan first where it is missing. The grade's floorplan creates each pin from the table, and stops on a port without a pin or a line without a port. The release still runs the pin placer, so its layout does not change (run R24).

Results
-------

::

   Pins: 467 pins placed as in build/floorplan_pins.txt
   Other grade: 469 pins and 851 reserved tracks compared with build/views/sagaing_cabac.lef, 0 differences
   VIEWS PASS

With a copy of the release's abstract in which ``coef_out_ready`` was moved north by one M4 track (0.048 um), the same check failed:

::

   Other grade: 469 pins and 851 reserved tracks compared with /var/cache/sagaing/viewtest/release_moved_pin.lef, 1 differences
   Other grade: pin coef_out_ready: INPUT SIGNAL M4 163.212 62.208 163.296 62.232 against INPUT SIGNAL M4 163.212 62.256 163.296 62.28
   abstract differs from /var/cache/sagaing/viewtest/release_moved_pin.lef in 1 places
   VIEWS FAIL

With the line of ``coef_out_ready`` taken out of a copy of the table, the grade's floorplan stopped:

::

   Error: floorplan.tcl, 239 port coef_out_ready has no pin in /var/cache/sagaing/pintest/pins_missing.txt

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R22 (pins of its own)
     - R23 (the release's pins)
   * - placed setup at SS, ideal clocks (ps)
     - +12.9
     - +15.9
   * - after the tree / at global route before repair (ps)
     - +0.7 / -0.6
     - -5.2 / -8.3
   * - final setup func SS / FF (ps)
     - +17.1 / +171.5
     - +15.1 / +164.6
   * - final setup shift SS / FF (ps)
     - +261.9 / +653.8
     - +190.8 / +610.6
   * - final hold, both modes, SS / FF (ps)
     - +33.1 / +9.1
     - +33.1 / +9.0
   * - least hold at an input at FF (ps)
     - +10.3 (``ring_in_data[2]``)
     - +10.3 (``ring_in_node[5]``)
   * - hold buffers added by the ECO
     - 186
     - 159
   * - static drop at SS, VDD / VSS
     - 1.12% / 1.14%
     - 1.12% / 1.14%
   * - power on the workload
     - 41.01 mW
     - 41.01 mW
   * - cells placed and routed, SLVT share
     - 57,606, 8.4%
     - 57,694, 8.3%
   * - clock skew, own check (ps)
     - 42.2
     - 50.3
   * - ``core_clk`` mean insertion delay, SS / TT / FF (ps)
     - 197.1 / 149.0 / 122.1
     - 192.2 / 144.2 / 117.2
   * - audit: trunk, padding, reserved-track faults
     - not run
     - 0, 0, 0 (224 trunk nets, 6,673 um on M6/M7; 13,237 padded cells; 123,045 M7 shapes)

Placement before routing stayed within 1% of the period at SS, with scan, clock gates, OCV and uncertainty in. The worst path is now ``coef_out_ready`` to the output stage's clock gate (+15.1 ps at SS), with the residual decoder's parse path ``u_res/u_parse/blk_scan[0]`` to ``s[109]`` next (+22.2 ps, 26 cells), the engine's offset (+29.6 ps) and the context loop's next state (+34.7 ps, 26 cells, of which 35 ps are wire). As in run R22 each meets with margin, and none was changed.

This is the grade's layout of record: run R25 rebuilds it from a clean checkout.
