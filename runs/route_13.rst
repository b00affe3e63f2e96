First sign-off of a routed database
===================================

Run route-13 took the frozen RTL through every stage to GDS with the flow of
commit 8317d82 and ran the whole sign-off and our own checks on the result, by
``make signoff``. Like route-12b it is a first pass and dirty on purpose:

.. code-block:: text

   make signoff NUM_THREADS=14 GRT_ALLOW_CONGESTION=1 GRT_REPAIR_ITERATIONS=0 DRT_END_ITERATION=1

- ``GRT_REPAIR_ITERATIONS=0``: no timing repair after global route.
- ``DRT_END_ITERATION=1``: the detailed router stops after its first round
  and keeps its violations, and no antenna repair follows it.

Synthesis, floorplan and grid were reused by their content stamps from the
build of route-12b, whose RTL, scripts and settings for those stages are the
same. Placement up to the tree ran on 7 threads, the rest on 14. A second
build, route-13f, took the same global route into a full detailed route on 10
threads, beside the sign-off, and was stopped after two more rounds.

Cause and fix
-------------

Route-12b placed at a density of 0.60, while the cells take 30% of the free
core at global placement:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    30.323 %

The cells packed round the macro row at 60% and left the west and east ends
empty, global route filled every track there, and the detailed router's first
round left 476,663 violations after 61 minutes. Route-13 places at 0.35, so
the cells cover the core. Wirelength rises, but the demand for each unit of
area falls:

=====================================  =============  ==============
figure                                 route-12b      route-13
=====================================  =============  ==============
placement density                      0.60           0.35
HPWL after detailed placement          6.73 m         8.28 m
setup WNS, TNS after late repair (ss)  -0.51, -77 ns  -1.32, -2,352 ns
setup WNS, TNS after the tree (ss)     -0.66, -302    -1.43, -2,272
hold WNS after the tree (ff)           +0.10 ns       +0.10 ns
global route overflow                  87 in 1 gcell  none
global route time                      10 min 18 s    3 min 45 s
global route wirelength                11.63 m        13.02 m
router round 0, violations             476,663        301,289
router round 0, time on 14 threads     61 min         22 min
=====================================  =============  ==============

