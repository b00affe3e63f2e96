LMUX integration notes
======================

LMUX is placed in the chip as one hard block, ``lmux``, in the strip between the
digitizer array to the south and the link serializers to the north. We hand it
over as a GDS, a LEF abstract, timing models at the slow and the fast corner,
netlists, SPEF and SDC, together with the lane report (see Lane capture report).
``make views`` builds every view from the final database of a run, and
``make lane-report`` writes the lane report. None of the views is committed.

The block is not signed off. The README's table of targets gives every open
item with its figure. The figures in these notes come from run gate-18 unless
another run is named. Its layout is the flow of commit 1430de6 through
detailed routing, with fill, the final stage and the GDS by the flow of commit
b69be9f without the ECO stage's repair (``ECO_REPAIR=0``). It is routed to zero
violations, but it misses setup at ss by 2.30 ns and the core clock limits, so
its views serve to try the hand-off path and to start the chip's floorplan,
not to close the chip's timing. The lane report comes from run-20b's final
layout (the flow of 7038260 to detailed routing, then the ECO stage to the
GDS by the flow of commit e896b9d), whose views also read back together; that
layout misses setup at ss by 1.61 ns on its own extraction and has not been
through a whole sign-off.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``lmux.gds``
     - the flow's stream of the final database, with the cell and SRAM layouts
       merged in
   * - abstract
     - ``lmux.lef``
     - outline, signal pins, supply straps as pins, obstructions
   * - timing models
     - ``lmux.ss.lib``, ``lmux.ff.lib``
     - functional mode at ss (100 C, 1.60 V, maximum RC) and ff (-40 C,
       1.95 V, minimum RC)
   * - netlists
     - ``lmux.v``, ``lmux.pwr.v``
     - without the physical-only cells and supplies for timing and simulation,
       and with every cell and its supply pins for LVS
   * - parasitics
     - ``lmux.ss.spef``, ``lmux.ff.spef``
     - extracted from the final layout with the kit's rules for each corner
   * - constraints
     - ``lmux.func.sdc``, ``lmux.shift.sdc``
     - both modes as read on the final database, with every name resolved

The views are written to ``build/checks/handoff`` unless ``HANDOFF_DIR`` names
another folder. Each text view states in its first line the database it was
written from, and a view written from a database that is not routed says that
it is an estimate. The views are read back together before they are handed
over. The netlist with the SPEF and the SDC must give the database's worst
slacks within 20 ps or 0.2%, every loaded net must carry parasitics, and the
abstract must have exactly the netlist's ports, each on its side and layer.

Outline and pins
----------------

The die is 5,539.08 x 1,124.32 um with its origin at the south-west corner, and
the core lies about 10 um inside it. The floorplan script places the pins on
met2 on the south and north edges and on met3 on the west edge. The east edge
has no pins. We measured the pins of gate-18 from its final database:

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
     - pins
     - span (um)
     - least pitch (um)
   * - ``lane0_*``
     - south
     - met2
     - 18
     - 1,060.07 to 1,099.17
     - 2.30
   * - ``lane1_*``
     - south
     - met2
     - 18
     - 1,814.47 to 1,853.57
     - 2.30
   * - ``lane2_*``
     - south
     - met2
     - 18
     - 3,665.97 to 3,705.07
     - 2.30
   * - ``lane3_*``
     - south
     - met2
     - 18
     - 4,420.37 to 4,459.47
     - 2.30
   * - ``link0_*``
     - north
     - met2
     - 34
     - 1,766.17 to 1,842.07
     - 2.30
   * - ``link1_*``
     - north
     - met2
     - 34
     - 3,695.87 to 3,771.77
     - 2.30
   * - ``scan_*``
     - west
     - met3
     - 36
     - 449.14 to 520.54
     - 2.04
   * - ``core_clk``, ``core_rst_n``, ``slice_marker``
     - west
     - met3
     - 3
     - 559.30 to 563.38
     - 2.04
   * - ``apb_*``
     - west
     - met3
     - 82
     - 602.14 to 1,081.54
     - 2.04

Spans are pin centres along the edge, x on the south and north edges and y on
the west edge. Each lane group lies under its data bank, from west to east
``data[0]`` to ``data[7]``, ``frame``, ``clk`` and ``data[8]`` to ``data[15]``,
so the clock sits in the middle of its group. The south and north pins are
met2 rectangles of 0.14 x 0.485 um, and the west pins met3 rectangles of
0.8 x 0.3 um, each at the die edge. ``make views`` writes this table again as
``lmux.pins.txt`` beside the abstract.

