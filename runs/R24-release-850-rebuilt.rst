R24: the 850 MHz release rebuilt at later commits
=================================================

Every change for the 950 MHz grade sits behind ``GRADE=950``, and the default build must still give release 1.0's layout and figures. Three clean clones, each with the lock folder beside it, built the default grade at ``THREADS=8``:

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Commit
     - Command
     - Result
   * - e51fcf3 (release 1.0)
     - ``make -j 4 gds route-timing THREADS=8``, 8 minutes
     - the layout, its final timing and the port hold reports
   * - e510763 (grade's constraints, build variable, bank stacks, views and layout comparison)
     - ``make signoff RELEASE=1 THREADS=8``, 89 minutes beside other runs
     - SIGNOFF PASS, every own check and the views check passing
   * - b49291d (the grade's pins from the release's floorplan, the views target's audit report and CI), the last commit that changes a build input
     - ``make -j 4 gds route-timing THREADS=8``
     - the layout, its final timing and the port hold reports

Layout
------

``make compare-layouts OTHER=...`` (``scripts/compare_layouts.py``) compares the final DEF as it stands, since the DEF writer puts no date or path into it, and the GDS with the dates of the library's and each structure's head set to zero, the only dates that the stream holds:

::

   Layout comparison: final.def identical, 92400385 bytes, sha256 fa774209a89bd025
   Layout comparison: sagaing_cabac.gds identical with 271 dates set to zero, 102381692 bytes, sha256 9e83455cc14dbe26
   LAYOUT COMPARISON PASS

That is the result for e510763 against e51fcf3. The comparison was seen to fail on two builds that differ (the release's build against an older one of an earlier commit):

::

   Layout comparison: final.def differs from line 737 (92400385 against 88894621 bytes)
   Layout comparison: sagaing_cabac.gds differs from byte 1043 with dates set to zero (102381692 against 99219304 bytes)
   LAYOUT COMPARISON FAIL

At b49291d against e51fcf3 the comparison printed the same three lines as above, with the same sizes and digests, and the final timing and both port hold reports at FF were again equal to e51fcf3's.

Figures
-------

Sign-off at e510763 against release 1.0's run R20. The hold at each input at FF (``build/reports/final_port_hold_func_FF.rpt`` and the shift one) is equal line for line between the rebuilds of e51fcf3 and e510763.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R20 (e51fcf3)
     - e510763
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup func SS / TT / FF (ps)
     - +36.9 / +140.5 / +198.2
     - +36.9 / +140.5 / +198.2
   * - setup shift SS / TT / FF (ps)
     - +212.4 / +526.3 / +699.2
     - +212.4 / +526.3 / +699.2
   * - hold, both modes, SS / TT / FF (ps)
     - +15.9 / +11.0 / +8.8
     - +15.9 / +11.0 / +8.8
   * - least hold at an input at FF
     - +8.8 ps (``scan_in[12]``)
     - +8.8 ps (``scan_in[12]``)
   * - cells after synthesis (sign-off's count) / placed and routed
     - 50,734 / 57,559
     - 50,734 / 57,559
   * - static drop VDD / VSS
     - 1.3225% / 1.2263%
     - 1.3225% / 1.2263%
   * - power
     - 36.6 mW
     - 36.6 mW
   * - clock skew, own check
     - 55.9 ps
     - 55.9 ps
   * - ``core_clk`` insertion delay SS / TT / FF
     - 193.0 / 144.6 / 117.4 ps
     - 193.0 / 144.6 / 117.4 ps
   * - audit faults
     - 0, 0, 0
     - 0, 0, 0

No figure moved. A clean checkout of e51fcf3 can no longer be signed off as it stands, since sign-off's lock check asks for the grade's limits file, which that commit lacks. Release 1.0 is therefore rebuilt by the default build of the later commits, whose layout is the release commit's.
