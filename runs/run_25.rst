Run-25: the flow from an empty build folder, with a shift-mode ECO round
=========================================================================

Run-25 is the flow of this project's commits from an empty build folder on
a new machine of the same kind (the build folder of run-22 and run-24 was
not there). Its stages through global route ran at 284801e (the code of
4e44cb9) with ``make flow-route NUM_THREADS=8``; the route stage stopped in
its antenna repair (below). The rest ran at 2b30465 with ``make flow-gds
NUM_THREADS=8`` in the same worktree, whose content stamps kept every stage
through global route. No sign-off run was made of this run: the session
ended before one could finish (a whole sign-off takes about 1.5 hours on 14
jobs). All figures below are our own: the flow's logs and the ECO's own
extractions.

Stages through global route
---------------------------

Synthesis to the tree took 12 minutes (15:02 to 15:14), global route 53
minutes (15:23 to 16:16) on eight threads.

.. code-block:: text

   figure                                     run-22 (3a5af44)   run-25 (284801e)
   setup after the tree (estimate)            -0.15 ns           -0.15 ns
   hold after the tree                        +0.10 ns           +0.10 ns
   congestion after the first global route    27 (4 gcells)      5 gcells
   setup before repair at global route        -2.26 ns           -6.08 ns
   total negative slack before repair         -129 ns            -273.65 ns
   setup at the end of the stage              -1.96 ns           -2.34 ns
   total negative slack at the end            -7.05 ns           -12.12 ns
   congestion at the end of the stage         none               none
   design area at the end of the stage        52%                52%

The tree stage's figures equal run-22's, and global route's do not: the
run does not repeat run-22 from there on, although both ran at eight
threads. What differs on this machine was not found.

Route stage
-----------

The first attempt (284801e, 16:16 to 17:03 on 14 threads) routed to zero
violations in 42 minutes and found 384 antenna nets. Its repair_antennas
put in 1,443 diodes, dropped the wire rule of two clock gate quarter nets
(GRT-0273), and its incremental global route then stopped the stage:

.. code-block:: text

   [ERROR GRT-0183] Net net11612: heap underflow during 3D maze routing.

``net11612`` is a signal net (a buf_16 to a framer mux and six diodes from
the global-route stage), with no wire rule. Commit 2b30465 writes
``6_2_route-first.odb`` after a first detailed route with no violation, so
that a stop in the antenna step costs no new route (``ROUTE_FROM_FIRST = 1``
restarts there), and takes the wire rules off the 32 clock nets for the
repair and sets them again before the route that follows. The second
attempt (17:44 to 18:49) did not stop: 384 antenna nets after the first
route, 25 after the repair and its route, zero router violations, 52%
design area. Only one attempt was made with the change, so whether the
wire rules caused the stop is not shown.

ECO rounds (2b30465)
--------------------

Each round's figures are printed by the round (``eco NAME before`` on its
input extraction, ``after`` on its own extraction at ss and ff):

.. code-block:: text

   figure                                  run-24 (4e44cb9)        run-25 (2b30465)
   route extraction: setup at ss           -2.016 ns (run-22)      -2.159 ns, hold -0.019 ns at ff,
                                                                   235 slew or load violators
   ECO 1: detour chains removed            33 chains, 195 buffers  40 chains, 178 buffers
   ECO 1: repair_design                    -                       73 buffers in 108 nets, 60 resized,
                                                                   23 drive buffers
   ECO 1: clock pins                       3 up, 1 net split       3 APB leaf drivers up, 1 APB net split
   ECO 1: recovery buffers sized up        0                       3 (1 path under 0.25 ns)
   ECO 1: nets routed again                -                       1,390, zero violations
   ECO 1: after its own extraction         -0.902 ns               -0.703 ns, hold -0.006 ns at ff,
                                                                   12 slew or load violators, 4 antenna nets
   ECO 2: detour chains removed            2 chains, 8 buffers     4 chains, 14 buffers
   ECO 2: recovery buffers sized up        0                       6 (16 paths under 0.25 ns)
   ECO 2: nets routed again                -                       857, zero violations
   ECO 2: after its own extraction         -0.677 ns (TNS -6.60)   -0.271 ns (TNS -3.01 ns),
                                                                   hold -0.006 ns at ff, recovery met,
                                                                   2 slew or load violators, 0 antenna nets

The first round ran from 19:10 to about 19:30, the second to 19:58, both on
14 threads. After the second round the worst setup paths are the lane 3
word frame into ``u_segmenter3/stage_share`` (-0.271 ns) and the total
occupancy sum (``u_segmenter0/alloc_req`` to
``u_buffer_manager/total_occupancy[9]``, -0.246 ns). The functional hold
miss (-0.006 ns at ff) is ``u_apb_regs/u_status_sync/stage1[1]`` to
``sync_out[1]``: the first round's split of an APB clock net moved that
synchronizer's first stage (worst clock pin 0.516 ns at ss before the
split), and neither round's hold repair mended it.

The round's recovery figure was printed in seconds by 2b30465 (``-0.000``
where the slack was a fraction of a nanosecond below zero); it is printed
in ns since the commit that records this run. The ECO's own reports after the second round
(``eco2_setup_after.rpt``) show recovery met, worst +0.030 ns.

