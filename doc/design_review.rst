LMUX design review
==================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and reviewed a second time by reading. Each row
below is a fault shown by a concrete case, with the fix that the specification
now carries and the test or run that covers it. Rows R1 to R10 come from the
first review and rows S1 to S5 from the second. Row B1 was found later in the
bench runs of the RTL, and row L1 in the timing of the first routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After a close every microslice starts in bank 0. Lanes that send their
       channels in turn and in step queue on one bank at a time, and a cycle
       model grew the queues past 100 entries at 100% occupancy.
     - high
     - Each microslice keeps the bank offset of its first block along its
       chain. With the free map split into groups by the low block bits and
       the lanes taking offers in rotation, the offsets spread over all banks.
     - bench runs at 100% occupancy with channels in turn in step and with one
       channel per lane in step (no word lost, no overflow flag); workload run
   * - R2
     - With two link words per descriptor the links carried 490 to 495 words
       per 512-cycle slice, a random mix pushed slices past 512 cycles and
       occupancy over the watermark, and a crossing at a slice start truncated
       almost every microslice.
     - high
     - One 32-bit table word per microslice on the link, stored in the
       descriptor bank of its link; about 463 words per slice (90%) at 16
       channels; ``CHANNELS`` limited to 12 to 20; watermark 476 blocks.
     - reference model workload figures (link load, peak occupancy); workload
       run (no truncation, every word drained)
   * - R3
     - The pending half words of a close needed 10 to 16 queue entries on top
       of the traffic and delayed the close, and stopping the FIFO read
       instead overflows the lane FIFO.
     - medium
     - Pending half words move into the shadow set and are written in free
       queue cycles ahead of the close token; a block is allocated when its
       first half word arrives, so the padded words need no new block.
     - bench run that closes a slice with every channel of every lane holding
       a half word at 100% occupancy
   * - R4
     - With a toggle handshake a core reset alone after an even number of
       writes left the core on its reset map while software read back the
       programmed one, and an APB reset loaded reset values into the live map.
     - high
     - Four-phase handshakes whose ends are each reset by their own domain's
       reset, the APB end dropping its requests when it sees a core reset, a
       copy after every write and after either reset, taking effect at the
       next close; the counter read uses its own handshake of the same kind.
     - bench runs with each reset alone in mid-traffic, both together, at the
       minimum length, in each cycle of a transfer, and an access right after
       each reset, checking the map in use against the one read back
   * - R5
     - A second close within 64 cycles, from a watchdog close and a marker, a
       long marker, or a short slice length, overwrote the shadow set while
       the writer was still reading it.
     - high
     - A close is accepted only 128 cycles or more after the previous one,
       with its slot free and the writer idle; otherwise a marker is ignored
       and counted; the slice length acts as at least 128.
     - bench run with back-to-back markers, a two-cycle marker, a marker two
       cycles after a watchdog close, a slice length below 128 and a missing
       marker
   * - R6
     - A map written in mid-slice reached one framer before the other, so a
       channel moved between links was sent twice or not at all.
     - high
     - The map in force at a close is kept with the slice's descriptor slot,
       and the writer and both framers use that copy.
     - bench run that rewrites the map in every phase of a slice and checks
       that every channel of every slice is sent exactly once
   * - R7
     - An 8-entry lane FIFO was shallower than its own loop of synchronizers
       and pointer delays at near-aligned phases, so a word could overwrite an
       unread entry.
     - medium
     - 16 entries, pointer paths bounded at 3.0 ns, the lane write side
       released after the core read side, and a sticky overflow flag.
     - bench run with lane phases swept across the core period, near-aligned
       edges included, with the overflow flags checked clear
   * - R8
     - The far corner of the north band is about 5.4 mm of clock path from
       the west pin, which gave about 4.1 ns of derated insertion and 0.74 ns
       of derated skew.
     - high
     - A clock tree built in the database as an H-tree of clkinv_16 on met3
       and met4, balanced by construction, with the row clock gates on a
       spine of their own (the specification, Clock tree). The plan's clkbuf_16
       trunk and its budget of 3.7 ns insertion and 0.4 ns structural skew
       were not met and were replaced.
     - our clock script at ss with derates, right after the tree and on the
       final layout. It fails on every run so far: after the tree on
       route-12b (6.147 ns insertion, 1.968 ns derated skew) and route-13
       (6.337 ns, 1.848 ns), and on the final layout of route-13 (6.858 ns,
       2.280 ns), against 4.0 ns and 0.7 ns. The H-tree of run clock-14 gave
       4.047 ns and 0.728 ns after the tree and 4.155 ns and 0.835 ns at
       global route. Open.
   * - R9
     - The lane hold budget was set at the fast corner, but the clock path
       grows more than the short data path at ss, which missed hold there by
       about 0.4 ns.
     - medium
     - Lane clock insertion minus data delay under 0.5 ns at ss, with a root
       buffer and one level to the capture flops; hold checked at both
       corners.
     - the lane report at both corners, on every clock tree run. It passes
       after the tree on route-12b (clock minus data at most 0.264 ns at ss)
       and on the final layout of route-13 (at most 0.396 ns, hold margin at
       least 0.750 ns at both corners). After the tree on route-13 lane 1
       misses by 11 ps (0.511 ns). The lane 0 spread of route-13 (0.644 ns at
       ss) misses its own limit of 0.6 ns.
   * - R10
     - The link table did not fit above the descriptor banks at the planned
       density, and the placer would have spread it toward the framers.
     - medium
     - The table takes the north band from the middle of B1 to the middle of
       B2, and the framers share one read port on alternate cycles.
     - placed density map and layout picture of the first placement run
   * - S1
     - Whole-slice release keeps two slices and the first blocks of the next
       one when a slice is late, about 504 blocks at 16 channels, above the
       476-block watermark, so the sustained workload can truncate in a few
       percent of slices.
     - high
     - Blocks are freed as the framer reads them, from a free map that offers
       up to four blocks per cycle, and the channel's occupancy is decremented
       with each release.
     - reference model workload figures for both release schemes over a long
       run; workload run
   * - S2
     - With markers 100 cycles after watchdog closes of the same period, every
       marker fell inside the 128-cycle spacing and was ignored, so slices
       stayed cut away from the marker for good.
     - high
     - The watchdog count restarts at every marker, accepted or not, and a
       marker and a watchdog request in one cycle make one close.
     - bench run with markers starting 100 cycles after a watchdog close
   * - S3
     - Back-to-back APB writes could change a configuration register while
       the core sampled it during a copy, so a watermark between two values
       could be taken as a third.
     - high
     - A snapshot of the whole configuration on the APB side, loaded when a
       copy starts and held until its handshake ends; writes during a copy
       cause another copy.
     - bench run with back-to-back configuration writes during a copy, then a
       check that the core uses the last written values
   * - S4
     - At 20 channels with all channels on one link and markers 128 cycles
       apart, a writer that wrote all table words and then all address words
       needed 160 cycles and was overrun by the next close.
     - high
     - The writer writes each channel's table word and address word in one
       cycle, one into each descriptor bank, so it needs ``NCH`` cycles plus
       its pipeline (at most 83); an assertion checks the writer is idle at
       every accepted close.
     - bench run with every channel on link 0 and markers 128 cycles apart;
       the assertion in every run
   * - S5
     - A transfer that starts right after ``apb_rst_n`` rises is sampled while
       the synchronized reset still holds the registers, and is lost with no
       sign to the master.
     - medium
     - The output ``apb_rst_done`` rises once the APB domain has left reset;
       transfers start only while it is high.
     - bench run with an access in the first cycle in which ``apb_rst_done``
       is high, after each reset
   * - B1
     - The framer reads the first payload word of a frame only after the
       table word and the address word of the first channel with data have
       returned and passed its selection stages, so the link idles for up to
       8 cycles after the table when that channel is late in the table. The
       specification allowed gaps only for bank conflicts.
     - low
     - The specification bounds this wait at 8 cycles and counts it in the
       link budget (459 of 512 words a slice at 12 channels). An RTL change
       that held each header 9 cycles in a 16-word output queue removed the
       gap, but words waiting in that queue reached the link later than six
       cycles after their read request, which the requirements rule out, so
       it was not taken.
     - the bench's framer gap check in every run, and the ``lockout`` case
       with every channel on one link and data only in the last channel of
       the table
   * - L1
     - On the routed layout of run route-16, extracted, setup at ss missed by
       up to 4.03 ns on 7,050 endpoints. The write grant carried two
       strip-long wires in one cycle (queue heads to the banks and the grant
       back to the pops), the slice close, the block allocation and the
       shadow index each crossed the strip from one unit to all lanes, and the
       framers had paths of 35 to 44 gates.
     - high
     - A push register at each write queue, and a copy of the bank requests
       and round-robin pointers at every queue and bank that computes the
       same grant. The last close stage at each unit that takes the close.
       Block offers with a spare per group, ahead of the requests. A register
       behind each eighth of the link table. Tree-shaped searches and
       registered flags and predictions in the framers. The link ports keep
       every cycle.
     - every bench run, unchanged, whose 21 figures equal those of the
       earlier RTL; for the framer change and for the write crossbar change
       alone, traces of the framer and read crossbar ports and of the link
       words that equal the earlier RTL's in all ten runs; timing of run
       rtl-17 after the tree and at global route
