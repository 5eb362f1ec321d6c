Sagaing-CABAC block specification
==================================

Sagaing-CABAC is the HEVC slice-data syntax decoder of one decode pipe of an 8K TV SoC, which carries two copies of it. It takes slice segment data with in-band slice parameter words on a 64-bit stream, removes emulation prevention bytes, decodes bins with a CABAC engine, and parses the coding-tree, prediction, transform-tree, SAO and residual syntax of the Main and Main 10 profiles (ITU-T H.265, clauses 7.3.8 and 9.3). Decoded syntax leaves as 64-bit records and decoded coefficients as 4x4 sub-blocks, eight 16-bit coefficients a beat. Picture width, height, CTB size, error status and counters sit in a register ring node on its own clock.

The block is flat, about 50,000 standard cells and nine fakeram7 SRAM macros, and is signed off as one level named ``sagaing_cabac`` on ASAP7 at 850 MHz. Ports, records, registers and collision outcomes are in the interface note (Sagaing-CABAC interface). Unit ports and the core loop's timing contract are in the microarchitecture note (Sagaing-CABAC microarchitecture), and what chip integration needs to place, feed, clock and test the block is in the integration notes (Sagaing-CABAC integration notes).

Function
--------

The decoder covers the slice segment data of Main and Main 10 in 4:2:0:

- coding quadtree with implicit splits at picture edges, CTB sizes 16, 32 and 64, minimum CU 8
- every CU form: skip, intra 2Nx2N and NxN, inter with all eight partition modes (AMP included), PCM with 1 to 10 bit samples, cu_transquant_bypass
- prediction units: merge, inter_pred_idc, reference indices, MVDs and MVP flags
- transform tree with the inferred splits, cbf rules, cu_qp_delta, transform skip of 4x4 blocks
- residual coding: last position, coded sub-block flags, significance, greater-1 and greater-2 flags, sign data hiding, Golomb-Rice remainders with the Main prefix limit
- SAO of luma and chroma with merge flags
- tiles (up to 20 columns and 22 rows), wavefront parallel processing (WPP), dependent slice segments, slices that start anywhere in the tile scan
- pictures up to 8,192 by 4,352 luma samples

The decoder parses. It derives only what parsing itself needs: neighbour availability, the CtDepth and skip history of the context selection, and the intra prediction modes (most probable mode derivation) that choose the coefficient scan of 4x4 and 8x8 blocks. Motion vector prediction, merge candidates, QP derivation and SAO parameter merging are left to the consumers of the records.

Where the reference paper on coefficient coding (Transform Coefficient Coding in HEVC, describing the working draft 5 test model) differs from the final standard, the standard is followed. Examples are the sign data hiding rule, the fixed greater-1 limit of eight flags a sub-block, and the Rice parameter update.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Module
     - Job
   * - Bitstream front end
     - ``bs_frontend``
     - input skid, emulation prevention removal on eight bytes a cycle, input FIFO (one 128x64 macro), parameter word port, 128-bit bit window with a registered pointer
   * - Bin decode engine
     - ``bin_engine``
     - range and offset, one regular or terminate bin, or up to ``BYPASS_LANES`` bypass bins a cycle, raw reads for PCM and alignment
   * - Context store
     - ``ctx_store``
     - 154 context variables of 7 bits in flip-flops, two read ports and one write port, slice-QP initializer, four 64x28 snapshot banks
   * - Syntax sequencer
     - ``syntax_seq``
     - slice and CTU walk, SAO, quadtree, CU, PU, TU, intra mode derivation, above-row history in two 128x64 macros, syntax records
   * - Residual decoder
     - ``residual_dec``
     - residual_coding(), sub-block buffer, coefficient FIFO in two 128x64 macros with its output stage
   * - Syntax FIFO
     - ``syn_fifo``
     - 16 records in flip-flops and the output stage
   * - Ring node
     - ``ring_node``
     - ring packets, registers, crossings to and from the core clock

The core loop closes in one cycle. The context state of the bin in flight is a register in the engine. The active consumer (sequencer or residual decoder) gives from its registered state the two candidate contexts of the next bin, one for a bin of 0 and one for 1. Both are read through the context store's two read ports, the decoded bin picks one, and it is registered for the next cycle. The updated state of the current context is written back in the same cycle and forwarded when a candidate has the same index. Everything else that follows a bin (element values, counters, record assembly) is registered and used one cycle later.

The read ports are assigned by role, port 0 to the bin-0 candidate and port 1 to the bin-1 candidate, so each reaches all 154 contexts. Each port is a set of 7-bit sub-multiplexers inside the context groups followed by a group select from registered state.