Global route used 48% of met1, 37% of met2, 27% of met3 and 5% of met4 with no
reserve. Layer reserves were tried as well. With 0.3, 0.3, 0.1 and 0.1 on met1
to met4, global route on the placements at 0.35 and 0.42 had not finished its
extra rounds after 30 minutes, and on the placement at 0.60 it stopped with
``GRT-0229`` (an edge's usage counter overflowed). The reserve therefore stays
at zero, now as the setting ``GRT_LAYER_ADJUSTMENTS``.

The spread placement costs timing before routing (setup WNS -1.43 ns against
-0.66 ns after the tree) and moves the lane capture registers apart, so that
lane 0 misses its spread limit (below).

Detailed route
--------------

Round 0 left 301,289 violations in 22 min 4 s on 14 threads at a peak of
9.6 GB. Route-13f went on from the same global route:

=====  ==========  =========================
round  violations  time on 10 threads
=====  ==========  =========================
0      301,289     33 min
1      254,187     33 min
2      243,840     31 min
=====  ==========  =========================

The count falls by 4 to 16% a round, so a clean route would take many more
rounds than a session holds. Most of them are met1 shorts and spacing
violations spread over the whole core, with met2 and met3 next. The router's
trouble is local demand on met1 and met2, which global route does not see with
no reserve, and which a reserve that global route can meet has to show it.

Sign-off
--------

``signoff run signoff/lmux.toml`` on the final database of route-13 took about
1 h 50 min. Verdict: 13 checks passed (design, structure, bench, coverage,
equiv, mutants, gatesim, crossings, placement, rtl, grid, macros and goals);
power, IR drop, corners, parasitics, sdc, constrained and exceptions passed as
well but stood on the pending list, so they failed as stale rows and have left
it; size, routing, antenna, drc, lvs, slack, clocks, electrical and record are
open. Lock, frozen, rebuilt, levels and faults were not applicable (the build
folder of this run has no copy of the lock beside it; the lock check passes in
CI).

Timing with extracted parasitics, worst slack in ns, TNS in ns (all SRAM paths
are estimates, since the SRAMs have a typical view only):

=====  ============  =========  ==========  ========  ==========
mode   corner        setup WNS  setup TNS   hold WNS  hold TNS
=====  ============  =========  ==========  ========  ==========
func   ss 100C 1.60  -9.988     -9,851      +0.113    0
func   tt 25C 1.80   +0.495     0           +0.026    0
func   ff -40C 1.95  +1.840     0           +0.039    0
shift  ss 100C 1.60  +1.206     0           +0.113    0
shift  tt 25C 1.80   +2.150     0           +0.026    0
shift  ff -40C 1.95  +2.483     0           +0.039    0
=====  ============  =========  ==========  ========  ==========

At ss 7,461 of 50,047 endpoints miss. The worst path runs from
``u_write_xbar/lookup_channel[1]_reg`` to ``desc_wr_data[54]_reg`` through
single-drive cells on routed loads of 200 to 290 fF, with slews of 1.2 to 4.2
ns. This is the repair after global route that the pass skipped. The
electrical check agrees: 8,334 pins over the 1.5 ns slew limit at ss (worst
7.96 ns, on a scan enable buffer) and 831 over their capacitance limit.

Other figures of the same run:

=============================================  ===================================
figure                                         route-13
=============================================  ===================================
die, core                                      5,539 x 1,124 um, 5,519 x 1,102 um
utilization (sign-off's)                       49.5%
placed cells                                   151,210
wirelength, vias                               10.40 m, 1,295,962
router violations (sign-off's count)           54,816 rules, 121,054 shorts
DRC (KLayout deck)                             32,315: m1.2 21,996, m2.2 4,225,
                                               m1.7 2,886, m3.2 2,572, others 636
LVS                                            2,197 shorts, other 10 items pass
antenna                                        514 nets
power at tt, workload activity                 239.6 mW (SRAMs estimated)
static IR drop, feed at the met5 pins          0.061% (1.1 mV)
core clock latency, skew at ss (sign-off)      5.67 ns, 2.53 ns
clock pin slew at tt                           946 ps worst, 21,222 of 24,389 over
                                               150 ps
lane port skew at ss                           1.43 to 2.38 ns (limit 0.5)
=============================================  ===================================

The lane port skew compares the capture registers, which the plan clocks one
level under the lane root, with the mean of their whole lane clock, whose FIFO
side is deeper. The capture registers are now listed under ``timing.offset``,
as registers clocked apart for pin timing. The clock slew misses because the
tree builder works to the Liberty limit, not to 150 ps.

Sign-off again, recorded
------------------------

With the pending list brought up to date and the lane capture registers under
``timing.offset``, ``signoff run signoff/lmux.toml --record`` ran again on the
same database (1 h 42 min):

.. code-block:: text

   SIGNOFF OPEN lmux (not signed off): 21 passed; open: size, routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The lane port skew items now pass ("68 listed registers are not held to the
mean arrival"), and the clocks check stays open for the clock-pin slew alone.
The lock check passed, since this run had the lock beside the project. The
run wrote its 34 main figures to ``runs/signoff.csv``, which the record check
compares later runs with. That file is generated by ``signoff run --record``.

Our checks
----------

``make -f checks/checks.mk checks`` ran after the sign-off. The clock report
after the tree (``5_cts.odb``, placement parasitics) gave:

=====================================  ========  ======  =======
figure                                 measured  plan    limit
=====================================  ========  ======  =======
insertion, registers, latest           6.337 ns  3.7 ns  4.0 ns
insertion, registers, mean             5.480 ns
insertion, SRAM pins, latest           6.380 ns          4.0 ns
skew, structural                       1.662 ns  0.4 ns
skew, derated, shared path removed     1.848 ns          0.7 ns
=====================================  ========  ======  =======

On the final layout, with extracted parasitics, the report first stopped with
an error, since antenna repair had put 624 diodes on clock nets, which the
script did not know. It now counts them as loads that end no path, and the
rerun on the same database (commit 7658536) gave:

=====================================  ========  ======  =======
figure                                 measured  plan    limit
=====================================  ========  ======  =======
insertion, registers, latest           6.858 ns  3.7 ns  4.0 ns
insertion, registers, mean             5.662 ns
insertion, registers, earliest         4.237 ns
insertion, SRAM pins, latest           6.515 ns          4.0 ns
skew, structural                       2.071 ns  0.4 ns
skew, derated, shared path removed     2.280 ns          0.7 ns
=====================================  ========  ======  =======

The lane report on the final layout:

====  ======  ============  ===========  ======  ================
lane  corner  setup margin  hold margin  spread  clock minus data
====  ======  ============  ===========  ======  ================
0     ss      1.160 ns      0.878 ns     0.644   0.232 ns
0     ff      1.840 ns      0.890 ns     0.286   0.105 ns
1     ss      1.518 ns      0.750 ns     0.484   0.396 ns
1     ff      1.956 ns      0.873 ns     0.209   0.198 ns
2     ss      1.612 ns      0.893 ns     0.195   0.203 ns
2     ff      2.014 ns      0.900 ns     0.085   0.088 ns
3     ss      1.777 ns      0.848 ns     0.087   0.239 ns
3     ff      2.068 ns      0.885 ns     0.031   0.102 ns
====  ======  ============  ===========  ======  ================

After the tree it was similar (lane 0 spread 0.643 ns at ss, lane 1 clock
minus data 0.511 ns). Lane 0 misses the 0.6 ns spread at ss. At a density of
0.60 (route-12b) all four lanes met both after the tree. The capture registers
need a place of their own next to their pins, as the read registers at the
banks have, before the density can stay low.

The other checks passed: utilization 49.5% of the core (limit 68%), the scan
shift through all 17 chains in 1,950 cycles, and the four-state run with all
22 control outputs known after reset. In all, 3 of the 6 checks passed.
``make signoff`` took 2 h 16 min for the sign-off and our checks, since the
flow stages were already built.

Hand-off views
--------------

``make -f handoff/handoff.mk handoff``, with ``HANDOFF_DIR`` set to a folder of
its own, wrote the views from the final database of route-13, one session a
corner, and read them back together:

.. code-block:: text

   lmux.lef              44888 bytes
   lmux.ss.lib          200284 bytes  parasitics extracted (max)
   lmux.ff.lib          200189 bytes  parasitics extracted (min)
   lmux.ss.spef      251778835 bytes
   lmux.ff.spef      241412895 bytes
   netlist ports                          261
   abstract signal pins                   261
   worst setup slack, func, ss            -9.987 ns (database -9.987 ns)
   worst hold slack, func, ss             0.114 ns (database 0.114 ns)
   HANDOFF PASS: the views in /var/cache/lmux/build/handoff-13 read back together

They describe a database with shorts and a setup miss, so they serve only to
try the hand-off path.

Layer reserve
-------------

Run route-13a took route-13's tree through global route with a reserve of 0.1
on met1 and met2 and through round 0 of the router on 10 threads:

====================================  ==========  ==========
figure                                route-13    route-13a
====================================  ==========  ==========
reserve on met1, met2                 0           0.1
global route overflow                 none        none
global route time                     3 min 45 s  4 min 3 s
met1, met2, met3, met4 usage          48, 37, 27,  50, 42, 34,
                                      5%          8%
router round 0, violations            301,289     226,161
router round 0, time                  22 min (14  25 min (10
                                      threads)    threads)
====================================  ==========  ==========

Setup WNS with global-route parasitics was -6.82 ns after the antenna repair,
against -6.51 ns without the reserve. A quarter fewer violations is worth the reserve, so
``GRT_LAYER_ADJUSTMENTS`` is now 0.1 on met1 and met2. The later rounds with
the reserve were not run.

What was not done
-----------------

- No timing repair after global route, and one round of the detailed router,
  so the database has shorts and the GDS is not clean.
- The clock report on the final layout in ``make signoff`` stopped on the
  diodes, and its figures above come from a rerun with the fixed script.

.. image:: lmux_route13.png
