Full flow with the unwidened synthesis and the gate quarters (run-20)
====================================================================

Run-20 is the first layout since route-13 that starts from synthesis in an
empty build folder. It takes everything that gate-18 and its studies left:

- synthesis with ``memory -nowiden`` (98a96e8), so that register names pair
  the RTL's bits;
- the core clock tree of clock-19, with gate quarters under the bands in
  place of the gate spine, and clock wires estimated at their routed RC
  (7038260, ``runs/clock_19.rst``);
- timing and design repair once more after the antenna diodes of the
  global-route stage (7038260), since gate-18 lost 0.9 ns to them;
- the route and ECO stages on ``ROUTE_THREADS`` (14), pinned in the settings
  (b949a1a);
- the ECO stage's extraction in a session of its own (005896a).

The run used ``make flow-gds NUM_THREADS=8`` in a worktree of 7038260 up to
the end of the global-route stage, and was then restarted on 005896a, whose
changes leave the stamps up to global route unchanged, for detailed routing.
The RTL is that of d445040 (rtl-17), without the restructuring of rtl-20.

Through global route
--------------------

=========================================  ===========  ===========
figure                                     gate-18      run-20
=========================================  ===========  ===========
setup after the tree (estimate)            -0.29 ns     -0.19 ns
hold after the tree                        +0.10 ns     +0.10 ns
latest register clock after the tree       4.199 ns     4.385 ns
overflow after the first global route      1 in 1       none
setup before repair at global route        -4.74 ns     -5.22 ns
total negative slack before repair         -662 ns      -266 ns
setup after timing repair                  -0.38 ns     -0.21 ns
antenna diodes, jumpers                    12,622 1,256 10,399 1,460
setup after the antenna repair             -1.29 ns     -8.22 ns
setup after the second repair              (none)       -0.98 ns
setup at the end of the stage              -1.29 ns     -3.90 ns
total negative slack at the end            -44.2 ns     -82.5 ns
utilization                                51%          51%
=========================================  ===========  ===========

The tree's latest register is estimated with the higher clock wire RC of
clock-19, so its 4.385 ns is not comparable with gate-18's 4.199 ns; clock-19
read 4.151 ns at global route on gate-18's placement. The two rows of the gate
quarters on the east half carry 194 and 195 gates in 16 groups each.

The diodes took the estimate from -0.21 to -8.22 ns (1,316 ns in all), and
the second timing repair brought it back to -0.98 ns. The design repair and
the incremental route behind it then read -3.90 ns with 82.5 ns in all. The
paths of that estimate were not read before the detailed route started, and
global-route estimates on this strip have moved by more than a nanosecond
with the route itself, so the extracted figures will decide.

Detailed route
--------------

The first attempt started at 12:27 on 14 threads beside a sign-off run, a CI
dry run and a global route (18 to 24 threads on 15 cores), and was stopped in
round 3 at the end of that working session. The stage was then run again
from the kept global-route database, alone on the machine, at 14:38, and
ended at 16:27 (1 h 48 min) with zero router violations. Its first three
rounds left the same counts as the first attempt (140,020, 65,009, 59,410),
as the router repeats exactly at a fixed thread count.

.. code-block:: text

   first pass, violations after each round (minutes per round)
   140,020 (18.5)   65,009 (14.4)   59,410 (14.6)   12,250 (13.4)   2,106 (3.7)
       543 (1.3)       292 (1.2)       146 (0.8)       112 (1.2)       56 (0.9)
        25 (0.1)        12              12              0 (0.9)

   check_antennas: 372 nets; repair_antennas: 1,641 + 148 + 90 + 31 diodes,
   55 + 3 jumpers; second pass of the router:
    42,321 (4.9)    12,286 (3.3)    10,189 (2.3)     2,250 (4.4)     582 (1.9)
       134 (0.9)        62 (0.7)        38 (0.2)        38 (0.2)       0 (1.8)

   antenna nets after the stage: 32 (gate-18: 36); router violations: 0

Gate-18 took 2 h 02 min for the first pass on 8 threads and 48 minutes for
the second.

ECO stage
---------

The ECO stage of 68148d0 to 9cc78bf ran on the routed database. Its
extraction, in a session of its own, read:

