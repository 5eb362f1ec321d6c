R18: hold correlation between the flow and sign-off
===================================================

Study on run R17's build (commit 9e8409c), then the ECO stage and the final timing again from R17's routed database with the changes of commit a18e532, ``make -o build/route.odb THREADS=8 route-timing audit skew gds`` in a scratch checkout. Sign-off's ``slack`` check alone ran on the result (``signoff run ... --only slack``).

After R17's ECO the flow read +8.1 ps of hold at FF and sign-off +3.5 ps, both on scan inputs. The ECO pads hold to 8 ps on the flow's view, so the margin it meant to keep was not the margin that sign-off saw. We timed R17's final layout in the router's timer with each ingredient of sign-off's set-up in turn:

.. list-table:: Worst hold at FF, func, R17's final layout
   :header-rows: 1
   :widths: 40 30 14 16

   * - Parasitics
     - Constraints
     - Corners
     - Hold (ps)
   * - router's extraction
     - before the parasitics (as the flow did)
     - SS and FF
     - +8.07
   * - router's extraction
     - after the parasitics
     - SS and FF
     - +6.12
   * - sign-off's extraction
     - before the parasitics
     - SS and FF
     - +6.85
   * - sign-off's extraction
     - after the parasitics
     - SS and FF
     - +3.99
   * - sign-off's extraction
     - after the parasitics
     - FF alone
     - +4.55
   * - sign-off
     -
     -
     - +3.54

Two causes add up. The router's extraction gives more capacitance than OpenROAD's extractor, which sign-off runs, on the same DEF with the same rules file: 52.27 pF against 47.04 pF over all 58,926 nets (+11.1%), with a median of +13% a net (+7% to +27% between the tenth and ninetieth percentile). On the worst path the input buffer's net reads 13.73 fF against 12.06 fF. The router's options for coupling reach and context depth did not move it. Then the port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are read (``at_mean_arrival``). The flow read them before the parasitics, so it picked the register from wireless arrivals, and sign-off picks it on extracted wires.

Fix
---

- ``flow/extract.tcl`` extracts the routed database with OpenROAD from a DEF of it, with the kit's via resistances (the technology LEF gives the cuts none) and the rules file's first model, and writes ``|`` as the SPEF's divider since the flat names hold slashes. The ECO stage and the final extraction read that SPEF, and read the constraints only after it.
- The ECO pads hold to its margin plus 1 ps (``eco_timer_allowance``), since the router's timer read up to 0.45 ps more hold at FF than sign-off on the same parasitics.
- With sign-off's parasitics the router's timer still picked other reference registers at SS: on the new layout its worst SS hold was +13.5 ps against sign-off's +15.9 ps, from ``u_res/u_parse/s[127]`` at 201.4 ps where sign-off took ``u_frontend/skid_data[63]`` at 203.8 ps. A session for each corner did not help (+11.9 ps at SS, +9.1 ps at FF). The timing of record is therefore OpenROAD's timer, one mode and one corner a session (``flow/final_timing.tcl``), which fails when hold is under the ECO's margin. With the kit's clock gate Liberty it read -22.1 ps of hold at FF and +54.3 ps of setup at SS, because the gates' clock-to-output fall arc carries a ``when`` condition on the enable. The sessions read a copy of those libraries without the condition, as sign-off does, and then agree with sign-off to 0.1 ps.
- The own skew check had read the SPEF with the ``/`` divider, under which OpenROAD split the flat names and found no net (2,001 warnings in R17's skew log), so its figures up to R17 rested on pin loads alone. It now takes the divider from the SPEF and fails when a loaded net has no parasitics. With the old SPEF it ends ``parasitics of ... are missing on 109275 loaded nets``.

Result
------

On R17's routed database the ECO's first round read +1.9 ps at the worst corner, routed 892 nets again and added 446 hold buffers (R17's ECO: +6.0 ps, 83 buffers).

::

   ECO round 2: hold 9.1 ps at the worst corner, slew and capacitance headroom 22.6%, 446 cells added
   mode func, corner SS: setup WNS 36.9 ps, hold WNS 15.9 ps
   mode func, corner FF: setup WNS 198.2 ps, hold WNS 8.8 ps
   mode shift, corner SS: setup WNS 212.4 ps, hold WNS 15.9 ps
   mode shift, corner FF: setup WNS 699.2 ps, hold WNS 8.8 ps
   hold/func/FF 0.008825 ns (at least 0), scan_in[12] to u_ctx/stage_values[0]$_DFF_P_/SI
   Clock skew: 55.9 ps over 9206 core_clk sinks (...), late arrival 229.0 to 284.9 ps, slow corner, final.def, final.spef, limit 80 ps PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack (ps)
     - flow, R17
     - flow, R18
     - sign-off, R18
   * - setup, func, SS
     - +26.6
     - +36.9
     - +36.9
   * - hold, func, SS
     - +10.9
     - +15.9
     - +15.9
   * - hold, func, FF
     - +8.1
     - +8.8
     - +8.8
   * - setup, shift, SS
     - not timed
     - +212.4
     - +212.4
   * - hold, shift, FF
     - not timed
     - +8.8
     - +8.8

Sign-off's worst hold at R17 was +3.5 ps, and is now +8.8 ps, above the ECO's 8 ps margin at both corners. Before the change the final timing check failed on R17's layout (``worst hold 4.0 ps at corner fast in mode func, under the ECO margin of 8.0 ps``). The ECO stage still judges hold with the router's timer, so its allowance is a measured figure and not a proof. Run R20 repeats all of this from a clean checkout.
