Sagaing-CABAC design review
===========================

The plan was reviewed once before design work, against the requirements only, by hunting three kinds of failure across the whole design: ordinary operation, limits with errors and mode changes, and the budgets. Each finding below was worked through a concrete case, accepted, and fixed in the plan. The last column names the test or run that covers it; "bench run" refers to a run of the top-level testbench (tb/sagaing_cabac_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Published bin mixes have bypass shares of 0.21 to 0.32. At a share of 0.264 and 4 lanes the ideal is 1.247 bins a cycle before any bubble, because a run of k bypass bins costs ceil(k/4) cycles, not k/4.
     - high
     - The workload is fixed at the 800 Mbit/s operating point (0.40 bits a luma sample at 8K60) from an independent encoder. The model prints bypass share, run lengths and ideal cycles at 2, 3 and 4 lanes before the RTL, and the specification budgets bubbles by kind.
     - model/workload.py report (tests/cases/workload/report.txt); bench run ``case=workload,traffic=full``, which prints ``FIGURE bins_per_cycle`` and the bubble counts by kind
   * - DR-02
     - Choosing ``BYPASS_LANES`` by cell count alone (53,000 at 4, 50,500 at 3) picks 3, which gives 1.22 bins a cycle at a share of 0.27 and misses 1.25.
     - high
     - Lanes stay at 4 unless a lower count both comes nearer the planned size and still clears 1.25 on the workload; otherwise the planned size is corrected.
     - run record R02 (cell counts at 2, 3 and 4 lanes and the workload figure at 3 and 4); bench run ``case=workload,traffic=full``
   * - DR-03
     - After the last-position suffix of a 32x32 block (x prefix 7), the suffix value chooses among significance contexts and a greater-1 context in the same cycle, which two candidates cannot cover.
     - medium
     - One bubble after a last-position suffix is allowed and counted.
     - bench run ``case=last_suffix,traffic=random,seed=9`` (every suffix value, luma and chroma); bubble count of the workload run
   * - DR-04
     - Read ports split by context group cannot fetch both candidates when both lie in one group (the first greater-1 flag needs two greater-1 contexts).
     - medium
     - Ports by role (bin-0 and bin-1 candidate), each over all 154 contexts, built as group sub-multiplexers with a registered group select.
     - placed timing (run R03); bench runs on the cases ``intra``, ``inter``, ``wpp_dependent``, ``tiles`` and ``main10_pcm``
   * - DR-05
     - The coefficient FIFO's 128 bits are all data, so the block sideband has no room; per-beat tags would cost about 2,500 cells, and sending all-zero sub-blocks of a DC-only 32x32 block fills the FIFO.
     - medium
     - One header entry a block (block information and coded sub-block mask), then only coded sub-blocks, with a 1-bit tag an entry in flip-flops; the output stage expands the header into ``coef_out_info``.
     - bench run ``case=dc32,traffic=coef_stall,seed=8``
   * - DR-06
     - A ring write of the picture width lands mid-picture (3840 to 7680 at an IDR while the last 4K picture is in the FIFO), and a core-only reset drops the core's copy while the ring still reads the new values.
     - high
     - Width, height and CTB size live only in the ring registers; the core takes an atomic copy at each picture start and after its own reset, so a write takes effect at the next picture.
     - bench runs ``case=resolution,traffic=random,seed=10`` and ``case=inter,traffic=random,reset=core,seed=3``
   * - DR-07
     - A truncated slice lets the window read the next slice's parameter word into the offset, and legal cabac_zero_words after end_of_slice_segment_flag are never dropped.
     - high
     - ``last`` is a hard stop with zeros past it; errors set a sticky bit, send an error record and drop input to the next parameter word; data after the end flag is dropped.
     - bench runs ``case=errors,traffic=random,seed=7`` and ``case=errors,traffic=coef_stall,reset=ring,seed=12`` (truncated, out-of-range, cut short and zero-word padded segments, each followed by one that must decode)
   * - DR-08
     - A register behind a closed clock gate never sees the synchronous reset: after a core reset with ``coef_out_ready`` low, the FIFO pointers keep stale values and present stale beats.
     - high
     - The clock gate opens on its enable or on the domain reset, and gates sit only on groups of 16 flip-flops or more.
     - bench runs ``case=inter,traffic=random,reset=core,seed=3`` (a core reset with both FIFOs full) and ``case=short,traffic=coef_stall,reset=core,scan=capture,seed=11``; the four-state reset simulation
   * - DR-09
     - With a two-stage synchronizer ``bs_in_ready`` is still 1 at the edge where the logic resets, so a word is taken and lost; in ring reset the node drops packets for other nodes.
     - medium
     - Three-stage ``reset_sync`` whose second stage closes the ports first; a ring forward path without reset that passes packets unchanged during ring reset.
     - bench runs with ``reset=core`` and ``reset=ring`` (ready and valid checked on every edge around reset, packets for other nodes during ring reset)
   * - DR-10
     - A period limit of 1.1765 ns let an SDC of 1176.5 ps pass (849.98 MHz).
     - medium
     - The locked period is 1.17647 ns.
     - sign-off sdc check against the locked limits
   * - DR-11
     - Static IR drop judged at TT reads about 0.6 points lower than at SS 0.63 V, where the targets stand.
     - medium
     - The power corner is SS in the locked limits.
     - sign-off ir check
   * - DR-12
     - With every third M7 track reserved, each free track has a reserved neighbour at minimum spacing, so a double-spaced clock rule fits on no M7 track.
     - medium
     - Trunk legs on M7 at minimum width and spacing; any wider or double-spaced clock rule on M6 only.
     - routing check and the trunk audit
   * - DR-13
     - An ICG on every small enable group (154 single contexts, 128 tag entries) makes about 280 gated leaves of 6 to 7 flip-flops, which the tree does not balance, and the sign-off skew figure leaves out macro pins.
     - medium
     - Gates only on groups of 16 or more; the project's skew script covers every ``core_clk`` sink, the nine macros' clock pins included.
     - gate size count after synthesis; skew script after the clock tree

One finding was not taken as written: the cell ceiling of 100,000 in the locked limits was questioned as too loose. It stays, because synthesis settings alone move the count by half, and the outline fixed at RTL freeze from the measured area holds the size.

Second review
-------------

A second reading of the plan worked four more cases through the coefficient FIFO, the bitstream error rules and the core reset. Two were already handled by the design and now have directed tests; two needed a fix in the RTL and the model.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A 32x32 block with all 64 sub-blocks coded needs 1 + 64 x 2 = 129 entries. Its mask is complete only after sub-block 1's flag, and nothing of it can be read before its header, so a header written when the block ends would hang a 128-entry FIFO.
     - high
     - Already the design: the header entry is reserved with the block's first record and written when sub-block 0 starts, when the block holds at most 127 entries, and the block is readable from then on.
     - bench run ``case=dc32,traffic=coef_stall,seed=8`` (six such blocks, mostly back to back). With the FIFO's write limit cut to 126 entries in a scratch copy, that run stopped on the watchdog in the third picture
   * - DR-15
     - An error while sub-block 40 of a 64-sub-block block is parsed leaves an unfinished block in the FIFO, so the reader waits for a header that never comes; an error in sub-block 0 leaves the promised sub-block 0 missing.
     - high
     - Already the design: before sub-block 0 the write pointer goes back to the block's header entry and the block is dropped; from sub-block 0 on the block ends with sub-block 0 sent as zeros.
     - bench runs ``case=errors,traffic=random,seed=7`` and ``case=errors,traffic=coef_stall,reset=ring,seed=12`` (OVERRUN at sub-block 42, EARLY_PARAM at sub-block 29, RANGE and OVERRUN in sub-block 0, each followed by a segment that must decode)
   * - DR-16
     - A segment fails before its end, so its end-of-segment snapshot and the history of its remaining CTUs are never written. A dependent segment that follows restores an older snapshot and decodes plausible wrong output.
     - high
     - After an error, dependent segments are dropped whole, with no output, up to the next independent segment.
     - the two errors runs (an independent and a dependent segment each ended by an error and followed by dropped dependent segments). The RTL before the fix decoded the dependent segment and failed at record 896
   * - DR-17
     - The ring is written for the next picture's width while the current picture decodes, then the core alone is reset. A copy taken at reset gets the new width, and the current picture's remaining slices decode with the wrong row length.
     - high
     - After a core reset the core drops input up to a segment that starts a picture and takes its copy there, never at the reset itself.
     - bench run ``case=resolution,traffic=random,reset=core,reset_percent=5,seed=10`` (reset in picture 0 after picture 1's registers were written), and the core-reset runs of ``inter`` and ``short``, which now send segments that are not picture starts after the reset and check that they give nothing. All three failed on the RTL before the fix

Speed grade 950 MHz
-------------------

The plan for the 950 MHz grade (the same RTL, bench, outline and pins as release 1.0, with the clock and the port budgets scaled) was reviewed once before work, against the requirements, the plan, the release run's record, the integration notes and both grades' limits. All five findings were accepted, and the grade's limits and build carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-01
     - The integration notes give the block 1.5% of the 3% drop and the parent the other 1.5%. A drop-in keeps the parent's grid and taps, yet a grade limit left at 3% would pass a grade at 1.6% while the chip sees 3.1%. The macros' power rises with the clock, and the release's 1.32% forecasts to about 1.47% at 950 MHz before any added SLVT leakage.
     - high
     - The grade's drop limit is 1.5% a rail, with the release's taps file.
     - the grade's sign-off ir check (runs R21, R22 and R25)
   * - SG-02
     - A figure of the 850 MHz build that moves passes sign-off if it stays within its limit. Hold at FF on a ``bs_in_*`` input falling from +8.9 to +2.0 ps passes, while a parent built to the release's integration notes misses hold by 6.9 ps on a build sold as unchanged.
     - high
     - Every change for the grade sits behind ``GRADE=950``. The 850 MHz layout is rebuilt at the release commit and at the new head from clean clones at the same thread count, its final DEF and GDS are compared byte for byte (``make compare-layouts``), and its figures must equal the release run's. A moved figure is a fault.
     - the rebuild and comparison of the 850 MHz layout (run R24)
   * - SG-03
     - The bench's runs are listed in the design description, not in tb/. A grade description that left out one run (the capture-mode run, say) would pass the lock, the bench and sign-off.
     - medium
     - The lock holds the design description as well as the bench. The grade uses it as it stands, and its sign-off configuration gives the workload the grade's period through the power settings.
     - sign-off's lock check; the grade's power check, which reads core_clk at 1.052 ns in the workload run (runs R21 and R25)
   * - SG-04
     - CI could leave the grade's constraints unchecked. A literal one-period bound of 1,176.47 ps left in the shared constraints passes every 850 MHz landing and fails the grade's limit only at a full run.
     - medium
     - The period, the port budgets and the one-period bounds are variables of the constraints, chosen by the grade. CI synthesizes and places the grade in its own folder and runs the grade's early sign-off (constraints and taps) on that placed layout.
     - CI (``make test``), the grade's early sign-off; seen to fail on a planted literal bound (run R25)
   * - SG-05
     - Once the lock holds the grade's limits, a clean checkout of the release commit fails sign-off's lock check, since one locked file is missing there, so 1.0 can't be signed off again from its own commit.
     - low
     - The release notes say that 1.0 is rebuilt by the default build of later commits, whose layout is identical to the release commit's.
     - the comparison of SG-02 (run R24)

Spare cells and ECOs
--------------------

The plan for release 1.2 (spare cells in both grades by an ECO on the release databases, a scripted metal-only ECO and its dry run) was reviewed once before work, against the requirements, the plan, both grades' release records and the integration notes. All five findings were accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 44 8 24 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EP-01
     - ``make signoff`` must judge the design with its ECOs. A revision change among the signed-off ECOs would fail the locked register case, which reads 0x26500100 at address 0x00 and would get 0x26500200.
     - high
     - ``make signoff`` signs off the spare configuration of the grade. The revision change is a dry run with a target of its own (``make metal-eco ECO=revision2``), outside ``make signoff``, and no ECO target is named ``eco``, which stays the hold stage.
     - both grades' release runs (R31, R32) and the dry run (R29)
   * - EP-02
     - A configuration whose name has no locked limits may include limits of its own, and the record check has no rows for a new name, so a first sign-off of a new configuration can neither be trusted nor pass.
     - medium
     - Both spare limits files are locked, each spare configuration includes the one of its own name, and the first whole run of each records its figures before the clean-checkout runs.
     - sign-off's lock and record checks (runs R27, R28, R31, R32)
   * - EP-03
     - Spares routed into a finished layout can rip up released nets, while hold at FF stands at +8.8 ps (850 MHz) and +9.0 ps (950 MHz) over the 8 ps margin, and the integration notes publish each input's hold and the insertion delays. A rerouted net beside an input path can take 1 ps and break a parent built to those notes.
     - high
     - Only tie nets are routed, with every released net held as fixed wiring, and the spare check counts rerouted nets (none allowed). Each input's hold at FF, each output's clock-to-output delay and each clock's insertion delay are compared with release 1.1's (``make port-comparison``), 1 ps at most, or the release notes say that 1.2 is not a drop-in.
     - the port comparison of each grade (runs R27, R28, R31, R32)
   * - EP-04
     - The flip-flops that synthesis may use are not scan types, so a spare flip-flop of such a type, once used, would leave a register off the chains without any check failing.
     - medium
     - Spare flip-flops are ``SDFHx1``, the core's scan type, tied and off the chains. The ECO procedure in the specification stitches a used one into a chain by metal.
     - the spare map and the spare check (every input tied), the scan shift check on the spare layout
   * - EP-05
     - Sign-off's frozen ``layers`` names what must stay unchanged, not what may change, so a list of the ECO's own layers fails every ECO. The drc samples reached 1 of 3 north-edge pin windows, so a changed wire near the ring pins could go unchecked.
     - medium
     - ``layers`` names M7, M8, M9 and the vias V6 to V8, which the ECO's routing keeps off. The dry run adds drc seeds until every window that holds a changed wire has been checked (``scripts/drc_windows.py --nets``).
     - the dry run's frozen and drc records (run R29)
