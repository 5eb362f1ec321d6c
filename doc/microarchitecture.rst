Sagaing-CABAC microarchitecture
===============================

This note fixes the units, their ports and the timing contract between them. It is the reference for the RTL in rtl/. Port directions are seen from the unit named in the heading.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``, ``u_ring_reset``
     - ``reset_sync``
     - three-stage reset synchronizers
   * - ``u_frontend``
     - ``bs_frontend``
     - input skid, emulation prevention removal, ``u_in_fifo`` (``sram_128x64``), parameter word port, bit window
   * - ``u_engine``
     - ``bin_engine``
     - range and offset, regular, bypass, terminate and raw reads, consumer select
   * - ``u_ctx``
     - ``ctx_store``
     - 154 context variables, two read ports, one write port, initializer, ``u_snap0`` to ``u_snap3`` (``sram_64x28``)
   * - ``u_seq``
     - ``syntax_seq``
     - slice and CTU walk, SAO, quadtree, CU, PU, TU, intra mode derivation, ``u_above0`` and ``u_above1`` (``sram_128x64``), record assembly
   * - ``u_res``
     - ``residual_dec``
     - residual_coding(), ``u_coef_fifo`` (``coef_fifo`` with ``u_ram_lo`` and ``u_ram_hi``)
   * - ``u_syn_fifo``
     - ``syn_fifo``
     - syntax record FIFO in flip-flops and its output stage
   * - ``u_ring``
     - ``ring_node``
     - ring packet decode, registers, crossings in both directions

Every flip-flop resets synchronously from its domain's ``reset`` (active high, third synchronizer stage) or has no reset. SRAMs, clock gates and synchronizers are used only through ``sram_128x64``, ``sram_64x28``, ``clock_gate``, ``sync_bit`` and ``reset_sync``. Shared constants and small functions live in ``cabac_pkg``.

Core loop
---------

One context-coded bin is decoded every cycle. The context state of the bin being decoded (``cur_state``, with its index ``cur_idx``) sits in a register in the engine. In the same cycle the active consumer, the sequencer or the residual decoder, gives from its registered state the operation of the current bin and the two candidate context indices of the next bin: ``idx0`` for a current bin of 0 and ``idx1`` for 1. The context store reads both through its two read ports, the engine selects one with the decoded bin (after forwarding the updated state when a candidate equals ``cur_idx``) and registers it as the next ``cur_state``. The updated state of ``cur_idx`` is written back in the same cycle. The consumer registers the bin and uses it from the next cycle on.

.. list-table:: Engine operations
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Action
   * - 0
     - NONE
     - no bin; always done; ``cur_state`` and ``cur_idx`` hold. Used while a consumer waits (output space, parameter words, a busy context store)
   * - 1
     - REGULAR
     - one context-coded bin with ``cur_state``; the next context is ``idx1`` if the bin is 1, else ``idx0``
   * - 2
     - BYPASS
     - up to ``BYPASS_LANES`` bypass bins. ``bypass_bins[k]`` is the (k+1)-th bin. In the same cycle the consumer answers with ``bypass_used`` (1 to ``BYPASS_LANES``), and the engine keeps the offset after that lane. The next context is ``idx0``
   * - 3
     - TERMINATE
     - one terminating bin; the next context is ``idx1`` if the bin is 1, else ``idx0``. After a 1 the decoder position is just past the flushed arithmetic code, as in ITU-T H.265, clause 9.3.4.3.5
   * - 4
     - INIT
     - start of a substream: ``ivlCurrRange`` = 510, ``ivlOffset`` = the next 9 bits. Next context ``idx0``
   * - 5
     - RAW
     - reads ``raw_len`` bits (1 to 16) into ``raw_value``, right aligned. Next context ``idx0``
   * - 6
     - ALIGN
     - skips to the next byte boundary (0 to 7 bits). Next context ``idx0``
   * - 7
     - LOAD
     - no bin; always done. ``cur_state`` and ``cur_idx`` load from ``idx0``. Used to fetch the first context after the store was initialized or restored, and wherever a consumer cannot give the next context in time (a counted bubble)

