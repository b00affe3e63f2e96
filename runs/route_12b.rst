First pass towards GDS at 12 channels
=====================================

Run route-12b took the frozen RTL from floorplan into detailed routing with
the flow of commit fe1ffc6. It is a first pass, run to see what closure has to
do, and two of its settings make it dirty on purpose:

- ``GRT_REPAIR_ITERATIONS=0``: no timing repair after global route, since a
  repair on the same database (below) had not finished after 45 minutes.
- ``DRT_END_ITERATION``: the detailed router stops early and keeps its
  violations, since one full route takes several hours here.

The pass did not reach a routed database or a GDS, and the whole sign-off did
not run. Part of the sign-off ran on the global-routed database instead.

``GRT_ALLOW_CONGESTION=1`` let the one congested gcell of global route through.
Synthesis was reused from place-12r, whose RTL equals the frozen RTL. The
stages up to global route ran on four threads, the detailed router on 14.
The scripts and settings of every stage are those of fe1ffc6, except that
``flow/route_global.tcl`` then had a comment that was since reworded.

Clock tree
----------

The trunk, the taps and the lane roots came out as drawn in the
specification (Clock tree). The taps carry very different loads, from 36
sinks on the south-east tap to 4,765 on the south tap west of the centre, so
the tree builder's trees differ by up to 2 ns, which the balancing chains
then take out between taps. Our clock report (``make -f checks/checks.mk
checks-clock-cts``) on ``5_cts.odb`` gives, at ss with derates and parasitics
estimated from placement:

=====================================  ========  ======  =======
figure                                 measured  plan    limit
=====================================  ========  ======  =======
insertion, registers, latest           6.147 ns  3.7 ns  4.0 ns
insertion, registers, mean             5.241 ns
insertion, registers, earliest         3.857 ns
insertion, SRAM pins, latest           6.425 ns          4.0 ns
skew, structural                       1.794 ns  0.4 ns
skew, derated, shared path removed     1.968 ns          0.7 ns
=====================================  ========  ======  =======

Both limits are missed. The trunk takes about 3 ns to the tap outputs at ss,
because each clkbuf_16 takes 0.5 to 0.6 ns on a 1.4 mm segment at that corner,
and the trees under the taps take another 2.2 to 2.6 ns. The worst pair is a
gated row flop of the link table against an early read crossbar flop. Within a
tap the ungated flops lie within 0.1 to 0.6 ns of each other, and the gated
rows come up to 0.6 ns later. Before the row gates were upsized to
sdlclkp_4, one of them took 2.2 ns on its nine scattered flops.

The lane report (``checks-lanes``) passes on the same database:

====  ======  ============  ===========  ======  ================
lane  corner  setup margin  hold margin  spread  clock minus data
====  ======  ============  ===========  ======  ================
0     ss      1.248 ns      0.871 ns     0.595   0.264 ns
0     ff      1.851 ns      0.885 ns     0.300   0.136 ns
1     ss      1.590 ns      0.895 ns     0.212   0.248 ns
1     ff      1.984 ns      0.904 ns     0.125   0.152 ns
2     ss      1.696 ns      0.898 ns     0.126   0.200 ns
2     ff      2.039 ns      0.896 ns     0.057   0.092 ns
3     ss      1.703 ns      0.834 ns     0.175   0.250 ns
3     ff      2.042 ns      0.872 ns     0.078   0.115 ns
====  ======  ============  ===========  ======  ================

Lane 0's spread at ss, 0.595 ns, is within 5 ps of the 0.6 ns limit.

Timing through the tree, at ss for setup and ff for hold, from the stages' own
reports:

==========================================  ============  ============  ========
point                                       setup WNS     setup TNS     hold WNS
==========================================  ============  ============  ========
after the late repair (``4_3_repair.odb``)  -0.51 ns      -77 ns        ideal
after the tree, before repair               -0.83 ns      -1,021 ns     -1.08 ns
after repair (``5_cts.odb``)                -0.66 ns      -302 ns       +0.10 ns
==========================================  ============  ============  ========

