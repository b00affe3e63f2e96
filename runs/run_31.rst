Run-31: the flow of the gated write queue entries to global route
=================================================================

Run-31 is the flow of f68f899 (the quota select of 0a8492d and a clock gate
on each write queue entry) from an empty build folder on eight threads:
``make flow-cts`` from 20:36, then ``make flow-groute`` from 21:16. The tree
stage was run again in a separate folder from the same ``4_3_repair.odb``
with the trunk changes of the next commit (run-31b, four threads), and its
global route was started beside the first.

Synthesis and placement
-----------------------

.. code-block:: text

                                   run-28 (e7b4791)    run-31 (f68f899)
   cells after synthesis           206,162             167,690
   utilization at placement        46.6%               40.9%
   setup at ss after repair        -0.992 ns           -0.016 ns
   setup TNS after repair          -85.5 ns            -0.026 ns
   hold at ff after repair         +0.058 ns           +0.099 ns

The placement report (``flow/report.tcl`` on ``4_3_repair.odb``, functional
mode) has no unconstrained endpoint and no unbounded crossing. The repair
ended on three endpoints, worst ``u_framer1/round_mask[41]_reg/D``.

Clock tree
----------

Our clock report on ``5_cts.odb`` (``make checks-clock-cts``, placement
parasitics, ss):

.. code-block:: text

                                        run-28    run-31    run-31b   limit
   insertion, registers, latest          4.118     4.921     4.483     4.0
   insertion, SRAM pins, latest          4.059     4.350     3.920     4.0
   skew, derated, all sinks              0.831     1.630     1.312     0.7
   setup at ss after the tree stage     -0.35     -0.60     -0.24
   hold at ff after the tree stage      +0.10     +0.09     +0.10

In run-31 an entry gate drove 11 clkbuf_8 leaves (median) on 0.24 pF and
took 1.04 ns, and five light south taps hung from one quarter inverter
(0.97 pF, 0.83 ns). Run-31b gives entry gates clkbuf_16 leaves of up to 14
flops within 300 um and keeps taps down to 150 sinks. Its latest register
is a write queue entry (``u_write_xbar/g_lane[2].g_bank[3].g_entry[15]``)
behind the gate quarter, gate group, gate and leaf (1.17 ns of gate and
leaf); the earliest are registers of the light south taps. Both limits stay
missed.

Global route
------------

The global-route stage on run-31's tree ran 50 overflow iterations in
52 minutes, then took the wire rule off two south trunk nets
(``GRT-0273``) and went on; it was stopped at 22:38, 82 minutes in, as not
converging. Run-31b's stage, on five threads, did the same (``GRT-0273``
on the south spine and a north tap net after 50 iterations) and was stopped
at 22:52 after 91 iterations. A global route of run-31b's tree
with five overflow iterations (``-allow_congestion``, two threads) gives
the map:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            666645        499438           74.92%             6 /  1 / 4781
   met2            893135        640491           71.71%             1 /  5 / 2752
   met3            965310        673759           69.80%             6 /  1 / 3120
   met4            671825        229887           34.22%             1 /  3 / 454
   Total          3196915       2043575           63.92%            14 / 10 / 11107
   [INFO GRT-0018] Total wirelength: 19043703 um

.. image:: run31_congestion.png

Against run-30b's global placement (the RTL before the quota select),
the wire grew by 1.8 m and the overflow by 8,600 gcells through repair and
the tree. Of the 8,241 gcells that the report lists, 4,815 lie
over the macros at zero capacity; their nets belong to the read crossbar,
framer 0, the buffer manager, the write crossbar and segmenter 2. The rest
crowd the descriptor banks and the channels either side of them, where the
clock spine, the read crossbar and the framers' table reads meet, and the
band above bank 1. Run-25's placement, which routed, had 151,886 cells.

Not done
--------

No global route without overflow, so no detailed route, ECO or sign-off of
the repaired RTL. Which nets cross the macros at zero capacity, and why the
router keeps them there, was not traced.
