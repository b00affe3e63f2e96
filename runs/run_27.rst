Run-27: the repaired RTL with the allocation and room loops cut
===============================================================

Run-27 is ``make flow-place NUM_THREADS=8`` of the RTL of 9215bb7 in the
build folder of run-26 (every stage from synthesis was redone, since the RTL
changed). It tests the two cuts that run-26 called for: candidate slots
between the free map search and the spares, and a write queue room that no
longer counts the word that a segmenter pushes in the same cycle.

Placement timing
----------------

The synthesized block has 195,277 cells (run-26: 185,720); global placement
read 44.6% utilization. The placement's own report (``flow/report.tcl`` on
``4_place.odb``, functional mode)::

   setup_wns_ss -2.766
   setup_tns_ss -977.395
   hold_wns_ff 0.136

against -5.654 ns and -8,490.6 ns for run-26. Before timing repair the stage
read -6.42 ns and -2,976.9 ns on 2,574 endpoints; the stage took 45 minutes
(03:18 to 04:03), most of it in timing repair, which spent its last 30
minutes at -3.11 ns on ``u_buffer_manager/occupancy_peak``. The two loops of
run-26 are gone from the list. The worst endpoints by start and end unit, from
a report of every failing endpoint (1,940)::

   worst ns  ends  from                                to
   -2.77      10   u_lane_rx3/word_frame               u_segmenter3/stage_share
   -2.53      10   u_segmenter0/alloc_req              u_buffer_manager/occupancy_peak
   -2.47       2   u_write_xbar/push_valid             u_write_xbar/wq_room
   -2.43      72   u_buffer_manager/link_phase         u_buffer_manager/read_part
   -2.22      26   u_segmenter0/queue_room             u_write_xbar/push_entry
   -2.11      73   u_buffer_manager/occ_dec_channel    u_segmenter2/occupancy
   -2.06      44   u_buffer_manager/occ_dec_channel    u_segmenter1/occupancy
   -1.97      71   u_buffer_manager/free_map           u_buffer_manager/slot_index
   -1.93      14   u_segmenter2/stage_occupancy        u_write_xbar/push_entry

Each is a cycle that carries a wire across the strip or across a unit that
the placer spread over it, with more logic behind the wire than such a cycle
takes. The units lie far from the plan's bands: at global placement the write
crossbar spans x = 2,136 to 4,809 um (10th to 90th percentile of its cells),
the buffer manager 2,048 to 5,368 um, all four segmenters lie west of
x = 1,820 um, and the lane FIFOs of lanes 2 and 3 lie at x = 5,053 and 5,379
um, against their pins at 3,687 and 4,441 um. The crossbar is a third of the
placed cell area (637,000 of 1,910,000 um2), and at the minimum feasible
density of 0.45 the placer spreads every unit to fill the strip.

Commit e7b4791 takes the logic out of these cycles (its message lists each
path); run-28 places it.

Placement experiments
---------------------

Two ways of keeping the units together were tried on run-27's power-grid
database, each in a build folder of its own on four threads.

- Regions (``odb::dbRegion_create`` of type EXCLUSIVE, a group for each of
  the framers and the buffer manager in the north band). Global placement
  charged each region with the fixed area of the whole core (``Utilization:
  -11.284 %`` for framer 0's region, ``-32.978 %`` for the buffer manager's),
  the regions' overflow stayed above 1.28 while the density penalty rose to
  9.8e17 by iteration 1,520, and the run was stopped. Regions of type
  INCLUSIVE were ignored (the log shows only the top-level region). This
  OpenROAD's placer cannot take them, as route-14 had found.
- Timing-driven global placement (``-timing_driven``), with every net of more
  than 64 pins held dont_touch and the larger flops and clock gates barred, as
  in the placement repair. Its first, non-virtual round (overflow 0.632)
  repaired the design electrically in 7 minutes (7,988 buffers), then spent
  28 minutes on slacks and 15 on a buffering pass that had reached 72,400 of
  181,379 nets. It was stopped after 50 minutes, before its second round; a
  whole placement at that pace does not fit a run.

Not done
--------

No tree, route or sign-off of this RTL. The timing figures are the placement
estimate at ss.
