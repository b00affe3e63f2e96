LMUX specification
==================

LMUX is the time-slice link multiplexer of the detector readout chip. It takes
hit data from four digitizer lanes, sorts it into per-channel microslices at
each slice marker, buffers it in four SRAM data banks and sends every closed
slice over two links to the chip's serializers. The block is one flat level,
named ``lmux`` everywhere a tool needs a name. It is built in sky130hd at
83.3 MHz, and we use a period of 12.0 ns throughout.

The ports, the register map and the outcome of every collision on a shared
resource are given in the LMUX interface description. This document gives the
function, the structure, the clocking, the floorplan and the budgets.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``CHANNELS``
     - 12
     - channels per lane, a parameter of ``lmux``, allowed 12 to 20
   * - ``NCH``
     - 4 x ``CHANNELS``
     - channels of the block, numbered ``lane x CHANNELS + local``
   * - ``SLOTS``
     - floor(256 / ``NCH``)
     - descriptor slots (4 at 16 channels, 5 at 12, 3 at 20)
   * - blocks
     - 512
     - allocation units of the data buffer
   * - ``SCAN_CHAINS``
     - 23
     - scan chains: 0 to 3 for the lanes, 4 for APB, 5 to 22 for the core

Channel count
~~~~~~~~~~~~~

``CHANNELS`` was planned at 16 and is set to 12. The rule was to take the
value within 12 to 20 that comes nearest the planned 35,000 cells after the
first synthesis. With the delay-driven mapping the block gave 132,873 cells at
12 channels, 151,951 at 16 and 171,483 at 20 (runs/synth_channels.rst), so 12
is the nearest. The count is far above the estimate because the largest units
do not scale with the channel count: the free map, the link table and its
write queues in the buffer manager, the write queues, and the
per-channel read state of both framers. Mappings with fewer, larger cells
gave 115,932 and 85,875 cells for the same 1.0 mm2 of cell area, but lost 1.75
ns and over 6 ns of placed slack (runs/place_12ch.rst), so the flow keeps the
delay mapping, and the count stays above the sign-off size bar of 105,000
logic cells. That is an open item.

The block thus has 48 channels and five descriptor slots. Every figure below
that is quoted at 16 channels comes from the reference model or the unit
simulation, which were run before the channel count was set.

Normal operation
----------------

Lane words
~~~~~~~~~~

Each lane carries one 17-bit word per lane clock: ``laneN_data[15:0]`` and
``laneN_frame``. A word with ``frame = 1`` is a header. Its bits [15:11] are the
channel tag and bits [10:0] the timestamp. Words with ``frame = 0`` are samples
of the channel named by the last header. A header whose tag is 31 is idle.

The lane receiver keeps only the words that carry data:

- a header with a tag below ``CHANNELS`` and the samples that follow it;
- an idle header, a header with a tag from ``CHANNELS`` to 30, and every sample
  that follows either of them are dropped, and are not counted;
- samples before the first header after a lane reset are dropped too.

Headers and samples are both stored, so timestamps reach the link. Each kept
word is a half word of its channel's microslice. Occupancy is the share of lane
words that are not idle headers.

Slices and microslices
~~~~~~~~~~~~~~~~~~~~~~

A slice is the data of every channel between two closes. Its part for one
channel is a microslice: the channel's half words in arrival order. A close
takes effect between two lane words: every word that the segmenter decodes in
the cycle of the close pulse or later belongs to the new slice. Slices are
numbered from 0 after a core reset by a 16-bit counter that wraps.

Two half words of a microslice make one 32-bit bank word. Half word ``h`` lies
in word ``w = h / 2``, in bits [15:0] when ``h`` is even and in bits [31:16]
when it is odd. When the length is odd, bits [31:16] of the last word are zero.
The length of a microslice is counted in half words (13 bits).

Buffer organisation
~~~~~~~~~~~~~~~~~~~

The data buffer is four banks (B0 to B3) of 512 words. A block is one row
across the four banks: four words, eight half words. A microslice is a chain of
blocks. The first block of a chain sets the bank offset ``o``, which is its two
low bits. Word ``w`` of the microslice lies in chain block ``w / 4``, in bank
``(w + o) mod 4``, at the row equal to that block's number. The start address
of a microslice is its first block and offset, ``{block[8:0], o[1:0]}``.

The offset spreads the microslices over the banks. Without it every
microslice would start in bank 0 after a close, and lanes that send their
channels in turn would queue on one bank.

The 512-entry link table holds for each block the number of the next block of
its chain. It is written when a chain grows and read by the framers as they
follow a chain.

Block allocation and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Free blocks are kept in a 512-bit free map. The map is split into four groups
by the two low bits of the block number, which become the bank offset of a
chain that starts in the block. Each group is searched in 32 units of four
blocks, and each unit gives its lowest free block. The first four units of a
group that hold a free block are the group's levels. The search counts the
units with a free block below each unit as a parallel prefix, so its depth
grows with the logarithm of the number of units.

Each group has four candidate slots, registers that hold blocks taken out of
the map. A slot is vacant when it is empty or when a spare takes its block in
the cycle. A vacant slot l is loaded from the group's level l, and the unit of
that level gives up its lowest free block. The map's next value thus depends
on the search of the map and, beside it, on which slots are vacant, and the
search and the spares' choice below lie in cycles of their own.

The lanes take their blocks from four offers, and each offer has a spare
behind it. Both are registers. An offer is loaded from its spare when it is
empty or taken. Spare k is loaded from the first slot of group k, so the
offers carry the four bank offsets whenever every group holds a free block. A
spare whose first slot is empty borrows a deeper slot of any group. The i-th
such spare takes the i-th valid deeper slot in the order of slots and then
groups, so no slot feeds two spares. An empty spare takes the block of its
slot in every cycle in which it has one. If the offer is loaded in the same
cycle, the block goes to the offer and the spare stays empty. The slots, the
spares' choice and the map depend on registers alone, and the requests of the
cycle only decide whether the block goes to the offer or to the spare.

