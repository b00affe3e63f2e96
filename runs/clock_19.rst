Core clock tree on gate-18's placement (clock-19, not taken yet)
================================================================

Every tree so far met the insertion and skew limits right after the tree and
missed them by 1 to 1.5 ns once routed. Run clock-19 measured where that time
goes on gate-18 and rebuilt the tree on gate-18's placement
(``runs/clock_19_trunk.diff`` against commit 17f3a77, tree stage only, four
threads). It is judged at global route, since the placement estimate is not a
judge of a clock tree here.

Where the time goes
-------------------

We read each clock net's stage delay, slew and wire capacitance at ss three
ways: on gate-18's routed database with its own extraction (which reproduces
our clock report's 5.016 and 1.451 ns), on its tree stage with placement
parasitics, and on the tree stage after one global route without repair.

=====================  ==================  =====================  ==================
stage                  routed / estimated  routed length / HPWL   delay, estimated
                       wire capacitance                           and routed (ns)
=====================  ==================  =====================  ==================
root                   1.06                1.19                   0.48, 0.51
spine                  1.17                1.24                   0.71, 0.83
band                   0.99                1.18                   0.64, 0.73
quarter                0.99                1.14                   0.48, 0.53
tap                    1.03                1.62                   0.49, 0.51
mid                    1.25                2.17                   0.47, 0.52
leaf                   1.07                1.61                   0.42, 0.45
gate spine             1.51                1.64                   0.78, 1.03
gate branch            1.00                1.25                   0.94, 1.12
gate group (clkinv_4)  1.37, up to 2.9     1.76, up to 3.5        0.70, 0.85
row gate               1.28                1.02                   0.52, 0.57
gate leaf              1.20                1.22                   0.26, 0.26
=====================  ==================  =====================  ==================

The latest path (``g_row[497]``) reads 3.860 ns estimated, 4.274 ns at global
route and 5.016 ns routed. Nearly all of the 1.16 ns lies on the gate branch:
the gate spine routed 2.74 mm for 1.67 mm of HPWL (+0.22 ns), the gate branch
took the worse slew (+0.27 ns), and one clkinv_4 group net routed 853 um for
243 um of HPWL (0.21 pF, 0.90 ns slew, +0.48 ns). The tap paths grow 0.25 to
0.45 ns once routed. Routed clock nets carry 0.26 to 0.31 ohm/um with their
vias against 0.16 in the layer table, but raising the resistance in the
global-route estimate added only 0.06 ns, so the routed excess is wire length.

What changed
------------

- The gate spine, its eight branches and the clkinv_4 groups are replaced by
  gate quarter inverters beside the quarter inverters of the east band nets.
  Each drives clkbuf_16 groups of up to 16 gates of its band and side, 48
  groups under three gate quarters.
- One spine inverter below and one above the macro row replace the single
  spine inverter, which was the slowest stage (0.75 ns at global route).
- A tap with fewer than 100 leaves uses clkinv_8, and the sinks of a removed
  tap come back under such a light tap at its old place.
- A quarter left without taps is removed.
- The tree stage estimates clock wires at 3.4e-4 kohm/um and 2.2e-4 pF/um,
  the routed values, so that its repair sees the arrivals that routing gives.

Results
-------

Our clock report (``checks/clock_report.tcl``) at ss:

=====================================  =========  =========  =========  =========  =========
figure (ns)                            gate-18    gate-18    gate-18    clock-19   clock-19
                                       tree       global     routed     tree       global
                                                  route                            route
=====================================  =========  =========  =========  =========  =========
insertion, registers, latest           4.199      4.360      5.016      3.913      4.151
insertion, registers, mean             3.667      3.871      4.052      3.541      3.689
insertion, SRAM pins, latest           4.012      4.137      4.377      3.896      4.030
skew, structural                       0.524      0.532      1.065      0.428      0.504
skew, derated                          0.779      0.875      1.451      0.637      0.784
setup at ss after the tree stage       -0.29                            -0.28
=====================================  =========  =========  =========  =========  =========

Global route had no overflow (gate-18: 1 in 1 gcell) and 14.86 m of wire
(14.77 m). The latest register is ``g_row[481]`` and the earliest
``occ_dec_channel[11]``. Two global routes of the same trunk differed by
0.07 pF on the root net, so gains under about 0.1 ns are within its noise.

Not run: detailed route, extraction and sign-off of the new tree. The gain on
the gate path, which the global router does not see, is expected but not
shown. Every sink sees about 6.4 mm of trunk from the west pin at about
0.4 ns/mm routed and 1.45 ns below its tap, so we expect the routed latest
insertion near 4.2 to 4.3 ns, over the 4.0 ns limit. A clock pin nearer the
middle of the strip would shorten the trunk.

The change is not in the flow yet, because the layout that sign-off judges in
this round was built with the tree of commit 1430de6. It is the next tree to
route.
