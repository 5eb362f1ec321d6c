Sagaing-CABAC interface
=======================

Sagaing-CABAC takes HEVC slice segment data with in-band slice parameter words on a 64-bit stream and returns two streams: 64-bit syntax records and 4x4 coefficient sub-blocks, eight 16-bit coefficients a beat. A register ring node on its own clock holds the picture size, the error status and the counters. This note gives everything that is seen at the ports and in the registers. Syntax element names are those of ITU-T H.265, clause 7.3.8.

Ports
-----

Every output is driven straight from a flip-flop. Streams use valid/ready handshakes: a word moves at a rising clock edge where both are high, and a source never withdraws valid or changes its data while ready is low, except through a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, low active
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, low active
   * - ``bs_in_valid``
     - in
     - 1
     - core
     - bitstream word offered
   * - ``bs_in_ready``
     - out
     - 1
     - core
     - bitstream word taken
   * - ``bs_in_data``
     - in
     - 64
     - core
     - slice data bytes, first byte in bits 63:56, or a parameter word
   * - ``bs_in_param``
     - in
     - 1
     - core
     - the word is a slice parameter word
   * - ``bs_in_last``
     - in
     - 1
     - core
     - last slice data word of the slice segment
   * - ``bs_in_bytes``
     - in
     - 4
     - core
     - valid bytes in a slice data word (1 to 8, from bit 63 down); 8 on every word but the last
   * - ``syn_out_valid``
     - out
     - 1
     - core
     - syntax record offered
   * - ``syn_out_ready``
     - in
     - 1
     - core
     - syntax record taken
   * - ``syn_out_data``
     - out
     - 64
     - core
     - syntax record
   * - ``syn_out_last``
     - out
     - 1
     - core
     - last record of the slice segment (end or error record)
   * - ``coef_out_valid``
     - out
     - 1
     - core
     - coefficient beat offered
   * - ``coef_out_ready``
     - in
     - 1
     - core
     - coefficient beat taken
   * - ``coef_out_data``
     - out
     - 128
     - core
     - eight coefficients, 16-bit two's complement
   * - ``coef_out_info``
     - out
     - 44
     - core
     - block sideband of the beat
   * - ``ring_in_valid``, ``ring_in_cmd``, ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 2, 6, 8, 32
     - ring
     - ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_cmd``, ``ring_out_node``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 2, 6, 8, 32
     - ring
     - ring packet to the next node
   * - ``ring_node_id``
     - in
     - 6
     - static
     - node number strap
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - both
     - scan chain ends

Bitstream input
---------------

A slice segment arrives as its parameter words (``bs_in_param`` high), in the order of the table below, followed by the bytes of ``slice_segment_data()`` with emulation prevention bytes still in place. The data starts at the first byte after the slice header's ``byte_alignment()`` and ends at the word with ``bs_in_last`` high. The zero-byte count of emulation prevention removal starts at zero with the first data byte. Parameter words ignore ``bs_in_last`` and ``bs_in_bytes``.

Every slice segment carries its full set of parameter words, dependent segments included. Bits 63:60 of a parameter word give its kind.