The k-th requesting lane takes the k-th valid offer, one block per lane and
cycle at most. The order of the offers and the order of the lanes rotate
every cycle, and the lanes step once more every four cycles, so a lane does
not always meet the same offer.

Each lane keeps up to three blocks in hand, taken in advance from the offers,
so that a half word that needs a new block does not wait for the allocator. A
lane requests a block whenever its hand and its grant in flight hold fewer
than three blocks. Blocks in hand count as occupied.

A block is allocated when the first half word that needs it arrives: the first
half word of a microslice, and every eighth after it. A block is freed when the
framer has read its last word, and it can be offered again from the third
cycle after that. Total occupancy is the number of blocks handed to the lanes
and not yet freed. The slots, spares and offers, up to 24 blocks, are neither
in the map nor counted, and a granted block is counted from the cycle after
it leaves the grant register.

The allocation grants every request of a cycle when at least four slots were
valid in the cycle before. The groups whose first slot is empty then need no
more sources than there are valid deeper slots, since four valid slots less
the valid first slots leave at least as many deeper slots as empty first
slots. Every spare thus has a source, and every offer that is loaded receives
a block from its spare or from that source. All four offers are then valid.

A group's slots hold after each cycle at least as many blocks as the group had
units with a free block in the cycle before, up to four, because each slot
below that number either keeps its block or is loaded from its level. Fewer than four valid
slots therefore mean that fewer than four units of the map held a free block
one cycle earlier.

A request is refused only when an offer is empty. That offer was loaded in the
cycle before while its spare was empty and had no source, so fewer than four
slots were valid then, fewer than four units held a free block two cycles
before the refusal, and at least 125 units, 500 blocks, were out of the map.
At the refusal at most four of these have been freed since, at most three are
in slots, at most three in the other spares, at most three in offers and at
most four in the grant registers, not yet counted. All others are counted in
total occupancy. A request is therefore refused only in a cycle in which total
occupancy is 483 blocks or more, however the free blocks are spread over the
groups.

A lane whose requests are all granted has a block in hand whenever a half
word needs one, from the fifth cycle after reset. Its hand and its grant in
flight never hold fewer than two blocks together, because the lane takes at
most one block per cycle and requests again as soon as they hold fewer than
three. A microslice is thus truncated for an empty hand only after a refusal,
when total occupancy has reached 483 blocks, which is above the default
watermark of 476. Once requests are granted again, the hand and its grant in
flight gain a block in every cycle in which the lane takes none. With a
watermark above 483, a lane can find its hand empty below the watermark when
the free blocks lie in fewer than four units.

We free blocks as they are read, not a whole slice at a time, because the
whole-slice budget does not hold. If a slice is still being sent at the next
close, whole-slice release keeps both slices plus the first block of every
channel of the new one, about 2 x 220 + 64 = 504 blocks at 16 channels, which
is above the default watermark of 476. With release on read, the slice that is
late holds only its unread blocks.

Per-channel occupancy counts the blocks that a channel holds. It is
incremented when the channel takes a block and decremented when the framer
frees one of its blocks, three cycles after the release.

Truncation
~~~~~~~~~~

When a half word of channel ``c`` needs a new block, the segmenter decides
whether the microslice may grow. With ``free = 512 - total occupancy``:

- the microslice is truncated if the lane has no block in hand;
- it is also truncated if total occupancy is at least the watermark and the
  channel's occupancy is at least its fair share, ``(free x quota(c)) / 8``
  rounded down;
- it is also truncated if the half word would complete a bank word for a
  write queue without room (see Write path), which the queue depth rules out.

Total occupancy counts a block from the second cycle after its grant. A
change of the total reaches the watermark comparison one cycle later and the
fair share two cycles later. The decode stage takes the channel's quota with
its occupancy, so a quota that a close makes active decides the first half
word of the new slice. A block that the same channel took
in the previous cycle is counted at once. A truncated microslice keeps the words that it has stored, sets
its truncation flag, and drops every later half word of the slice. Each
dropped half word is counted in the channel's 16-bit loss counter, which
saturates. The default watermark is 476 blocks (93%) and the default quota is 8,
so by default a channel above the watermark may hold as many blocks as are
free. A quota of 0 truncates the channel whenever the watermark is reached.

Write path
~~~~~~~~~~

The write path takes these core cycles:

#. ``lane_rx``: FIFO read into the lane word register.
#. ``segmenter``: decode, which takes the channel's occupancy and quota into
   the stage registers.
#. ``segmenter``: the comparison of occupancy and the channel's fair share, the block
   decision, which each channel makes from its own state, then channel state
   lookup and packing. A completed word with its bank and row is pushed to the
   lane's write queue.
#. ``write_xbar``: the push register at the queues holds the word, which
   enters the lane's queue for the word's bank, or that queue's head register
   when the queue is empty.
#. ``write_xbar``: each data bank grants one of the four lanes whose queue for
   that bank holds a word, round-robin over the lanes, starting after the lane
   granted last, and loads its bank write register. The granted queue pops in
   the same cycle.
#. The SRAM writes on port 0.

The push register gives the segmenter's packing and the wire to the queue a
cycle of their own. The grant is computed at every lane's queues, to pop, and at every bank, to
select the head data. Each lane and each bank keeps its own copy of the
requests of the sixteen queue heads and of the four round-robin pointers. The
request copies are loaded in every cycle from the next head of each queue, so
all eight copies give the same grant in the same cycle, and the order is that
of a single arbiter. A cycle thus carries one wire along the strip at most,
either a next request on its way to the copies or the head data on its way to
a bank, beside the grant that the bank computes there. The copies are kept as
separate registers in synthesis, and an assertion checks in simulation that
they agree.

Each lane has one write queue per bank, a head register and the entries
behind it, so a word waits only behind earlier words of its lane for the same
bank. Words of one lane for different banks go to different rows, so their
order does not matter. The depth of each queue, head register included, is
``ceil(5 x CHANNELS / 4) + 5``. Each entry behind the head register has a
clock gate of its own, opened by a write to it, so its flops need no hold
multiplexer.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - 12
     - 16
     - 20
   * - entries per queue
     - 20
     - 25
     - 30