Repair after the tree inserted 524 hold buffers.

Global route
------------

Raising the SRAM top edges from 1.0 to 1.5 um above the 6.9 um gcell grid took
the congested gcells from 120 to one, and the total overflow from 232 to 87
(the 120 came from the same flow with the tops at 1.0 um, on the placement of
commit ace0232). The remaining overflow lies on met3 (55)
and met4 (31). Total wirelength is 11.63 m.

With global-route parasitics the setup WNS fell to -10.63 ns (TNS -3,096 ns)
and to -14.54 ns after the antenna diodes. The worst paths run through nets of
the buffer manager that detour round the macro row, with slews of 2 to 5 ns on
0.3 to 0.7 pF. A repair on the same global route, run apart and stopped in its
incremental reroute, took setup to -2.50 ns (TNS -952 ns) in 1,568 moves and
hold to zero with 23 buffers, so the pass without repair is about 12 ns worse
than the flow can do.

Antenna repair at global route found 1,485 nets (2,599 pins), inserted 5,723
diodes and 1,680 jumpers, and left 11 nets (12 pins).

Detailed route
--------------

The first start, with three rounds asked for, was stopped at 30% of round 0
after 21 minutes (120,921 violations so far), because three rounds would have
left no time for sign-off. The second start asked for one round. Pin access
and track assignment took about 12 minutes, and round 0 took 60 min 42 s on
14 threads (13 h 30 min of CPU) at a peak of 9.97 GB. It left 476,663
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 476663.
   [INFO DRT-0267] cpu time = 13:29:50, elapsed time = 01:00:42, memory = 9234.91 (MB), peak = 9968.15 (MB)

The router counts its rounds from 0, so ``-droute_end_iter 1`` went on into
round 1, which would not have ended within the session, and the run was
stopped there. The stage now passes one less than ``DRT_END_ITERATION``.


Sign-off
--------

With no routed database, the fill and final stages were run on the
global-routed database (diodes and jumpers in place, no signal wires), and the
checks that judge the final netlist and the placement ran on it with
``signoff run signoff/lmux.toml -D flow=FOLDER --only ...``, one group to a
folder:

==========  ============================================================
check       result on route-12b's global-routed database
==========  ============================================================
size        open (124,470 cells against 105,000), as before
structure   passes (two listed unread inputs)
equiv       passes, with scan_en and scan_mode at 0; scan outputs not compared
placement   passes
macros      passes
grid        passes
crossings   passes in the functional mode; the shift mode only shifts chains and is not searched
gatesim     passes: every bench run on the synthesized and the final netlist (607 s)
rtl         passes, with scan_en and scan_mode at 0 (1,539 s)
==========  ============================================================

Each of the passing checks failed only on its own pending row, which is now
removed. Sign-off gives the die as 6.228 mm2, the core as 6.079 mm2 and the
cell area as 1.372 mm2. Our utilization check gives 48.8% of the core with the
taps and SRAMs counted, against 68%. The checks that need extracted wires
(timing, power, IR drop, routing, antennas) or a GDS (DRC, LVS) did not run.

The picture of this database (``runs/lmux_route12b.png``) shows why the taps
are so unequal. The cells gather round the macro row, and the west and east
ends, about 700 um each, stay almost empty, so the outline is larger than the
logic needs there and the end taps carry few sinks.

Stage times
-----------

==============================  ==========  ========
stage                           wall time   threads
==============================  ==========  ========
floorplan and power grid        1 min       4
global placement and stitch     4 min       4
detailed placement and repair   19 min      4
clock tree and repair           9 min       4
global route and antennas       26 min      4
detailed route, round 0         73 min      14
==============================  ==========  ========

Not done in this pass
---------------------

- A slew report on the clock tree: our SDC sets no limit of its own on clock
  paths, only the design-wide 1.5 ns, which sign-off's electrical check
  judges.
- Timing repair after global route, and a detailed route to the end.
- ``make signoff`` from a clean checkout; this pass reused the synthesis of
  place-12r and ran its stages one by one in its own build folder.
