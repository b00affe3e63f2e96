Run-30: write queue entries on clock gates
==========================================

Each of the 304 write queue entries (16 queues of 19 entries at 12 channels,
41 flops each) gets an ``sdlclkp`` gate opened by the write to it, so its
flops take the push register directly and lose their hold multiplexers.
Synthesis of 50ce34b with that change gives 177,789 cells, 28,373 fewer than
run-29, and the crossbar's placed area falls from 635,700 to 518,500 um2.
Both variants ran through global placement (``make flow-global
NUM_THREADS=8``) and one global route with five overflow iterations, as
run-29. The bench passed 12 of 12 runs on the gated store.

Run-30a gathered each entry's flops at its gate, as ``flow/gate_rows.tcl``
does for the link table rows, in clusters of three-by-three blocks. Run-30b
left the entries where global placement puts them and gathered the rows
alone.

.. code-block:: text

                              run-29       run-30a      run-30b
   cells after synthesis      206,162      177,789      177,789
   utilization at placement   46.6%        42.7%        42.7%
   routing usage              71.50%       68.99%       58.57%
   overflow gcells            51,764       68,938       2,489
   wirelength                 20.90 m      20.07 m      17.24 m

Gathered, the wire barely fell and the overflow rose. We take it that each
bit's 19-to-1 read select then reaches 19 clusters, while spread entries lie
along their read selects; this was not measured further. Run-30b's remaining overflow sits in the channel mouths between
the descriptor banks and bank 2, above them in the north band, and at the
buffer manager's east end (``runs/run30b_congestion.png``; the overflow
bins are dark red, the macros grey, and the units coloured: write crossbar
red, segmenters green, buffer manager yellow, framers blue).

.. image:: run30b_congestion.png

Commit f68f899 takes run-30b's form: ``flow/gate_rows.tcl`` gathers gates
of up to nine flops only, and the clock trunk drives an entry gate's flops
through clkbuf_8 leaves of up to 14 flops within 120 um, as below a tap.
Run-30a's picture is ``runs/run30a_congestion.png``.

Not done: neither variant went through repair, the tree or a full global
route; run-31 does. The clock figures of the entry gates are not yet known.
