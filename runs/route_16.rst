Global route of route-15's tree, and the route to the end
=========================================================

Route-15 (runs/route_15.rst) stopped at global route with 65 overflow in 52
gcells: along the top edge of descriptor bank 0 and the banks beside it, in
a column over descriptor bank 0, and at the mouth of the channel between bank
1 and descriptor bank 0. The overflow is one track over in each gcell
(capacity 13 to 17 horizontal tracks), and the nets there are crossbar,
segmenter and framer nets with a few clock leaf nets; the trunk nets with the
double-width rule are not among them.

Four global routes of route-15's tree database (5_cts.odb), two threads
each, side by side, took one lever each:

==========  ==================================  ===========================================
run         change                              result
==========  ==================================  ===========================================
route-16a   met1 reserve 0.45 (was 0.5)         no overflow, 18 min 26 s, 15.14 m of wire
route-16b   met2 reserve 0.25 (was 0.3)         overflow left after 50 rounds; GRT-0273
                                                then dropped the trunk rule and started
                                                again; stopped
route-16c   100 overflow rounds (was 50)        stopped at round 45 once 16a had passed
route-16d   no non-default rule on 37 trunk     stopped at round 46 once 16a had passed
            and tap nets
==========  ==================================  ===========================================

Route-16a's layer usage (demand against the derated resource):

.. code-block:: text

   met1            701339        441586           62.96%             0 /  0 /  0
   met2            893135        511014           57.22%             0 /  0 /  0
   met3            965310        549973           56.97%             0 /  0 /  0
   met4            671825        182851           27.22%             0 /  0 /  0

The reserve on met1 is now 0.45 in flow/config.mk. Route-14e, at 0.5 on
route-13's tree, showed that the router converges once met1 is held back by
about half; 0.45 gives global route 6% more met1 than 0.5.
