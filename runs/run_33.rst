Run-33: routability-driven placement and cell padding for the present RTL
=========================================================================

Run-33 is the flow of the RTL of 34c4afb from empty build folders on a new
machine, in two placements built side by side on seven threads each with
settings given on make's command line. Run-33r ran the stages of 5a4072a
(with the padding lines of 214534c at 0 sites, which change nothing), and
run-33p those of 214534c:

- run-33r: ``GPL_ARGS=-routability_driven``, no padding.
- run-33p: ``GPL_ARGS="-routability_driven -pad_left 1 -pad_right 1"`` and
  ``CELL_PAD_SITES=1``, one free site on each side of every movable cell in
  every legalization (``flow/padding.tcl``).

Both aim at run-32's detailed route, which left 311,490 violations after
round 0 on the committed placement with 0.25 of met1 and 0.15 of met2 held
back in global route. The padding needed two fixes before it ran through
the tree (214534c): the fixed lane capture rows, lane clock roots and trunk
buffers abut by design and keep no padding, and the repair after
legalization now legalizes every cell, since resized cells broke the padding
in an incremental pass (``DPL-0011``, 22 cells).

Placement and tree
------------------

.. code-block:: text

   figure                                    run-32       run-33r      run-33p
   placer density (uniform, GPL-0302)        0.41         0.41         0.54
   routability inflation (GPL-1012)          --           +9.68%       +21.30%
   overflow after 5 iterations, placement    --           86           167
   setup at ss after repair                  -0.02 ns     -0.13 ns     -0.28 ns
   setup at ss after the tree (TNS)          -0.24 (1.1)  -0.30 (4.7)  -0.49 (23.6)
   hold at ff after the tree                 +0.10 ns     +0.10 ns     +0.10 ns
   overflow after 5 iterations, tree         1,259        1,216        not finished

The overflow figures are ``global_route -allow_congestion
-congestion_iterations 5`` with 0.25 and 0.15 held back, on the stage's own
database, in a session of its own (``scripts/route_study.tcl`` with
``STUDY_DRT_END=-1``). The placer counts the padding as cell
area, so run-33p places at a uniform 0.54.

.. image:: run33_congestion.png

On run-33r's tree database, 838 of the 1,193 overflow that the report lists
(1,141 gcells) lie over the macros,
almost all vertical over banks 0 and 1 (x 500 to 2,000 um). The segmenters
(green) sit west in both bands and the write queues (red) fill the south
band, so the segmenters' nets cross the row over the banks at zero
capacity. The rest lie in the north band over the descriptor banks, as in
run-32.

Detailed route of run-33r
-------------------------

A study session on run-33r's tree database (``scripts/route_study.tcl``,
seven threads, ``STUDY_ITER=50``, ``STUDY_DRT_END=1``): global route
with 0.25 and 0.15 held back and up to 50 overflow iterations, then the
detailed router without the stage's repairs and antenna diodes. Global
route ended with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   met1            939704        634012           67.47%
   met2           1085958        647788           59.65%
   met3            965310        578284           59.91%
   met4            671825        135010           20.10%