An operation other than NONE is done when the window holds enough bits (``win_valid``); otherwise the engine stalls, ``done`` is low, and consumers hold. When an operation is not done, ``cur_state`` holds.

Bin engine ports
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``, ``test_enable``
     - in
     - 1
     - core clock, reset and scan enable
   * - ``res_owner``
     - in
     - 1
     - registered in the residual decoder: 1 selects the residual decoder's consumer port, 0 the sequencer's
   * - ``seq_op``, ``res_op``
     - in
     - 3
     - operation of the current cycle
   * - ``seq_raw_len``, ``res_raw_len``
     - in
     - 5
     - bits for RAW
   * - ``seq_idx0``, ``seq_idx1``, ``res_idx0``, ``res_idx1``
     - in
     - 8
     - candidate contexts of the next bin
   * - ``seq_bypass_used``, ``res_bypass_used``
     - in
     - 3
     - lanes kept in a BYPASS cycle
   * - ``done``
     - out
     - 1
     - the operation completes at this edge
   * - ``bin``
     - out
     - 1
     - result of REGULAR or TERMINATE
   * - ``bypass_bins``
     - out
     - ``BYPASS_LANES``
     - results of BYPASS, first bin in bit 0
   * - ``raw_value``
     - out
     - 16
     - result of RAW
   * - ``bins_decoded``
     - out
     - 3
     - bins decoded at this edge (for the counters)
   * - ``rd_idx0``, ``rd_idx1``
     - out
     - 8
     - the active consumer's candidates, to the context store
   * - ``rd_state0``, ``rd_state1``
     - in
     - 7
     - context states read
   * - ``wr_en``, ``wr_idx``, ``wr_state``
     - out
     - 1, 8, 7
     - write-back of the updated state of ``cur_idx``
   * - ``win_bits``
     - in
     - 32
     - the next 32 bits of the segment, next bit in bit 31
   * - ``win_valid``
     - in
     - 1
     - ``win_bits`` holds at least 32 valid bits, or the segment's last word is in the window (zeros follow it)
   * - ``win_phase``
     - in
     - 3
     - position of the next bit modulo 8 (0 is byte aligned)
   * - ``win_consume``
     - out
     - 5
     - bits consumed at this edge (0 to 16)

A context state is 7 bits: pStateIdx in 6:1 and valMps in 0.

Context store ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``, ``test_enable``
     - in
     - 1
     - core clock, reset and scan enable
   * - ``rd_idx0``, ``rd_idx1``, ``rd_state0``, ``rd_state1``
     - in, out
     - 8, 7
     - read ports, combinational
   * - ``wr_en``, ``wr_idx``, ``wr_state``
     - in
     - 1, 8, 7
     - write port
   * - ``init_start``
     - in
     - 1
     - pulse: initialize all 154 contexts for ``init_qp`` and ``init_type``
   * - ``init_qp``
     - in
     - 7
     - SliceQpY, two's complement
   * - ``init_type``
     - in
     - 2
     - initType (0 to 2)
   * - ``save_start``, ``restore_start``
     - in
     - 1
     - pulse: save or restore the whole set to or from ``slot``
   * - ``slot``
     - in
     - 1
     - 0 WPP row-sync snapshot, 1 dependent slice snapshot
   * - ``ctx_busy``
     - out
     - 1
     - an initialization, save or restore is running; no bin may be decoded and no read is valid

Initialization writes 16 contexts a cycle from ``ctx_init_table``, a generated module (model/gen_ctx_table.py) that returns the initValue of 16 contexts for a group number and initType. A save or restore moves 16 contexts a cycle, four to each snapshot bank. A restore takes at most 16 cycles from its first read to the falling edge of ``ctx_busy``.

Context index map
~~~~~~~~~~~~~~~~~

