Global route of route-15's tree, and the route to the end
=========================================================

Route-15 (runs/route_15.rst) stopped at global route with 65 overflow in 52
gcells: along the top edge of descriptor bank 0 and the banks beside it, in
a column over descriptor bank 0, and at the mouth of the channel between bank
1 and descriptor bank 0. The overflow is one track over in each gcell
(capacity 13 to 17 horizontal tracks), and the nets there are crossbar,
segmenter and framer nets with a few clock leaf nets; the trunk nets with the
double-width rule are not among them.

Four global routes of route-15's tree database (5_cts.odb), two threads
each, side by side, took one lever each:

==========  ==================================  ===========================================
run         change                              result
==========  ==================================  ===========================================
route-16a   met1 reserve 0.45 (was 0.5)         no overflow, 18 min 26 s, 15.14 m of wire
route-16b   met2 reserve 0.25 (was 0.3)         overflow left after 50 rounds; GRT-0273
                                                then dropped the trunk rule and started
                                                again; stopped
route-16c   100 overflow rounds (was 50)        stopped at round 45 once 16a had passed
route-16d   no non-default rule on 37 trunk     stopped at round 46 once 16a had passed
            and tap nets
==========  ==================================  ===========================================

Route-16a's layer usage (demand against the derated resource):

.. code-block:: text

   met1            701339        441586           62.96%             0 /  0 /  0
   met2            893135        511014           57.22%             0 /  0 /  0
   met3            965310        549973           56.97%             0 /  0 /  0
   met4            671825        182851           27.22%             0 /  0 /  0

The reserve on met1 is now 0.45 in flow/config.mk. Route-14e, at 0.5 on
route-13's tree, showed that the router converges once met1 is held back by
about half; 0.45 gives global route 6% more met1 than 0.5.

Global route with repair (route-16)
-----------------------------------

Route-16 is the committed flow from route-15's tree database onward (``make
flow-route FLOW_DIR=build/flow/s9 NUM_THREADS=10``; synthesis to the tree were
reused by their content stamps). Global route again had no overflow. Timing
with global-route parasitics was far worse than the placement estimate:

=======================================  ==============
figure (ss, func)                        route-16
=======================================  ==============
setup WNS after the tree (placement)     -0.88 ns
setup WNS at global route, no repair     -10.48 ns
after repair_design                      -4.83 ns
after repair_timing                      -2.04 ns
endpoints failing after repair_timing    6,685
antenna diodes, first repair round       7,758
=======================================  ==============

The worst path before repair runs inside segmenter 2, from
``stage_channel[2]_reg`` to ``first_block[1][5]_reg``, through nets of 0.6 to
0.8 pF whose pins lie on both sides of the macro row (y from 110 to 1,013
um, at x 1,500 to 1,790 um, under and over bank 1). The segmenters sit 59%
south and 41% north of the row at global placement, and 371 signal nets have
pins on both sides, 278 of them in segmenters 2 and 3.

Unit bands at global placement (not taken)
------------------------------------------

An exclusive region below the macro row's top edge held the lanes, the
segmenters, the write crossbar and the buffer manager without its link
table, for global placement only. This OpenROAD took the region (31% in the
region, 29% outside it), and the straddle went away, but the units spread
along the strip inside their band:

=========================================  =========  ==========
figure at global placement                 route-15   unit bands
=========================================  =========  ==========
HPWL, signal nets of 2 to 200 pins         7.48 m     10.23 m
nets with pins on both sides of the row    371        287
  of them in segmenters                    281        4
  of them in the buffer manager            6          196
segmenter 2 cells, x from p10 to p90       1,334 to   231 to
                                           1,875 um   3,118 um
=========================================  =========  ==========

The crossing moved to the link table's edge, and the HPWL grew by 37%.

A second region held only the lanes, the segmenters and the write crossbar
(run place-16v), so that the whole buffer manager was free to go north with
its link table:

=========================================  =========  ==========
figure at global placement                 route-15   place-16v
=========================================  =========  ==========
HPWL, signal nets of 2 to 200 pins         7.48 m     8.50 m
HPWL after legalization (placer's count)   7.89 m     8.94 m
nets with pins on both sides of the row    371        188
lane 1 cells, x at p50                     437 um     1,401 um
lane 2 cells, x at p50                     4,048 um   5,014 um
=========================================  =========  ==========

Only 188 nets then cross the row, 174 of them top-level nets between the
units, but the placer moved the lane FIFOs up to a millimetre away from
their fixed capture registers, and the units again spread along the strip
(segmenter 2 from x 315 to 3,021 um). The region's cells are placed in a
Nesterov run of their own, which sees the other cells only as they stand,
and this looks like the cause. Neither region run was carried on to global
route, and the flow keeps the placement without regions.

A placement density of 0.45 without regions (run place-16d, with its own
flow to the tree in a build folder of its own, three threads) kept more of
each unit on its side:

=========================================  =========  ==========
figure                                     route-15   place-16d
=========================================  =========  ==========
HPWL at global placement, 2 to 200 pins    7.48 m     6.76 m
nets with pins on both sides of the row    371        196
segmenters 1 to 3 south of the row         59%        86 to 87%
setup WNS / TNS after the tree (ss)        -0.88 /    -0.65 /
                                           -1,010     -547
clock skew derated after the tree          0.735 ns   1.119 ns
clock insertion latest after the tree      4.057 ns   4.121 ns
lane spread, worst after the tree          0.026 ns   0.026 ns
global route at 0.45 / 0.3                 none       overflow left
=========================================  =========  ==========

Global route did not clear its overflow: after 50 rounds it dropped the
trunk's wire rule (GRT-0273) and started again, and it was stopped after 136
rounds in all. The clock skew rose because the taps' loads became uneven
(449 to 1,972 sinks, where route-15 had 736 to 1,651), and a tap of 256
leaves then drives 32 of them from each mid inverter. The density stays at
0.35.

A timing-driven global placement (``-timing_driven``) was also started. Its
first non-virtual round ran ``repair_design`` on the netlist before the reset
and scan enable trees exist, which made no progress in 25 minutes, and the
run was stopped.

Why global route is slower than placement
-----------------------------------------

After the stage (repair, incremental route, then antenna repair) setup at ss
was -3.51 ns, TNS -5,283 ns, and antenna repair had inserted 10,998 diodes
in five rounds (7,758, 1,994, 693, 353, 203), with 27 nets still over the
ratio. On the 1,476 nets of the 300 worst endpoints below -1 ns, the wire
capacitance from global route is 1.30 times the placement estimate in
total, but a few nets take 5 to 9 times theirs:

.. code-block:: text

   net                     place pF  route pF  ratio  HPWL um  pins y um
   net1491                   0.110     0.847    7.7      670  342 ..  777
   u_segmenter2/_05826_      0.081     0.625    7.7      553  333 ..  815
   u_segmenter3/net7138      0.063     0.571    9.1      448  355 ..  798
   u_buffer_manager/net2150  0.070     0.501    7.2      399  300 ..  578
   u_write_xbar/net626       0.107     0.473    4.4      686  344 ..  861

Each has pins just below and just above the macro row, over one macro. Their
guides run far along the strip to cross it: ``net1491`` joins two repeaters
at x 1,732 and 1,967 um, under and over bank 1, and its guides reach west to
x 531 um, past bank 0, into the free west end. ``u_segmenter3/net7138``
crosses descriptor bank 0 and carries 17 antenna diodes stacked at one pin,
because the repair could not mend it (GRT-0243) and added diodes in every
round. So the cost is in the nets that cross the macro row. The channels
themselves are not full: at the row's middle height the global routes use

.. code-block:: text

   span           width   met2 nets / tracks   met4 nets / tracks
   west end       738 um     736 / 1,605          177 / 803
   B0-B1           70 um      61 / 152             44 / 76
   B1-D0           70 um      84 / 152             47 / 76
   D0-D1           70 um      70 / 152             40 / 76
   D1-B2           70 um      43 / 152             34 / 76
   B2-B3           70 um      50 / 152             32 / 76
   east end       739 um     938 / 1,606          430 / 803

so a crossing net is sent round by the horizontal layers along the macro
edges, where the bank registers stand and where route-15's overflow was,
and not by the channels. This was read from the guides; the per-gcell usage
along the edges was not mapped for this run.

Detailed route (route-16)
-------------------------

The router took route-16's global route to zero violations in 14 rounds, in
1 h 59 min on 10 threads, the first run of this design to do so:

.. code-block:: text

   round      0        1       2       3      4    5    6    7   8   9  10  11  12  13
   left   156,770  69,872  64,307  13,110  2,532  540  267  124  69  47  23   2   2   0

   Total wire length = 11832976 um.
   met1 3,428,980   met2 3,685,168   met3 3,557,249   met4 1,161,578

Round 0 left more than route-14b's 123,100 (half of met1 held back on
route-13's tree), but the later rounds fell faster, and route-14e had 1,219
left after round 4 where route-16 had 2,532 after round 4 and 124 after
round 7. The antenna check after the route found 342 nets over the ratio,
and the repair that follows in the stage inserted 1,514, 118, 73, 66 and 43
diodes in its five rounds before the router ran again.

The second route, from the repaired database, went

.. code-block:: text

   round      0        1       2      3      4    5   6   7   8  9
   left    51,303  16,375  13,732  3,256  1,152  415  72  29  29  0

in 41 min, and the stage ended with 38 nets over the antenna ratio by
OpenROAD's check and zero router violations (51% utilization of the core).
The diodes that the repair placed among routed wires cost the router a
round 0 from 51,303 violations, close to a third of the first route's time.

.. image:: lmux_route16.png

The layout after fill (``scripts/layout_picture.py`` on the final database of
a study folder that took fill, the final stage and the GDS straight from
this route, without the ECO stage). The east end is the densest part, where
the buffer manager sits.

Extracted timing and sign-off's first checks (route-16)
-------------------------------------------------------

The ECO stage (``make flow-eco``, 8 threads) read the routed database and
extracted it with the kit's max and min rules before any repair:

.. code-block:: text

   eco before: setup WNS -4.034 ns at ss, hold WNS -0.344 ns at ff, 1520 slew or capacitance violators at ss

So the routed setup is 0.5 ns worse than global route's estimate, and hold
at ff, which no stage before the ECO repairs, misses by 0.34 ns. The
stage's repair then took setup to -2.72 ns (TNS -5,794 ns, 6,769 endpoints)
and mended hold with 94 buffers, by its own estimate for the new wires:

.. code-block:: text

   [INFO RSZ-0038] Inserted 235 buffers in 413 nets.
   [INFO RSZ-0094] Found 7031 endpoints with setup violations.
       final |  0 | 1724 |  0 | 90 | 165 | +0.2% |  -2.720 | -434.7 | -5793.8 | 6769 | u_write_xbar/head\[41\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 94 hold buffers.

Sign-off read the study folder's layout (``signoff run --only
routing,antenna,lvs`` and ``--only drc``, each with its own out folder):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 470 s
         fail nets: 38 nets break an antenna rule: u_buffer_manager/_00148_ on met3 at
         u_buffer_manager/g_row[141].u_row_gate/u_cell/GATE (ratio 495.14, at most 400.00), ...

Sign-off counts the same 38 nets as OpenROAD's check (route-13: 514).
Its routing check passed every item on the layout, and only the pending
row failed, since nothing was left under it:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1516 s
         fail pending/*: nothing fails under the pending row lmux:routing: remove the row
         note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The row was removed. LVS passed every item on the same layout, with the
SRAMs as black boxes (the kit's), and its pending row was removed too:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 2778 s
         fail pending/*: nothing fails under the pending row lmux:lvs: remove the row
         note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

Not read: sign-off's DRC of this layout (``--only drc``) was at line 529 of
the kit's 912-line deck after 38 minutes when this record was written, and
the ECO stage was still in its incremental global route, where it had
dropped the trunk's wire rule for congestion (GRT-0273). Neither result is
in this record.

Whole sign-off of the study layout
----------------------------------

A later session ran the whole sign-off on the same study folder
(``signoff run signoff/lmux.toml -D flow=build/flow/s9x -j 4``, 2 h 35 min)
and our own checks on its final database. The verdict was SIGNOFF FAIL, with
24 checks passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9314 s
         fail pending/*: nothing fails under the pending row lmux:drc: remove the row
         note: density was not checked
   OPEN  antenna      0 of 1 items passed   (38 nets)
   OPEN  slack        37 of 45 items passed
         fail setup/func/ss_100C_1v60: -4.0698 ns ... 7050 of 50223 endpoints miss, by 9323 ns in all
         fail hold/func/ss_100C_1v60: -0.80933 ns, u_buffer_manager/g_row[278].row_value[7]_reg/Q
              to u_buffer_manager/g_row[156].row_value[7]_reg/SCD; 20 of 49511 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.35 ns ... 123 of 49511 endpoints miss
         fail recovery/func/ss_100C_1v60: -0.23996 ns, u_core_reset/stage2_reg/Q to
              u_write_xbar/lookup_valid_reg/RESET_B; 3 of 6677 endpoints miss
   OPEN  clocks       26 of 28 items passed
         fail slew/func/tt_025C_1v80: 1285.3 ps (at most 150),
              u_buffer_manager/g_row[156].row_value[6]_reg/CLK; 195 of 24389 pins over
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1369 pins over; worst u_segmenter2/_11268_/B 5.609 ns
   FAIL  record       25 of 34 items passed   (runs/signoff.csv holds route-13's figures)

The kit's DRC deck (236 KLayout rules) finds nothing in the GDS, so the
``lmux:drc`` row left the pending list. Equivalence, the RTL match, gate
simulation, structure, crossings, placement, macros, grid, power (242.5 mW
at tt with the workload), IR drop (0.054% on VDD, 0.061% on VSS), corners,
parasitics, constraints and exceptions passed. Hold fails only on scan hops
between link table rows behind different clock gates, whose gated branch
arrives up to 1.5 ns later than elsewhere. Setup at tt and ff passes (+2.00
and +2.07 ns).

Our checks on the same database (``make -f checks/checks.mk checks`` and
``make lane-report``):

========================  =======================================  ======
check                     figure                                   result
========================  =======================================  ======
clock report, final       5.606 ns latest, 1.959 ns derated skew   fail
clock report, tree        4.057 ns latest, 0.735 ns derated skew   fail
lane report               margins at least 0.887 ns, spread at     pass
                          most 0.032 ns, both corners
utilization               51.2% (at most 68%)                      pass
scan shift                17 chains, 1,952 cycles                  pass
four-state                22 control outputs known                 pass
========================  =======================================  ======

The lane report (doc/lane_report.rst) now comes from this layout, and the
``lanes`` row left the pending list. On the clock, the latest registers sit
behind the link table's row clock gates. On the routed layout the gate spine
drives 1.02 pF (0.69 pF at the tree), a gate branch 0.77 pF and 1.31 ns, its
clkinv_4 group 1.39 ns at 0.94 ns input slew, and a gate leaf net 0.42 pF with
21 antenna diodes. The 1,166 gate leaf nets have a half-perimeter of 294 um at
the median and up to 670 um for three or four flops, and 420 of them carry
diodes, 1,202 diodes on 438 clock nets in all. The row's flops are scattered by
the read multiplexers of their bits.

The views of ``make views`` were built from this database and read back
together (HANDOFF PASS): 261 ports, every abstract pin on its side and layer,
no loaded net without parasitics, and the netlist with SPEF and SDC giving the
database's worst setup (-4.034 ns) and hold (-0.801 ns) at ss.

The ECO stage on route-16 (``make flow-eco``) spent 1 h 35 min in its
incremental global route of 6,488 nets, and its detailed route had not left
round 0 after 1 h 40 min, when it was stopped. It gave no result. An ECO that
long does not fit the closing run, so the next ECO must touch far fewer nets.