Round 0 took 78 minutes and left 290,943 violations (run-32: 311,490 on 14
threads with the stage's repairs and diodes):

.. code-block:: text

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    297      0      4      0     17      0      1      0
   Metal Spacing        0      0  28980      0   6700      0   8359      0    288
   Min Hole             0      0     75      0      1      0      0      0      0
   Recheck            221      0  12244      0   6026      0   5886      0   1050
   Short                0     30 138265    197  33067      3  48062      4   1165

   Total wire length = 14316398 um.
   Total wire length on LAYER met1 = 4758999 um.
   Total wire length on LAYER met2 = 4729561 um.
   Total wire length on LAYER met3 = 3929801 um.
   Total wire length on LAYER met4 = 898035 um.

Round 1 took 82 minutes and left 204,095 (run-32: 224,442). It cleared
met3 and met2 but hardly met1, which now holds four fifths:

.. code-block:: text

   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        248      0      5      0     11      0      0
   Metal Spacing        0  27785      0   4716      0   4556     18
   Min Hole             0      9      0      2      0      0      0
   Recheck              0     18      0      6      0      0      0
   Short                0 134460     31  22323      2   9612    293

The study stopped after round 1, as set. Its DRC report lists 20,332
markers (16,732 on met1), fewer than the router's count, and two thirds of
them lie west of bank 1 (x below 1,500 um), in both bands and in the row's
west end, where the segmenters and lane receivers sit:

.. image:: run33r_markers.png

Markers by band and 500 um column (x from 0 um):

.. code-block:: text

   north   1120 2367 2406  821  400  467  362  385  303  224  387   20
   row     1565 1091    2    0    0    0    0    0    0  158  405    4
   south   1394 1729 1777 1024  615  286  248  240  184  153  187    8

Global route of run-33p
-----------------------

``make flow-groute`` on run-33p's tree database (eight threads, 0.25 and
0.15 held back) did not clear its overflow in the first 50 iterations (about
60 minutes, against 22 minutes on run-32), and went on into a second pass
after dropping the wire rule of one clock gate quarter net (``GRT-0273``).
It was ended in that pass's 35th iteration, 1 h 45 min after it started,
and a five-iteration study of the same database had not ended after 25
minutes on four threads.

Cause
-----

Three fifths of round 0's violations lie on met1 (179,565 shorts, spacing
and rechecks), and most of the rest on met3 (62,307): the router cannot lay the
horizontal wire that global route planned. Global route gave met1 48.6% of
its raw tracks (634,012 of 1,303,326 gcell edges) and met3 59.9%. On
route-16a, whose layout routed to zero violations, met1 carried 441,586 of
about 1,275,000 (34.6%) and met3 549,973 (57.0%). Route-13, with 48% of met1,
left 301,289 after round 0, as here. The present RTL needs 1,212,000 gcell
edges of horizontal routing against route-16a's 991,500, 22% more on the
same two layers, and met1 above about a third of its tracks is what the
router does not realize beside the cells' pin access.

Neither placement change brings that load down. Routability-driven placement
moves overflow around (86 at placement, 1,216 at the tree) and round 0 left
20,547 fewer violations than run-32's (without its repairs and diodes), and
padding raises the placer's density to 0.54 and slows global route. Neither
is taken into ``flow/config.mk``, and the padding option stays at 0.

A larger met1 reserve alone moves the wire to met3 and into detours. With
run-32's old reserve of 0.45 and 0.3, five iterations on run-33r's tree
database left 7,727 gcells of overflow (35 minutes on four threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            666198        502336           75.40%             6 /  1 / 3152
   met2            893135        638484           71.49%             2 /  4 / 1713
   met3            965310        681254           70.57%             5 /  1 / 2324
   met4            671825        225174           33.52%             1 /  2 / 538
   Total          3196468       2047248           64.05%            14 /  8 / 7727
   [INFO GRT-0018] Total wirelength: 19117981 um

Met1 falls to 38.5% of its tracks, but met3 rises from 59.9% to 70.6% and
the wire grows from 17.9 m to 19.1 m (against five iterations with 0.25 and
0.15). Met3 already holds a fifth of round 0's violations at 60%, so the
horizontal demand itself has to fall by about a fifth, by shorter nets (the
segmenters' crossings over banks 0 and 1 and the north band over the
descriptor banks) or by fewer cells in the write queues. The markers add a
local cause that a next run can act on alone: the router fails mostly at the
west end, where routability-driven placement packs the segmenters, so padding
or a lower density for those units only, which the padding option can give
by instance, is the next placement to judge at round 0.

Not done
--------

No detailed route to zero violations, ECO, final layout or sign-off of the
present RTL; the last finished layout stays run-25's, of the RTL of 32b477d.
The study route of run-33r had no timing repair or antenna diodes and ran
two rounds only. The padding of the segmenters alone has not been
built or run. Run-33p's global-route stage was ended before its
repairs, so its timing after global route is not known.
