Run-28: the repaired RTL with the strip cycles shortened
========================================================

Run-28 is the flow of e7b4791 in the build folder of run-27:
``make flow-place NUM_THREADS=8`` (synthesis from 04:27), then
``make flow-gds NUM_THREADS=8`` from 04:58, beside a CI dry run on six
threads.

Synthesis and placement
-----------------------

The block synthesized to 206,162 cells (run-27: 195,277); most of the growth
is the per-channel fair share registers and their quota multiplexers in the
segmenters. Global placement read 46.6% utilization. The placement's own
report (``flow/report.tcl`` on ``4_place.odb``, functional mode)::

   setup_wns_ss -0.992
   setup_tns_ss -85.520
   hold_wns_ff 0.058

against -2.766 ns and -977.4 ns for run-27, on 175 failing endpoints against
1,940. Before timing repair the stage read -6.11 ns and -2,330.3 ns on 913
endpoints (run-27: 2,574). The worst endpoints by start and end unit::

   worst ns  ends  from                                to
   -0.99      72   u_framer0/link_rd_block             u_buffer_manager/read_part
   -0.98      27   u_buffer_manager/free_map           u_buffer_manager/slot_index
   -0.92       3   u_buffer_manager/deeper_valid       u_buffer_manager/slot_index
   -0.85       9   u_framer1/free_valid                u_buffer_manager/occupancy_peak
   -0.85       1   u_segmenter3/close                  u_write_xbar/push_entry
   -0.81       4   u_lane_rx2/word_frame               u_segmenter2/stage_share

Clock tree
----------

The tree stage with its repair ended at -0.35 ns of setup (TNS -3.40 ns) and
+0.10 ns of hold, from the stage's own estimate. Our clock report on
``5_cts.odb`` (``make checks-clock-cts``, placement parasitics)::

   insertion, registers, latest            4.118   limit 4.0  FAIL
   insertion, SRAM pins, latest            4.059   limit 4.0  FAIL
   skew, structural                        0.509   plan 0.4   over plan
   skew, derated, all sinks                0.831   limit 0.7  FAIL

against 3.966 ns and 0.733 ns on run-25's tree. The worst pair is
``u_framer1/credit_used[0]_reg`` late against the link table row
``u_buffer_manager/g_row[347].row_value[4]_reg`` early.

Global route
------------

Global route started at 05:06 on eight threads and did not clear its
overflow: after 137 of its extra iterations, three hours in, it had dropped
the wire rule of seven trunk, quarter and tap nets of the clock
(``GRT-0273 Disabled NDR (to reduce congestion)``) and was still iterating.
It was stopped at 08:03. The congestion report is written only at the end of
the stage, so this run has no congestion map. Run-25's first global route of
the RTL of 284801e (151,886 cells) had 5 congested gcells and took 53
minutes; this placement holds 206,162 cells on the same outline.

Not done
--------

No detailed route, ECO or sign-off of this RTL. The next step is the cause of
the congestion: a global route with ``GRT_ALLOW_CONGESTION = 1`` and a bound
on its iterations, to get the congestion map of this placement, and the
cell area of the write crossbar, which is a third of the placed cells.
