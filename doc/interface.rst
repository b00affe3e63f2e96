LMUX interface
==============

This is what the chip sees of LMUX at its ports and registers. The function
behind it is given in the LMUX specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     -
     - west
     - core clock, 83.3 MHz
   * - ``core_rst_n``
     - in
     - async
     - west
     - core reset, low active, at least 160 ns
   * - ``slice_marker``
     - in
     - core_clk
     - west
     - slice marker, a rising edge is a marker
   * - ``apb_clk``
     - in
     -
     - west
     - APB clock, 25 MHz
   * - ``apb_rst_n``
     - in
     - async
     - west
     - APB reset, low active, at least 160 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - west
     - APB transfer control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - west
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - west
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - apb_clk
     - west
     - read data, registered in the setup phase
   * - ``apb_rst_done``
     - out
     - apb_clk
     - west
     - low from the fall of ``apb_rst_n`` and high from the third APB clock
       edge after it rises; transfers start only while it is high
   * - ``scan_en``, ``scan_mode``
     - in
     - static or shift
     - west
     - scan shift enable and scan mode, both 0 in functional mode
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - shift
     - west
     - scan chains: 0 to 3 lanes, 4 APB, 5 to 16 core
   * - ``laneN_clk``
     - in
     -
     - south
     - forwarded lane clock, 83.3 MHz, mesochronous with ``core_clk``
   * - ``laneN_data[15:0]``, ``laneN_frame``
     - in
     - laneN_clk
     - south
     - lane word, valid from 2.5 ns before to 1.0 ns after each rising clock
       edge at the pins
   * - ``linkN_data[31:0]``
     - out
     - core_clk
     - north
     - link word
   * - ``linkN_valid``
     - out
     - core_clk
     - north
     - the link word is part of a frame
   * - ``linkN_start``
     - out
     - core_clk
     - north
     - the link word is a frame header

N is 0 to 3 for the lanes and 0 or 1 for the links. Each lane's pins lie
under its data bank, lane 0 at the west end. Link 0 leaves above B0 and B1 and
link 1 above B2 and B3.

Lane words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``frame``
     - ``data[15:11]``
     - ``data[10:0]``
     - word
   * - 1
     - 0 to ``CHANNELS`` - 1
     - timestamp
     - header of that channel, stored
   * - 1
     - ``CHANNELS`` to 30
     - any
     - invalid header, dropped with the samples that follow
   * - 1
     - 31
     - any
     - idle, dropped with the samples that follow
   * - 0
     - sample
     - sample
     - sample of the channel of the last header

Lane words are dropped until the lane has left reset, which is at most two
core cycles and three lane clock edges after ``core_rst_n`` rises.

Link words
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - ``linkN_start``
     - bits
   * - header
     - 1
     - [31:24] 0xA5, [23:17] number of table words, [16] link number, [15:0]
       slice number
   * - table word
     - 0
     - [31:24] slice number [7:0], [23:17] channel, [16] truncated, [15:13]
       zero, [12:0] length in half words
   * - payload word
     - 0
     - half word ``2w`` in [15:0] and ``2w + 1`` in [31:16]; zero above the
       last half word of an odd length
   * - trailer
     - 0
     - [31:24] 0x5A, [23] zero, [22:16] channel, [15:0] CRC-16 of the burst

A frame is its header, one table word per channel mapped to the link in
channel order, then bursts in rounds. Each round visits the link's channels
with words left, in channel order, and sends up to 16 words of each, followed
by a trailer. The CRC is CRC-16/CCITT (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR) over the burst's words, bit 31 first.
Channel numbers are ``lane x CHANNELS + local tag``.

APB
---

The slave follows the APB setup and enable transfer with no wait states and no
``pready``. A transfer is a setup cycle (``psel = 1``, ``penable = 0``)
followed by an access cycle (``psel = 1``, ``penable = 1``). Read data is
loaded into ``apb_prdata`` at the setup edge and held through the access
cycle. A write takes effect at the access edge. Addresses not listed read as
zero and ignore writes. Bits not listed read as zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4D5801
     - block identifier and version
   * - 0x004
     - ``PARAMS``
     - RO
     - see fields
     - [7:0] ``CHANNELS``, [11:8] ``SLOTS``, [23:16] ``NCH``, [31:24] write
       queue depth per lane and bank (20 at 12 channels)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0300
     - [3:0] lane FIFO overflow, sticky; [4] write queue overflow, sticky;
       [8] configuration copy under way or pending; [9] core in reset
   * - 0x010
     - ``SLICE_LENGTH``
     - RW
     - 0x0000_0200
     - [15:0] watchdog slice length in core cycles; values below 128 act as 128
   * - 0x014
     - ``WATERMARK``
     - RW
     - 0x0000_01DC
     - [8:0] occupancy watermark in blocks (476)
   * - 0x020
     - ``COUNTER_SELECT``
     - RW
     - 0x0000_0000
     - [6:0] counter index; a write starts a counter read
   * - 0x024
     - ``COUNTER_DATA``
     - RO
     - 0x0000_0000
     - [31] valid, [25:16] occupancy in blocks, [15:0] loss in half words;
       for index 126 the peak total occupancy since core reset in [25:16] and
       the total occupancy in [9:0]; for index 127 the ignored-marker count
       in [15:0]
   * - 0x040 to 0x048
     - ``LINK_MAP0`` to ``LINK_MAP2``
     - RW
     - see text
     - bit ``i`` of ``LINK_MAPk`` is the link of channel ``32k + i``
   * - 0x080 to 0x0A4
     - ``QUOTA0`` to ``QUOTA9``
     - RW
     - 0x8888_8888
     - bits [4i+3:4i] of ``QUOTAk`` are the quota of channel ``8k + i``

