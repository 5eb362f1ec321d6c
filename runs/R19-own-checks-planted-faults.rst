R19: the own checks on planted faults
=====================================

Inputs from the build of run R17 (commit 9e8409c). Checks from a clone of f4993cb, whose scripts, testbenches and Makefile are those of 9e8409c.

Every check that the project writes must be seen to fail once on a bad input. The views check and the floorplan check had been seen to fail on planted faults before, and this record covers the others: the manufacturability audit, clock skew, SLVT share, utilization, the scan shift simulation, the four-state reset simulation and the supply taps.

For each check we copied its inputs from R17's build into a scratch build directory and ran its make target from a clean clone, as ``make BUILD_DIR=<build> THREADS=4 -o <input> ... <target>``. The Makefile therefore set every variable, and ``-o`` kept it from rebuilding the copied inputs from the flow. Each check passed on the unmodified copy. We then planted one fault in a second copy and ran the check again. Layouts for the audit were edited with odb Tcl on a copy of ``final.odb``, layouts for the other checks as DEF text, and netlists as Verilog text. Each fault is small and is what a bad run could leave behind. Nothing downstream was regenerated, so a moved cell keeps its old wires and a moved wire may cross other nets. None of these checks looks at connectivity or shorts, which sign-off covers.

Results
-------

Every planted copy in the table failed its check with make's exit status 2, and every unmodified copy passed with status 0. In the table ``<build>`` stands for the scratch build directory.

.. list-table::
   :header-rows: 1
   :widths: 10 30 35 25

   * - Check
     - Planted fault
     - Failing line
     - Pass line on the unmodified copy
   * - audit, clock trunks
     - The M6 leg of trunk net ``clknet_4_15__f_core_clk`` from x 81.168 to 82.704 um at y 88.464 um was rewritten on M4, with a VIA45 and a VIA56 at each end to meet the trunk's VIA67s.
     - ``Clock trunks: 228 nets, 5984.5 um on M6-M7, 11733 pin-access stubs (228.0 um) within 0.50 um of a pin, 3 faults (1.6 um)``, then ``AUDIT FAILED`` and ``clknet_4_15__f_core_clk: wire on levels 4-4 at 81.156 88.452``
     - ``Clock trunks: 228 nets, 5986.1 um on M6-M7, 11731 pin-access stubs (228.0 um) within 0.50 um of a pin, 0 faults (0.0 um)``
   * - audit, padding
     - ``u_frontend/u_window/_1715_`` (AO21x1) was moved one site west against its padded neighbour ``u_frontend/u_window/_1654_`` (AO221x1, six signal pins), and the filler of that site went into the site it left.
     - ``Padding: 13209 cells with 6 or more signal pins or a clock gate, 1 sides without an empty site``, then ``AUDIT FAILED`` and ``u_frontend/u_window/_1654_ (AO221x1_ASAP7_75t_R) touches u_frontend/u_window/_1715_ on its east side``
     - ``Padding: 13209 cells with 6 or more signal pins or a clock gate, 0 sides without an empty site``
   * - audit, reserved tracks
     - The M7 leg of signal net ``_069_`` at x 24.912 um (y 64.528 to 69.776 um) was moved one pitch onto the reserved track at x 24.976 um, with its two VIA67s, and the M6 legs that meet it were shortened to the new track.
     - ``Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113720 shapes on M7 checked, 3 on a reserved track``, then ``AUDIT FAILED`` and ``_069_: shape at 24.960 64.512``
     - ``Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113720 shapes on M7 checked, 0 on a reserved track``
   * - audit, reserved tracks (supply)
     - A VDD V7 via of the stack at x 87.856 um was copied onto the centre of the reserved track at x 87.760 um.
     - ``Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113721 shapes on M7 checked, 1 on a reserved track``, then ``AUDIT FAILED`` and ``VDD: special shape at 87.744 25.232``
     - the line of the row above, with 0 on a reserved track, and ``AUDIT PASSED``
   * - clock skew
     - ``macro_clock_buffer_1``, which drives the clock pin of ``u_seq/u_above0`` (already the latest sink), was changed from BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_R in ``final.def``. The parasitics stayed those of ``final.spef``.
     - ``Clock skew: 110.0 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 201.7 to 311.7 ps, slow corner, final.def, final.spef, limit 80 ps FAIL``
     - ``Clock skew: 60.8 ps over 9206 core_clk sinks (9197 flip-flops, 7320 of them behind 110 clock gates, and 9 macros), late arrival 201.7 to 262.5 ps, slow corner, final.def, final.spef, limit 80 ps PASS``
   * - SLVT share
     - 17,617 RVT cells (all of ``u_res``, then part of ``u_ctx``) were changed to their SLVT twins in ``final.def``. That gives 20,019 SLVT cells, one more than 35% of 57,196 allows.
     - ``SLVT share: 35.0% (20019 SLVT, 5807 LVT, 31370 RVT of 57196 cells in final.def), limit 35% FAIL``
     - ``SLVT share: 4.2% (2402 SLVT, 5807 LVT, 48987 RVT of 57196 cells in final.def), limit 35% PASS``
   * - utilization
     - The outline in ``place.def`` was grown by one height step (2.16 um) at 1.4:1, to 166.320 by 118.800 um, with eight more rows and 56 more sites on every row at the east edge. Every cell kept its place.
     - ``Utilization: 50.35% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 166.320 x 118.800 um), target 52%, accepted 51.05% to 54.95% FAIL``
     - ``Utilization: 52.23% (53077 cells 7791.4 um2 after scan, 9 macros 2156.9 um2, core 163.296 x 116.640 um), target 52%, accepted 51.04% to 54.96% PASS``
   * - scan shift
     - In ``place.v`` the SI pin of ``u_frontend/tags[94][3]$_DFFE_PP_``, flip-flop 201 of chain 3, was moved to the net on the SI pin of the flip-flop before it, so the chain skips ``u_frontend/tags[94][2]$_DFFE_PP_``.
     - ``chain  3: 437 flip-flops, inverted, expected 438 flip-flops, true  FAIL``, then ``scan shift: 22 chains, 9491 flip-flops reported, 1500 shift cycles, 1 failures`` and ``SCAN SHIFT FAILED``
     - ``chain  3: 438 flip-flops, true, expected 438 flip-flops, true  PASS`` and ``SCAN SHIFT PASSED``
   * - four-state reset
     - In the synthesized netlist the inverted reset on the OA21 gate that feeds ``stage_count[0]`` of ``coef_fifo`` was tied to 1'b1, so the coefficient output stage's occupancy loses its reset. ``coef_out_valid`` is decoded from that count.
     - ``netlist: reset check: 634 core and 67 ring edges judged, 621 with an unknown control output``. The testbench reports ``coef_out_valid x`` from the first judged edge on and ends with ``RESET X-CHECK FAILED``.
     - ``netlist: reset check: 634 core and 67 ring edges judged, 0 with an unknown control output`` and ``netlist: RESET X-CHECK PASSED``
   * - supply taps
     - The VDD strap on M9 at x 162.640 um was moved one M9 track (0.080 um) west in ``final.def``, and the taps file was left as it is.
     - ``Supply taps: signoff/sagaing_cabac.taps.toml differs from the layout's, see <build>/sagaing_cabac.taps.toml FAIL``
     - ``Supply taps: signoff/sagaing_cabac.taps.toml matches the layout PASS``

