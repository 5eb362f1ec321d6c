R12: clean make signoff after the parameter-check cases
=======================================================

Commit 0cf324a, ``make signoff THREADS=8`` in a fresh clone with the lock folder beside it, 75 minutes in all while a CI run shared the machine for its first 20. Since R11 the RTL, constraints and flow are unchanged. The bench's errors case gained ten segments that each break one parameter check, and the syntax vectors mark the ERROR records whose address field the interface leaves undefined. The make target exited 0.

::

   PASS  slack        36 of 36 items passed, 1580 s
   PASS  drc          3 of 3 items passed, 3299 s
   PASS  rtl          7 of 7 items passed, 3485 s
   PASS  gatesim      24 of 24 items passed, 3558 s
   PASS  mutants      2 of 2 items passed, 3837 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sagaing_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks (scan shift through 22 chains, the reset check on the RTL and the netlist, utilization 52.23%, SLVT share 5.3%, skew 56.1 ps, the audit with 0, 0 and 0 faults, and the views) passed with the lines of R11.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - line / branch coverage
     - 99.2% / 98.6%
     - 99.6% / 98.9%
   * - mutants, all / control
     - 90% / 95%
     - 90% / 95%
   * - setup / hold, sign-off (ps)
     - +32.9 / +7.2
     - +32.9 / +7.2

The twelve bench runs took 17.3 s of simulation, within the bench's 40 s. The layout is R09's again, so the timing, power and size figures are unchanged and the record check held them to runs/signoff.csv.
