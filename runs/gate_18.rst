Link table rows gathered at their gates (gate-18)
=================================================

On route-16's final layout the latest clock insertion (5.61 ns) and the
derated skew (1.96 ns) sat behind the link table's row clock gates, and the
same branch gave the hold misses on scan hops between rows and most of the
195 clock pins over 150 ps. Rtl-17 has the same table. Each row is nine flops
on one gated clock. Their data inputs come from the table's one write
register, and each output goes to the read multiplexer of its own bit, so
global placement sorts the table by bit. On rtl-17's tree a row's flops lay
190 to 700 um apart, and the gate's leaf nets ran 167 um at the median and
497 um at most. Routed, such nets grow heavier than their estimate and take
antenna diodes, which the tree cannot see when it is built.

What changed
------------

``flow/gate_rows.tcl`` runs in the global placement stage, after global
placement and before the scan chains are stitched. It gathers each clock
gate's flops into a block of three by three on legal rows, at the free slot
nearest to the median of their places. A slot leaves a site column and a row
free beside its block, and slots avoid the macros, their halo and every
placement blockage. The flops stay FIRM until legalization, which then moves
the cells that the blocks cover. The tree script already puts each gate at the
centre of its flops with clkbuf_16 leaves beside it, so it needed no change.

.. code-block:: text

   gate rows: 4608 flops of 512 gates in blocks of 3 x 3; spread before 301 um
   median, 695 um at most; blocks 17 um from their centre median, 74 um at most

