R39: which CUs the node's second bubble follows
===============================================

RTL, bench and case generator of commit eada2b8 (the RTL of release 1.3), run from a copy in a scratch folder. Nothing in the repository was changed. Run R37 had tied the second bubble of a coding quadtree node to a CU of one bin, from streams whose one-bin CUs were all skipped CUs with MaxNumMergeCand 1. This run took a skipped CU of two bins and a PCM CU of one bin apart.

How it was run
--------------

The throughput probe and the trace probe of run R37 were built and run as that record gives them, on five streams written by the script below into the scratch copy's tests/cases. Every stream is a picture of 128x64 at CTB 32 in three segments of 3, 3 and 2 CTUs, with SAO off. The ``skip`` streams are P slices with every CTU split down to 8x8 CUs and every CU skipped. With transquant bypass enabled (``_tqb``) each CU codes cu_transquant_bypass_flag ahead of cu_skip_flag. The ``pcm32`` streams are I slices with PCM enabled for CUs of 16 to 32 and every CU a 32x32 PCM CU, so that pcm_flag is the CU's one bin, or its second after cu_transquant_bypass_flag.

.. code-block:: python

   """Streams for the second-bubble probe, written with the case generator's helpers."""
   import os
   import sys
   from dataclasses import replace

   sys.path.insert(0, os.path.join(os.getcwd(), "model"))
   import gen_cases as g
   import vectors
   from encoder import Generator
   from params import SLICE_I, SLICE_P, SequenceParams

   out = sys.argv[1]
   seq = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=1, max_depth_intra=1)
   three = [(0, 3), (3, 3), (6, 2)]


   def skipped(name, sequence, merge, knobs):
       layout = [(first, count, 0, g.slice_params(SLICE_P, 30, max_num_merge_cand=merge)) for first, count in three]
       return name, g.picture(Generator(7, dict(split_cu=1.0, skip=1.0, **knobs)), 128, 64, 5, sequence, layout)


   def pcm(name, sequence):
       layout = [(first, count, 0, g.slice_params(SLICE_I, 30)) for first, count in three]
       knobs = dict(split_cu=0.0, pcm=1.0, tq_bypass=0.5)
       return name, g.picture(Generator(21, knobs), 128, 64, 5, sequence, layout)


   seq_tqb = replace(seq, transquant_bypass_enabled_flag=1)
   seq_pcm = replace(seq, pcm_enabled_flag=1, log2_min_pcm=4, log2_max_pcm=5)
   streams = [
       skipped("skip1_3", seq, 1, {}),
       skipped("skip1_tqb", seq_tqb, 1, dict(tq_bypass=0.5)),
       skipped("skip5_tqb", seq_tqb, 5, dict(tq_bypass=0.5)),
       pcm("pcm32", seq_pcm),
       pcm("pcm32_tqb", replace(seq_pcm, transquant_bypass_enabled_flag=1)),
   ]
   for name, segments in streams:
       results, statistics = vectors.write_case(os.path.join(out, name), segments)
       print(f"{name}: {statistics.segments} segments, {statistics.cus} CUs, {statistics.total} bins, "
             f"{len(segments[0].words)} parameter words a segment")

All five runs ended with ``BENCH PASS``, with the input always valid and both outputs always ready (``+traffic=full``).

Results
-------

"History" counts the cycles in which a node load waits for the neighbour history (``look_valid`` low in the node load state). Every run took its first word in cycle 1062, was busy 12 cycles later, had two gaps of 7 cycles between segments and sent its last record 3 cycles after its last busy cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 12 10 12

   * - Stream
     - CU
     - BIN_COUNT
     - BUSY_COUNT
     - BUBBLE_COUNT
     - History
     - Node loads
   * - ``skip1_3``
     - skipped, MaxNumMergeCand 1, one bin
     - 176
     - 550
     - 374
     - 128
     - 131
   * - ``skip1_tqb``
     - skipped, MaxNumMergeCand 1, two bins
     - 304
     - 678
     - 374
     - 128
     - 131
   * - ``skip5_tqb``
     - skipped, MaxNumMergeCand 5, with merge_idx
     - 655
     - 787
     - 246
     - 0
     - 131
   * - ``pcm32``
     - PCM, one bin
     - 24
     - 12,454
     - 12,430
     - 0
     - 11
   * - ``pcm32_tqb``
     - PCM, two bins
     - 32
     - 12,462
     - 12,430
     - 0
     - 11

What it shows
-------------

A skipped CU of two bins costs its node the same second bubble as one of one bin: ``skip1_tqb`` has the bubbles and history waits of ``skip1_3``, one wait after each of the 128 CUs. The trace of ``skip1_tqb`` (states of ``rtl/syntax_seq.sv``: 27 cu_transquant_bypass_flag, 28 cu_skip_flag, 11 node load) shows the wait after cu_skip_flag, not after the first bin::

   TRACE 1130 state 27 op 1 bins 1 bubble 0 look_valid 0 node 8,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1131 state 28 op 1 bins 1 bubble 0 look_valid 0 node 8,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1132 state 11 op 7 bins 0 bubble 1 look_valid 0 node 8,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1133 state 11 op 7 bins 0 bubble 1 look_valid 1 node 8,0 log2 3 handover_wait 0 intra_busy 0
   TRACE 1134 state 27 op 1 bins 1 bubble 0 look_valid 0 node 0,8 log2 3 handover_wait 0 intra_busy 0

A PCM CU of one bin costs no wait, and transquant bypass changes nothing in the PCM streams but their 8 bins.

The cause is in the look-up's validity (``look_skip == ctrl.skip`` in ``rtl/syntax_seq.sv``). A CU's skip flag is cleared when the CU starts and set only by a cu_skip_flag equal to 1, and the look-up registers it one cycle late. The node after a CU therefore waits a cycle exactly where cu_skip_flag equal to 1 is the CU's last bin, that is after a skipped CU with MaxNumMergeCand 1, whose merge_idx is not coded. R37's one-bin CUs were all of that kind. The Sagaing-CABAC block specification's bubble table (section Throughput) and the README now name the skipped CU with MaxNumMergeCand 1 instead of a CU of one bin.

Not checked: "only those" rests on reading the skip flag's assignments in ``rtl/syntax_seq.sv`` and on these five streams and R37's, not on a proof. Skipped CUs larger than 8x8 and streams with gaps at the input or back-pressure were not run here.
