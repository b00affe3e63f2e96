Run-24: detour chains, clock pin slew and reset recovery in the ECO stage
========================================================================

Run-24 is ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j 14"`` of
4e44cb9 in a worktree whose build folder held run-22's stages through the
route stage (``runs/run_22.rst``). 4e44cb9 changes only the ECO stage
(``flow/route_eco.tcl``, the new ``flow/eco_fixes.tcl`` and their settings in
``flow/config.mk``), so make's content stamps kept synthesis to the route
stage and redid the route's extraction, both ECO rounds, fill, the final
database, the GDS, the whole sign-off and our checks.

Cause of run-22's worst path
----------------------------

Run-22's worst setup path (-0.717 ns at ss in sign-off) ran from
``u_bank3/u_macro/dout1[4]`` through 21 buffers (5.1 ns) to its mux and read
register, which lie within 25 um of the pin. The chain is absent from the
tree stage's database and present in the global-route stage's. That stage
runs repair_design on global-route parasitics (``flow/route_global.tcl``),
whose first pass reported 167 slew and 137 capacitance violations and
inserted 434 buffers in 209 nets. An SRAM read data pin allows only 27.6 fF,
so a read net that global route sends round the congested macro edge breaks
that limit, and repair_design buffers the net along its routed path; the
named ``wire`` buffers are that repair's. The search for such chains (a
string of single-load buffers whose loads lie close to the driver while the
path through the buffers is many times longer) on run-22's final layout
found 35, with 203 buffers, 30 of them on SRAM read data into
``u_read_xbar``:

.. code-block:: text

   driver                      loads  direct um  path um  buffers
   u_bank3/u_macro/dout1[4]    1      17         2,317    21
   wire11723/X                 10     94         1,774    12
   u_bank3/u_macro/dout1[19]   1      13         1,466    12
   u_bank3/u_macro/dout1[7]    1      13         1,156    10
   (31 more, 3 to 9 buffers each)

The limits were a direct distance of at most 200 um, a path over three times
that and at least 300 um longer. With a direct distance of up to 400 um and
twice the length, 108 chains with 320 buffers matched, many of them one
buffer on a multi-load net whose loads spread over 300 um; those were not
taken, since a buffer there may serve the load.

Changes (4e44cb9)
-----------------

- Each ECO round removes the detour chains ahead of its incremental global
  route, with ``remove_buffers`` on the listed names (``ECO_DETOUR_DIRECT``,
  ``ECO_DETOUR_RATIO``, ``ECO_DETOUR_EXCESS``), lists them in
  ``reports/NAME_detour_chains.rpt``, and routes the merged nets again. A
  chain whose driver is another chain's last buffer waits for the next
  round. A first test session passed the cells as one list argument; the
  command found none of them and removed all 23,806 buffers of the design,
  so the names are now matched one by one, passed as separate arguments,
  and the instance count is checked after the removal.
- A register clock pin over 0.22 ns at ss (``ECO_CLOCK_SLEW_SS``) has its
  net's driver sized up to clkbuf_16, or, where it is one already, the loads
  beyond 300 um get a clkbuf_16 beside the driver. Run-22's sign-off read
  the clock pin slew at ss as 1.57 to 1.60 times that at tt, so 0.22 ns at ss
  stands for about 138 ps at tt. Clock gates are left out, since sign-off
  did not count their pins.
- Buffers under buf_16 on a failing recovery path at ss are sized up to
  buf_16; clock-tree buffers on the launch clock's path are left.
- A test session of these steps on run-22's final database (its own
  extraction, no route) removed 33 chains with 195 buffers, sized up three
  APB leaf buffers and split one APB net, and sized six reset-tree buffers:
  the worst APB clock pin went from 0.521 to 0.229 ns at ss, and the worst
  recovery slack from -0.547 to +0.148 ns (estimate).

Stages after the route stage
----------------------------

.. code-block:: text

   stage, figure                                  run-22              run-24
   ECO 1: setup at ss on the route extraction     -2.016 ns           -2.016 ns (same route database)
   ECO 1: detour chains removed                   -                   33 chains, 195 buffers (2 left)
   ECO 1: repair_design                           65 buffers          72 buffers in 109 nets, 20 drive buffers
   ECO 1: clock pins                              -                   3 APB leaf drivers sized up, 1 net split
   ECO 1: sizing (estimate)                       -0.698 ns           -0.412 ns
   ECO 1: nets routed again                       1,365               1,363
   ECO 1: after its own extraction                -0.887 ns           -0.902 ns (TNS -13.46), hold +0.008 ns, 18 slew/load
   ECO 1: antenna nets after its diodes           5                   4
   ECO 2: detour chains removed                   -                   2 chains, 8 buffers
   ECO 2: sizing (estimate)                       -0.713 ns           -0.411 ns
   ECO 2: nets routed again                       793                 813
   ECO 2: after its own extraction                -0.716 ns (-15.33)  -0.677 ns (TNS -6.60), hold +0.007 ns, 2 slew/load
   ECO 2: antenna nets after its diodes           4                   1

