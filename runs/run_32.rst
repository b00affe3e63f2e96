Run-32: global route of the present RTL with a smaller met1 and met2 reserve
============================================================================

Run-32 is the flow of 18f1ef1 (the RTL of 34c4afb) from an empty build
folder on eight threads: ``make flow-cts`` from 06:39 to 07:08, then, with
the global-route reserve of e0a1782, ``make flow-groute`` from 07:52 to
09:43 and ``make flow-route`` (14 threads) from 09:52. Synthesis, placement
and the tree repeat run-31b exactly: 167,690 cells, setup at ss -0.02 ns
(TNS -0.03 ns) after placement repair, -0.24 ns (TNS -1.14 ns) and hold at
ff +0.10 ns after the tree.

Why run-31's global route did not converge
------------------------------------------

Global route with five overflow iterations (``global_route
-allow_congestion -congestion_iterations 5``, reserve 0.45 on met1 and 0.3
on met2) on the run's own databases:

.. code-block:: text

   database                     usage    wire        overflow after five iterations
   4_1_global (placement)       56.2%    16.45 m     2,580
   4_3_repair (repair)          60.8%    17.79 m     8,194  (3,422 met1, 1,731 met2, 2,495 met3, 546 met4)
   4_3_repair, reserve 0.25/0.15 51.0%   17.01 m     1,283
   5_cts, reserve 0.25/0.15     53.5%    --          1,259

.. image:: run32_congestion.png

On the repaired placement (picture: 4_3_repair, reserve 0.45 and 0.3),
4,176 of the 8,194 lie in 3,796 gcells over the macros at zero capacity, on
227 nets. Their guides (``write_guides``) show two causes:

- Nets of the north band detour through the macro row. The north band over
  the descriptor banks (x 2,400 to 3,400 um) is full horizontally (2,282 of
  the overflow, 2,271 of it horizontal); framer 0's cells lie there (x
  deciles 1,950 to 3,143 um, median over descriptor bank 0, where the plan
  puts framer 0 above B0 and B1), beside framer 1, the read crossbar and the
  descriptor read registers. A net such as ``u_framer0/net1962``, both pins
  north at y 810 to 813 um, x 2,614 and 3,319 um, goes down the D0-D1
  channel, along met1 through descriptor bank 1 at y 386 um and back up the
  D1-B2 channel.
- Segmenter 2 lies above and below bank 0 (x about 1,190 um), far from its
  lane under bank 2: the write queues fill the south band from x 1,500 um
  eastward (their 513,000 um2 take most of it at the placer's uniform
  density of 0.41), so segmenters 2 and 3 are pushed west and north. 83 of
  its nets cross the row, straight over bank 0 at zero capacity.

Global placement reports that the set density of 0.35 is below the
utilization and places at a uniform 0.41, so the write side (write queues,
segmenters, lane receivers, about 1.05 mm2 of cells) needs about 2.5 mm2 of
band where the south band has 1.9 mm2.

Tried and not taken
-------------------

- The macro row 110 um north of the core's centre line (south band 450 um,
  north band 234 um), in a build folder of its own: the segmenters moved
  south, but half of the link table followed them and the north band over
  the descriptor banks grew worse; 18,330 gcells after five iterations at
  global placement. A shift of 70 um left segmenter 3 in the north band. The
  row stays centred.
- Routability-driven global placement (``-routability_driven``, four
  threads, 8 minutes): 9.7% inflation, "could not reach target"; 1,521
  gcells after five iterations at global placement with the old reserve and
  86 with 0.25 and 0.15, but segmenter 3 went wholly north (92,364 um2). Its
  placement was carried to the tree (8:15) but not routed in this run.

Global route
------------

With 0.25 of met1 and 0.15 of met2 held back, the stage's first global
route ended its 50 iterations with 42 overflow in one gcell (55.2% usage,
18.35 m, 22 minutes) and the incremental routes after repair and antenna
repair with none. Antenna repair inserted 11,607 diodes in five rounds
(7,722, 2,135, 910, 491, 349) and left 107 nets over the ratio for the
detailed router and the ECO. Setup at ss went from -0.089 ns after the
second timing repair to -2.50 ns (TNS -33.2 ns) at the end of the stage,
when design repair buffered 170 nets (442 buffers, 107 fanout violations
from the diodes); hold at ff +0.32 ns. The worst paths are SRAM read data
to the read crossbar through chains of wire buffers: ``u_bank3`` dout1[16]
to ``u_read_xbar/data_word[112]_reg`` through 16 buffers (-2.58 ns,
probe on ``6_1_groute.odb`` with global-route parasitics, ideal clocks),
the detour chains that the ECO stage removes.

Detailed route
--------------

The route stage (14 threads) started detail routing after 11 minutes of
pin access and track assignment. Its round 0 took 41 minutes and left
311,490 violations, round 1 left 224,442; the run was ended in round 2 at
11:35 by the end of the session. Round 0 with no reserve left 301,289 on
route-13 and with 0.5 and 0.3 left 123,100 on route-14b, so the smaller
met1 reserve returns the detailed router to route-13's pin-access load. The
route's DRC report was not read.

Not done
--------

No detailed route to zero violations, so no ECO, final layout or sign-off
of the present RTL; the last finished layout stays run-25's, of the RTL of
32b477d. Not tried: a reserve between 0.25 and 0.45 on met1, and
routability-driven placement carried on to global and detailed route,
either of which may let both routers converge.