The depth follows from a bound on the words that one queue can gather while
it is never empty:

- A queue that holds a word requests its bank in every cycle, and the
  round-robin grants it at least once in every four cycles, whatever the
  other lanes do.
- A lane pushes at most one word per cycle, live or padded. The words of a
  microslice go round the four banks, so the words of one channel for one bank
  are eight half words apart.
- In a stretch of ``T`` cycles, each channel can therefore add at most one
  word for the bank that costs the stretch a single cycle (its second half
  word, or a padded word), and after a close one more, the first word of its
  new microslice, that costs two. Every further word of the channel for that
  bank costs eight cycles, in which the queue is granted twice.
- With ``x`` cheap words and ``y`` first words, the queue grows by at most
  ``x + y - (x + 2y) / 4``, which is ``5 x CHANNELS / 4`` at most. A second
  close comes at least 128 cycles later, and up to 20 channels the queue
  loses more in those cycles than the second close can add.

The depth adds the word in the push register, the three words that the room
check below cannot yet see, and one word of margin. No lane input can
therefore fill a queue.

The segmenter never stalls. It takes one lane word in every cycle in which
the FIFO has one. The write crossbar tells each segmenter, per bank, whether
three more words fit. The room is taken from the queue's own count of the
cycle before, with one more word for the push register whether or not it holds
one, and no later pop is credited. A word that the segmenter pushes in the
same cycle is not counted, so that no segmenter logic and no wire along the
strip lies in front of the room. The segmenter registers this room once more, so that the wire
from the queues takes no part in its block decision, and then at most three
of its words are not yet counted. A half word that would complete
a bank word for a queue with no room is dropped instead, and its microslice
is truncated as in Truncation, so the word is never written and the frame
carries the truncation flag and the loss. The refusal also sets the sticky
write queue error flag (``STATUS[4]``), since the depth is chosen so that it
never happens. An assertion checks in simulation that no queue exceeds its
depth.

At a close each segmenter copies every channel's descriptor fields (start,
length, truncation flag) and its pending half word, with that word's bank and
row, into a shadow set, and clears the live set for the new slice. The
pending half words are then written, padded, through the queues in cycles in
which the live traffic pushes no word and the queue of the padded word's bank
has room for four words. A padded word thus finds room, and so does a live
word for the same bank in the next cycle. The padded words are counted in the
bound above. After the last padded word, and once the link table writes of
the closed slice are done, the lane's close token enters the push register.

A token takes no queue entry. It keeps, for each bank, the number of words
that its lane pushed before it and that are not yet granted, and counts them
down as they pop. The token is seen in the cycle in which the last of them is
granted, or at once when there are none, which is a cycle before that word is
written and makes up for the cycle of the push register. Each lane keeps two
tokens at most, since a slice is closed only while at most one other is not
yet complete.

Descriptor tables
~~~~~~~~~~~~~~~~~

The descriptor tables are two 256 x 32 banks, D0 and D1. A descriptor is a
table word and an address word at the same address in the two banks. The table
word goes to the bank numbered like the channel's link and the address word to
the other one. The address is ``slot x NCH + channel``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - table word
     - [31:24] slice number [7:0], [23:17] channel, [16] truncated, [15:13]
       zero, [12:0] length in half words
   * - address word
     - [31:27] zero, [26:11] slice number, [10:0] start address

After a close the descriptor writer walks the channels in order and, in each
cycle, writes one channel's table word and address word together, one into
each bank. The writer is done ``NCH`` + 3 cycles after the close, 83 cycles
at most at 20 channels, which is well inside the 128-cycle minimum spacing of
closes. The shadow sets are free once the writer is done and every lane has
pushed its close token. The token waits for the lane's link writes, which
take at most 64 cycles after the close at 16 channels and 80 at 20. A slice is complete when its writer is
done and the close tokens of all four lanes have been seen.

Link frame
~~~~~~~~~~

Each framer sends every slice, in order, as one frame. The map in force for
the slice decides which channels it carries. A frame is:

#. a header word, with ``linkN_start = 1``;
#. one table word for each channel mapped to the link, in channel order;
#. payload bursts in rounds. In each round the framer visits its channels in
   channel order and, for each channel with words left, sends up to 16 words
   followed by one trailer word. A channel of length ``n`` half words has
   ``ceil(n / 2)`` words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - header
     - [31:24] 0xA5, [23:17] number of table words, [16] link number, [15:0]
       slice number
   * - trailer
     - [31:24] 0x5A, [23] zero, [22:16] channel, [15:0] CRC of the burst

The CRC is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no
reflection and no final XOR. It covers the burst's payload words, each from bit
31 down to bit 0, which equals the CRC of the burst's bytes with the most
significant byte of each word first. The CRC of the bytes "123456789" is
0x29B1. A frame has a header even when no channel is mapped to its link.

``linkN_valid`` is high for every word of a frame. It can drop between two
words, and receivers must not rely on a gap.

Beside its table the framer reads an address word for every channel of its
table, in channel order, one per cycle from the frame start. Each address read
waits while the other framer reads its table from the same descriptor bank.
Round selection takes only channels whose address word has returned. Payload
words are not read ahead of their slot and held, because a bank word must
reach its link within six cycles of its read request. Inside a frame the link
therefore idles in two cases only:

- In round 1, while a channel's address word has not yet returned. The idle
  cycles before the first payload word and before the later first bursts of
  round 1 total at most 8 plus the table words that the other framer reads
  during the address walk.
- While a data bank read waits for a bank that the other framer is reading.
  Such a read wins the next cycle, so each wait costs one cycle.

A frame ends in the cycle after its last payload read has been granted and its
last address word has returned, so a frame with little payload can end well
after its last word. A framer starts a slice once the slice is complete and
its previous frame has ended, and the header leaves the link 8 cycles after
the later of the two. With a complete slice waiting, at most 7 idle cycles plus the table words
that the other framer read during the address walk lie between a frame's last
word and the next header. The wait after a close (the writer and the padded
words, under 100 cycles) is spent only when the framer has nothing else to
send, so it does not reduce link throughput.

Read path
~~~~~~~~~

