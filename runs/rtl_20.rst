Exact restructuring of the worst setup paths (rtl-20, not taken yet)
====================================================================

Gate-18's final layout misses setup at ss on 770 endpoints (sign-off's
``slack`` check, -2.298 ns, 331.4 ns in all). We grouped the failing
endpoints by register names from OpenSTA on the route stage's database with
the ECO stage's ss extraction:

.. code-block:: text

   count  TNS ns   worst ns  startpoint -> endpoint
      71  -63.15   -2.298    u_buffer_manager/link_phase -> u_buffer_manager/read_part[]
      54  -23.48   -0.715    u_framerN/select_onehot[] -> u_framerN/active_mask[]
      38  -19.65   -0.824    u_segmenterN/stage_occupancy[] -> u_write_xbar/push_entry[]
      24  -18.23   -1.817    u_lane_rxN/word_frame -> u_segmenterN/stage_share[]
      57  -15.56   -0.673    u_framerN/rd_bank[] -> u_framerN/table_mask[]
      15  -14.61   -1.366    u_framerN/next_slot[] -> u_framerN/table_mask[]
      16  -13.57   -1.022    u_framerN/next_slot[] -> u_framerN/frame_slice[]
      10  -13.36   -1.621    u_segmenterN/alloc_req -> u_buffer_manager/total_occupancy[]

The worst path spends 1.4 ns from ``link_phase`` through the address select
of the link table before the buffer tree that carries the row address to the
512 rows, and then crosses the table's row multiplexers.

What changed
------------

Every register keeps its next-state function and every port its cycle
(design review row L2). The change is kept as
``runs/rtl_20_restructure.diff`` (RTL, specification and design review), to be
applied with ``git apply``, since the layout run of this round (run-20) was
started from the RTL before it.

- Link table read: each framer's address drives its own row multiplexers, and
  ``link_phase`` picks between the two results at the ``read_part`` register.
- Total occupancy: the sum for every grant count is formed ahead and the
  requests pick one through an AND-OR (a plain if/else let Yosys merge the
  adders back into one).
- Segmenter decode: each channel's share is picked by its own quota from
  registers, the word picks among the shares by the same 12:1 select as the
  occupancy, and the channel decode is formed for the word's channel and for
  the current channel, picked by the frame bit.

Checks
------

- Equivalence with Yosys (``read_slang``, ``proc; flatten; memory -nomap;
  memory_map; async2sync``, then ``equiv_make``, ``equiv_simple -seq 2``,
  ``equiv_induct -seq 2``, ``equiv_status -assert``, the clock gate cell as a
  stub): buffer manager 17,091 of 17,091 cells proven, each segmenter (lanes 0
  to 3) 2,664 of 2,664. A copy with one inverted bit of ``channel_share[0]``
  failed on ``stage_share[0]``, and one with an inverted bit of part 7 failed
  on ``read_part[63]``.
- ``make bench``: 10 of 10 runs pass, and the 20 figures equal those of the
  earlier RTL.
- Sign-off ``--only design,bench,coverage,mutants`` (two jobs): design 14 of
  14, bench 18 of 18, lines 99.70% and branches 98.92%, mutants 29 of 30 and
  16 of 20 in control logic with the earlier survivors (11, 97, 98, 105, 108).
- ``make bench-late`` and ``make bench-stuck`` give the results that they
  require.

Synthesis at ss with ideal clocks and no wires (OpenSTA, worst path of each
group, delay and cells):

======================================  ===============  ===============
group                                   before           after
======================================  ===============  ===============
link_phase to read_part                 5.101 ns, 16     2.612 ns, 6
lane word_frame to stage_share          4.967 ns, 17     3.795 ns, 13
alloc_req to total_occupancy            4.591 ns, 22     4.134 ns, 22
close to push_entry                     4.355 ns, 13     4.005 ns, 10
cells in all                            133,555          153,238
cell area with the macros               2,588,777 um2    2,686,240 um2
======================================  ===============  ===============

Synthesis does not repeat exactly on unchanged modules (framers and write
crossbar moved by up to 0.4 ns between two runs of the same RTL), so only the
three changed groups count. The buffer manager grew from 28,504 to 37,738
cells and each segmenter by about 2,600.

Placement and global route (rtl-21)
-----------------------------------

Run rtl-21 took the diff on top of 5ab72d2 through the flow to the
global-route stage (two threads, beside run-20's route). After the tree,
setup read -0.04 ns (run-20: -0.19 ns) and hold +0.10 ns. The first global
route did not clear its overflow in 50 extra rounds (run-20 cleared its own),
and the router then dropped the wire rule of two gate quarter nets
(GRT-0273) and began another 50. The run was stopped there at the end of the
working session, with no overflow count and no timing after global route.
The added cells therefore crowd global route, and the change is not taken
until that congestion is placed and measured.

Not done
--------

- No detailed route of this RTL, so its layout slack is not known.
- The framer paths stay. Three exact forms (masks formed for both grant
  outcomes, the compare split over the state read, the last pick in separate
  modules) moved them by 0.4 to 0.65 ns in a synthesis of the unit, made
  others up to 0.34 ns worse, and were taken out. A per-channel
  ``state_left > 16`` flag in place of the 48:1 read gave 4.38 to 3.16 ns
  for 256 cells, but it is exact only while ``select_onehot`` is one-hot, so it
  needs an invariant proof and was not made.
- The segmenter paths into the write crossbar (``stage_occupancy``,
  ``close`` and ``stage_select`` to ``push_entry``) and into ``loss`` are not
  addressed.
