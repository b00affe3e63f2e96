Routing at 12 channels
======================

Run route-12a took the placement of place-12r (``4_3_repair.odb``) through the
new routing stages on eight threads. Its clock tree came from the clock tree
stage as it stood before the taps were balanced, so slack at global route
carries that tree's skew and is no measure of the committed flow.

Global route capacity
---------------------

The macro row blocks met1 to met4 over every SRAM, so a net with cells above
and below the row must go round it through a 70 um channel or past the ends.
The row splits 348 nets that way. The worst overflow lies in the dense
cluster above ``u_bank3`` and along the bottom edge of the row under
``u_desc0`` and ``u_desc1``. Several reserves were tried with the same tree,
without ``pin_access``:

==========================  ======  =================
reserve met1, met2, met3-4  rounds  overflow
==========================  ======  =================
0.45, 0.35, 0.1             2       53,948
0.45, 0.35, 0.1             8       34,183
0.3, 0.25, 0.1              2       24,551
0.2, 0.2, 0.1               2       14,935
0.1, 0.1, 0.05              2       8,470
0.1, 0.1, 0.05              50      386
none                        50      203
==========================  ======  =================

The reserve of the closing notes leaves far too much overflow on this
placement, so the stage now routes with none. In the stage run 220 remained,
in 109 gcells at the top edges of ``u_desc0`` and ``u_desc1`` (y = 760.0 um,
1.0 um above a multiple of the 6.9 um gcell), where their ``dout1`` pins meet
the channel traffic. Most of them are gcells that the macros cover, which
have no capacity. ``-use_cugr``
was far worse (249,692 wire overflow). The stage fails on overflow, so
route-12a ran with ``GRT_ALLOW_CONGESTION=1`` to give the detailed router the
remaining 220.

Timing repair and antennas
--------------------------

With global-route parasitics the unbalanced tree read -3.93 ns setup and
-4.07 ns hold, against -0.59 ns and +0.30 ns from placement estimates.
``repair_design`` at this point stopped advancing at 113,000 of 143,000 nets
for several minutes, so it was taken out of the stage, and route-12a ran with
``GRT_REPAIR_ITERATIONS=0``. Timing repair after global route therefore has
not been run on lmux yet.

Antenna repair (5 rounds, ratio margin 30) added 1,419 jumpers on 1,149 nets
and 7,245 diodes. The remaining nets include the address pin
``u_desc1/u_macro/addr0[4]``.

=========================  =================  =================
antennas at global route   nets               pins
=========================  =================  =================
before repair              1,343              2,099
after repair               8                  8
=========================  =================  =================

Detailed route
--------------

The router's pin access took 7 min 47 s. Its first round covered 10% of the
die in 5 min 18 s (4.9 GB) and 20% in 17 min 26 s (7.7 GB), so that round
alone takes over an hour and the whole run several. That run was stopped
there and started again, because its antenna repair after routing did not
yet pass on the study's congestion allowance and might have stopped the
stage after the first pass. Its result, the fill, final and GDS stages that follow it, the
antenna count after detailed route and the DRC count are not in this record.

Stage times
-----------

==========================  ============  ========================
stage                       wall time     peak memory
==========================  ============  ========================
global route and antennas   17 min        3.2 GB
detailed route              over 1 hour   7.7 GB at 20% of round 1
fill                        44 s          2.8 GB
final database and DEF      19 s          0.7 GB
stream to GDS               16 s          0.7 GB
==========================  ============  ========================

The last three were timed on the global-routed database. The stream check
read the GDS back with the top cell ``lmux``, four ``sky130_sram_2kbyte`` and
two ``sky130_sram_1kbyte`` cells and all 98,167 supply vias of the DEF, and
failed it for having no signal vias, as it must before detailed routing.