The data read pipeline has five stages, one cycle fewer than the six that the
requirements allow.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - framer read request
   * - 1
     - bank read request register, at the bank
   * - 2
     - SRAM samples the address on port 1, data is out after the falling edge
   * - 3
     - bank read data register, at the bank's top edge
   * - 4
     - framer input register
   * - 5
     - link output register, which drives ``linkN_data``

When both framers request one bank in one cycle, a request that lost in the
previous cycle wins. Otherwise framer ``p`` wins, where ``p`` is the parity of
a free-running cycle counter. The loser repeats its request in the next cycle.

Each framer keeps, for every channel, the chain block and the words left, so
that a channel that needs several rounds continues where it stopped. It looks
up the next block in the link table when it starts a block, four cycles before
it needs it. The two framers share the link table's read port on alternate
cycles.

Slice closes
~~~~~~~~~~~~

The slice marker is registered at the pin, and a rising edge is a marker. A
marker pin that is high when the core leaves reset counts as a rising edge. A
close is requested by a marker or by the watchdog, whose count restarts at
every close and at every marker, accepted or not. The watchdog requests a
close when its count reaches the slice length, taken as 128 when the register
holds less. A close is accepted only when all of these hold:

- at least 128 cycles have passed since the previous accepted close;
- the slot of the closing slice is free, so both framers have sent the slice
  that used it before;
- the descriptor writer and the shadow sets are free.

After a core reset the first marker is accepted at once, and the 128-cycle
spacing counts from the first close. A slot is free two cycles after the later
of its two frames ends (see Link frame). That is no earlier than 4 cycles
before the later of the two frames' last words leaves its link. It is no later
than 2 cycles after that word when neither address walk waited, and otherwise
later by the longer of the two waits.

A marker that is not accepted is ignored and counted in a 16-bit saturating
counter. A watchdog request that is not accepted waits, with its count
stopped, until it is. A marker that comes while a watchdog request waits is
ignored and counted too, and it cancels the request, so the next watchdog
request comes a slice length after the marker. A marker and a watchdog request
in one cycle make one close. The close pulse reaches every segmenter, the write crossbar and both
framers two register stages after the decision, in the same cycle for all.
The first stage is in the slice timer. The second is copied at each of these
units, inside each segmenter and in a close register beside the write
crossbar and each framer, so that the wire along the strip has a cycle of
its own.

The watchdog restart on an ignored marker keeps slices aligned to the marker.
Without it, a marker that comes just after a watchdog close would be ignored at
every period, and every slice would stay cut away from the marker.

The 128-cycle spacing covers the descriptor writer (at most 83 cycles) and the
padded words of the close (at most 16 words, written in free queue cycles).
An assertion in the write crossbar checks that the shadow sets are free at
every accepted close.

Configuration
~~~~~~~~~~~~~

The configuration registers (channel-to-link map, slice length, watermark and
quotas) live in the APB domain, where software writes them and reads them
back. The core works on its own copy, the active configuration.

After every APB write to a configuration register, and after either domain
leaves reset, the APB side takes a snapshot of all configuration registers and
raises a request. The snapshot stays unchanged until the handshake has ended.
The core synchronizes the request, copies the snapshot into its pending copy
and acknowledges. When the APB side sees the acknowledge it drops the request,
and the core drops the acknowledge when it sees that. If registers were written
while a copy was under way, another copy follows. At the next accepted close
the pending copy becomes the active configuration.

A map, watermark or quota written in one slice thus takes effect at a close:
the map for the frames of the slice that closes there, and the watermark and
quotas for the filling of the slice that starts there. The map of each slice is
kept with its descriptor slot, so the writer and both framers use one map for
the whole slice.

The snapshot removes a hazard of back-to-back writes. APB writes can land every
80 ns and the handshake takes over 200 ns, so without a snapshot a later write
could change a register while the core samples it.

Counter read
~~~~~~~~~~~~

Per-channel occupancy, per-channel loss, total occupancy with its peak since
core reset, and the ignored-marker count are read indirectly. A write to ``COUNTER_SELECT`` starts a second four-phase handshake
that carries the index to the core. The core takes the selected counters into
a holding register in one cycle and acknowledges, and the APB side loads
``COUNTER_DATA``. A counter update in the capture cycle is not part of the
value, and shows in the next read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - contents
   * - ``core_clk``
     - 12.0 ns
     - 40.0 ns
     - everything not listed below
   * - ``lane0_clk`` to ``lane3_clk``
     - 12.0 ns
     - 40.0 ns
     - capture register and FIFO write side of that lane
   * - ``apb_clk``
     - 40.0 ns
     - 40.0 ns
     - APB slave, configuration registers, APB ends of the handshakes

The lane clocks are mesochronous with the core clock at an unknown phase and
are timed as asynchronous, and the APB clock is asynchronous. Every crossing
is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and no clock groups are used. The lane FIFO pointers
are bounded at 3.0 ns and the other crossings at 12.0 ns. The crossings are:

- lane FIFO Gray pointers, each through a two-flop synchronizer;
- lane FIFO words, read by the core only behind the synchronized write pointer;
- the configuration and counter-read request and acknowledge, each through a
  two-flop synchronizer, with the snapshot and the counter value held stable
  while they cross;
- status flags into the APB domain, each through a two-flop synchronizer;
- the resets, each through a reset synchronizer in the domain that it enters.

Lane FIFO
~~~~~~~~~

Each lane receiver has a 16-entry FIFO of 17-bit words with Gray pointers.
The loop from a write to the write pointer seen by the core, and from the read
back to the lane, takes two synchronizer stages each way, a capture edge at
near-aligned phases and the pointer path delay. At 3.0 ns per pointer path the
loop is about 90 ns, inside the 192 ns of sixteen entries. A write into a full
FIFO is dropped and sets a sticky overflow flag, which is readable in
``STATUS``.

Resets
~~~~~~

Both resets assert asynchronously and release synchronously. ``scan_mode``
holds every reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - minimum low time
   * - ``core_rst_n``
     - the core, the core ends of both handshakes; through one reset
       synchronizer per lane, each lane; through a reset synchronizer in the
       APB domain, the record of a core reset that ``STATUS[9]`` shows
     - 160 ns
   * - ``apb_rst_n``
     - the APB registers and slave, the APB ends of both handshakes
     - 160 ns