The index of a context is the first index of its syntax element plus ctxInc (ITU-T H.265, clause 9.3.4.2). ``cabac_pkg`` holds the offsets.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - First index
     - Count
     - Syntax element
   * - 0
     - 1
     - sao_merge_left_flag, sao_merge_up_flag
   * - 1
     - 1
     - sao_type_idx_luma, sao_type_idx_chroma
   * - 2
     - 3
     - split_cu_flag
   * - 5
     - 1
     - cu_transquant_bypass_flag
   * - 6
     - 3
     - cu_skip_flag
   * - 9
     - 1
     - pred_mode_flag
   * - 10
     - 4
     - part_mode
   * - 14
     - 1
     - prev_intra_luma_pred_flag
   * - 15
     - 1
     - intra_chroma_pred_mode
   * - 16
     - 1
     - rqt_root_cbf
   * - 17
     - 1
     - merge_flag
   * - 18
     - 1
     - merge_idx
   * - 19
     - 5
     - inter_pred_idc
   * - 24
     - 2
     - ref_idx_l0, ref_idx_l1
   * - 26
     - 1
     - mvp_l0_flag, mvp_l1_flag
   * - 27
     - 3
     - split_transform_flag
   * - 30
     - 2
     - cbf_luma
   * - 32
     - 4
     - cbf_cb, cbf_cr
   * - 36
     - 1
     - abs_mvd_greater0_flag
   * - 37
     - 1
     - abs_mvd_greater1_flag
   * - 38
     - 2
     - cu_qp_delta_abs
   * - 40
     - 2
     - transform_skip_flag (luma, chroma)
   * - 42
     - 18
     - last_sig_coeff_x_prefix
   * - 60
     - 18
     - last_sig_coeff_y_prefix
   * - 78
     - 4
     - coded_sub_block_flag
   * - 82
     - 42
     - sig_coeff_flag
   * - 124
     - 24
     - coeff_abs_level_greater1_flag
   * - 148
     - 6
     - coeff_abs_level_greater2_flag

The read ports are built as sub-multiplexers inside these groups (split, skip, CU, PU, TU, last position, significance, greater-1 and greater-2) followed by a group select.

Bitstream front end
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``reset``, ``ports_closed``
     - in
     - 1
     - core clock, reset, and the port close term of the reset synchronizer
   * - ``bs_in_*``
     - in, out
     -
     - the block's bitstream port
   * - ``param_valid``, ``param_ready``, ``param_data``
     - out, in, out
     - 1, 1, 64
     - parameter words in stream order
   * - ``data_start``
     - out
     - 1
     - pulse, registered: the segment's first data word went to the window, so no parameter word of the segment follows. The parameter intake raises PARAMETER if it still waits for one
   * - ``win_bits``, ``win_valid``, ``win_phase``, ``win_consume``
     - out, out, out, in
     -
     - bit window, as at the engine
   * - ``seg_drop``
     - in
     - 1
     - pulse: empty the window and drop slice data words up to the next parameter word. The sequencer also pulses it for each parameter word of a segment that it drops (a dependent segment after an error, any segment before a picture start after reset)
   * - ``early_param``
     - out
     - 1
     - pulse: a parameter word came in before the ``last`` word of the segment
   * - ``overrun``
     - out
     - 1
     - level: more than 32 bits were consumed past the end of the segment

The window starts on the first data word after a segment's parameter words and never refills past a word tagged ``last``. The input FIFO holds words after emulation prevention removal with their tags (parameter, last, byte count) in flip-flops. A last word that loses its only byte to emulation prevention is kept as an empty last word, tagged with both parameter and last, a pair that no parameter word uses, and the window merges it as zero bytes.

Sequencer and residual decoder
------------------------------

The sequencer owns the engine except while the residual decoder runs. It starts the residual decoder with ``res_start`` at the edge where its own last bin before the residual data completes, and during that bin it gives as candidates the first context of the residual data (``cabac_pkg::residual_first_ctx``). ``res_owner`` rises at that edge. The residual decoder decodes the residual_coding() of every block of the transform unit whose cbf is set (luma, then Cb, then Cr, with the chroma blocks of a split 8x8 luma block at blkIdx 3), and during its last bin gives ``seq_resume_idx`` as a candidate, the context that the sequencer will need first. ``res_owner`` falls at the edge where that bin completes, and the sequencer's operation for the next cycle is ready from its registered state.