The reset map sends lanes 0 and 1 to link 0 and lanes 2 and 3 to link 1, so
channel ``c`` goes to link ``c / (2 x CHANNELS)``. Map and quota bits of
channels from ``NCH`` upward read as zero and ignore writes. The 16-bit
counters saturate. All status flags and counters are cleared by a core reset.
``STATUS[9]`` follows ``core_rst_n`` through the core reset synchronizer, a
reset synchronizer in the APB domain and the status synchronizer. A read sees
it set from three APB cycles after ``core_rst_n`` falls, still set up to four
APB cycles after it rises, and clear from five APB cycles after it rises. It may read 1 in the first transfer after an APB
reset, while the status synchronizer refills. ``STATUS[3:0]`` and ``STATUS[4]`` reach the APB
domain through synchronizers, so they lag the core by up to three APB cycles.

A counter read: write ``COUNTER_SELECT``, then poll ``COUNTER_DATA`` until bit
31 is set. Bit 31 is clear from the write until the value has arrived, which
takes at most 12 APB cycles. Index 0 to ``NCH`` - 1 selects a channel, 126 the
total occupancy, 127 the ignored-marker counter, and other indices return
zero. A counter read while the core is in reset returns zero with bit 31 set.
A counter read that a core reset overlaps returns either the value captured
before the reset or zero, with bit 31 set.

Configuration writes (``SLICE_LENGTH``, ``WATERMARK``, ``LINK_MAPk``,
``QUOTAk``) are read back at once and reach the core through the configuration
copy. They take effect at the next close after the copy, which ends at most
12 APB cycles after the last write. The copy that follows either reset ends at
most 16 APB cycles after the reset ends. ``STATUS[8]`` is clear when no copy is
under way or pending, and it reads clear from 13 APB cycles after an APB reset
and from 14 after a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - data bank write port
     - two or more lanes' queues for the bank, each holding a word, in one
       cycle
     - round-robin over the lanes, starting after the lane that was granted
       last; the others wait at their queue heads; each lane's words for one
       bank are written in order, and words for different banks in any order
   * - data bank read port
     - both framers in one cycle
     - a request that lost in the previous cycle wins; otherwise framer ``p``
       wins, ``p`` being the parity of the cycle count; the loser repeats its
       request in the next cycle
   * - data bank, one row
     - a write and a read of the same row in one cycle
     - cannot happen: a block is written only between its allocation and its
       release, and read only after its slice is complete
   * - descriptor bank port 1
     - the owning framer's table read and the other framer's address read
     - the table read wins; the address read waits
   * - descriptor bank port 0
     - the descriptor writer only
     - no collision
   * - link table write port
     - link writes from several lanes
     - queued per lane and served round-robin, one per cycle
   * - link table read port
     - both framers
     - alternate cycles, framer 0 on even cycles
   * - free map
     - four lanes taking blocks in one cycle
     - each lane takes at most one block, from the four offers in an order
       that rotates every cycle
   * - free map
     - a block freed and allocated in one cycle
     - a freed block is offered from the third cycle after its release
   * - configuration
     - an APB write while a copy is under way
     - the write is read back at once; the copy under way keeps its snapshot,
       and a new copy with the write follows
   * - configuration
     - a copy that arrives at a close
     - the order is free: the copy takes effect at that close or at the next
   * - counter
     - a counter read in the cycle of an update of that counter
     - the value before the update; the update shows in the next read
   * - ``COUNTER_SELECT``
     - a write while a counter read is under way
     - the read under way ends and its value is dropped; the new index is read
       next
   * - slice close
     - a marker and a watchdog request in one cycle
     - one close
   * - slice close
     - a marker less than 128 cycles after the previous close, or while the
       slot or the descriptor writer is busy
     - ignored and counted; the watchdog count restarts, and a held watchdog
       request is cancelled
   * - slice close
     - a watchdog request while the slot or the descriptor writer is busy
     - held until the close can be taken or a marker cancels it
   * - lane FIFO
     - a write into a full FIFO
     - the word is dropped and the lane's overflow flag is set
   * - write queue
     - a half word that would complete a bank word for a queue with no room
     - the half word is dropped and its microslice is truncated and counts
       the loss, as in Truncation, and the overflow flag (``STATUS[4]``) is
       set; this is an error, since the depth is chosen so that it never
       happens
   * - APB
     - a transfer while ``apb_rst_done`` is low
     - not allowed; a write is lost and a read returns zero
