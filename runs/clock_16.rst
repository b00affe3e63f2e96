Core clock: where the insertion goes (clock-16)
===============================================

The H-tree of run clock-14 misses the specification's limits by a little on
route-15's tree (4.057 ns latest insertion against 4.0 ns, 0.735 ns derated
skew against 0.7 ns, at ss with placement parasitics). Clock-16 reads the
stage delays of that database (``5_cts.odb`` of route-15) and tries one
change.

Stage delays
------------

Arrival at ss on a south tap path and on the clock gate branch, from
``report_checks -format full_clock_expanded`` (latest path, no derate):

.. code-block:: text

   stage                               fanout  cap pF  slew ns  delay ns
   core_clk port                            1   0.045    0.211     0.164
   clock_trunk_root (clkinv_16)             2   0.400    0.428     0.415
   clock_trunk_spine (clkinv_16)            4   0.573    0.571     0.659
   clock_trunk_south_east (clkinv_16)       2   0.369    0.427     0.687
   clock_trunk_south_east_west              2   0.305    0.324     0.506
   clock_tap_south_5 (clkinv_16)            8   0.391    0.423     0.508
   clock_mid_south_5_7 (clkinv_8)          17   0.254    0.439     0.559
   clock_leaf_south_5_131 (clkbuf_8)        1   0.003    0.050     0.375
   register clock pin                                              3.873

   gate branch
   clock_gate_spine (clkinv_16)             8   0.686    0.677     0.653
   clock_gate_branch_6 (clkinv_16)          4   0.605    0.677     0.809
   clock_gate_group_6_0 (clkinv_4)         16   0.152    0.496     0.777
   row gate GCLK (sdlclkp_4)                4   0.040    0.215     0.547
   gate leaf (clkbuf_16)                    1   0.089    0.162     0.349
   register clock pin                                              3.671 (early)

Every stage of the trunk takes 0.5 to 0.7 ns at ss, from its load of 0.3 to
0.7 pF of wire. Grouped by their tap or gate branch, the register clock
pins arrive within 0.1 to 0.3 ns of each other, and the group means lie
within 0.13 ns, so the structural skew of 0.41 ns is spread over every
tap and no single branch is late.

A stronger mid level (not taken)
--------------------------------

With clkinv_16 in place of clkinv_8 below each tap (``make flow-cts`` in its
own folder, three threads), the clock report after the tree read:

================================  ==========  ===========
figure at ss                      clkinv_8    clkinv_16
================================  ==========  ===========
insertion, registers, latest      4.057 ns    4.057 ns
insertion, registers, earliest    3.280 ns    3.189 ns
skew, structural                  0.411 ns    0.507 ns
skew, derated                     0.735 ns    0.825 ns
================================  ==========  ===========

The latest register sits behind a row clock gate, whose branch has no mid
level, so the latest insertion did not move, while the tap paths became
earlier and the skew grew. The change was not taken. The gate branch's
clkinv_4 group stage (0.78 ns at 0.68 ns input slew) is the next lever, with
the spine and branch nets, whose 0.6 to 0.7 pF make the slowest trunk
stages; neither was run.