Run gate-18 took commit 1430de6 (rtl-17's RTL) from global placement through
the tree (six threads), the global-route stage (six threads) and detailed
routing (eight threads), in a folder of its own that started from rtl-17's
synthesis, floorplan and grid.

Placement and tree
------------------

=========================================  ===========  ===========
figure                                     rtl-17       gate-18
=========================================  ===========  ===========
gate leaf nets, HPWL median                167 um       33 um
gate leaf nets, HPWL 90th percentile       358 um       46 um
gate leaf nets, HPWL worst                 497 um       66 um
setup after detailed placement             -2.98 ns     -2.98 ns
setup after placement repair               +0.01 ns     +0.01 ns
setup after the tree                       -0.21 ns     -0.29 ns
hold after the tree                        +0.10 ns     +0.10 ns
latest insertion after the tree (est.)     4.194 ns     4.199 ns
=========================================  ===========  ===========

Legalization after the blocks moved cells 1.2 um on average and 121 um at
most, and the legalized wirelength grew from 7.89 m to 8.24 m (+4.4%). Timing
at placement did not change. The tree's own estimate hardly moves, since it
was built to its limits in both runs; the gain is expected where the routed
leaf nets were heavier than estimated.

Global route
------------

=========================================  ===========  ===========
figure at ss                               rtl-17       gate-18
=========================================  ===========  ===========
overflow after the extra rounds            5 in 2       1 in 1
wire                                       14.51 m      14.77 m
setup before repair                        -8.12 ns     -4.74 ns
total negative slack before repair         -2,682 ns    -662 ns
setup after design repair                              -2.35 ns
setup after timing repair                              -0.38 ns
setup after antenna repair                             -1.29 ns
total negative slack at the end                        -44.2 ns
antenna nets left                                      10
=========================================  ===========  ===========

The one overflowed gcell lies at bank 2's top edge again, on a read data net
(``bank_rd_data[69]``, capacity 0 in the gcell row that the macro's top edge
crosses). The flow now carries it to the detailed router
(``GRT_ALLOW_CONGESTION = 1``), which must clear it. Rtl-17's stage with the
same setting was stopped during its design repair once gate-18 had passed it,
so rtl-17 has no figures after repair.

Antenna repair put 12,622 diodes and 1,256 jumpers in five rounds, and the
diodes took setup from -0.38 ns to -1.29 ns. A separate global route of the
stage's result from scratch (congestion allowed, two threads) read -2.90 ns
and -259 ns, worst on segmenter 2's ``loss`` registers behind a nand2_2 that
drives 26 pins (0.51 pF, 4.2 ns slew). Global-route estimates on this strip
move by more than a nanosecond with the route itself, so the routed and
extracted figures below are the ones that count. No recovery check failed
there (worst +0.43 ns, the core reset into ``u_lane_rx2``).

The diodes sit on 3,265 nets, 47 of them on 23 clock nets (route-16: 1,202
on 438 clock nets). The buffer manager's nets take 3,393. Twenty nets carry
40 to 55 diodes, the most that the repair puts on one net, and the ones that
were read are single wires of 450 to 1,900 um from a repeater that design
repair placed (``wireNNNN``, buf_4 to buf_16) to one to seven gates, among
them scan hops into ``free_map[222]_reg`` (1,889 um) and
``queue_store[0][197]_reg`` (1,419 um) and an SRAM address pin. Such a wire
needs a repeater on the way, which a diode cannot replace.

Core reset synchronizer at the centre (reset-18, not taken)
-----------------------------------------------------------

Route-16 missed recovery by 0.24 ns on three endpoints at the east end, with
the synchronizer at the west pin and 2.5 mm of wire to the root of the reset
tree. Run reset-18 put the two synchronizer flops in the first row above the
middle of the macro row, FIRM through global placement, on top of gate-18
(four threads, to the end of the global-route stage). Global route had no
overflow, but setup was -8.20 ns and -3,663 ns before repair and -1.78 ns and
-157 ns at the end, against gate-18's -4.74, -662, -1.29 and -44.2. Gate-18
has no recovery miss at global route, so the change was not taken.

Detailed route
--------------

The router took gate-18's global route to zero violations in 12 rounds, in
2 h 02 min on eight threads, and cleared the overflowed gcell on the way:

.. code-block:: text

   round      0        1       2       3      4    5    6    7    8   9  10  11
   left   139,613  60,050  55,486  11,050  2,089  707  368  213  128  58   1   0

   Total wire length = 11661004 um.
   met1 3,257,418   met2 3,577,266   met3 3,610,577   met4 1,215,741

Route-16 took 14 rounds from 156,770 (1 h 59 min on ten threads). The antenna
check after the route found 341 nets over the ratio (route-16: 342). The
stage's repair inserted 1,393, 130, 110, 51 and 13 diodes and 54 jumpers, and
the second route went

.. code-block:: text

   round     0       1      2      3    4    5   6   7   8   9  10  11  12
   left   41,238  11,875  9,846  2,269  741  257  91  60  45  45  20  20   0

in 48 min. The stage ended with zero router violations, 36 nets over the
antenna ratio by OpenROAD's check (route-16: 38) and 51% utilization of the
core (3,116,757 um2 with the macros). The whole stage took 3 h 20 min on
eight threads.

Clock on the routed layout
--------------------------

Our clock report (``make -f checks/checks.mk checks-clock`` on the route
stage's database, extracted with the kit's maximum rules at ss, before the ECO
stage and fill):

=========================================  ===========  ===========  ======
figure at ss                               route-16     gate-18      limit
=========================================  ===========  ===========  ======
insertion, registers, latest               5.606 ns     5.016 ns     4.0
insertion, SRAM pins, latest                            4.377 ns     4.0
skew, structural                                        1.065 ns
skew, derated, shared path removed         1.959 ns     1.451 ns     0.7
antenna diodes on clock nets               1,202        29
gate leaf nets, HPWL median (routed)       294 um       33 um
=========================================  ===========  ===========  ======

.. code-block:: text

   latest register   u_buffer_manager/g_row\[497\].row_value\[2\]_reg/CLK
   earliest register u_buffer_manager/occ_dec_channel\[6\]_reg/CLK

The gate leaf nets are short now and carry no diodes, and insertion fell by
0.6 ns, but the latest registers are still the table's rows. What is left
lies above the gates, in the gate spine, the eight branches and the clkinv_4
groups that drive 16 gates each, which route-16's study found routed 30 to
60% heavier than estimated. The clock still fails its limits.

Timing on the routed layout
---------------------------

The ECO stage extracts the route stage's database with OpenRCX and the kit's
rules (maximum at ss, minimum at ff) before it repairs anything, and prints:

.. code-block:: text

   eco before: setup WNS -2.298 ns at ss, hold WNS -0.105 ns at ff, 1859 slew or capacitance violators at ss
   tns max -331.41

=========================================  ===========  ===========
figure, extracted, before the ECO          route-16     gate-18
=========================================  ===========  ===========
setup at ss, worst                         -4.03 ns     -2.30 ns
setup at ss, total                         -9,323 ns    -331 ns
hold at ff, worst                          -0.34 ns     -0.11 ns
recovery at ss, worst                      -0.24 ns     +0.09 ns
slew or capacitance violators at ss        1,528        1,859
=========================================  ===========  ===========

The route-16 column gives the figures of its own ECO stage (setup, hold) and
of its sign-off (total, recovery, slew and load). The worst setup paths are:

.. code-block:: text

   -2.298  u_lane_rx2/word_frame_reg -> u_segmenter2/stage_share[5]_reg
   -1.817  u_lane_rx2/word_frame_reg -> u_segmenter2/stage_share[4]_reg
   -1.717  u_buffer_manager/link_phase_reg -> u_buffer_manager/read_part[23]_reg
   -1.658  u_segmenter2/alloc_req_reg -> u_buffer_manager/total_occupancy[8]_reg

The worst is the segmenter decode, where the lane word's wire and the fair
share lookup share one cycle (the change after rtl-17 that moved the lookup,
in the rtl-17 record, was taken out unjudged). Next come the link table read
and the allocation request into the total occupancy.

The ECO stage (eight threads) went on to repair. Design repair resized 423
cells and inserted 420 buffers in 515 nets, and timing repair took its own
estimate from -1.62 to -0.46 ns in 677 iterations (221 endpoints still
failing, by the estimate) and inserted 11 hold buffers. That estimate has no
parasitics for the new nets (EST-0027), so it is not a routed figure. With
unchanged cells locked, legalization moved new and resized cells at most
63 um, and 2,692 nets lost their wires (route-16's ECO: 6,488). Its
incremental route was still running when the session ended. The stage's
later runs are recorded below.

Long-wire limit in repair (mwl-18, stopped)
-------------------------------------------

To give the long single wires a repeater, run mwl-18 added
``-max_wire_length 500`` to every ``repair_design`` of placement and global
route, on gate-18's global placement (four threads). Placement repair put
10,079 buffers in 7,158 nets (gate-18: 8,594 in 6,717), and setup after the
tree was -0.00 ns (gate-18: -0.29 ns). Global route left 18 overflow in 17
gcells (15.13 m of wire), and setup before repair was -9.29 ns and -4,145 ns
in all. Its design repair was still running (49,336 nets left) when the
session ended, so it was stopped without figures after repair. The flow was
not changed.

ECO stage on gate-18
--------------------

The stage ran three times on gate-18's routed database. Each run repaired the
same way as the first one described above (423 cells resized, 420 buffers in
515 nets, an estimate of -0.46 ns after 677 iterations, 11 hold buffers, new
cells moved at most 63 um), at eight threads in the first run and six in the
others. Each then stopped in its detailed route:

======  ===========================  =======================  ==========================
run     flow                         nets routed again        end
======  ===========================  =======================  ==========================
1       17f3a77, 8 threads           2,692                    DRT-1010 on 138 nets
2       4b9ad11, 6 threads           2,785 (93 merged)        DRT-1010 on 177 nets
3       11ca4ad, 6 threads           4,357 (1,572 extended)   killed for memory in round 0
======  ===========================  =======================  ==========================

DRT-1010 ("Unsupported non-orthogonal wire") had two causes, and the stage now
handles both:

- Repair removes buffers, and the merged net keeps both old wires, which then
  meet in a diagonal between the removed buffer's pins. The stage keeps each
  routed net's pins before the repair and takes the wires off every net whose
  pins changed without a changed cell (93 nets).
- The router writes each wire piece as a path of two points, some with an
  extension on one end. Reading such a piece next to another, it joins the
  two into one diagonal segment and stops, also on nets that it would not
  route again. None of the 177 nets of run 2 was touched, and their wires are
  orthogonal in the database and in the DEF. The stage now takes the wires off
  every net with an extended point (1,643 on gate-18's routed database, 1,572
  of them not touched already), so that the router lays them again.

Run 3 passed the point where the others stopped and reached 20% of round 0
(32 minutes) without DRT-1010. The kernel then stopped it for memory (12.3 GB
at the time), together with the sign-off run beside it. The stage has
therefore still not finished on gate-18, and gate-18's sign-off layout was
built with ``ECO_REPAIR=0`` (below).

The incremental global route printed GRT-0273 for six clock nets (the gate
spine, gate branches 1, 3, 4 and 6 and two north taps). It routes their guides
at default width under congestion, but the rule stays on the nets. The stage
checks all 37 rules after that route, and found none to set again.

RTL match of gate-18's final netlist
------------------------------------

The first sign-off run of gate-18's final layout (stopped later for memory)
failed the ``rtl`` check: 486 registers' next states differed from the RTL
and 1,778 were not matched, nearly all of them elements of register arrays.
The second run, on the same files, passed it (6 of 6 items, all but four
merged ``wq_free[0]`` registers paired), on its second reading of the RTL. We
did not trace why the two runs differ. The first ran beside three other heavy
jobs.

The failing pairs come from synthesis. Yosys's ``memory_share`` and
``opt_mem_widen`` had widened 34 arrays (the framers' ``state_block``,
``state_left`` and ``state_offset`` by 16, seven segmenter arrays by 4), and
``memory_map`` then made one register per widened row. The flop
``state_block[r][b]_reg`` holds element 16r + b/9, bit b mod 9, which a SAT
query on the D inputs of gate-18's synthesized netlist confirmed for four
flops (``state_block[1][20]_reg`` holds element 18, bit 2). A reading of the
RTL without widening pairs different bits by name: 484 of the 486 were such
pairs, and the unmatched registers depend on them.

Commit 98a96e8 runs synthesis's coarse steps one by one with ``memory -nomap
-nowiden``. The netlist has 133,555 cells (gate-18: 133,677) and the same
25,255 flops. ``signoff run --only rtl`` on that netlist, linked into a
database without placement, proved all 25,625 registers equal to the RTL on
the first reading. The new synthesis has not been through the back end.

Sign-off of gate-18's final layout
----------------------------------

Fill, the final stage and the GDS ran from the route stage's database by the
flow of commit b69be9f with ``ECO_REPAIR=0`` (four threads). The GDS stream's
own via count had read 1,382,542 vias in the DEF against 1,534,789 placed,
because it counted line by line and missed vias at the start of a wrapped
line and the second via of a stack on one point (``L1M1_PR_MR M1M2_PR``). It
now reads each section as one stream of words, and on gate-18 the counts are
equal.

The first ``signoff run signoff/lmux.toml -D flow=build/flow --record -j 7``
was killed by the kernel for memory after 1 h 47 min (14.8 GB), beside an ECO
run, a release run and a study. The second (``-j 12``) passed 17 checks:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 4906 s
   PASS  power        8 of 8 items passed, 5132 s
   PASS  ir           2 of 2 items passed, 5757 s
   OPEN  antenna      0 of 1 items passed, 4663 s
           fail nets: 36 nets break an antenna rule: u_apb_regs/_1198_ on met3 at u_apb_regs/_3204_/A (ratio 655.21, at most 400.00), ...

Lock, design, size, structure, equiv, bench, coverage, gatesim, mutants,
grid, placement, rtl, crossings and macros also passed. Routing, DRC and the
timing checks (corners, parasitics, slack, clocks, electrical, constraints)
had not finished when the run was stopped at the end of the session, so the
run has no verdict and wrote no record.

Our checks on the same layout: the lane report passes at both corners
(margins at least 0.894 ns, spread at most 0.041 ns), utilization is 51.3%,
the scan shift passes through all 17 chains in 2,021 cycles, and the
four-state check passes. The clock report fails at 5.016 ns and 1.451 ns
(4.199 ns and 0.779 ns right after the tree). ``make views`` wrote every view
and read them back together (HANDOFF PASS, worst setup -2.298 ns at ss as on
the database).

The third run (``--record -j 8``, alone on the machine apart from the first
stages of run-20) ended after 3 h 11 min:

.. code-block:: text

   SIGNOFF FAIL lmux (not signed off): 23 passed; failed: routing, drc, record;
   open: antenna, slack, clocks, electrical

   FAIL  drc      3 of 6    m3.6 (met3 min. area 0.24 um2) 5,912, m1.1 14, m1.2 10
   FAIL  routing  5 of 8    Min_Area met3 5,912, Metal_Spacing met1 3, NS_Metal met1 1
   OPEN  slack    38 of 45  setup func ss -2.298 ns (770 endpoints, 331.4 ns);
                            hold -0.070 ss, -0.081 tt, -0.105 ff on the scan hop
                            g_row[468].row_value[6] -> g_row[470].row_value[0]/SCD
   OPEN  clocks   26 of 28  1 of 25,255 clock pins over 150 ps at tt
                            (u_apb_regs/apb_rst_done_reg/CLK, 582 ps)
   OPEN  electrical 7 of 19 slew 1,624 pins at ss (scan_en_tree_0_725/A 3.74 ns),
                            capacitance 235 pins at ss, SRAM dout1 pins over
                            their own 27.6 fF at tt and ff (25 pins)
   FAIL  record   the pending row for the record, since the run wrote it

Setup passes at tt (+1.99 ns) and ff (+2.06 ns) and in the shift mode at
every corner (+1.09 ns at ss). Power at the workload is 243.7 mW (clock
51.5 mW, SRAMs 73.0 mW) and the static drop 0.061%. The record now holds
this run's figures (``runs/signoff.csv``).

The met3 islands are a via2 and a via3 joined by a jog of one track, about
0.19 um2. The route stage's database carries 19,414 min-area patches, and the
ECO stage's database and the final layout carry none. The ECO stage extracts
with OpenRCX before it writes its database, and the extraction reorders every
wire without its patches. Commit 005896a extracts in a session of its own and
again only after the database is written. The reordered wires are also the
likely cause of DRT-1010 on untouched nets in the ECO route (route stage's
second router pass, which reads the same wires unextracted, never met it), so
the stage no longer reroutes nets with an extended point.

Gate-18's route stage database was taken through the fixed ECO stage
(``ECO_REPAIR=0``), fill, the final stage and the GDS in a folder of its own.
Its final database and DEF now carry all 19,414 patches (the earlier final
layout: none). ``signoff run --only drc,routing`` on that layout was started
and had not ended when the session's landing time came, so the fix is shown
on the database and the DEF but not yet by sign-off's DRC.