Bypass bins are decoded up to ``BYPASS_LANES`` a cycle. The engine gives the offset after each lane, the consumer answers with the number of lanes it used, and a unary prefix can end inside a group. A cycle takes bypass bins of one syntax field only. The signs and remainders of one sub-block form one field across coefficient boundaries, and the two suffixes of a last position form another. Each PU's mpm_idx or rem_intra_luma_pred_mode is a field of its own, and so are the prefix, the suffix and the sign of each MVD component.

Throughput
~~~~~~~~~~

The sustained target is 1.25 bins a cycle on the workload, which covers an 800 Mbit/s stream. A bypass run is a maximal sequence of bypass bins between two other engine operations. The engine decodes a run field by field, up to B bins of one field a cycle with B lanes, so a field of k bins takes ceil(k / B) cycles. The fields are these:

.. list-table:: Bypass fields
   :header-rows: 1
   :widths: 44 56

   * - Syntax elements
     - One field
   * - coeff_sign_flag, coeff_abs_level_remaining
     - all of one sub-block, across coefficient boundaries
   * - last_sig_coeff_x_suffix, last_sig_coeff_y_suffix
     - both of one block
   * - mpm_idx, rem_intra_luma_pred_mode
     - the element of one PU
   * - abs_mvd_minus2, mvd_sign_flag
     - the Exp-Golomb prefix, the suffix, or the sign of one component
   * - cu_qp_delta_abs, cu_qp_delta_sign_flag
     - the Exp-Golomb prefix, the suffix, or the sign
   * - sao_type_idx, sao_offset_abs
     - the bypass bin of the type, or one offset
   * - sao_offset_sign, sao_band_position, sao_eo_class
     - the signs and band position, or the class, of one component
   * - intra_chroma_pred_mode, part_mode, merge_idx, ref_idx_l0, ref_idx_l1
     - the element's bypass bins

The ideal cycle count of a stream is its regular and terminate bins plus the cycles of its bypass fields. Bubbles, the cycles of a segment in progress without a bin (BUBBLE_COUNT), come on top of that, at these events only:

.. list-table:: Bubbles by event
   :header-rows: 1
   :widths: 30 14 56

   * - Event
     - Cycles each
     - Cause
   * - slice segment start
     - 9
     - CTU walk set-up and the SLICE record, followed by a CTU start, a context initialization or restore and a node load
   * - first segment of a picture
     - about 24 more
     - picture size copy from the ring node, a handshake through synchronizers on the 100 MHz ``ring_clk``
   * - context initialization or restore
     - 15
     - 10 cycles of 16 contexts, or the snapshot read, with the start, INIT and the first context load
   * - context save (WPP after the second CTU of a row, end of a segment before a dependent one)
     - 13
     - 10 words to each snapshot bank, with the start and the wait
   * - CTU start
     - 1 or 2
     - address update, and the history read where it is not yet ready
   * - coding quadtree node, or end_of_slice_segment_flag, after a CU
     - 1, or 2 after a skipped CU with MaxNumMergeCand 1
     - load of the node's first context, skipped where the residual decoder still works on the CU before it. After a skipped CU with MaxNumMergeCand 1 the node first waits a cycle for that CU's neighbour history
   * - end of a substream (tile or WPP row)
     - 1
     - alignment, followed by a CTU start and a context initialization or restore
   * - end of a segment
     - 2
     - END_SEGMENT record and the return to idle
   * - last position with a suffix
     - 1 a block
     - the suffix selects the first significance or greater-1 context, which is loaded in a cycle of its own
   * - PCM CU
     - 2 plus one a sample
     - alignment, raw reads, INIT
   * - 4x4 or 8x8 intra TU
     - until ready: at most 2 a TU, 3 a CU
     - its scan order waits for the intra mode derivation at the hand-over to the residual decoder. Only the TUs of an NxN CU wait: its four PU modes are derived one after another, the fourth 7 cycles after the first
   * - FIFO space
     - as needed
     - a block starts only when the coefficient FIFO has room for every sub-block up to its last one, and an element with records only when the syntax FIFO has room for them. Without back-pressure, a block with many coded sub-blocks waits for the blocks ahead of it to leave, about one cycle a coded sub-block for a 32x32 block with all 64 coded
   * - output back-pressure
     - as imposed
     - the FIFOs fill and the waits above follow. Not present in the workload run

Between segments the sequencer is idle, outside BUSY_COUNT, while it takes the next segment's parameter words, two in three cycles. With the words waiting at the input, a segment of w words starts 3 + w + floor((w - 1) / 2) cycles after the segment before it ends: 7 for the three words of a segment without tiles, one less where dependent slice segments are enabled. A stream's first busy cycle comes 6 + 2w cycles after its first word is taken (12 for three words), and its last record 3 cycles after its last busy cycle (2 where dependent slice segments are enabled). Run R37 measured these figures and the table's cost of an intra TU, and runs R37 and R39 that of a node after a CU.

