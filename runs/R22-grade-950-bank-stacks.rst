R22: stacks along the snapshot banks' stripes, 950 MHz grade
============================================================

Commit a40c851, ``make -j 2 GRADE=950 THREADS=4 gds route-timing`` in the working checkout from synthesis on, then sign-off's power and ir checks alone on the layout (``--only power,ir``, its own ``--out``), the own checks (``make GRADE=950 own-checks``) and three drc samples (default, ``--seed 2``, ``--seed 6``). The same build at ``THREADS=8`` in a folder of its own gave the same netlist and a final DEF equal byte for byte.

Change
------

Run R21 left the grade's drop at 1.47% of its 1.5% limit, at the snapshot banks, with most of the drop in the single-cut stacks and in the M4 stripes between the stacks and the point where the drop report draws the bank's current. For the 64x28 banks only, and only in the grade, the power grid stage now puts a stack on every track centre along each M4 stripe, 0.5 um inside its ends, where the release puts them only under the wide straps of the stripe's net. A stack under the other net's M9, or between straps, stops at M8 and has no V8 cut. One M8 pad along each stripe joins the row, so every stack of the row reaches the fingers' and the wide straps' V8 cuts of its net. The stacks keep the geometry of the release's stacks under the wide straps (the same pitch, pads, shape types and distance to the reserved tracks), which sign-off's drc had passed there. The grid now has 7,960 added stacks against 4,600.

Results
-------

::

   Power grid: 7960 via stacks from macro stripes to wide straps added
   pass total: 41.01 mW on the run case=workload,traffic=full +period_ns=1.05263, mode func, corner SS
   pass drop/VDD: 1.1179 % (at most 1.5), 7.04 mV at u_ctx/u_snap3/u_macro (81.667, 22.56)
   pass drop/VSS: 1.1417 % (at most 1.5), 7.19 mV at u_ctx/u_snap1/u_macro (81.667, 9.216)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R21
     - R22
   * - static drop at SS, taps every 20 um (VDD / VSS)
     - 1.47% / 1.36%
     - 1.12% / 1.14%
   * - placed setup at SS, ideal clocks (ps)
     - +12.4
     - +12.9
   * - after the tree / at global route before repair (ps)
     - +12.4 / +8.2
     - +0.7 / -0.6
   * - final setup func SS / FF (ps)
     - +28.5 / +174.6
     - +17.1 / +171.5
   * - final setup shift SS / FF (ps)
     - +190.1 / +629.6
     - +261.9 / +653.8
   * - final hold func and shift, SS / FF (ps)
     - +32.2 / +9.1
     - +33.1 / +9.1
   * - hold buffers added by the ECO
     - 168
     - 186
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - cells placed and routed
     - not counted
     - 57,606
   * - SLVT share
     - not counted
     - 8.4% (4,845 cells)
   * - clock skew, own check over every core_clk sink
     - not run
     - 42.2 ps

The stacks moved the placement from detailed placement on, as the release's stacks did in run R16, and the worst setup path at SS changed with it: ``u_engine/curr_range[1]`` to ``u_res/u_parse/s[118]`` (36 cells, +17.1 ps), then ``coef_out_ready`` to the output stage's clock gate (+19.9 ps) and the engine's offset (+28.1 ps). The context loop's next-state path has +55.1 ps and its write-back +40.8 ps. All stay above 2% of the period.

Paths not changed
-----------------

Each of these was read on R21's and R22's paths and left as it is, because it meets the grade's clock with margin and a change would move other paths that meet:

- SLVT share: 8.4% of the 35% allowed. Synthesis at the grade's clock chose the faster cells where the paths needed them; no path is short of a Vt swap.
- Context loop: the next-state path meets with 51 to 55 ps, so its launch register's clock latency was not moved.
- ``coef_out_ready``: the path to the output stage's clock gate is the block's clock limiter, as at 850 MHz, with 19.9 to 28.5 ps. Delaying the gate's clock would also delay the output registers behind it, whose hold at FF on the coefficient outputs is part of the boundary the parent builds to.
- Context store against the engine: the store's write-back and the engine's range and offset paths have 28 to 41 ps, and their wire delay is under 10 ps, so placement is not what limits them.