.. list-table:: Sequencer to residual decoder
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Width
     - Function
   * - ``res_start``
     - 1
     - pulse, with the fields below valid
   * - ``res_x0``, ``res_y0``
     - 13
     - luma position of the transform unit
   * - ``res_log2_size``
     - 3
     - log2TrafoSize of the luma block
   * - ``res_cbf``
     - 3
     - cbf_luma, cbf_cb, cbf_cr (bits 0, 1, 2) of the blocks to decode
   * - ``res_chroma_parent``
     - 1
     - the chroma blocks are those of a split 8x8 (4x4 chroma at the parent's position, blkIdx 3)
   * - ``res_scan_idx_luma``, ``res_scan_idx_chroma``
     - 2
     - scanIdx of the blocks (clause 7.4.9.11)
   * - ``res_tq_bypass``
     - 1
     - cu_transquant_bypass_flag
   * - ``res_ts_enabled``, ``res_sdh_enabled``
     - 1
     - transform_skip_enabled_flag, sign_data_hiding_enabled_flag
   * - ``seq_resume_idx``
     - 8
     - the sequencer's next context, valid while ``res_owner`` is high
   * - ``res_range_error``
     - 1
     - from the residual decoder: pulse in the cycle after the bin that completed a level or prefix out of range (error cause RANGE). The residual decoder then issues NONE; if that bin was its last, ``res_owner`` has already fallen and the sequencer discards its own operation of that cycle
   * - ``res_abort``
     - 1
     - to the residual decoder: pulse, drop the transform unit and release the engine (error handling)
   * - ``overrun``
     - 1
     - from the window to both consumers: more than 32 bits were read past ``last``. The residual decoder stalls on it, and the sequencer raises OVERRUN whichever of the two owns the engine

Records and back-pressure
-------------------------

The sequencer writes records into ``syn_fifo`` (``rec_valid``, ``rec_data``, ``rec_last``) and reads its registered ``rec_space`` (free entries). It starts a syntax element that can emit records only when ``rec_space`` covers what that element can emit, so a record is never refused. The residual decoder does the same with the coefficient FIFO. A stall for space is a bubble of the kind "output back-pressure".

Ring node
---------

The ring node has both clocks and both resets. Its core half holds the core's copy of the picture size, the sticky error causes and the counters.

.. list-table:: Core side of the ring node
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_take``
     - in
     - 1
     - pulse from the sequencer: take a new copy of the picture size
   * - ``cfg_ready``
     - out
     - 1
     - the copy is current (low from ``cfg_take`` until the copy arrives, and from a core reset until the first copy after it)
   * - ``cfg_pic_width``, ``cfg_pic_height``, ``cfg_log2_ctb``
     - out
     - 14, 13, 3
     - the copy
   * - ``err_set``
     - in
     - 4
     - pulses that set the sticky error causes
   * - ``cnt_bins``
     - in
     - 3
     - bins decoded this cycle
   * - ``cnt_busy``, ``cnt_bubble``, ``cnt_segment``, ``cnt_ctu``
     - in
     - 1
     - counter increments

Unit port lists
---------------

Signals keep their names from one unit to the next, so the top level is plain wiring. Every unit with clock gates has a ``test_enable`` input, driven by ``scan_en``.

.. list-table:: syntax_seq (parameter ``BYPASS_LANES``)
   :header-rows: 1
   :widths: 40 8 52

   * - Ports
     - Dir
     - Peer
   * - ``clk``, ``reset``, ``test_enable``
     - in
     - top
   * - ``param_valid``, ``param_data[63:0]``, ``data_start``; ``param_ready``
     - in; out
     - front end
   * - ``early_param``, ``overrun``; ``seg_drop``
     - in; out
     - front end
   * - ``cfg_ready``, ``cfg_pic_width[13:0]``, ``cfg_pic_height[12:0]``, ``cfg_log2_ctb[2:0]``; ``cfg_take``
     - in; out
     - ring node
   * - ``seq_op[2:0]``, ``seq_raw_len[4:0]``, ``seq_idx0[7:0]``, ``seq_idx1[7:0]``, ``seq_bypass_used[2:0]``
     - out
     - engine
   * - ``done``, ``bin``, ``bypass_bins[BYPASS_LANES-1:0]``, ``raw_value[15:0]``, ``res_owner``
     - in
     - engine, residual decoder
   * - ``init_start``, ``init_qp[6:0]``, ``init_type[1:0]``, ``save_start``, ``restore_start``, ``slot``; ``ctx_busy``
     - out; in
     - context store
   * - ``res_start``, ``res_x0[12:0]``, ``res_y0[12:0]``, ``res_log2_size[2:0]``, ``res_cbf[2:0]``, ``res_chroma_parent``, ``res_scan_idx_luma[1:0]``, ``res_scan_idx_chroma[1:0]``, ``res_tq_bypass``, ``res_ts_enabled``, ``res_sdh_enabled``, ``seq_resume_idx[7:0]``, ``res_abort``; ``res_range_error``
     - out; in
     - residual decoder
   * - ``rec_valid``, ``rec_data[63:0]``, ``rec_last``; ``rec_space[4:0]``
     - out; in
     - syn_fifo
   * - ``err_set[3:0]``, ``cnt_busy``, ``cnt_segment``, ``cnt_ctu``
     - out
     - ring node

The ring's bubble count is formed in the top level from ``cnt_busy`` and the engine's ``bins_decoded``, so that a cycle stalled by the residual decoder counts too.

.. list-table:: residual_dec (parameter ``BYPASS_LANES``)
   :header-rows: 1
   :widths: 40 8 52

   * - Ports
     - Dir
     - Peer
   * - ``clk``, ``reset``, ``ports_closed``, ``test_enable``
     - in
     - top
   * - the ``res_*`` fields, ``seq_resume_idx``, ``res_abort``; ``res_range_error``
     - in; out
     - sequencer
   * - ``overrun``
     - in
     - front end
   * - ``res_owner``, ``res_op[2:0]``, ``res_raw_len[4:0]``, ``res_idx0[7:0]``, ``res_idx1[7:0]``, ``res_bypass_used[2:0]``
     - out
     - engine
   * - ``done``, ``bin``, ``bypass_bins[BYPASS_LANES-1:0]``
     - in
     - engine
   * - ``coef_out_valid``, ``coef_out_data[127:0]``, ``coef_out_info[43:0]``; ``coef_out_ready``
     - out; in
     - block ports

.. list-table:: syn_fifo
   :header-rows: 1
   :widths: 40 8 52

   * - Ports
     - Dir
     - Peer
   * - ``clk``, ``reset``, ``ports_closed``, ``test_enable``
     - in
     - top
   * - ``rec_valid``, ``rec_data[63:0]``, ``rec_last``; ``rec_space[4:0]``
     - in; out
     - sequencer
   * - ``syn_out_valid``, ``syn_out_data[63:0]``, ``syn_out_last``; ``syn_out_ready``
     - out; in
     - block ports

.. list-table:: ring_node
   :header-rows: 1
   :widths: 40 8 52

   * - Ports
     - Dir
     - Peer
   * - ``ring_clk``, ``ring_reset``, ``ring_ports_closed``, ``core_clk``, ``core_reset``, ``test_enable``
     - in
     - top
   * - ``ring_in_*``, ``ring_node_id``; ``ring_out_*``
     - in; out
     - block ports
   * - ``cfg_take``; ``cfg_ready``, ``cfg_pic_width``, ``cfg_pic_height``, ``cfg_log2_ctb``
     - in; out
     - sequencer
   * - ``err_set``, ``cnt_bins[2:0]``, ``cnt_busy``, ``cnt_bubble``, ``cnt_segment``, ``cnt_ctu``
     - in
     - sequencer, engine

``reset_sync`` has ``clk``, ``rst_n`` (the raw port), ``scan_mode``, and gives ``reset`` (third stage) and ``ports_closed`` (second or third stage high). With ``scan_mode`` high both follow the inverted port directly.