The minimum of 160 ns is four APB cycles. Each reset asserts every flop that
it reaches at once, and the length lets the slowest clock of the domains that
it reaches see it for two full cycles.

Each reset clears only its own domain's registers, so a reset of one domain
never changes an enable or a data input of the other domain between two of
its clock edges, and never tears a register there. The APB end of both
handshakes learns of a core reset through its reset synchronizer. It then
drops both requests, so a counter read under way returns zero with bit 31
set, and it starts a copy once the core is seen out of reset. Because the
core reset lasts at least 160 ns, the core end, which the core reset clears,
never takes a request raised before that reset. After an APB reset the core
end sees the request fall and finishes the handshake on its own.

A core reset alone empties the buffer, drops the slices in flight (a frame in
progress stops, and ``linkN_valid`` is low until the next frame), clears the
lane FIFOs, the counters and the status flags, and sets the active
configuration to the reset values. The lanes are released two lane clock edges
after the core, so the lane write side leaves reset after the core read side.
Lane words that arrive before that are dropped. The APB registers keep their
values, and the copy that follows the reset brings them to the core, where they
take effect at the first close. Slices restart at number 0.

An APB reset alone sets the APB registers to their reset values and abandons a
counter read in progress. The core goes on with its active configuration. The
copy that follows the reset brings the reset values to the core, where they
take effect at the next close, so the core again works on what software reads
back.

``apb_rst_done`` is low while the APB domain is in reset and rises on the APB
clock edge after the synchronized reset ends. A master starts a transfer only
while it is high. Without it a transfer that starts just after ``apb_rst_n``
rises would be taken while the registers are still in reset, and lost.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every clock at 40.0 ns

The block has full scan. Chains are stitched per clock domain: one chain for
each lane clock, one for the APB clock and eighteen core chains of at most
2,000 flops each (about 33,500 core flops at 12 channels, 35,378 flops in all). No chain ends on the first stage of a synchronizer. Clock gates are
``sdlclkp`` cells with the test enable on ``scan_en``.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - job
   * - ``lane_rx``
     - 4
     - lane, core
     - capture register, word filter, 16-entry dual-clock FIFO, overflow flag,
       lane reset synchronizer
   * - ``segmenter``
     - 4
     - core
     - channel state, block decision and truncation, per-channel occupancy and
       loss counters, packing, shadow set, padded words and close token
   * - ``buffer_manager``
     - 1
     - core
     - free map and block offers, total occupancy, 512 x 9 link table with its
       write queues and read port, block release
   * - ``write_xbar``
     - 1
     - core
     - write queues per lane and bank, per-bank round-robin write grant, bank write
       registers, descriptor writer, slice completion
   * - ``read_xbar``
     - 1
     - core
     - bank read requests from both framers, bank-conflict arbitration,
       descriptor bank port 1 arbitration, read data registers
   * - ``framer``
     - 2
     - core
     - slice sequencing, table stream, address words, round-robin bursts,
       chain following, block release, CRC-16, link output register
   * - ``slice_timer``
     - 1
     - core
     - marker register, slice counter, watchdog, close decision and
       distribution, slot tracking, ignored-marker counter
   * - ``apb_regs``
     - 1
     - APB, core
     - APB slave, configuration registers and snapshot, configuration and
       counter-read handshakes, active configuration
   * - wrappers
     -
     -
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_bits``,
       ``reset_sync``

The per-channel occupancy and loss counters and the truncation decision sit in
the segmenter, next to the lane's channel state, so that the decision needs no
round trip along the strip in the cycle of the half word. The buffer manager
broadcasts total occupancy and the channel of every freed block to all four
segmenters.

The link table is 4,608 flops, whose rows are clocked through one clock gate
each, with one write port and one read port. The read port registers the
selected row of each eighth of the table at the read, and the eighth is
selected behind that register in the next cycle. Each lane has a 16-entry queue
of link writes in the buffer manager, drained round-robin at one write per
cycle. A lane makes at most one link write per cycle, and a channel writes
again only after eight more half words, so a lane makes at most
(W + 7 x CHANNELS) / 8 link writes in any W cycles. The round-robin drains a
queue that holds entries at least once in every four cycles, the first time
within four cycles of its first write, so a queue holds at most
CHANNELS - (CHANNELS - 1) / 4 entries (rounded down), which is 16 at 20
channels and equals its depth.

Unit interfaces
---------------

