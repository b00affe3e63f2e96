Run-22: make signoff from an empty build folder, to a whole sign-off
====================================================================

Run-22 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 14"`` in a
worktree with an empty build folder. Its stages through global route ran at
3a5af44 (``runs/run_21.rst``). The route stage was then run by ``make
flow-route`` at df5428b, and the rest by ``make signoff`` at ae086b1. Neither
commit changes a stage up to the route stage, so make's content stamps kept
them all. The run is the first of the scaled signal wire estimate
(``flow/rc.tcl``) from synthesis to sign-off, and the first whole sign-off
since gate-18.

Stages after global route
-------------------------

.. code-block:: text

   stage, figure                                  run-20 / run-20b    run-22
   route: router violations after round 0         140,020             132,855
   route: first detailed route to 0 violations    (1 h 48 min in all) 52 min 46 s
   route: antenna nets after the first route      32 after repair     336, then 1,510 diodes
   route: antenna nets at the end of the stage    32                  23
   route: stage time on 14 threads                1 h 48 min          1 h 19 min
   ECO 1: setup at ss on the route extraction     -2.637 ns           -2.016 ns (TNS -99.1 ns)
   ECO 1: repair_design                           -                   65 buffers in 105 nets, 20 drive buffers
   ECO 1: sizing (estimate)                       -                   -0.698 ns
   ECO 1: nets routed again                       2,845               1,365
   ECO 1: after its own extraction                -1.573 ns           -0.887 ns, hold +0.022 ns at ff, 14 slew/load
   ECO 1: antenna nets after its diodes           9                   5
   ECO 2: sizing (estimate)                       (run-21: -1.000)    -0.713 ns
   ECO 2: nets routed again                       (run-21: 1,882)     793
   ECO 2: after its own extraction                -                   -0.716 ns, hold +0.022 ns at ff, 2 slew/load
   ECO 2: antenna nets after its diodes           -                   4

Times from the logs: the route stage ran from 07:58 to 09:17, the route's
extraction to 09:37, the first ECO round to 10:18 (its database at 10:13),
the second to 10:46; fill, final stage and GDS followed, and sign-off ran
from about 11:00 to 12:25 on 14 jobs. Each ECO round wrote its edits
database (``6_2_eco-edits.odb``, ``6_2_eco2-edits.odb``) after a route of
its edits with no violation, as ae086b1 added. With long wires buffered from
2,600 um (ae086b1), the first round's repair_design put in 65 buffers where
run-21's put in 309, and both rounds routed their edits in about 15 minutes.

Whole sign-off (``--record``, 33 figures written to ``runs/signoff.csv``)
------------------------------------------------------------------------

``SIGNOFF OPEN lmux (not signed off): 25 passed; open: antenna, slack,
clocks, electrical``. Passing: lock, design, size, structure, bench, equiv,
coverage, gatesim, mutants, rtl, placement, crossings, grid, lvs,
parasitics, corners, macros, power, drc, exceptions, constrained, sdc, ir,
routing, goals.

.. code-block:: text

   check        run-22 (ae086b1)                                gate-18 whole sign-off (29db870)
   slack        setup -0.717 ns ss func, 71 of 52,105 endpoints  -2.298 ns, 770 endpoints
                (14.51 ns in all); recovery -0.547 ns, 2 endpoints
                hold: passes at every corner, both modes        -0.105 ns at ff
   electrical   2 slew pins at ss (1.535 ns against 1.5 ns)     1,624 slew and 235 load at ss
   antenna      4 nets                                          36 nets
   clocks       14 clock pins over 150 ps at tt (APB tree)      1 pin
   drc          passes                                          5,936 markers
   routing      passes                                          (passed)

Our checks after sign-off (``make signoff``'s second part): 4 passed, 2
failed. The lane report passes (setup margins at least 1.771 ns, hold at
least 0.884 ns, spread at most 0.030 ns, clock minus data at most 0.212 ns
at ss); utilization 51.8% against 68%; the scan shift passes on 17 chains in
2,023 cycles; the four-state check passes. The clock report fails: after
the tree (5_cts) 3.966 ns latest insertion and 0.733 ns derated skew, and
on the final layout 4.339 ns and 1.009 ns, against 4.0 and 0.7 ns (run-20b:
5.380 and 1.695 ns). The lane report of this run was printed by make
signoff, and ``doc/lane_report.rst`` was not written again from it.

The worst setup path
--------------------

The worst path (-0.716 ns by the ECO's extraction, -0.717 ns at sign-off)
runs from u_bank3's dout1[4], read after the falling edge, to its read
register u_read_xbar/data_word[100], which ``flow/read_registers.tcl``
holds on the row above the pin. Between them sit 21 buf_8 (0.24 ns each,
5.1 ns in all). Read by a script on each stage's database: the chain is not
in 5_cts.odb, where the pin drives the register's mux directly, and is in
6_1_groute.odb, named wire11367 to wire11376 and wire11693 to wire11703,
the names that repair_design gives. Its buffers run from x = 4,316 um east
to x = 4,799 um and back, twice, about 100 um apart, while the pin, the mux
and the register lie within 25 um of each other. So the global-route
stage's repair buffered this net as if it were about 2 mm long. Why it did
was not found in this run; the next run reads that stage's log and its
estimate for this net. The other failing paths are the buffer manager's
total_occupancy from u_segmenter1/alloc_req (-0.571 ns), the core reset's
recovery at two flops (-0.547 ns, 12.4 ns through the reset tree), and the
segmenters' stage_select and close paths (-0.31 ns).

Scan over the 503 buffer chains of four or more buffers in 6_2_eco2.odb:
three have hops under 100 um on average (13 buffers, all in u_read_xbar).
This count does not catch the chain above, whose hops are about 100 um.

Layout
------

.. image:: lmux_run22_final.png

Drawn by ``make flow-layout-picture`` from the final database.