Times from the files: the route's extraction ended at 16:18, the first
round wrote its edits database at 16:47 and its database at 17:12, the
second round its edits database at 17:42 and its database at 17:56; fill,
final database and GDS ended at 18:04, and sign-off started then. Every route
of edits ended with zero violations.

No ECO round sized a reset buffer: after each round's setup repair the
estimate had no failing recovery path, while each round's own extraction
read -0.254 and -0.188 ns on the same two reset endpoints as run-22
(``u_read_xbar/bank_rd_addr[26]_reg``, ``u_framer0/burst_left[10]_reg``).
The recovery repair works on the estimate, which is too optimistic there.

After the second round the read crossbar's paths no longer fail. The
worst paths are the total occupancy sum of the buffer manager (-0.677 ns,
seven endpoints, from ``u_segmenter1/alloc_req_reg``), the segmenter close
into the link write (-0.313 ns) and into the write crossbar (-0.244 ns),
and the two reset recovery endpoints.

Whole sign-off (``--record``, 33 figures written to ``runs/signoff.csv``)
------------------------------------------------------------------------

``SIGNOFF FAIL lmux (not signed off): 25 passed; failed: clocks; open:
antenna, slack, electrical``. The clocks check failed only on its
pending row: every clock item passed, and sign-off asks for the row
``lmux:clocks`` to be removed, which this record's commit does. With the
row gone, the same figures give SIGNOFF OPEN with 26 checks passing; that
verdict was not printed by a run. Passing: lock, design, size, structure,
equiv, bench, coverage, gatesim, mutants, crossings, rtl, placement, lvs,
power, grid, ir, parasitics, corners, drc, exceptions, constrained, sdc,
routing, macros, goals.

.. code-block:: text

   check        run-24 (4e44cb9)                                 run-22 (ae086b1)
   slack        setup -0.699 ns ss func, 26 of 52,107 endpoints  -0.717 ns, 71 endpoints (14.51 ns)
                (6.57 ns in all)
                recovery -0.207 ns ss, 2 endpoints               -0.547 ns, 2 endpoints
                hold: shift -0.062 ns tt, -0.055 ns ff on one    passes everywhere (worst +0.014 ns)
                endpoint (scan_in[4] to apb_prdata[12]_reg/SCD);
                func passes (+0.008 ns ff)
   electrical   2 slew pins at ss (1.528 ns against 1.5 ns)      the same 2 pins at 1.535 ns
   antenna      1 net (u_segmenter2/net4817, 697.5 against 400)  4 nets
   clocks       passes: worst clock pin slew at tt 137 ps        14 APB pins over 150 ps (worst 332 ps)
   power        242.7 mW                                         243.0 mW
   ir           0.06%                                            0.05% VDD, 0.06% VSS

The new hold miss comes from the clock pin repair. It split
``clknet_2_0__leaf_apb_clk`` with ``eco_clock_011863``, a clkbuf_16 that adds
0.19 ns at ff ahead of ``clkbuf_leaf_51_apb_clk``, whose registers include
``u_apb_regs/apb_prdata[12]_reg``. The scan input's external delay follows
the clock tree's latency at another APB register, so the hold margin of
``scan_in[4]`` into that register's SCD pin fell below zero. The ECO's hold
repair runs with the test controls held at 0 (functional mode), so it did
not see the path. That is a weakness of the ECO stage, which repairs hold
in one mode only.

Our checks
----------

``make signoff`` then ran our checks on the final database
(``checks: 4 passed, 2 failed``, make's exit status 2):

- Clock report: fails. Final layout 4.346 ns latest register insertion,
  4.173 ns latest SRAM clock pin and 1.013 ns derated skew at ss against
  4.0, 4.0 and 0.7 ns (run-22: 4.339 and 1.009 ns); the tree stage's
  database, unchanged from run-22, 3.966 and 0.733 ns. The ECO changed no
  core clock buffer; the core tree's 32 nets with a wire rule are routed
  again whole in each round.
- Lane report: passes; setup margins at least 1.771 ns, hold at least
  0.884 ns, spread at most 0.030 ns at both corners, clock minus data at
  most 0.212 ns at ss. ``make lane-report RUN=run-24
  SIGNOFF_OUT=build/signoff/lmux`` wrote ``doc/lane_report.rst`` from the
  same database with sign-off's extraction.
- Utilization: 51.8% against 68%.
- Scan shift: SCAN PASS, 17 chains, 2,023 cycles. Four-state: passes.

``make views HANDOFF_THREADS=1`` on the same final database, run beside
sign-off, ended with HANDOFF PASS: its read-back gives setup -0.677 ns and
hold +0.168 ns at ss in the functional mode, equal to the database's.

Picture
-------

``runs/lmux_run24_final.png`` (``make flow-layout-picture``).

Not run
-------

``signoff run signoff/lmux.toml --release`` was not run on run-24, since a
whole run takes about 1.5 hours and the block is not signed off; release
1.0 is not stated. The fix of the detour chains at their source, in the
global-route stage, was not made: it would have redone global route,
route, both ECO rounds and sign-off, over five hours.