The workload is a stream at the 800 Mbit/s operating point, 0.40 bits a luma sample for 8K at 60 frames a second, coded by an independent encoder (x265) from pictures that the project generates: eight pictures of 320x192 in the order I P B B B P B B, with WPP. model/workload.py made it and prints its figures (tests/cases/workload/report.txt):

.. list-table:: Workload bin mix
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Note
   * - bins
     - 221,855
     - 136,340 regular, 136 terminate, 85,379 bypass
   * - bypass share
     - 0.385
     - I picture 0.51, P and B pictures 0.22 to 0.33
   * - bypass runs
     - 7,814
     - mean length 10.9
   * - cycles with one bypass run in ceil(k / B) cycles, at 2, 3, 4 lanes
     - 181,429 / 168,015 / 161,470
     - 1.223 / 1.320 / 1.374 bins a cycle
   * - ideal cycles at 4 lanes, by field
     - 162,815
     - 1.363 bins a cycle
   * - cycles allowed at 1.25 bins a cycle
     - 177,484
     - 14,669 cycles of bubbles at 4 lanes

The model's report counts whole runs. The count by field comes from the same decode with a field boundary at each row of the field table, and it equals the cycles with a bin that the bench's workload run measures (BUSY_COUNT 165,693 less BUBBLE_COUNT 2,878). Splitting the runs into fields costs 1,345 cycles. Two lanes cannot reach 1.25 even without bubbles. At four lanes the workload's events are 8 segment starts, all of them picture starts, 24 context initializations and restores, 24 saves, 120 CTUs, 16 substream ends, 8 segment ends, 2,154 CUs and 569 blocks whose last position has a suffix. At the rates of the table they cost about 1,700 cycles before the node loads, and at most 2,154 more for those, well inside the 14,669 allowed. The run measures 2,878 bubbles, of which 1,130 are node loads, because the residual decoder hides the load after about half the CUs. Its 165,756 cycles, from the first word taken to the last record, are BUSY_COUNT, 7 gaps of 7 cycles between its 8 segments, the 12 cycles before the first busy one and the 2 between the last busy one and the last record. The I picture still carries 47% of the bits, more than in a long broadcast group of pictures, so the workload's bypass share is above a long-run average and its figure is somewhat optimistic. ``BYPASS_LANES`` stays at 4 unless a lower count comes nearer the planned size and still clears 1.25 bins a cycle on the workload.

The bench's workload run also reports each picture and each picture type. A picture's cycles run from the last output of the picture before it to its own last output, so its slice start counts with it and the pictures add up to the whole run. Bits are the slice data as sent, emulation prevention bytes included. Parameter sets and slice segment headers, about 1% of the stream, are left out, so the bins per bit are slightly high and the coverage slightly low. Coverage is the bins a second that the block gives at 850 MHz (850e6 times bins a cycle) over the bins a second that an 800 Mbit/s stream of that type needs (800e6 times its bins per bit).

.. list-table:: Measured throughput by picture type (bench workload run, run R20)
   :header-rows: 1
   :widths: 16 10 12 12 12 12 10 16

   * - Picture type
     - Pictures
     - Bits
     - Bins
     - Cycles
     - Bins a cycle
     - Bins a bit
     - 800 Mbit/s coverage
   * - I
     - 1
     - 91,816
     - 101,404
     - 64,216
     - 1.579
     - 1.104
     - 1.52
   * - P
     - 2
     - 46,088
     - 54,212
     - 44,942
     - 1.206
     - 1.176
     - 1.09
   * - B
     - 5
     - 57,432
     - 66,239
     - 56,598
     - 1.170
     - 1.153
     - 1.08
   * - whole workload
     - 8
     - 195,336
     - 221,855
     - 165,756
     - 1.338
     - 1.136
     - 1.25

P and B pictures alone fall below 1.25 bins a cycle, with 1.206 and 1.170. At their own bins per bit an 800 Mbit/s stream needs 1.107 bins a cycle of P pictures and 1.086 of B pictures at 850 MHz, which each type still covers, by 9% and 8%. Their shortfall against 1.25 comes from the bin mix rather than from bubbles, because four lanes without any bubble give only 1.228 (P) and 1.209 (B) by field. The whole workload clears 1.25 because its I picture carries 47% of the bits at a bypass share of 0.51. The slowest single picture, the last B picture, gives 1.106 bins a cycle and covers 800 Mbit/s by 1%. The goal stays on the whole workload, as the specification sets it.

Memories
--------