In the reset runs the RTL half of ``make reset-sim`` ran as well and passed each time, since only the netlist was changed.

Notes on the faults
-------------------

- In the clock trunk case the audit counted three faults, the M4 wire and the two vias at its west end. The two vias at the east end lie within 0.5 um of one of the net's pins, so they were taken as pin-access stubs (11,733 against 11,731), as the stub rule is written.
- We also ran the SLVT check with one cell fewer swapped. That copy holds 20,018 SLVT cells (34.999%) and passed. Both lines print 35.0%, so the verdict follows the count and not the rounded figure.
- One height step more lowers the utilization by 1.9 points, past the half step that the check allows below 52%. The aspect ratio stayed at 1.4 and its line passed.
- For the reset check we first removed the reset from the ``coef_out_valid`` flip-flop itself, in the same way (A3 of its AO32 gate tied high). That copy passed with 0 unknown outputs. The flip-flop's other input term already carries the reset through ``stage_count[0]``, and ``ports_closed`` holds both terms low during reset, so the output is known after reset even without its own reset. The check judges unknown outputs, so this is not a fault it should see. The occupancy flip-flop has no such second path. With it the output was unknown on 621 of the 634 judged core edges, so the second core reset did not clear it either.
- In the Makefile of f4993cb, of the targets run here only ``audit`` lacked the log folder as an order-only prerequisite, so in a build directory without ``logs`` it stopped at once with a shell error. That is a failure and not a pass, and we made the folder by hand. The audit report's rule now has it.

A gap in the audit, closed
--------------------------

