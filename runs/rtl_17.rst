Setup at ss: long wires inside one cycle (rtl-17)
=================================================

Route-16, extracted with the kit's maximum rules before its ECO stage, misses
setup at ss by 4.03 ns, and 7,050 endpoints fail. Synthesis already maps for
delay. We read every failing endpoint (``report_checks -format summary``) and
the worst path of each pair of units, and sorted the stages of each path into
repeaters that repair placed on long wires and gates.

Where the time goes
-------------------

==============================  =========  ======  ===============================================
start unit -> end unit          endpoints  worst   worst path
==============================  =========  ======  ===============================================
write_xbar -> write_xbar        1,029      -3.36   queue head, 2.2 ns of wire, grant, 2.6 ns of wire, queue state
slice_timer -> write_xbar       1,046      -3.18   ``close_reg`` across the strip (4 ns of repeaters)
segmenter3 -> write_xbar        446        -3.56   block decision to the lane's write queue
segmenter2 -> segmenter2        417        -3.33   staged word to the channel occupancy
segmenter1 -> buffer_manager    586        -3.04   allocation request to the block offer
framer0 -> buffer_manager       10         -3.89   link table read address to ``link_rd_next``
write_xbar -> segmenterN        23 each    -3.42   shadow index to the shadow read data
lane_rx3 -> segmenter3          2          -4.03   3.5 ns of wire from the lane FIFO, then 10 ns of decode
framer0 -> framer0              1,252      -1.76   32 gates, priority search and state multiplexer
framer1 -> framer1              1,129      -1.76   35 gates, a nor2/inv ripple
read_xbar -> framer1            121        -1.46   read loss flag into the grant
==============================  =========  ======  ===============================================