All signals are on ``core_clk``. Indices ``L`` are lanes, ``f`` framers.
"Registered" means driven straight from a flop.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``word_valid``, ``word_data[15:0]``, ``word_frame``
     - lane_rx L to segmenter L, registered
     - one kept lane word, at most one per cycle
   * - ``overflow``
     - lane_rx L to apb_regs
     - sticky FIFO overflow flag, core domain
   * - ``close_stage``, ``close_stage_slice[15:0]``, ``close_stage_slot[2:0]``
     - slice_timer to segmenters and close registers, registered
     - the close one cycle ahead, with the number and slot of the slice
   * - ``close``, ``close_slice[15:0]``, ``close_slot[2:0]``
     - close register to write_xbar and framer f, registered
     - one-cycle close pulse with the number and slot of the slice that closes
   * - ``cfg_map[NCH-1:0]``, ``cfg_quota[4*NCH-1:0]``, ``cfg_watermark[8:0]``,
       ``cfg_slice_length[15:0]``
     - apb_regs to all, registered
     - active configuration. It changes only in the cycle after an accepted
       close decision, so a unit that takes ``cfg_map`` with the close pulse
       gets the map of the closing slice
   * - ``close_accept``
     - slice_timer to apb_regs
     - the close decision, two cycles ahead of ``close``
   * - ``alloc_req``
     - segmenter L to buffer_manager
     - the lane can take one more block
   * - ``alloc_grant``, ``alloc_block[8:0]``
     - buffer_manager to segmenter L, registered
     - one block handed to the lane
   * - ``total_occupancy[9:0]``
     - buffer_manager to segmenters, registered
     - blocks not in the free map
   * - ``link_wr_valid``, ``link_wr_block[8:0]``, ``link_wr_next[8:0]``
     - segmenter L to buffer_manager
     - link table write, queued per lane
   * - ``link_mark``, ``link_mark_done``
     - segmenter L to buffer_manager and back
     - a mark put into the lane's link write queue at a close, and the pulse
       when it leaves the queue, so all earlier link writes are done
   * - ``free_valid``, ``free_block[8:0]``, ``free_channel[6:0]``
     - framer f to buffer_manager
     - a block whose last word has been read
   * - ``occ_dec_valid[1:0]``, ``occ_dec_channel[1:0][6:0]``
     - buffer_manager to segmenters, registered
     - the channels whose blocks were freed
   * - ``link_rd_en``, ``link_rd_block[8:0]``, ``link_rd_next[8:0]``
     - framer f to buffer_manager and back
     - link table read; framer ``f`` may read only when ``link_phase == f``,
       and the result is valid in the next cycle, after an 8:1 multiplexer
       behind the read register; both framers see the last read
   * - ``wq_push``, ``wq_token``, ``wq_bank[1:0]``, ``wq_row[8:0]``,
       ``wq_data[31:0]``, ``wq_room[3:0]``, ``wq_spare[3:0]``, ``wq_refused``
     - segmenter L to the push register of its write queues, and per bank
       room for two and for three more words back (registered), and a refused
       word to the status flag
     - write queue input; a token carries no data
   * - ``shadow_index[6:0]``, ``shadow_data[24:0]``
     - write_xbar to segmenter L, from an index counter of its own for each
       lane, and back, registered
     - descriptor writer read of one channel's shadow entry, one cycle after
       the index: truncation flag [24], length [23:11], start address [10:0];
       a segmenter drives zero for channels of other lanes
   * - ``shadow_busy``
     - segmenter L to write_xbar
     - the shadow set still holds padded words or the token
   * - ``writer_idle``
     - write_xbar to slice_timer
     - descriptor writer done and no shadow set busy
   * - ``slice_ready``, ``slice_ready_slot[2:0]``
     - write_xbar to framers, registered
     - a slice is complete, in slice order
   * - ``slice_sent``
     - framer f to slice_timer
     - the framer has ended its frame of the oldest slice it had
   * - ``rd_req``, ``rd_bank[1:0]``, ``rd_row[8:0]``, ``rd_grant``
     - framer f to read_xbar, and the grant back
     - data bank read request and its grant in the same cycle
   * - ``rd_valid``, ``rd_data[31:0]``
     - read_xbar to framer f, registered
     - read data for a granted request, three cycles after the grant
   * - ``tbl_req``, ``tbl_addr[7:0]``, ``adr_req``, ``adr_addr[7:0]``,
       ``adr_grant``
     - framer f to read_xbar
     - table word read on bank ``Df``, address word read on the other
       descriptor bank, where the owning framer's table read wins
   * - ``tbl_valid``, ``tbl_data[31:0]``, ``adr_valid``, ``adr_data[31:0]``
     - read_xbar to framer f, registered
     - descriptor read data
   * - ``cnt_index[6:0]``, ``cnt_occ[9:0]``, ``cnt_loss[15:0]``
     - apb_regs to segmenters, and back, registered (ORed over the lanes)
     - counter read: index static during the capture; a segmenter answers one
       cycle after the index for its own channels and drives zero otherwise
   * - ``markers_ignored[15:0]``, ``total_occupancy[9:0]``,
       ``occupancy_peak[9:0]``
     - slice_timer and buffer_manager to apb_regs
     - the other counters, selected by apb_regs for indices 126 and 127
   * - ``bank_wr_en``, ``bank_wr_row[8:0]``, ``bank_wr_data[31:0]``,
       ``desc_wr_en``, ``desc_wr_addr[7:0]``, ``desc_wr_data[1:0][31:0]``
     - write_xbar to port 0 of the data and descriptor banks, registered
     - bank write registers and descriptor writer
   * - ``bank_rd_en``, ``bank_rd_addr[8:0]``, ``bank_rd_data[31:0]``,
       ``desc_rd_en``, ``desc_rd_addr[7:0]``, ``desc_rd_data[31:0]``
     - read_xbar to port 1 of the data and descriptor banks, and back
     - bank read request registers and read data
   * - ``queue_overflow``
     - write_xbar to apb_regs
     - sticky write queue overflow flag

Floorplan
---------

The core is a strip of 5,519 x 1,104 um, computed from the synthesized cell
area at 46% utilization and 5:1 (see Area). The outline is fixed at RTL freeze
from the cell area measured then. The six macros stand
in one row across the middle, in R0, with write port 0 facing south and read
port 1 facing north. From west to east the row is B0, B1, D0, D1, B2, B3.
Channels between macros are at least 60 um wide and carry the macros' side
pins and the few signals that cross the row.

- South band: each ``lane_rx`` at its pins under its data bank, its
  ``segmenter`` above it, the write queues and bank write registers along the
  banks' bottom edges, ``buffer_manager``'s free map and the descriptor writer
  under D0 and D1.
- North band: framer 0 above B0 and B1, framer 1 above B2 and B3, read request
  and read data registers along the banks' top edges, the link table from the
  middle of B1 to the middle of B2.
- West end: ``apb_regs``, ``slice_timer`` and the clock entry.

Lanes enter on the south edge, one group under each data bank, and links leave
on the north edge above their framers. APB, the slice marker, the clocks, the
resets and scan enter on the west edge. Signals route on met1 to met4. The
power grid is met4 vertical and met5 horizontal straps, with the met5 straps as
the block's supply pins.