Each fakeram7 macro has one port and one cycle of read latency, so a read and a write never meet in one cycle and each memory has a fixed rule.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Instance
     - Macro
     - Use and arbitration
   * - ``u_frontend/u_in_fifo``
     - 128x64
     - input FIFO after emulation prevention removal, with per-entry tags (parameter, last, byte count) in flip-flops. The window's read wins while it has fewer than two words ahead, otherwise the write. ``bs_in_ready`` comes from a registered free count
   * - ``u_seq/u_above0``, ``u_seq/u_above1``
     - 128x64
     - CtDepth, skip flag and prediction mode of each 8-column unit of the CTU row above, 1,024 units for 8,192 columns, eight units a word. One macro is read and the other written during a CTU row; they swap at each row. Writes go out as whole words from an accumulating register
   * - ``u_ctx/u_snap0`` to ``u_snap3``
     - 64x28
     - WPP row-sync snapshot (words 0 to 9) and dependent-slice snapshot (words 16 to 25), four contexts a word in each bank, 16 contexts a cycle. Save and restore never overlap
   * - ``u_res/u_coef_fifo/u_ram_lo``, ``u_ram_hi``
     - 128x64
     - coefficient FIFO, 128 entries of 128 bits: one header entry a block (block information and coded sub-block mask), then its coded sub-blocks, two entries each. A 1-bit header tag an entry sits in flip-flops. Writes and reads alternate when both wait

The snapshot banks hold 40 words of 28 bits a snapshot (1,120 bits for the 1,078 bits of 154 contexts). A restore reads 10 words from each bank in parallel and takes at most 16 cycles from the first read to a usable context set. The above-row macros hold 8,192 bits each, exactly 1,024 units of 8 bits. The coefficient FIFO holds a full 32x32 block (64 sub-blocks, 128 entries) only because the block becomes readable as soon as its coded sub-block flags are known, when sub-block 0 starts; at that point it occupies at most 127 entries.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 16 32

   * - Clock
     - Port edge
     - Functional
     - Scan shift
     - Loads
   * - ``core_clk``
     - south
     - 850 MHz (1,176.47 ps)
     - 100 MHz
     - everything but the ring half of the ring node, all nine macros
   * - ``ring_clk``
     - north
     - 100 MHz, asynchronous
     - 100 MHz
     - ring half of the ring node

- The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
- Each domain has its own reset input, asynchronous at the port and synchronized by a three-stage ``reset_sync``. Flip-flops reset synchronously, since ASAP7's scan flip-flop has no reset pin. The second stage closes the domain's ports (every ready low, valids low, ring packets not taken) one cycle before the third resets the logic, and the ports open again one cycle after the logic leaves reset. The clock must run during reset for at least 8 edges.
- ``clock_gate`` wraps the kit's ICG with its test enable on ``scan_en``. It opens on its enable or on the domain's reset, so every register behind a gate sees the synchronous reset. The one exception is the ring node's held counter snapshot, which has no reset and whose gate stays shut in core reset, because the ring half may still load it then. Gates sit on register groups of 16 flip-flops or more; smaller groups hold their value through a multiplexer.
- A reset of one domain alone clears that domain and its half of each crossing. The other side sees the reset through a synchronized status bit, drops its pending request and starts again. During a ring reset the node's forward path, which has no reset, passes every packet unchanged and answers none.
- Picture width, height and CTB size live only in the ring registers. The core takes one atomic copy over a request and acknowledge handshake with held data when it takes the parameter words of a segment that starts a picture, and keeps it until the next picture. After its own reset the core drops input up to such a segment, so it never decodes the rest of a picture with a copy that the ring may already have changed for the next one. Counter snapshots cross from core to ring the same way, and the error causes cross as synchronized levels.
- Full scan, with no chain over 500 flip-flops and no chain that mixes clocks, so no lockup latch is needed.

Floorplan
---------

The outline is a rectangle of 1.4:1, wider than tall, so data flows west to east along the long side. Utilization counts standard-cell area after scan insertion plus macro area over the core area, at 52%. Padding, taps and fill are not counted.

The macros take 2,156.9 um2: five 128x64 macros of 16.72 by 21.60 um (361.2 um2 each) and four 64x28 macros of 14.63 by 6.00 um (87.8 um2 each). With the planned 6,000 um2 of cells the core would be 15,686 um2, about 148 by 106 um.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit eb2f5ea. From then on an RTL change needs a reason from a report, a review or a failing test. Release 1.3 is the one such change so far: five faults seen at the ports (a stale merge_idx, an inferred transform split below depth 0, a segment without its parameter words, an out-of-range MVD, a counter snapshot across a core reset), each with a bench case that fails without its mend (run R33). The outline was fixed from the frozen RTL's netlist, and release 1.3 keeps it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - standard-cell area after the scan swap
     - 7,575.1 um2 (50,743 cells after synthesis)
   * - macro area
     - 2,156.9 um2
   * - core area at 52%
     - 18,715.4 um2, 161.87 x 115.62 um at 1.4:1
   * - outline, height rounded to the 2.16 um step that keeps macro pins on the M4 tracks
     - 163.296 x 116.640 um, 19,046.9 um2, 51.09%, aspect 1.400

