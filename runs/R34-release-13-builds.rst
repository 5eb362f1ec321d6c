R34: layouts of the mended RTL, release 1.2's pins, and the figures recorded for release 1.3
============================================================================================

Working checkout, commits 61ad08c to 76ee19b, ``THREADS=8`` throughout as in the release runs. Both grades were built from the mended RTL to GDS (``make -j 4 gds route-timing``), the spare ECO applied (``make spares``), and the four sign-off configurations' figures recorded with ``signoff run ... --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc``. Release 1.2 was rebuilt beside it at commit 8672ab9 in a checkout of its own, for the pin table and the comparisons below.

Pins
----

The first 850 MHz build placed the pins with the pin placer, as release 1.2 did. The mended netlist moved 409 of the 467 signal pins, so the abstract would have changed under the parent. Commit be1bc99 commits release 1.2's pin table (``flow/release_pins.txt``, written by ``scripts/write_pins.tcl`` from the 850 MHz floorplan of 8672ab9, the same with 4 and with 8 threads), and both grades now place from it:

::

   Pins: 467 pins placed as in flow/release_pins.txt

Spare ECO
---------

On that first layout the spare ECO stopped at the splice:

::

   spare_c05_01_tie_hi: no wiring in build/spares/spares_scratch.def
   Splice: 1 faults FAIL

No kind tied high had found room in cluster c05_01, so its tie-high cell drove a net with nothing to route. Commit 4b9a757 leaves such a tie cell out. On the layouts with release 1.2's pins no cluster needed it:

::

   850 MHz: Spares: 1286 cells in 82 clusters, 6 clusters dropped, 18 kinds without room, 8 left out, 1260 fillers and decaps removed
   950 MHz: Spares: 1285 cells in 83 clusters, 5 clusters dropped, 33 kinds without room, 10 left out, 1280 fillers and decaps removed

Timing
------

.. list-table:: Final timing of the spare layouts (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 850 MHz, 1.3
     - 850 MHz, 1.2
     - 950 MHz, 1.3
     - 950 MHz, 1.2
   * - setup func SS / FF
     - +24.1 / +205.8
     - +32.8 / +198.1
     - +4.7 / +173.6
     - +14.4 / +165.5
   * - hold SS / FF, both modes
     - +22.4 / +9.0
     - +11.7 / +8.7
     - +26.8 / +9.1
     - +33.1 / +9.0
   * - setup shift SS
     - +306.6
     - +212.3
     - +140.7
     - +190.7

The 950 MHz grade's worst setup is now a clock gating check, from the bit window through the engine's bypass lanes and the run decoder of the residual decoder to the enable of the coefficient FIFO's ``u_gate_hold``, whose clock arrives from a high level of the tree:

::

   Startpoint: u_frontend/u_window/win_bits[31]$_SDFF_PP0_
   Endpoint: u_res/u_coef_fifo/u_gate_hold/u_icg (rising clock gating-check end-point clocked by core_clk)
     1091.63   data arrival time
     1096.44   data required time
        4.80   slack (MET)          (4.7 ps with the spares)

None of the mended logic lies on it. Path groups that moved by more than 5 ps against release 1.2, worst path of each at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 850 MHz, 1.3
     - 850 MHz, 1.2
     - 950 MHz, 1.3
     - 950 MHz, 1.2
   * - register to register, core_clk
     - +24.1
     - +43.0
     - +13.4
     - +22.1
   * - next context state
     - +24.1
     - +51.3
     - +33.7
     - +34.8
   * - context write-back
     - +44.0
     - +70.5
     - +53.6
     - +43.1
   * - engine range and offset
     - +66.7
     - +58.8
     - +16.2
     - +29.7
   * - ``coef_out_ready`` into the output stage's gate
     - +57.5
     - +32.8
     - +35.4
     - +14.4

The 850 MHz grade's worst register path now starts at the sequencer's state (``u_seq/ctrl[32]``, 26 cells, 33.1 ps of wire) where release 1.2's started at ``u_seq/tdepth_hot[3]`` (25 cells, 20.7 ps of wire). The mend of the inferred split adds one select to the candidate contexts of a child or a next sibling. The context write-back path, whose logic did not change, lost as much (26.5 ps), so most of the move is placement. It was not traced further.

Figures recorded
----------------

::

   sagaing_cabac_spares:     synth_cells=51155 cell_area_um2=8375 wire_length_um=3.1109e+05 power_mw=36.549
                             setup_slack_ns=0.024143 hold_slack_ns=0.009009 timed_endpoints=39804 excepted_endpoints=3712
   sagaing_cabac_950_spares: synth_cells=50870 cell_area_um2=8386.3 wire_length_um=3.1085e+05 power_mw=40.996
                             setup_slack_ns=0.004739 hold_slack_ns=0.009063 timed_endpoints=39804 excepted_endpoints=3712

Each was within 2% of release 1.2's row. The release configurations (``sagaing_cabac``, ``sagaing_cabac_950``) were recorded the same way on the release layouts. Power at SS on the workload: 36.55 mW at 850 MHz (1.48 mW leakage) and 41.00 mW at 950 MHz (1.67 mW leakage), against 36.60 and 41.02 mW.

Release 1.2 rebuilt
-------------------

At 8672ab9 the rebuild gave release 1.2's spare layouts again: 1,278 spares, setup +32.8 / +198.1 ps and hold +8.7 ps at FF at 850 MHz, 1,286 spares and +14.4 / +165.5 ps at 950 MHz, as in runs R31 and R32. ``scripts/compare_ports.py`` between that build and this one, 850 MHz spare layouts:

::

   input hold func FF: 150 compared, largest move +37.64 ps (scan_in[1]), 143 over 1.0 ps FAIL
   clock to output func SS: 311 compared, largest move +74.41 ps (coef_out_info[4]), 295 over 1.0 ps FAIL
   input setup arc func SS: 152 compared, largest move +123.99 ps (scan_in[1]), 151 over 1.0 ps FAIL
   insertion delay func SS: 10 compared, largest move -10.92 ps (core_clk fall largest), 5 over 1.0 ps FAIL

So release 1.3 keeps 1.2's abstract but not its timing at the boundary; the parent times it again with 1.3's views. The release runs (R35, R36) give the figures of record.