Shift round
-----------

The shift round (``eco_shift``) read the second round's database and
extraction with the SDC in the scan shift mode. Its first attempt (2b30465)
stopped at once: ``get_nets -of_objects`` takes no port (STA-0100). The
second attempt ran by hand with that line fixed (the same round, the same
command line as make's, from 20:00 to about 20:20 on 14 threads):

.. code-block:: text

   eco_shift before (shift mode): setup WNS 1.159 ns at ss, hold WNS -0.069 ns at ff and -0.019 ns at ss
   eco shift: 229 functional port nets kept out of the hold repair
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 32 hold buffers.
   eco repair: 673 nets routed again
   eco router violations: 0 (1 antenna net after the route, 0 after its diodes)
   eco_shift after (shift mode): setup WNS 1.159 ns at ss, hold WNS 0.076 ns at ff and 0.333 ns at ss

So the shift mode's hold miss of run-24, which the functional rounds do not
see, was there again (-0.069 ns at ff) and the round repaired it, by the
round's own extraction. The functional mode was not timed after the round.

The fill stage then stopped: ``u_bank1/u_macro_10934/VGND is on no supply
net``. The round had marked every port net dont-touch, the supply nets
VDD and VSS among them; the database keeps the mark, and global_connect
skipped those nets (ODB-0379), so the 32 hold buffers had no supply. A
script run by hand on ``6_2_eco_shift.odb`` took the marks off the 229 port
nets and ran global_connect (no supply pin left open); fill, the final
stage and the GDS then ran by make. The round's code now marks signal port
nets only and takes the marks off after the repair; that code has not run.

Final layout
------------

Fill, the final stage and the GDS ended at 20:41 (``stream: wrote
build/flow/final/lmux.gds``, 6 macros). ``runs/lmux_run25_final.png`` is
``make flow-layout-picture`` of the final database (151,886 logic cells,
6 macros, the core clock's trunk in red).

Sign-off
--------

The whole sign-off ran twice on run-25's final layout, both times from a
checkout of 32b477d with the build folder of run-25 (all stages up to date
by make's content stamps, so no stage ran again). The first run had no
``--record`` and failed only on the ``record`` check (the figures were
still run-24's) and on the antenna check's pending row, under which nothing
failed any more. With that row taken out and the slack and electrical rows
restated, ``signoff run signoff/lmux.toml -D flow=build/flow --record -j 8``
printed::

   SIGNOFF OPEN lmux (not signed off): 26 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - run-24 (sign-off)
     - run-25 (sign-off)
   * - setup at ss, functional mode
     - -0.699 ns, 26 endpoints, 6.57 ns in all
     - -0.309 ns, 27 of 52,181 endpoints, 3.519 ns in all
   * - recovery at ss
     - -0.207 ns on two reset endpoints
     - +0.032 ns
   * - hold, worst of both modes and three corners
     - -0.062 ns at tt in the shift mode
     - +0.073 ns (removal at ff); shift hold +0.074 ns at ff
   * - antenna nets
     - 1
     - 0
   * - slew and load at ss
     - 2 slew pins (1.528 ns)
     - 2 slew pins (1.502 and 1.505 ns against 1.497 and 1.5) and 1 load pin
       (139 fF against 138.3), both on one buffer manager net
   * - DRC, LVS, routing, IR drop, crossings, bench, gate simulation
     - pass
     - pass

The worst setup path runs from ``u_lane_rx3/word_frame_reg`` to
``u_segmenter3/stage_share[6]_reg``; the ECO's own extraction read
-0.271 ns there. The shift round thus removed the shift mode's hold miss
at sign-off too, and the recovery sizing the recovery miss. The -0.006 ns
functional hold that the ECO's extraction reported on the APB status
synchronizer is not there at sign-off (+0.073 ns is the worst hold or
removal slack). ``runs/signoff.csv`` now holds run-25's figures.

Own checks
----------

``make -f checks/checks.mk checks SIGNOFF_OUT=build/signoff/lmux`` on the
same checkout and build: 4 passed, 2 failed.

- Lane report: passes at both corners, setup margins at least 1.770 ns,
  hold at least 0.890 ns, spread at most 0.031 ns, clock minus data at most
  0.207 ns at ss.
- Utilization 51.8% against 68%. Scan shift (17 chains, 2,023 cycles) and
  the four-state check pass.
- Clock report (registers-only skew, the script of 32b477d): insertion
  4.785 ns at the latest register and 4.182 ns at the latest SRAM clock pin,
  derated skew 1.428 ns, all over their limits of 4.0, 4.0 and 0.7 ns; after
  the tree 3.966 and 0.733 ns. The report that pairs every sink, SRAM pins
  included, reads the same 1.428 ns here. Run-24 read 4.346 and 1.013 ns, so
  the ECO rounds of run-25 (40 detour chains removed in the first) left the
  tree later and wider.

Not done
--------

- The views and the lane report document were not made from this layout.
- The fixed shift round (signal port nets only, marks taken off) has not
  run; run-25's database took the same effect from a script run by hand.