.. list-table:: Parameter words
   :header-rows: 1
   :widths: 12 14 74

   * - Kind
     - Name
     - Fields (bit ranges)
   * - 1
     - SLICE
     - 59 first_slice_segment_in_pic_flag, 58 dependent_slice_segment_flag, 57:56 slice_type (0 B, 1 P, 2 I), 55:49 SliceQpY (two's complement, -12 to 51), 48 cabac_init_flag, 47 slice_sao_luma_flag, 46 slice_sao_chroma_flag, 45:42 num_ref_idx_l0_active_minus1, 41:38 num_ref_idx_l1_active_minus1, 37 mvd_l1_zero_flag, 36:34 MaxNumMergeCand (1 to 5)
   * - 2
     - ADDRESS
     - 55:38 CtbAddrInTs of the segment's first CTU, 37:20 CtbAddrInTs of the first CTU of the slice (SliceAddrRs converted to tile scan), 19:10 CTB column of the segment's first CTU, 8:0 CTB row of the segment's first CTU
   * - 3
     - SEQUENCE
     - 59:57 log2_min_luma_coding_block_size, 56:54 log2_min_luma_transform_block_size, 53:51 log2_max_luma_transform_block_size, 50:48 max_transform_hierarchy_depth_inter, 47:45 max_transform_hierarchy_depth_intra, 44 amp_enabled_flag, 43 pcm_enabled_flag, 42:40 Log2MinIpcmCbSizeY, 39:37 Log2MaxIpcmCbSizeY, 36:33 PcmBitDepthY, 32:29 PcmBitDepthC, 28:25 BitDepthY, 24:21 BitDepthC, 20 sign_data_hiding_enabled_flag, 19 cu_qp_delta_enabled_flag, 18:17 diff_cu_qp_delta_depth, 16 transform_skip_enabled_flag, 15 transquant_bypass_enabled_flag, 14 entropy_coding_sync_enabled_flag, 13 tiles_enabled_flag, 12 dependent_slice_segments_enabled_flag
   * - 4
     - TILE_COLUMNS
     - 59:55 num_tile_columns_minus1, 54:50 index i of the first column in this word, 49:0 first CTB column of tiles i to i+4, 10 bits each from bit 49 down. Sent only with tiles_enabled_flag, as many words as needed
   * - 5
     - TILE_ROWS
     - 59:55 num_tile_rows_minus1, 54:50 index i of the first row in this word, 49:0 first CTB row of tiles i to i+4, 10 bits each. Sent only with tiles_enabled_flag

Unused bits are zero. Sizes and bit depths are given as their values (for example 3 for log2_min_luma_coding_block_size of 8), not as the standard's minus-3 or minus-8 codes. In I slices the reference counts, mvd_l1_zero_flag and cabac_init_flag are zero and MaxNumMergeCand is 5. At most 20 tile columns and 22 tile rows are accepted. The picture width, height and CTB size are not sent in-band: they come from the ring registers (see below), and the core takes a copy of them when it has taken the parameter words of a segment with first_slice_segment_in_pic_flag set.

Emulation prevention removal drops every 0x03 byte that follows two zero bytes, the last byte of a segment included (ITU-T H.265, clause 7.3.1.1). After end_of_slice_segment_flag equal to 1 the rest of the segment up to ``last`` (rbsp_slice_segment_trailing_bits and any cabac_zero_words) is dropped. Past ``last`` the window supplies zero bits and counts them.

Bitstream errors
~~~~~~~~~~~~~~~~

An error sets its sticky bit in ERROR_STATUS, sends an ERROR record (with ``syn_out_last``), ends the segment and drops input up to the SLICE word of the next independent segment. Dependent segments that follow the failed one are dropped whole, with no record and no beat, because the context snapshot and the neighbour history that they need were never written. They are not counted in SEGMENT_COUNT. The next independent segment then decodes normally. Errors are checked before each operation of the arithmetic decoder, and everything completed before the failing operation is sent. Causes found at the same operation are all set. Records therefore can stop part way through a CU. A record that would carry a value out of range is not sent. A bypass operation decodes up to four bins, so where OVERRUN or EARLY_PARAM strikes inside a bypass run the segment can end up to three bins away from where a decoder that checks bin by bin (the reference model does) ends it, and the last element sent can differ. A coefficient block becomes visible once its coded sub-block flags are all known, that is when its sub-block 0 starts. An error before that point drops the block. An error after it ends the block with sub-block 0 sent as zeros, so every block that leaves is whole. An error at the operation that starts sub-block 0 may do either.

.. list-table:: Error causes
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Raised when
   * - 0
     - OVERRUN
     - the arithmetic decoder reads more than 32 bits past the last byte of the segment
   * - 1
     - EARLY_PARAM
     - the decoder needs more data, fewer than 32 bits of the segment remain ahead, no ``last`` word has come, and the next input word is a parameter word. The first operation that starts with fewer than 32 bits of the segment ahead fails
   * - 2
     - RANGE
     - a decoded value lies outside its range in Main and Main 10 (a TransCoeffLevel outside -32768 to 32767, a CuQpDeltaVal outside -(26 + QpBdOffsetY / 2) to 25 + QpBdOffsetY / 2, an MVD outside -2^15 to 2^15 - 1, a coeff_abs_level_remaining prefix longer than 32), or end_of_slice_segment_flag is 0 after the last CTU of the picture, or end_of_subset_one_bit is 0
   * - 3
     - PARAMETER
     - parameter words are missing or out of order, a word holds a value that the table below rejects, or the segment does not fit the picture size that the core holds

The PARAMETER checks are these. A segment that fails one gives only its ERROR record.

.. list-table:: Parameter checks
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Rejected values
   * - SLICE
     - slice_type 3, SliceQpY outside -12 to 51, MaxNumMergeCand outside 1 to 5, num_ref_idx_l0_active_minus1 or num_ref_idx_l1_active_minus1 equal to 15
   * - SEQUENCE
     - BitDepthY or BitDepthC outside 8 to 10, log2_min_luma_coding_block_size outside 3 to 6, log2_min_luma_transform_block_size below 2 or not below log2_min_luma_coding_block_size, log2_max_luma_transform_block_size below log2_min_luma_transform_block_size or above 5. With pcm_enabled_flag set also PcmBitDepthY or PcmBitDepthC of 0 or above BitDepthY or BitDepthC, Log2MinIpcmCbSizeY below 3, Log2MaxIpcmCbSizeY above 5 or below Log2MinIpcmCbSizeY
   * - TILE_COLUMNS, TILE_ROWS
     - a word index other than the next multiple of 5, more than 20 tile columns or 22 tile rows, a tile count that differs from the first word's, a first start other than 0, starts that do not rise, a start of 512 or more
   * - picture size
     - a CtbLog2SizeY outside 4 to 6, a width of 0 or above 8192, a height of 0 or above 4352, a segment's first CTB column or row outside the picture, a last tile start outside the picture, log2_min_luma_coding_block_size above CtbLog2SizeY, diff_cu_qp_delta_depth above CtbLog2SizeY minus log2_min_luma_coding_block_size

Other constraints of the standard on these values are not checked and must hold. Among them are a picture width and height that are multiples of the minimum coding block, log2_max_luma_transform_block_size at most CtbLog2SizeY, the transform hierarchy depths within their ranges and consistent addresses in the ADDRESS word.

Syntax records
--------------

Bits 63:58 of a record give its type. Unused bits are zero. Positions are in luma samples. Records leave in bitstream order: a record goes out after the last element that it carries. So the CTU record comes before the CTU's context initialization or restore, END_SUBSET follows end_of_subset_one_bit and comes before the byte alignment, the TU record follows cu_qp_delta and comes before the unit's residual data, the CU record follows part_mode and pcm_flag, INTRA follows intra_chroma_pred_mode, and a PU record and its MVD records follow the unit's last element. A segment whose parameter words fail the checks (PARAMETER) gives only its ERROR record.

.. list-table:: Syntax records
   :header-rows: 1
   :widths: 8 12 80

   * - Type
     - Name
     - Fields (bit ranges)
   * - 0x01
     - SLICE
     - 57:40 CtbAddrInTs of the first CTU, 39 dependent_slice_segment_flag, 38:37 slice_type, 36:30 SliceQpY. Sent when a segment's parameter words have been taken
   * - 0x02
     - CTU
     - 57:48 CTB column, 47:39 CTB row, 38:21 CtbAddrInTs. Sent at the start of each CTU
   * - 0x03
     - SAO
     - 57:56 cIdx, 55 sao_merge_left_flag, 54 sao_merge_up_flag, 53:52 SaoTypeIdx (0 off, 1 band, 2 edge), 51:47 sao_band_position, 46:45 SaoEoClass, 23:0 four offsets as 6-bit two's complement values (offset 0 in 23:18), sign applied (edge offsets as +, +, -, -). One record for each component that the slice enables, each with the CTU's merge flags; the Cr record repeats the Cb type and edge class. With a merge flag set, the other fields are zero and the consumer copies the neighbour's parameters
   * - 0x04
     - CU
     - 57:45 x0, 44:32 y0, 31:29 log2CbSize, 28 cu_transquant_bypass_flag, 27 cu_skip_flag, 26 CuPredMode is MODE_INTRA, 25:23 PartMode (0 PART_2Nx2N, 1 2NxN, 2 Nx2N, 3 NxN, 4 2NxnU, 5 2NxnD, 6 nLx2N, 7 nRx2N), 22 pcm_flag. Sent after part_mode and pcm_flag, ahead of the CU's other records
   * - 0x05
     - PU
     - 57:56 partIdx, 55 merge_flag, 54:52 merge_idx, 51:50 inter_pred_idc (0 PRED_L0, 1 PRED_L1, 2 PRED_BI), 49:46 ref_idx_l0, 45:42 ref_idx_l1, 41 mvp_l0_flag, 40 mvp_l1_flag. One for each prediction unit of an inter or skipped CU, after the unit's last element; a skipped CU's record has merge_flag 1. Fields that the stream does not code for the unit are zero. Its MVD records follow it
   * - 0x06
     - MVD
     - 57 list (0 L0, 1 L1), 56:41 MvdLX[0], 40:25 MvdLX[1], both 16-bit two's complement. Sent for each mvd_coding() of the preceding PU; an MVD of list 1 with mvd_l1_zero_flag set and inter_pred_idc PRED_BI is not sent
   * - 0x07
     - INTRA
     - 57:54 prev_intra_luma_pred_flag of partIdx 0 to 3, 53:46 mpm_idx of partIdx 0 to 3 (2 bits each), 45:26 rem_intra_luma_pred_mode of partIdx 0 to 3 (5 bits each), partIdx 0 highest in each field, 25:23 intra_chroma_pred_mode. One for each intra CU without PCM. Entries of absent partitions are zero
   * - 0x08
     - PCM
     - 57:55 number of samples n (1 to 5), 49:0 up to five samples, 10 bits each, the first in 49:40, right aligned in its field. Samples follow pcm_sample() order (luma, then Cb, then Cr), packed five a record straight across the component boundaries
   * - 0x09
     - TU
     - 57:45 x0, 44:32 y0, 31:29 log2TrafoSize, 28:26 trafoDepth, 25 cbf_luma, 24 cbf_cb, 23 cbf_cr, 22 cu_qp_delta_abs was decoded in this TU, 21:15 CuQpDeltaVal of the quantization group (two's complement), repeated on later TUs of the group. One for each leaf of transform_tree(). For 4x4 luma blocks of a split 8x8, the chroma flags are those of blkIdx 3 and are given on its record only
   * - 0x0A
     - END_SUBSET
     - 57:40 CtbAddrInTs of the CTU that ends the subset. Sent after end_of_subset_one_bit
   * - 0x0B
     - END_SEGMENT
     - 57:40 CtbAddrInTs of the last CTU. Sent after end_of_slice_segment_flag equal to 1, with ``syn_out_last``
   * - 0x3F
     - ERROR
     - 57:54 error causes of this segment (bits as in ERROR_STATUS), 53:36 CtbAddrInTs where it was found: the CTU being decoded (for end_of_slice_segment_flag or end_of_subset_one_bit equal to 0, the CTU that the flag follows), or the segment's first CTU where the segment failed the picture-size checks. Where the parameter words themselves failed (the SLICE, SEQUENCE and tile word checks, or words missing or out of order), no CTU address belongs to the segment and bits 53:36 are not defined. Sent with ``syn_out_last``

Coefficient output
------------------

Each coded transform block leaves as its coded 4x4 sub-blocks, in decoding order (reverse scan, the last sub-block first). A sub-block is two beats: rows 0 and 1, then rows 2 and 3. Coefficient (x, y) of the sub-block lies in bits 16i+15 to 16i of its beat, with i = x + 4 (y mod 2). Sub-blocks whose coded_sub_block_flag is 0 do not appear, and neither do blocks whose cbf is 0. Sub-block 0 always appears, even when all its coefficients are zero. Values are TransCoeffLevel, with sign data hiding applied. A block leaves in order and whole, and the blocks leave in bitstream order.

.. list-table:: coef_out_info
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 1:0
     - cIdx
   * - 4:2
     - log2 of the block size (2 to 5)
   * - 17:5
     - x of the block in its own component's samples
   * - 30:18
     - y of the block in its own component's samples
   * - 32:31
     - scanIdx
   * - 33
     - transform_skip_flag
   * - 34
     - cu_transquant_bypass_flag
   * - 37:35
     - sub-block column xS
   * - 40:38
     - sub-block row yS
   * - 41
     - beat half (0 rows 0 and 1, 1 rows 2 and 3)
   * - 42
     - first beat of the block
   * - 43
     - last beat of the block

Register ring
-------------

Ring packets move one a ``ring_clk`` cycle. The node registers the packet it passes on, so a packet takes one cycle through it. A request (cmd 1 write, cmd 2 read) whose ``node`` equals ``ring_node_id`` is executed and replaced in its slot by the response: cmd 3 for a write, with the written data, or cmd 0 for a read, with the read data. A response keeps the address and carries this node's number. Every other packet passes unchanged, responses and requests for other nodes alike. Accesses to unused addresses read zero and ignore writes, and are answered. Write-only registers read zero. Bits above a field read zero and ignore writes.

.. list-table:: Ring registers (32 bits, word addresses)
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - NODE_INFO
     - RO
     - 0x26500100 | id
     - 31:16 block code 0x2650, 15:8 revision 1, 5:0 ``ring_node_id``
   * - 0x01
     - PIC_WIDTH
     - RW
     - 7680
     - 13:0 pic_width_in_luma_samples (up to 8192)
   * - 0x02
     - PIC_HEIGHT
     - RW
     - 4320
     - 12:0 pic_height_in_luma_samples (up to 4352)
   * - 0x03
     - CTB_SIZE
     - RW
     - 6
     - 2:0 CtbLog2SizeY (4 to 6)
   * - 0x04
     - ERROR_STATUS
     - RO
     - 0
     - 3:0 sticky error causes of the core, as synchronized levels
   * - 0x05
     - ERROR_CLEAR
     - WO
     -
     - any write clears all sticky error causes in the core
   * - 0x06
     - SNAPSHOT
     - WO
     -
     - any write asks the core for a counter snapshot
   * - 0x07
     - STATUS
     - RO
     - 0
     - 0 snapshot pending, 1 picture size copy pending, 2 core domain in reset, 3 error clear pending. Bit 2 follows ``core_rst_n`` within four ``ring_clk`` cycles
   * - 0x08
     - BIN_COUNT
     - RO
     - 0
     - bins decoded, at the last snapshot
   * - 0x09
     - BUSY_COUNT
     - RO
     - 0
     - core cycles with a segment in progress, at the last snapshot
   * - 0x0A
     - BUBBLE_COUNT
     - RO
     - 0
     - core cycles of a segment in progress in which no bin was decoded, at the last snapshot
   * - 0x0B
     - SEGMENT_COUNT
     - RO
     - 0
     - slice segments ended (by an end record or an error), at the last snapshot
   * - 0x0C
     - CTU_COUNT
     - RO
     - 0
     - CTUs started, at the last snapshot

The core counters are 32 bits and wrap. They are cleared by a core reset.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - input FIFO macro: write of a word and read by the window in one cycle
     - the read wins while the window holds fewer than two words ahead, otherwise the write wins; the loser goes in the next cycle. ``bs_in_ready`` follows the registered free count, so no word is lost
   * - above-row macros
     - no conflict: one macro is only read and the other only written during a CTU row, and they swap at each row
   * - snapshot banks: save and restore
     - never requested together; the sequencer starts a restore only when no save is running, and a save only when no restore is running
   * - coefficient FIFO macros: write of a beat and read for the output stage
     - writes and reads alternate when both wait, so each gets at least every second cycle
   * - context store: write-back and read of the same context in one cycle
     - the store returns the old value and the engine forwards the updated state, so the next bin uses the value written in that cycle
   * - ring write of PIC_WIDTH, PIC_HEIGHT or CTB_SIZE during a picture
     - the ring value changes at once, the core keeps its copy, and the new value is used from the next segment with first_slice_segment_in_pic_flag set. A write that meets a copy request already taken is not in that copy. The copy is complete once the SLICE or ERROR record of the picture's first segment has left, so the next picture's size may be written from then on
   * - ring ERROR_CLEAR and a core error in the same core cycle
     - the error stays set (set wins)
   * - ring read of ERROR_STATUS while the core sets a bit
     - the read returns the old or the new value; the new one is seen within three ``ring_clk`` cycles of the core's edge. Bits that change in the same core cycle can appear up to one ``ring_clk`` cycle apart; the ERROR record carries every cause
   * - ring SNAPSHOT while a snapshot is pending
     - the write is answered and has no further effect
   * - counter reads during a snapshot
     - return the previous snapshot until the new one has arrived (STATUS bit 0 low)

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the port. Each passes through a three-stage synchronizer in its domain, and the clock must run during reset. Hold each reset low for at least 8 edges of its clock. The second stage closes the domain's ports one cycle before the third resets its logic, and the ports open again one cycle after the logic leaves reset. At power-up the synchronizer stages themselves start unknown, so the ports are defined only from the fourth clock edge of the first reset, and the neighbours must take nothing from them before that reset ends.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core alone
     - clears the front end, the decoder, both FIFOs and the core counters. ``bs_in_ready``, ``syn_out_valid`` and ``coef_out_valid`` are registered from the second synchronizer stage, so they are low at every edge at which the logic is in reset. A segment in progress is lost. After reset the core drops every word, with no record and no beat, up to the SLICE word of a segment with first_slice_segment_in_pic_flag set, and takes its copy of the picture size with that segment's parameter words. If those words fail their checks, no copy is taken and the core waits for the next picture start. A copy taken at the reset itself could already hold the next picture's size, since the ring may have been written for it. The ring node keeps its registers, shows STATUS bit 2 high, and answers every access. A pending error clear is dropped. A pending snapshot is dropped too, unless the core took it before its reset, in which case the counters read that snapshot whole.
   * - ring alone
     - clears the ring registers to their reset values and the ring half of every crossing. The forward path has no reset and passes every packet unchanged, answering none, for the whole reset. The core keeps decoding with its copy of the picture size; a copy request that was pending is dropped and made again after the ring leaves reset
   * - both
     - as both of the above

Test mode
---------

With ``scan_mode`` high the reset synchronizers are bypassed, so each reset input drives its domain's reset directly. With ``scan_en`` high every flip-flop of a chain shifts from ``scan_in`` toward ``scan_out``; the chains never mix clocks. Shift runs at 100 MHz on both clocks.