LMUX is hardened as a single level. The units are kept apart in synthesis for
reporting only, and the layout is one flat netlist with no partition inside
it, so every path is timed in the block's own runs and no flat timing across a
hierarchy applies.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit b2cefcf. Later RTL changes need a reason from a
report, a review or a failing test, named in the commit message. The outline
rests on the netlist that this RTL gives at 12 channels (``make flow-outline``
on the synthesis of run place-12r):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells (with the six macros)
     - 132,970, of which 24,389 flops
   * - Cell area before scan
     - 1.045 mm2
   * - Scan flop increase, taps, tree allowance
     - 0.154, 0.075 and 0.009 mm2
   * - Macro area
     - 1.520 mm2
   * - Core at 46% and 5:1
     - 5,519 x 1,104 um (5,516 x 1,104 um before rounding to sites and rows)
   * - Die, with a 10 um margin for the pins
     - 5,539 x 1,124 um

The floorplan scripts take the core from these figures (CORE_WIDTH and
CORE_HEIGHT), so the outline stays fixed while the RTL does.

Clock tree
~~~~~~~~~~

The core clock enters on the west edge and must reach every sink of a
5.5 mm strip whose middle row blocks met1 to met4. The flow builds the whole
core clock tree in the database (``flow/clock_trunk.tcl``) as an H-tree of
clkinv_16 that is balanced by construction. Every register sees the same
stages and nearly the same length of wire, so no delay chains are added
afterwards. The tree builder grows only the lane FIFO and APB trees.

The root inverter at the pin drives a spine that runs just below the macro row
to a point halfway to the centre. The spine inverter there drives four band
inverters in the channel between D0 and D1, one for each band and direction.
Each band inverter runs 1.4 mm along its band to a quarter point, where two
inverters each drive two taps a sixteenth of the strip either side of an
eighth point. Every register and SRAM clock pin goes to the nearest tap of its
band. A tap with fewer than 150 sinks would run early, so it is removed and
its sinks hang from a light tap at its place on the quarter of the nearest
full tap.

Below each tap, eight clkinv_8 (four on taps with fewer than 100 leaves) drive
clkbuf_8 leaves. A leaf holds at most 14 clock pins (``CTS_CLUSTER_SIZE``)
within a width plus height of 120 um (twice ``CTS_CLUSTER_DIAMETER``). Groups
are made by halving at the median of the wider side, and each driver stands at
the centroid of its group. A register thus sees six inverters and one buffer.

The 512 row clock gates of the link table sit at the east end, each with nine
flops. Global placement sorts the table by bit and leaves a row's flops up to
700 um apart, so after it each row is gathered into a block of three by three
flops at the free slot nearest their median place, with a site column and a
row left free beside it. A gate's flops then lie within 66 um (width plus
height). A gate is moved to the centroid of its flops and drives clkbuf_16
leaves beside it for up to five flops each, split further where a leaf's
flops would span more than 500 um. The gates stay
sdlclkp_4, because the smallest gate took 2.2 ns at ss on a row's flops. A
gate and its leaf buffers take about 0.5 ns more than a register leaf, so the
gates have a spine of their own beside the main one and skip the band and
quarter nodes. Eight inverters along that spine each carry the clock about
2.5 mm east to an eighth of the gates, where clkinv_4 groups of 16 gates drive
them. The
eighths lie 2.2 to 2.9 mm from the centre, so each branch inverter is placed
along the spine to give every branch the median length.

The write queues have 304 entry gates at 12 channels (16 queues of 19
entries), each with 41 flops. Their flops stay where global placement puts
them, since gathered into blocks they overflowed global route, and each gate
drives clkbuf_16 leaves for up to 14 of its flops within 300 um, at the
centroids of their groups. The entry gates hang from the gate groups like the
row gates.

Trunk, gate branch and tap nets carry a non-default rule of 0.6 um width and
spacing on met3 and met4, twice the minimum, which lowers their coupling
capacitance. The other clock nets use the default rule on the same layers.

We measured chains of eight repeaters at equal spacing at ss with placement
parasitics (clock wires at the met3 and met4 average, late derate included).
An inverter stage costs little more than half a buffer stage, so the trunk
uses clkinv_16 throughout. Beyond 1.4 mm the cost per mm falls little while the
slew grows, so a trunk inverter drives 1.4 to 2.1 mm and a gate branch 2.5 mm.

.. list-table::
   :header-rows: 1

   * - Segment
     - clkbuf_16
     - clkinv_16
     - clkinv_16 output slew
   * - 0.7 mm
     - 0.71 ns/mm
     - 0.41 ns/mm
     - 0.21 ns
   * - 1.0 mm
     - 0.61 ns/mm
     - 0.37 ns/mm
     - 0.27 ns
   * - 1.4 mm
     - 0.55 ns/mm
     - 0.35 ns/mm
     - 0.37 ns
   * - 2.0 mm
     - 0.51 ns/mm
     - 0.34 ns/mm
     - 0.51 ns

At tt a clkbuf_8 reaches the clock-pin slew limit of 150 ps at about 0.08 pF,
a clkbuf_16 at 0.13 pF and an sdlclkp_4 at 0.05 pF. A leaf of 14 flops within
120 um loads its clkbuf_8 with about 0.05 pF. A row gate cannot drive its nine
flops, which load it with 0.1 to 0.2 pF, hence the leaf buffers below it. With
two leaves per gate and no span limit, about 220 flops of the most scattered
rows exceeded 150 ps at tt, and the span limit of 500 um clears nearly all of
them for 3 ps more on the latest register.

