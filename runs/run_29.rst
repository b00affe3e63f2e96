Run-29: congestion map of the repaired RTL
==========================================

Run-28's global route did not clear its overflow in three hours and left no
congestion report. Run-29 is the flow of 50ce34b (the RTL of e7b4791) through
global placement on a new machine (``make flow-global NUM_THREADS=8``, 206,162
cells, 46.6% utilization), then one global route of ``4_1_global.odb`` with the
stage's layer adjustments, ``-allow_congestion`` and five overflow iterations,
on four threads (5 min 17 s). The placement has no repair buffers and no
clock tree, so the figures are a lower bound on the demand of run-28.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            668733        564798           84.46%             8 /  2 / 22655
   met2            893135        677176           75.82%             1 /  7 / 8338
   met3            965310        769851           79.75%             7 /  1 / 18840
   met4            671825        275390           40.99%             1 /  5 / 1931
   Total          3199003       2287215           71.50%            17 / 15 / 51764
   [INFO GRT-0018] Total wirelength: 20903073 um

The overflow is not a hot spot. It covers the macro row's channels and the
bands on both sides of it from x = 1.5 mm to 4.8 mm, where the write crossbar
(south) and the buffer manager and framers (north) sit. Only 445 nets have
pins on both sides of the macro row, 241 of them the crossbar's own, so the
demand is the units' own wiring. The write crossbar held 635,700 um2 of the
placed cell area, the segmenters 433,000, the buffer manager 329,800 and the
framers 268,700. Run-25's placement of 151,886 cells on the same outline had
5 congested gcells after its first global route.

By cell type the crossbar was 69,635 cells: 13,773 flops and 34,500 NAND2
and O21AI. Run-30 puts each of its 304 store entries on a clock gate, which
removes 28,373 cells, so most of those were the hold multiplexers of the
12,464 store flops.

Not done: the figures are of the placement before repair and the tree, and
no picture of this placement was kept (the folder was reused for run-30).