A lane's data must reach its pins inside the capture window against its own
clock at those pins, so the chip should route each lane's 18 wires as one
matched group from the digitizer.

Layers and the abstract
-----------------------

The block uses li1 and met1 to met4 for its cells and signals, and met4 and
met5 for its grid. The abstract blocks li1 and met1 to met4 with one
obstruction each, from the west edge to the east end of the core over the full
height, so the chip may route over the block only on met5, between the supply
straps. Met5 holds nothing but the straps,
which the abstract script checks before it leaves met5 open.

Sign-off has no check of an abstract at the block level. The read-back checks
the pin names against the netlist, every pin's side and layer, the obstructions
and the supply pins, and nothing else. In particular no router has yet used
the abstract.

Supplies and power
------------------

The grid is met1 rails under the cell rows, met4 straps of 1.6 um at a pitch of
54.28 um and met5 straps of 1.6 um at a pitch of 27.2 um. The SRAMs' met4 rings
are tied to the met5 straps that cross them. The met5 straps are the block's
supply pins:

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - pitch
     - extent
   * - ``VDD``
     - met5
     - 40
     - 1.6 um
     - 27.2 um
     - x from 10.12 to 5,528.74 um
   * - ``VSS``
     - met5
     - 41
     - 1.6 um
     - 27.2 um
     - x from 10.12 to 5,528.74 um

VDD and VSS straps alternate 13.6 um apart. The chip feeds them on met5, by
straps of its own laid along them or at their west ends, and every strap must
be fed, since the drop below was computed with a source on each of them.

With the activity of the sustained workload, sign-off of gate-18's final
layout (run of commit 29db870) gives 243.7 mW at tt, of which the clock takes
51.5 mW and the SRAMs 73.0 mW, and a static drop of 0.061% (1.1 mV) on the
worst rail, against 3% for each rail. The SRAM power in that figure is an estimate. The drop adds
to the chip's own, so the chip's share of the 3% is what the block leaves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - relation
   * - ``core_clk``
     - chip clock generator
     - 12.0 ns
     - 40.0 ns
     - reference
   * - ``lane0_clk`` to ``lane3_clk``
     - forwarded by the digitizer with its lane
     - 12.0 ns
     - 40.0 ns
     - mesochronous with ``core_clk`` at an unknown phase, timed as
       asynchronous
   * - ``apb_clk``
     - slow control
     - 40.0 ns
     - 40.0 ns
     - asynchronous

Inside the block every crossing is bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, and no clock groups are
used. The chip must time the lane clocks and ``apb_clk`` as asynchronous to
``core_clk`` at the block's pins, since every path between them ends inside the
block. The constraints take 0.36 ns of setup and 0.05 ns of hold uncertainty,
5% derates on cells and nets, and 10% on the SRAMs.

The core clock tree is the block's own, from the ``core_clk`` pin to its
registers. On run-24's final layout its insertion at ss is 4.346 ns at the
latest register and 4.173 ns at the latest SRAM clock pin (our clock report),
against a limit of 4.0 ns, which is open. Each lane clock drives its capture
flops from a root buffer next to the lane pins.

Port budgets
------------

These are the budgets that the block is closed to in the functional mode. The
core and APB budgets count from the clock at the block's registers (the
constraints name the register nearest the mean clock arrival as the reference
pin), and the lane budgets from the lane clock at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - drive and load
   * - ``laneN_data[15:0]``, ``laneN_frame``
     - ``laneN_clk`` at the pin
     - valid from 2.5 ns before to 1.0 ns after the rising edge (input delay
       9.5 ns maximum, 1.0 ns minimum)
     - buf_4
   * - ``slice_marker``
     - ``core_clk``
     - 6.0 ns input delay
     - buf_4
   * - ``linkN_data[31:0]``, ``linkN_valid``, ``linkN_start``
     - ``core_clk``
     - 4.8 ns output delay
     - 10 fF
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 22.0 ns input delay
     - buf_4
   * - ``apb_prdata[31:0]``, ``apb_rst_done``
     - ``apb_clk``
     - 22.0 ns output delay
     - 20 fF
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 2.0 ns input delay, static in operation
     - buf_4
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - assertion reaches the reset synchronizers within 12.0 ns
     - buf_4
   * - ``scan_in``, ``scan_out``
     - none
     - bounded to 12.0 ns, unused in this mode
     - buf_4, 20 fF

