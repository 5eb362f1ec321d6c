R06: rebuild with the ECO stage and the second whole sign-off run
================================================================

Commit def85ed, ``make signoff THREADS=6`` in a fresh clone with the lock folder beside it: the clean rebuild to GDS took 7 minutes 26 seconds, then ``signoff run signoff/sagaing_cabac.toml -j 4`` (its own output folder, because the target's folder held files of an interrupted run) and the project's own checks.

Since R05 the reset synchronizer's test bypass passes a gate that case analysis holds at 0, every port has a buffer, the crossings are listed, the residual decoder checks the coefficient range as each remainder completes, the sequencer's variable-position writes read the same in Yosys and Verilator, and an ECO stage repairs hold on the routed database and keeps clock trunks on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - cells after synthesis / placed and routed
     - 50,262 / 
     - 50,692 / 56,621
   * - flip-flops
     - 9,427
     - 9,489
   * - core (um), utilization at the floorplan
     - 160.272 x 114.480, 52.75%
     - 163.296 x 116.640, 51.08%
   * - setup WNS SS / FF (ps), extracted
     - +21.3 / +203.6
     - +18.6 / +197.2
   * - hold WNS SS / FF (ps), extracted
     - +13.2 / -0.8
     - +18.1 / +8.2 (after 18 ECO hold cells)
   * - core_clk skew, flow report / own check (ps)
     - 37.5 / 59.9
     - 42.7 / 63.1
   * - router violations
     - 0
     - 0
   * - audit: trunk, padding, reserved-track faults
     - 0, 0, 0
     - 0, 0, 0
   * - SLVT share (own check)
     - 9.2%
     - 5.3%

::

   Clock trunks: 270 nets, 4960.2 um on M6-M7, 11237 pin-access stubs (219.0 um) within 0.50 um of a pin, 0 faults (0.0 um)
   Padding: 13197 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site
   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 98669 shapes on M7 checked, 0 on a reserved track
   scan shift: 22 chains, 9489 flip-flops reported, 1500 shift cycles, 0 failures
   RTL: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output
   Clock skew: 63.1 ps over 9204 core_clk sinks (9195 flip-flops, 7320 of them behind 110 clock gates, and 9 macros)

Sign-off checks reported at the time of this record: lock, size, structure, placement, design, grid, coverage, crossings, lvs, equiv, macros, bench (16 of 16), electrical (13 of 13), parasitics, slack (36 of 36), corners, routing, power, exceptions, constrained, clocks, sdc and gatesim (24 of 24: every run on the synthesis and the final netlist from three random starts and from all ones) pass; rebuilt, frozen and antenna are not applicable. ir passes with 1.25% on VDD (7.89 mV) and 1.44% on VSS (9.06 mV), the supplies fed over their 71 M9 pin shapes each. The gatesim failure of R05 from one random start is gone. drc fails as in R05 on M4.S.2 at the input FIFO macro's pins (``32 of 'Min. horizontal spacing between M4 : 40nm' at (16.67, 10.38) ...``, 41 of 204 windows). mutants and rtl had not reported when this record was written; the CI run of the same RTL gives mutants 24 of 30 with the enlarged resolution case.