The built tree has the following stages at ss on the route-13 placement
(run clock-14, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Delay
   * - Port and root
     - clkinv_16
     - 1.7 mm of spine
     - 0.58 ns
   * - Spine
     - clkinv_16
     - 2.1 mm and four band inverters
     - 0.69 ns
   * - Band
     - clkinv_16
     - 1.4 mm
     - 0.69 to 0.70 ns
   * - Quarter
     - clkinv_16
     - 1.4 mm to two taps
     - 0.51 ns
   * - Tap
     - clkinv_16
     - four or eight mids
     - 0.36 to 0.53 ns
   * - Mid
     - clkinv_8
     - about 16 leaves
     - 0.43 to 0.56 ns
   * - Leaf
     - clkbuf_8
     - up to 14 clock pins
     - 0.36 to 0.48 ns
   * - Gate spine, branch and group
     - clkinv_16, clkinv_16, clkinv_4
     - 1.4 mm, 2.5 mm, 16 gates
     - 2.3 to 2.5 ns
   * - Gate and gate leaf
     - sdlclkp_4, clkbuf_16
     - two to four leaves of up to five flops
     - 0.7 to 1.0 ns

The plan budgeted 2.7 ns of trunk, 0.4 ns of tap and 0.6 ns of gate and leaf,
or 3.7 ns of insertion against the 4.0 ns limit, and 0.4 ns of structural
skew. The path from the pin to any tap is about 6.4 mm, which at 0.35 ns/mm and
with the inputs of the forks takes 2.4 to 2.5 ns to the tap input. The three
levels below the tap add 1.2 to 1.5 ns, so a register sees 3.6 to 4.0 ns.
The insertion target of 3.5 ns is not reached with sky130hd cells at ss on a
strip of this length. Registers share only the root stage, so the 5% derates
add about 0.3 ns to the structural skew, and the derated limit of 0.7 ns leaves
about 0.4 ns of structural skew. On run clock-14 the latest register sees
4.05 ns and the derated skew is 0.73 ns after the tree, so both limits are
still missed (see the run records). The gated rows set the late end, since a
row's flops lie at very different distances from its gate, and the light taps
of the north band set the early end.

Each lane clock drives its 17 capture flops directly from a root buffer beside
the lane pins, and its FIFO storage and the rest of the lane's registers from a
second buffer on the same root net, under which the tree builder grows a small
tree. Before global placement the capture flops are placed in the rows just
above their lane pins, from west to east in the order of the pins, and they
stay fixed for the rest of the flow. The bottom row is left to the input
buffers at the pins. When the tree is built, the root buffer is fixed in the
free place nearest the middle of the flops' clock pins. The lane hold check
binds at ss, where the clock path grows more than the short data path, so lane
clock insertion minus data path delay stays under
0.5 ns at ss. The APB clock gets a tree of its own.

Budgets
-------

Link
~~~~

At 12 channels the reference model gives 451 words per link and slice (88%),
and 459 (90%) with the 8 idle cycles before the first payload word. In the
workload nearly every channel carries data. When both frames of a slice start
in the same cycle, the address walk waits while the framer sends its own
table, and the first payload word comes 9 cycles after the last table word,
one more than the model counts. At worst a frame loses 8 cycles and the other
link's table words to its address walk (see Link frame), 24 at 12 channels
with the reset map, which gives 483 words (94%).
At 16 channels, 75% occupancy and a balanced map, each link carries per
512-cycle slice about 1 header word, 32 table words, 392 payload words
(padded half words included) and 38 trailers, 463 words in 512 cycles (90%). A
random channel mix moves a link's load by about 18 words per slice when every
lane is split between the links, so a slice sometimes runs over and the next
one absorbs it. With the reset map, which gives each link two whole lanes, the
spread is about 2 words. At 20 channels the average is
477 words (93%) and at 24 it would be 500 (98%), which leaves no room for that
spread, so ``CHANNELS`` stays within 12 to 20. At 20 channels an average frame
that also loses 8 cycles and a 40-word table of the other link to its address
walk takes 525 cycles, more than a slice, and the next slice absorbs it.

Buffer
~~~~~~

A slice at 75% occupancy needs about 220 blocks, because each microslice
rounds up to whole blocks. With release on read, the peak comes just before
the first payload word of a closed slice is read. The buffer then holds that
slice, the blocks that the next slice has taken during the writer time, the
header and the table, and the 12 blocks in hand. The reference model
(``python3 model/workload.py --slices 20000 --seed 1``) puts the
workload's peak at 290 blocks at 12 channels and 312 at 16 over 20,000
slices, 186 and 164 blocks under the default watermark of 476, where the plan
asks for at least 15. The
same model with whole-slice release peaks at 504 blocks and reaches the
watermark in 14% of slices when every lane is split between the links.

Write bandwidth
~~~~~~~~~~~~~~~

Four lanes at 75% produce 1.5 bank writes per cycle against four bank write
ports, and at 100% they produce 2.

Timing
~~~~~~

The period is 12.0 ns with 0.36 ns of setup uncertainty and 5% OCV, which
leaves about 11 ns per stage at ss, 100 C, 1.60 V.

.. list-table::
   :header-rows: 1

   * - path
     - longest wire
     - plan
   * - lane pin to capture flop
     - under 50 um
     - window from 2.5 ns before to 1.0 ns after the lane clock edge at the pin
   * - queue head to bank write register, beside the grant computed at the
       bank
     - 3.9 mm (lane 0 to bank 3)
     - one cycle
   * - next queue head to the request copies of every queue and bank
     - 3.9 mm
     - one cycle
   * - framer to bank read request register, and grant back
     - 3.9 mm
     - one cycle
   * - bank read data to framer input register
     - 3.9 mm
     - one cycle
   * - link output register to pin
     - 50 um
     - 4.8 ns output delay
   * - slice marker pin to first register
     - 50 um
     - 6.0 ns input delay, then two register stages to every unit that takes
       the close
   * - APB pins to and from registers
     - 100 um
     - 22 ns input and output delay on a 40 ns clock; ``apb_prdata`` is
       registered in the setup phase

Area
~~~~

The macros take 1.52 mm2. The plan estimated the cells at 0.55 mm2 with scan
and the tree, which gave a core of about 4,750 x 950 um. The synthesized
netlist at 12 channels has 1.04 mm2 of cells before scan (``make
flow-outline``, runs/place_12ch.rst). With the scan flops (0.15 mm2), one tap
per 28 um of row (0.08 mm2) and a tree allowance of one clkbuf_4 per 20 flops
(0.01 mm2), 46% utilization needs a core of 6.09 mm2, or 5,516 x 1,104 um at
5:1, which the flow rounds to 5,519 x 1,104 um. The planned outline would
start at 61.5%. Repair buffers take the room above 46%.

Power
~~~~~

Each SRAM counts 8 mW, an estimate. Static drop is at most 3% per rail. Every
figure that rests on the typical-only SRAM model is an estimate.