The die is the core, with no ring around it, so the die is also 163.296 x 116.640 um. flow/settings.tcl holds the frozen outline, and the floorplan check holds its utilization within one point of 52%.

- West band: the front end, with the input FIFO macro flush to the west edge in the south-west, mirrored so its pins face east. Bitstream pins are on the west edge north of it.
- Center: window, bin engine and context store as one tight group, with the next-context logic of the sequencer and the residual decoder on either side.
- South, under the context store: the four snapshot banks stacked in one column from the middle of the south edge.
- North-east: the two above-row macros stacked flush to the north edge, pins facing west to the sequencer. The ring node sits on the north edge next to its pins.
- South-east: the coefficient FIFO macros stacked flush to the east edge, pins facing west, with the residual decoder west of them. Coefficient pins are on the east edge above them and syntax pins north of those, with the output stages against the pins.
- Macros keep a halo for hold buffers at their pins (all on M4, on the west side in R0) and sit flush to an edge or at least 15 um from one, so no narrow rows are left.
- The pins of both grades come from the pin table of release 1.2's floorplan (``flow/release_pins.txt``), which the pin placer drew for that release's netlist. A later netlist keeps the same abstract, since the pin placer would move most pins with it.

The product's manufacturability rules are designed in from the first floorplan:

- Signals route on M1 to M7, supplies on M8 and M9 with via stacks down to the M1 and M2 rails and to the macros' M4 supply pins. There are no supply straps on M3 to M7. M9 carries pairs of narrow VDD and VSS fingers, whose stacks land between the reserved M7 tracks, and between the pairs wide straps of each net in turn, which carry the current along the die. M8 straps over the rails, and over each macro between its M4 stripes, tie the fingers to the wide straps. Under each wide strap, every macro stripe of the strap's net takes single via stacks on the free M7 tracks, since the grid generator's own arrays there would cross reserved tracks.
- Every third M7 track across the block is blocked by a routing obstruction from the floorplan on, and no shape of ours, supply vias included, lands on those tracks.
- Clock trunks, from the root to the last buffer level above the leaf clusters, route only on M6 and M7 on free tracks; only pin-access stubs go lower. Every free M7 track has a reserved neighbour at minimum spacing, so trunk legs on M7 are of minimum width and spacing, and any wider or double-spaced clock rule applies on M6 only.
- Every cell with six or more signal pins and every clock gate gets one site of padding on each side, before every legalization.

Derived budgets
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Value
     - Derivation
   * - core clock period
     - 1,176.47 ps
     - 850 MHz
   * - internal budget of a bitstream input
     - 611 ps
     - 1,176.47 - 530 (outside) - 35 (setup uncertainty)
   * - internal budget of a syntax output
     - 551 ps
     - 1,176.47 - 590 - 35
   * - internal budget of a coefficient input or output
     - 376 ps
     - 1,176.47 - 765 - 35. ``coef_out_ready`` drives only the load enables of the two-beat output stage
   * - ring input or output
     - 5,965 ps
     - 10,000 - 4,000 - 35
   * - clock skew
     - 80 ps
     - over every ``core_clk`` sink, the nine macros' clock pins included
   * - static IR drop
     - 3% a rail at SS 0.63 V
     - 18.9 mV, with each 128x64 macro at 1.5 mW and each 64x28 at 0.6 mW (estimates from abstract models)
   * - SLVT share
     - at most 35% of cells
     -

Speed grade 950 MHz
-------------------

The block is also built as a faster speed grade at 950 MHz. The grade is the same RTL and bench as the 850 MHz grade, with the same outline of 163.296 x 116.640 um, the same pins (names, layers and positions), the same reserved M7 tracks, the same supply feed and the same modes, so that chip integration can put either grade into the same place. Only the figures that follow from the clock and from that drop-in change. The sign-off configuration of the grade holds its limits, and ``make GRADE=950`` builds it in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Item
     - 850 MHz
     - 950 MHz
     - Derivation
   * - core clock period, ``func``
     - 1,176.47 ps
     - 1,052.63 ps
     - 1 / 950 MHz
   * - setup and hold uncertainty
     - 35 and 10 ps
     - 35 and 10 ps
     - unchanged
   * - bitstream input and ``bs_in_ready`` budget
     - 530 ps
     - 475 ps
     - the same 45.05% of the cycle, 474.2 ps, rounded up
   * - syntax output and ``syn_out_ready`` budget
     - 590 ps
     - 528 ps
     - the same 50.15%, 527.9 ps, rounded up
   * - coefficient budget, both directions
     - 765 ps
     - 685 ps
     - 65%, 684.2 ps, rounded up
   * - internal budget of a bitstream input, a syntax output, a coefficient port
     - 611, 551, 376 ps
     - 543, 490, 333 ps
     - period less the outside budget and the setup uncertainty
   * - core scan ports in ``func``
     - 588.235 ps
     - 526.315 ps
     - half the period, the specification's default share for ports that it names no budget for
   * - ring and scan budgets, ``ring_clk`` and ``shift``
     - 4 ns and 3 ns at 100 MHz
     - unchanged
     - the clocks are unchanged
   * - bound on crossings and reset inputs
     - 1,176.47 ps
     - 1,052.63 ps
     - one core period
   * - macro power estimates
     - 1.5 and 0.6 mW
     - 1.68 and 0.67 mW
     - scaled with the clock, 950 / 850
   * - static IR drop a rail at SS
     - 3%, of which the block keeps 1.5%
     - 1.5%
     - the block's share in the integration notes. The parent keeps its grid and taps for both grades, so a grade that took more than 1.5% would push the chip over 3%
   * - supply feed
     - rows of V9 taps 20 um apart across every M9 stripe
     - the same taps
     - the parent's grid does not change

