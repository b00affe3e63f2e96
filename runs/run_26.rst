Run-26: the repaired RTL into the flow
======================================

Run-26 starts the flow from the RTL of the five repairs (aba3c48) in an
empty build folder, with ``make flow-cts NUM_THREADS=4`` and then
``make flow-global`` and ``make flow-groute`` on six threads.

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

Not done
--------

The stages after global placement were started and stopped with the
session; no timing, route or sign-off figure of this RTL exists yet.