The audit took an M7 shape to lie on a reserved track only when it overlapped the track's own wire, 0.032 um wide. A shape that touched that wire, or came closer to it than the M7 spacing of 0.032 um, passed, although a feedthrough routed on the track would short to it or break spacing. We showed this with the same VDD V7 via copied one M7 pitch west of its stack, to x 87.792 um, which is where a finger pair built one pitch off would put its stacks. Its M7 pad spans 87.776 to 87.808 um and touches the reserved track's wire at 87.744 to 87.776 um.

::

   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113721 shapes on M7 checked, 0 on a reserved track
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 0
   AUDIT PASSED

A separate count on R17's ``final.odb`` found no M7 shape, of a signal or a supply net, within 0.032 um of a reserved track's wire, so R17 itself was not affected. Commit 2980487 makes the check fail any M7 box that comes closer than the layer's spacing to a minimum-width wire on a reserved track. On the same planted copy it now ends:

::

   Reserved tracks: every 3 of 2552 M7 tracks from 0.016 um, 113721 shapes on M7 checked, 1 on a reserved track or within 0.032 um of one
   Audit counts: trunk faults 0, padding faults 0, reserved-track faults 1
   AUDIT FAILED
     VDD: special shape at 87.776 25.232

and on R17's unmodified ``final.odb`` it still passes with 0 of 113,720 shapes.

Checks added since
------------------

The checks added with runs R18 to R20 were each seen to fail once as well:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Failing line
   * - final timing (``flow/final_timing.tcl``)
     - R17's final layout, whose hold at FF was under the ECO's margin
     - ``worst hold 4.0 ps at corner fast in mode func, under the ECO margin of 8.0 ps``
   * - skew, parasitics read
     - the final SPEF with ``/`` as its divider, as written before run R18
     - ``parasitics of .../slash.spef are missing on 109275 loaded nets``
   * - register map (``scripts/register_map.py``)
     - the interface's table with PIC_HEIGHT read-only, and a copy of the ring node with ``ADDR_SNAPSHOT`` at 0x0E
     - ``0x02 PIC_HEIGHT is RW in ring_node.sv and RO in iface_access.rst``, ``0x0E SNAPSHOT is decoded in rtl_const/ring_node.sv but not listed in interface.rst``, then ``REGISTER MAP FAIL``
   * - bench register test
     - the bench's register table with PIC_WIDTH's reset value changed
     - ``the register table gives PIC_WIDTH at 01 flags 3 and reset 00001e01, expected 3 and 00001e00``
   * - bench, pictures of the workload
     - picture 0's bins one higher in ``pictures.hex``
     - ``word 0 adds up to 221856 over the pictures, meta.hex holds 221855``
   * - claim checkers (``make claims``)
     - the Rice parameter's saturation moved to 7 in a copy of ``res_run.sv``
     - ``CLAIM FAIL rice: cycle 1755, time 2064000: u_res.u_parse.u_run.rice = 5``, and the proof ``failed assertion ... rice_at_most_4 ... step 17``
   * - claim checkers
     - WALK_WAIT added to the regular-bin states of the sequencer
     - ``CLAIM FAIL walk_wait: cycle 1102 ...: u_seq hot[S_WALK_WAIT] 1, ... bin_select 1``, and the proof fails at step 13
   * - claim checkers
     - an abort that sets ``rec_full`` and queues no zero token
     - ``CLAIM FAIL drain: cycle 10003 ...: u_res draining 1, u_levels.pipe_empty 1, wr_valid 0, rec_full 1, ...``, and the proof fails at step 3

Not tried
---------

- The views and floorplan checks, which had failed on planted faults before.
- Sign-off itself, ``make own-checks`` and ``make signoff``. No flow stage was rerun, so each fault was seen only by the check that reads it, not by the stages or sign-off checks that would also see it (legality, opens, shorts, timing).
- The aspect-ratio line of the utilization check on its own, and a utilization above the accepted range.
- The scan check on the netlists after the clock tree or routing (``SCAN_STAGE`` other than ``place``), a chain that loses its scan path altogether, and a mismatch between the netlist's chains and the lengths in the log of global placement.
- A ring-domain fault in the reset simulation, and a fault in the RTL half of it.
- The supply taps check with a changed taps file, with a stripe removed, or with the tap pitch changed.
- Skew faults on flip-flops behind clock gates or on the early side of the tree, and faults on ``ring_clk``.
- Other audit faults than those above, such as a trunk leg on M8, padding missing on the west side or beside a clock gate, or a wire that crosses a reserved track sideways.