Strip-long wires at ss cost 2.5 to 3 ns with repeaters. The write crossbar's
grant loop carries two of them in one cycle, which the plan's timing table
foresaw ("each lane computes the same round-robin grants from a registered
request vector"). The slice close, the allocation and the shadow transfer cross
the strip from one unit to all four lanes. The framers were deep in gates
alone. The launch clock also arrived 0.3 to 0.56 ns after the capture clock on
these paths.

What changed
------------

Every change keeps the cycles at the link ports. The write path gained one
register stage inside the block.

- Write crossbar. Each lane's push is registered at its queue, so the
  segmenter's packing and the wire to the queue get a cycle of their own. Each
  lane queue and each bank keeps its own copy of the four heads' bank requests
  and of the round-robin pointers, loaded from every queue's next head, and all
  eight copies compute the same grant in the same cycle (the plan's "same
  round-robin grants from a registered request vector"). A token is counted
  as it loads into the head, so slices complete in the same cycle as before.
  Each segmenter has its own shadow index counter.
- Slice close. The slice timer drives the close one stage early, and a
  ``close_register`` beside each unit that takes it (four segmenters, the
  write crossbar, both framers) holds the last stage.
- Block allocation. Each of the four block groups holds an offer and a spare,
  so the free map and its priority encoder no longer wait for the requests.
  Grants are the same cycle for cycle, and only the block chosen inside a
  group can differ.
- Link table read. A register behind the row multiplexer of each eighth of
  the table, and an 8:1 multiplexer after it.
- Framers. Tree-shaped lowest-bit searches, a one-hot selection register,
  channel-state writes held one cycle with a bypass, registered flags, and
  loads predicted one cycle ahead for both outcomes of the grant, each checked
  by an RTL assertion. The read crossbar's grant takes a registered preference
  flag.

Logic depth, from OpenSTA on each change's synthesized netlist at ss with
ideal clocks and no wires:

======================================  ==================  ==================
path                                    before              after
======================================  ==================  ==================
write grant, head to queue state        5.12 ns + 2 wires   3.71 ns, 1 wire
framer 0, worst                         8.36 ns, 44 gates   4.84 ns, 13 gates
framer 1, worst                         7.79 ns, 42 gates   5.46 ns, 15 gates
framer endpoints over 18 gates          1,368 and 1,367     3 and 1
close to segmenter                      wire + logic        wire alone (1.03 ns)
allocation request to free map          5.51 ns             no path
segmenter decode, lane word to share    5.27 ns, 26 cells   4.99 ns, 20 cells
======================================  ==================  ==================

The segmenter decode still has the lane wire in the same cycle as its 20
cells. Delaying the fair-share table by one cycle would move the share lookup
out of it; that change was not made.

Checks of the RTL
-----------------

- ``make bench``: 10 of 10 runs pass, and the 21 figures that the bench prints
  equal those of the RTL before the change.
- For the framer change alone and for the write crossbar change alone, traces
  of the framer and read crossbar ports and of the link words were identical
  to the earlier RTL's in all ten runs (bench builds with a probe, not kept).
- Sign-off ``--only design,bench,coverage,mutants`` (four jobs): design 14 of
  14, bench 18 of 18, lines 99.69% and branches 98.92%, mutants 29 of 30 over
  all modules and 15 of 20 in control logic (75%, bar 70%). The six
  survivors are listed in the testbench notes. Four of them are new and come
  from the framer and write crossbar changes.
- ``make bench-late`` and ``make bench-stuck`` give the results that they
  require.
- Synthesis: 2,588,950 um2 with the macros, against 2,564,412 um2 (+1.0%).
- Equivalence, gate simulation and the rest of sign-off were not run on this
  RTL, since it has no routed layout yet.

Placement and tree on the new RTL
---------------------------------

Run rtl-17 took the committed flow on this RTL from synthesis to the clock
tree in its own folder (four threads), then the flow's global-route stage
(six threads).

=====================================  ========  ========
figure at ss                           route-16  rtl-17
=====================================  ========  ========
synthesis, cells                       132,976   133,677
setup after detailed placement         -1.56 ns  -0.05 ns
setup after placement repair           -0.83 ns  +0.01 ns
setup after the tree                   -0.88 ns  -0.21 ns
hold after the tree                    +0.10 ns  +0.10 ns
clock, latest insertion after tree     4.057 ns  4.194 ns
clock, derated skew after tree         0.735 ns  0.792 ns
=====================================  ========  ========

The route-16 column is the folder that route-16 started from (route-15's
placement and tree, the same flow). The placement figures use placement
parasitics, which route-16 showed to be
far from the routed ones (-0.83 ns there became -4.07 ns). The flow's
global-route stage then stopped after its 50 extra rounds with 5 overflow
left (met2 1, met3 3, met4 1; 14.5 m of wire), which the stage does not
accept:

.. code-block:: text

   met1            698526        415913           59.54%             0 /  0 /  0
   met2            893135        494664           55.39%             0 /  1 /  1
   met3            965310        528975           54.80%             1 /  0 /  3
   met4            671825        173928           25.89%             0 /  1 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Unit seeds (not taken)
----------------------

Two global placements started every unit's cells inside the box that the
floorplan plan gives it (lanes at their pins, segmenters above them, the
buffer manager under the descriptor banks with its link table rows north,
framers above their banks, APB and slice timer at the west end) and ran the
placer without its own initial placement (``-skip_initial_place``), on
route-16's netlist and floorplan at density 0.35 (4 and 3 threads).

In the first tens of iterations the placer pulls the cells together by
wirelength (HPWL from 81 m to 4.5 m) before the density term spreads them,
and the seeds' order does not survive that. Median x of some units (um):

==================  ===========  ===========  ==========================
unit (median x)     route-16     place-17s    place-17t (penalty 1e-9)
==================  ===========  ===========  ==========================
lane_rx0 (pins      179          160          200
at 1080)
lane_rx2 (pins      4048         5342         4103
at 3685)
segmenter2          1603         4213         1203
segmenter3          2402         5041         1823
framer0             3414         1308         5000
buffer_manager      4718         3072         4390
legalized HPWL      7.89 m       8.38 m       7.81 m
==================  ===========  ===========  ==========================

Place-17s spread segmenter 2 from x 2,390 to 4,590 um (10th to 90th
percentile), and after the stage's fanout trees and repair its setup at ss
with placement parasitics was -5.20 ns against route-16's -0.83 ns at the
same point (worst endpoint ``u_segmenter2/stage_over_next_reg``). The
stage was stopped there. Place-17t's ``-init_density_penalty 1e-9`` made the
start penalty smaller, not larger, and was not carried on. Neither changes
the flow.

Core clock tree on route-16's placement (clock-17, not taken)
-------------------------------------------------------------

A rebuilt tree (``runs/clock_17_trunk.diff`` against ``flow/clock_trunk.tcl``
of commit 70e93cf) ran the tree stage on route-16's placement (three
threads). The gate spine is split in two, each gate branch runs in two
clkinv_16 stages of half the length, the clkinv_4 gate groups become
clkbuf_16, every row gate gets one leaf per three flops, every tap is a pair
of clkinv_16 with one half of its leaves each, and mids come in equal groups
of at most 12 leaves.

==============================  =========  ========  ============  ============
figure at ss                    route-16   clock-17  route-16      clock-17,
                                tree                 tree, global  global route
                                                     route
==============================  =========  ========  ============  ============
insertion, registers, latest    4.057      3.791     5.074         5.537
insertion, registers, mean      3.656      3.499     3.959         3.902
skew, structural                0.411      0.241     1.142         1.605
skew, derated                   0.735      0.546     1.521         2.000
setup after repair              -0.88      -0.91
==============================  =========  ========  ============  ============

Right after the tree it meets both limits, with no clock pin over 150 ps at
tt (0.147 ns worst). With global-route parasitics (one global route of each
tree, no repair, ``estimate_parasitics -global_routing``) both trees miss by
far, and the new one more, because the gated rows lose most: trunk nets grow
20 to 40%, and a few gate leaf nets are routed far from their rows (up to
0.63 pF). Global route also left 41 overflow with the new tree, against none
for route-16's, which the flow does not accept. The change was not taken. The
finding is the same as on route-16's final layout: the link table's gated
rows, whose flops are scattered by their read multiplexers, set the latest
insertion once routed.

Global route with congestion allowed (probe)
--------------------------------------------

The same global route with congestion allowed (``global_route
-allow_congestion`` with the flow's layer reserve, six threads, 15 min) gave
global-route parasitics for the timing before any repair:

========================================  ===========  ==========
setup at ss, global route, no repair      route-16     rtl-17
========================================  ===========  ==========
worst slack                               -10.48 ns    -8.12 ns
total negative slack                      -15,391 ns   -2,682 ns
========================================  ===========  ==========

The total fell to a sixth. The worst slack still lies on nets that repair has
not buffered yet. The probe's ``repair_design`` then stopped with GRT-0029 on a
new slew buffer (``u_buffer_manager/load_slew9623``, no pin shape below met4),
so the figures after repair were not measured. The flow's stage runs the same
repair after a global route without overflow, so the probe's stop does not say
whether the stage would meet it too.

The 5 overflow sit at the top edge of bank 2, in the gcell row that the
macro's top edge crosses (y 766 to 773 um), on the bank's read data nets
(``bank_rd_data[83]``, ``[87]``, ``[88]``):

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:bank_rd_data\[87\] net:bank_rd_data\[88\]
           comment: capacity:1 usage:2 overflow:1
           bbox = (3795.0000, 765.9000) - (3801.9000, 772.8000) on Layer -

Not run on this RTL: a global route without overflow, repair after global
route, detailed route, extraction, and the sign-off checks of the layout.

Segmenter decode (not taken)
----------------------------

A change after d445040 took the fair share lookup out of the decode cycle.
Decode looked up the occupancy and quota of both the frame word's channel and
the current channel and let the frame flag pick one, and the fair share table
was built from ``free_blocks`` one cycle later (from a register that resets to
zero), so that the decision stage looked up by the staged quota the same share
that decode had read. The bench passed with its figures unchanged, and the
mutants caught 28 of 30 and 15 of 20 (a new survivor in segmenter 2's
occupancy select). With OpenSTA on its synthesized netlist (ss, ideal clock
and wires), the gates behind the lane wire fell from 17 to 20 cells (4.68 to
4.82 ns) to 8 to 13 cells (3.26 to 3.89 ns), but the decision stage, whose
result crosses to the write crossbar's push registers, grew from 4.66 to 4.85
ns to 5.31 to 5.52 ns. Both cycles carry a wire, so the change moves about
1 ns from one to the other. It was not judged on a layout, and it was taken
out again, so the RTL stays that of d445040, which run rtl-17 placed and
routed globally. A sequential equivalence run of the two segmenters was
started and stopped unfinished.