The minimum input and output delays are 0 ns, except for the lanes. In the
shift mode every port has 10 ns outside the block on the 40 ns clock of its
domain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - minimum low time
   * - ``core_rst_n``
     - the core, each lane through its own synchronizer, and the core ends of
       both handshakes
     - 160 ns
   * - ``apb_rst_n``
     - the APB registers and slave, and the APB ends of both handshakes
     - 160 ns

Both resets are asserted asynchronously and released through synchronizers in
each domain they reach. The clocks must run while a reset is low, since the
minimum length is set so that the slowest clock it reaches (``apb_clk``) sees
two full cycles. The order is free: each reset may be applied alone, at any
time, and both may be applied together at power-up.

After ``core_rst_n`` rises, the lanes leave reset after the core, and lane words
are dropped until at most two core cycles and three lane clock edges later.
After a core reset the block takes its configuration from the APB registers,
which keep their values, and applies it at the first slice close.

``apb_rst_done`` is low while the APB domain is in reset and rises on the APB
clock edge after its synchronized reset ends. The APB master must start a
transfer only while it is high. A transfer while it is low is lost (a write has
no effect and a read returns zero).

``scan_mode`` holds both resets inactive, so a reset has no effect in the shift
mode.

Scan and modes
--------------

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
     - every clock at 40.0 ns (25 MHz)

The block has full scan in 23 chains, stitched by clock domain, so each chain
shifts on its own clock and all six clocks must run in the shift mode:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops (gate-18)
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``
     - 313 each
   * - 4
     - ``apb_clk``
     - 630
   * - 5 to 16
     - ``core_clk``
     - 1,940 to 1,957

The clock gates are ``sdlclkp`` cells whose test enable is ``scan_en``. Our scan
simulation of the final netlist of gate-18 shifted a pattern through all 17
chains in 2,021 cycles. Only the shift mode is constrained. A capture mode has
no constraints yet, so capture timing at speed is not covered.

Timing models
-------------

The Liberty views model the block in the functional mode at one corner each,
with the parasitics extracted from its final layout. The views of gate-18
hold these arcs (the same counts as route-16's):

.. list-table::
   :header-rows: 1

   * - arc
     - count
     - ports
   * - setup
     - 133
     - lane inputs, APB inputs, ``slice_marker``, and ``scan_in`` and both
       resets from their 12.0 ns bounds
   * - hold
     - 114
     - lane inputs, APB inputs and ``slice_marker``
   * - clock to output
     - 118
     - links, ``apb_prdata``, ``apb_rst_done`` and ``scan_out``
   * - clock tree path, maximum and minimum
     - 6 each
     - every clock pin

The chip times the block in the functional mode with ``lmux.ss.lib`` for setup
and ``lmux.ff.lib`` for hold, in place of the netlist. The insertion of the
block's own clock trees lies inside the setup, hold and output arcs, so the
chip times from the block's clock pins. The clock tree path arcs give that
insertion for the chip's clock balancing. Each view was written in a session
of its own, so the fast view carries no slow delays.

The models leave out:

- every path inside the block and every crossing between its clocks, which the
  block's own sign-off covers
- the hold side of the reset and scan inputs, which the constraints do not
  check, the two address bits that the block ignores, and ``scan_en`` and
  ``scan_mode``, which are constant in the functional mode
- the drive of the inputs, because the models are written without the SDC's
  driving cell, so the chip's own drivers set the input slews
- the shift mode, whose timing the chip takes from ``lmux.v`` with
  ``lmux.ss.spef`` or ``lmux.ff.spef`` and ``lmux.shift.sdc``
- the typical corner, power and leakage

SRAM estimates
--------------

The kit's SRAM macros have a typical view only, which the block uses at every
corner with a 10% derate. These figures rest on it and are estimates:

- the setup and hold slack of every path that starts or ends at an SRAM, in
  the block's sign-off at ss and ff
- the power of 243.7 mW and the static drop of 0.061% of gate-18, through the
  SRAMs' share of the power

No arc of the timing models starts or ends at an SRAM pin (checked when the
views of gate-18 were written), and no SRAM lies on a lane capture path, so
neither the models nor the lane report rest on the typical SRAM view.