Everything else is the same as at 850 MHz: SS 0.63 V 100 C with 5% OCV, hold at SS and FF, SLVT at most 35% of cells, skew at most 80 ps, clock trunks only on M6 and M7 with no padding or reserved-track fault, signals on M1 to M7, full scan with no chain over 500 flip-flops, a die of at most 19,047 um2 and at least 1.25 bins a cycle on the workload.

Bins a cycle do not depend on the clock, so the grade decodes the workload in the same cycles. At 950 MHz it covers an 800 Mbit/s stream by 1.70 on the I picture, 1.22 on P pictures, 1.20 on B pictures and 1.40 on the whole workload, from the bins a cycle and bins a bit of the throughput table above (the slowest single B picture by about 1.13). Power rises with the clock, and with it the drop.

Spare cells and ECOs
--------------------

A fix found after tape-out should cost new metal masks only. Each grade's release layout therefore
carries spare cells, added by an ECO script on its final routed database (``make spares``, with
``GRADE=950`` for the faster grade), and the flow has a scripted metal-only ECO that has been run
once before it is needed. The spare layout is what both grades sign off and hand over from release
1.2 on.

Mix
~~~

A cluster holds one cell of each kind below, all RVT like the logic they would mend. The kinds cover
the fixes that a block of this kind usually needs: an inversion or a missing buffer, a gate added to a
condition (NAND2, NOR2, NAND3 with inverters), a select or an enable (AOI21, OAI21, AOI22, OAI22), a
compare or a parity (XOR2, XNOR2), a constant, and a register. The flip-flop is the core's scan type,
so that a used one can join a chain.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 36

   * - Kind
     - Cell
     - Inputs on
     - Use
   * - ``inv1``, ``inv2``
     - ``INVx1``, ``INVx2``
     - tie-low
     - inversion, small repeater
   * - ``buf2``, ``buf4``
     - ``BUFx2``, ``BUFx4``
     - tie-low
     - repeater, hold delay
   * - ``nand2``, ``nor2``, ``nand3``
     - ``NAND2x1``, ``NOR2x1``, ``NAND3x1``
     - tie-low
     - added terms of a condition
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - tie-low
     - enable or override of a signal
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - tie-high
     - two-way select
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - tie-high
     - compare, parity, polarity
   * - ``dff``
     - ``SDFHx1``
     - tie-low (``CLK``, ``D``, ``SE``, ``SI``)
     - added register or pipeline stage
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - none
     - the cluster's constants

Every input of a spare is on one of its own cluster's tie nets (``spare_cCC_RR_tie_lo`` from the
``tielo`` cell, ``spare_cCC_RR_tie_hi`` from the ``tiehi`` cell), and every output is left open, so a
spare never switches. The flip-flop's clock is tied low as well and it is on no chain, so it draws no
clock power and the chains keep their length. Spares are named ``spare_cCC_RR_KIND``, where ``CC`` is
the cluster's column from the west and ``RR`` its row from the south. No kind has six or more signal
pins or is a clock gate, so spares need no padding of their own, and the gap of a site that every
spare keeps on each side leaves every padded neighbour its padding.

Count and grid
~~~~~~~~~~~~~~

We aim at about 2% of the placed cells and a cluster within about 10 um of every placed cell. A
square grid of pitch p puts every point within p / 2 x 1.41 of a grid point, so 10 um allows a pitch
near 14 um. At 16 kinds a cluster, a 14 um grid over the core gives 108 clusters, about 2.7%. We take
the grid of the largest pitch not above 15 um that fits the core, 11 columns by 8 rows of 14.845 x
14.580 um (88 points, 10.4 um from corner to centre), which gives about 2.2%. The measured distance
below counts the clusters as they are placed, near macros too.

