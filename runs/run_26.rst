Run-26: the repaired RTL into the flow
======================================

Run-26 starts the flow from the RTL of the five repairs (aba3c48) in an
empty build folder, with ``make flow-cts NUM_THREADS=4`` and then
``make flow-global`` and ``make flow-groute`` on six threads (the last stopped
in the tree stage).

Synthesis
---------

The block synthesized to 185,720 cells (run-25: 133,555), and 35,378 flops
were swapped to scan flops. The write crossbar with one queue per lane and
data bank is most of the growth: 66,270 cells of one flow synthesis
against 17,331. The floorplan reads an effective utilization of 49.2%
on the same outline (run-25: 42.6%).

Scan chains
-----------

The first global placement stopped in the scan stitching::

   Error: place_global.tcl, 19 scan: chain 5 has 2789 flops, more than 2000

The twelve core chains took about 33,500 core flops, 2,789 a chain against
the plan's 2,000. Commit 71d1327 sets ``SCAN_CHAINS`` to 23 (18 core
chains), which widens ``scan_in`` and ``scan_out`` to 23 bits. Global
placement then stitched 23 chains and passed its constraint match
(``sdc_matches: every constraint in build/flow/logs/4_1_global.log
matches``).

Placement timing
----------------

Detailed placement and its repair ran (``make flow-groute``, stopped in the
tree stage by hand once the figures were read). The placement's own report
(``flow/report.tcl`` on ``4_place.odb``, functional mode) reads::

   setup_wns_ss -5.654
   setup_tns_ss -8490.645
   hold_wns_ff 0.105

against -0.01 ns (TNS -0.03) after run-25's placement repair; the repair
found 4,612 failing endpoints and left -6.25 ns. Two paths of the repaired
RTL cause it:

- ``u_segmenter0/stage_select[11]_reg`` to ``u_write_xbar/wq_room[1]_reg``,
  -5.654 ns: the room that the write crossbar returns counts the word that
  the segmenter pushes in the same cycle, so the cycle carries the
  segmenter's block decision and packing, a strip-long wire to the crossbar
  (3.5 ns of buffers), the room logic, and a strip-long wire back (2.8 ns).
  The room must count the push register's word one cycle later instead,
  with one more word in the depth's bound.
- ``u_buffer_manager/free_map[11]_reg`` to ``free_map[158]_reg``,
  -5.573 ns: the search of the free map in units, the levels, the borrowing
  and the map bits' next state form one cycle of about 70 cells (15.8 ns).
  The level search needs a register stage, with the blocks that the spares
  take held out of the next search.

A global route of this placement would not tell more, so the run was not
taken further.

Not done
--------

No tree, route or sign-off of this RTL. The timing figures above are the
placement estimate at ss.