.. code-block:: text

   eco before: setup WNS -2.637 ns at ss, hold WNS -0.077 ns at ff,
               674 slew or capacitance violators at ss       (TNS -284.3 ns)

   gate-18 by the same extraction: -2.298 ns, -0.105 ns, 1,859 violators

The worst paths are again the link table read (``link_phase`` to
``read_part``, -2.64 to -2.09 ns), and an SRAM read into the read crossbar
(``u_bank3`` to ``data_word[104]``, -2.52 ns).

Repair, on the extracted parasitics:

- repair_design found 501 slew, 28 fanout and 170 capacitance violations,
  resized 343 instances and put 166 buffers in 308 nets;
- 46 nets still over their limit on the extraction got a buffer beside their
  driver (the new step of 68148d0; on gate-18's database the same step
  buffered 126 nets, which repair_design had found and left, since its
  Steiner estimate of a link table row's Q net read about 50 fF where the
  extraction read 171 fF);
- repair_timing started from -2.822 ns on 432 endpoints, and reached
  -0.352 ns (7.1 ns in all) by sizing alone: 446 cells up, 5 swapped for an
  equal footprint, 34 pin swaps and 2 clones. Its buffer moves all failed
  (RSZ-0075), since nets changed in the session carry no parasitics
  (EST-0027); the figure is therefore optimistic for every changed net;
- hold repair put one buffer on the one hold miss (+0.027 ns after it);
- 2,267 nets lost their wires and were routed again.

The detailed route of those nets stopped 3.5 minutes into its first round
with DRT-1231 on two RESET_B pins of core reset tree nets
(``u_segmenter2/loss[163]_reg``, ``u_framer1/address_known[13]_reg``).
A second route in the same session after taking those nets' wires off
(76c67a2) read 117,557 violations at 90% of its first round, against 18,367
at 70% in the first, and was stopped. From e798767 such a route ends the
session, the named pins' nets go to ``eco_access_nets.txt``, and make runs
the stage again, which takes those nets' wires off as well. The second
attempt (the stage's script run by hand with the file of the first, as the
make rule does) stopped 5 minutes in with DRT-1231 on three more RESET_B
pins (``u_segmenter1/length[47]_reg``, ``u_framer1/slot_mask[49]_reg``,
``u_framer1/slot_mask[228]_reg``). From 9cc78bf every net to an
asynchronous reset or set pin loses its wires with the edits.

The third attempt (9cc78bf, again the stage's script run by hand with the
file of the first two, as the make rule does) took the wires off 2,845
nets: the 2,267 of the edits, 5 from the file and 573 more to asynchronous
reset or set pins. Its route met no DRT-1231:

.. code-block:: text

   route of the edits, violations after each round
   41,502  14,511  11,998  4,744  2,259  1,291  871  543  346  273
       41      17      17      2      2      2    0

   check_antennas: 99 nets; repair_antennas: 433 + 79 + 51 + 30 + 18 diodes,
   15 jumpers; route again:
   18,912   6,832   5,609  2,256  1,114    523  305  142   86   67  34  34  0
   check_antennas: 9 nets

   antenna round: 11 gates buffered, 598 nets routed again (the 11 buffers'
   nets and, by the new rule, the 573 reset and set nets once more)
    6,692   1,565   1,103    409    266    244  216  209  201  ...  2  0
   check_antennas: 2 nets; repair_antennas and a last route:
    3,320   1,389   1,235  ...  78  54  54  39  39  (stopped)

The antenna round's route fell slowly from its fifth round (about two
minutes a round near 200 violations) and reached zero, leaving 2 antenna
nets. The last diode repair's route had not ended when the working
session's landing time came, so the stage was stopped there, and run-20
has no ECO database, final layout or sign-off yet. Its next run starts the
stage again from the route stage's database, which is kept. Routing the 573
reset and set nets again in the antenna round, which moved only 11 buffers,
is more than that round needs; whether it slowed the route was not
measured.

.. figure:: lmux_run20_route.png

   Run-20's route stage database (zero router violations, 32 antenna nets),
   drawn by ``scripts/layout_picture.py``: the six SRAMs in the middle row,
   logic shaded by density, the core clock trunk of clock-19 in red, with
   the link table's rows gathered under their gate quarters at the east end.