A cluster's cells go into the free places nearest the grid point, within 7 um (row and column
distance added). Free places are runs of fillers and decaps less one site at each end. They keep 2 um
from every macro, 5 um from every macro pin (the hold buffers at the pin edges) and 4 um from every die
pin. The flip-flop has M2 pins of its own, so it goes only where no released M2 wire crosses the row
within 40 nm of it. A grid point with no room for both tie cells within reach is dropped, and a tie
cell that no spare of its cluster needs is left out. A spare
whose pins the router can't reach, or whose tie wiring can't be drawn without a violation, is left
out and its sites stay empty, and the placement runs again (at most 12 rounds).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (the project's spare check)
     - 850 MHz (run R35)
     - 950 MHz (run R36)
   * - clusters, of 88 grid points
     - 82
     - 83
   * - spares, and their share of the placed cells
     - 1,286, 2.24% of 57,356
     - 1,285, 2.23% of 57,554
   * - largest distance from a placed cell to its nearest cluster's centre
     - 10.69 um
     - 10.59 um
   * - utilization of the die with spares, without (fill, decaps and taps not counted)
     - 55.29%, 54.49%
     - 55.35%, 54.55%

A straight line of 10.7 um is at most 15 um of routed wire, about 2.6 fF on M2 to M4. An x1 inverter
at SS takes about 17 ps longer to drive that than no wire (the Liberty's 6.4 ps/fF), an x2 about
half of that, and the wire's own RC adds under 1 ps. A fix between two registers of one cycle at
850 MHz can spend that.

Spare ECO
~~~~~~~~~

The spare ECO starts from the grade's final database and changes nothing that the release signed
off. Every released cell keeps its master, place and orientation, and every pin, the outline and the
clock tree stay as they are. Fillers and decaps under a spare give way, and the gaps are filled again
with ``SPAREFILL_*`` cells. Only the tie nets are routed, on M2 to M5 so that the trunks and the
reserved M7 tracks are left alone. The router moves released wires to make way for new ones, even
nets marked untouchable, so the tie nets are routed in a scratch session in which every other net's
wiring is held as fixed special wiring. Their wiring is then spliced into the DEF of the placed spares,
whose every other net is the release's, word for word. The result must show no routing violation and
no open. Extraction, the timing of record, the audit, the GDS and the views then run as for the
release.

The ECO's own targets are measured by ``make spare-check`` on the final DEFs of the release and the
spare layout.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Bound
   * - spares among the placed cells
     - 1.5% to 3%
   * - every spare input on its cluster's tie net, every output open
     - no fault
   * - largest distance from a placed cell to its nearest cluster
     - 11 um
   * - utilization added by the spares
     - at most 3 points
   * - released cells moved or removed, released nets rerouted or lost
     - none
   * - cells added other than spares and fillers, nets added other than tie nets
     - none

Sign-off judges the spare layout with the configuration of the grade's name with ``_spares``, whose
``[frozen]`` table starts from the release's final DEF and keeps ports, placement, pins, pin order,
the outline and the clock tree. Its only exception is the spare flip-flops, which the check counts as
added to the clock tree although their clock pins are tied. The check counts no filler or decap, so
those that give way are counted by the spare check. Every target of the grade holds for the spare
layout.

Metal-only ECO
~~~~~~~~~~~~~~

An ECO lives in eco/NAME/ as two files. ``rtl.patch`` is the RTL change, for ``patch -p1`` from the
repository's root. The frozen RTL is never edited: make applies the patch to a copy. ``netlist.txt``
is the same change on the spare layout, one statement a line.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Statement
     - Effect
   * - ``net NAME``
     - makes a new net
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net, which must exist
   * - ``connect INSTANCE PIN NET``
     - puts a free pin on a net. A spare's input is disconnected from its tie net first

Statements apply in order, and only cells that are already placed take part. ``make metal-eco
ECO=NAME`` (with ``GRADE=950`` for the faster grade) then works in build/metal/NAME/:

1. The patch is applied to a copy of rtl/, and the copy is synthesized again. Its netlist and a copy
   of the design description that names the copy are what the proofs compare with.
2. The statements are applied to the spare database. Every net whose pins changed loses its wire.
3. Those nets are routed again on M2 to M6, with every other net held as above, and spliced in. M7,
   M8, M9 and every base layer are untouched.
4. Extraction, the timing of record, the audit and the GDS run on the result.

Sign-off runs with ``signoff/sagaing_cabac_metal_eco.toml`` (``_950_metal_eco`` for the faster grade)
and ``-D eco=NAME``. Its ``[frozen]`` table starts from the spare layout's DEF and keeps the base
layers (every cell and fill in its place), the pins, the pin order and the outline. Its ``layers``
names what the ECO must leave alone: M8, M9 and their vias (V7, V8), and M7 with V6, which the ECO's
routing keeps off. The checks that judge such an ECO are frozen, structure, equiv, rtl, routing, drc,
lvs, parasitics, slack, corners and electrical, each run with its own ``--out``, with drc seeds added
until every window that holds a changed wire has been checked. The skew, scan shift and other own
checks then run on the ECO's final netlist and DEF. The bench runs on the patched RTL when its
expected values follow the change.

A used spare flip-flop is wired by metal as follows. Its ``CLK`` leaves the tie net for the nearest
leaf net of ``core_clk`` (``clknet_leaf_*``), ``SE`` for the ``scan_en`` net at its nearest flip-flop,
and ``D`` for its function. To join a chain, the net from a flip-flop's output to the next one's
``SI`` is cut, and the spare goes between them (``SI`` from the first, its ``QN`` to the second's
``SI``). Chains hold at most 438 of the 500 flip-flops that the specification allows, so every chain
can take spares. ``SDFHx1`` gives only ``QN``, as every flip-flop of the chains does, so a chain still
inverts once a flip-flop. The scan shift check compares each chain's length with the stitcher's report
(``STITCH_LOG``), so an ECO that lengthens a chain gives it a copy of that report with the new length.
The skew check then shows what the added clock pin costs the leaf's skew.

Verification
------------

The reference model in model/ is an encoder and decoder of the same syntax. It makes random streams that reach every feature and corner above, and its tables are checked on streams of Debian's x265 made from pictures that the project generates, each of whose slices must end with end_of_slice_segment_flag equal to 1 followed only by trailing bits and cabac_zero_words. The model writes the bench vectors in tests/cases/.

The top-level testbench in tb/ is written from this specification. It checks both output streams against the model's vectors and runs the sustained workload, which prints ``FIGURE bins_per_cycle``. Other runs cover back-pressure, each reset alone in mid-traffic with an access in the first cycle after it, WPP and dependent slices, tiles, PCM and Main 10, bitstream errors, DC-only 32x32 blocks, every last-position suffix and a change of picture size.

Hand-off views
--------------

``make views`` writes the views that chip integration takes, under build/views/, from the final database of the ECO stage. ``make views GRADE=950`` writes the 950 MHz grade's under build/950/views/. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``sagaing_cabac.gds``
     - the merged layout, the file that sign-off reads
   * - ``sagaing_cabac.lef``
     - abstract: signal pins on M4 and M5, VDD and VSS on M9 for the parent's grid (their M1 and M2 rails are in the pins too), every layer blocked over the die except every third M7 track
   * - ``sagaing_cabac_MODE_CORNER.lib``
     - timing model for ``func`` and ``shift`` at SS, TT and FF
   * - ``sagaing_cabac_MODE_CORNER_latency.rpt``
     - insertion delay of both clocks at each corner, the mean arrival at the registers and the range over every sink, from an ideal edge at the pin
   * - ``sagaing_cabac_MODE.sdc``
     - constraints of each mode with the port budgets as the specification's numbers, each with ``-reference_pin`` on the clock pin of the register nearest the mean clock arrival of the built tree, for flat timing with the routed netlist
   * - ``sagaing_cabac.v``, ``sagaing_cabac_power.v``
     - the routed netlist, without and with supply connections
   * - ``sagaing_cabac.spef``
     - parasitics of the routed layout, from the flow's one extraction (OpenROAD's extractor, with ``|`` as the hierarchy divider because the flat instance names hold slashes)
   * - ``sagaing_cabac_audit.rpt``
     - the manufacturability audit of the same database: clock trunks, padding and reserved M7 tracks, with their counts (Sagaing-CABAC manufacturability audit)
   * - ``sagaing_cabac_registers.csv``
     - the ring register map: address, name, access, reset value, fields and description, generated from the ring node's address decode

Each timing model is written in a session that loads only its own corner, because a model written with several corners loaded can take the slow corner's clock-to-output delays at the fast corner, which hides hold misses in the parent. The models are timed from the constraints less the ``set_driving_cell`` line, so that the parent's own drivers are not counted twice. The model writer leaves out exceptions with ``-to`` or ``-through``. Ours are the clock-domain crossing bounds, which lie inside the block, so no arc at a port depends on them.

The reserved M7 tracks are kept open in the abstract for the video partition's feedthroughs. The M7 blockage is written as strips between them, each clear of the reserved track's wire by the layer's spacing. ``make views`` ends with a check that every file is there, that each output's clock-to-output delay and each clock's mean insertion delay fall from SS to TT to FF in both modes, that the abstract has a pin for each port of the netlist and both supplies, that no reserved M7 track lies under a blockage, that the audit report holds a passing audit and that the register map is not empty. For the 950 MHz grade it also compares the abstract with the release's, built in the same checkout, and fails on any difference in size, in a pin's name, direction, use, layer or rectangle, or in the reserved tracks. Before the register map is written, its generator compares it with the interface's register table (address, name, access and reset value) and with the bench's copy in tests/cases, and stops on any difference.
