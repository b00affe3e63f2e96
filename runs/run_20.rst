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

The stage started at 12:27 on 14 threads from the global-route stage's
database, beside a sign-off run, a CI dry run and a global route, so that 18
to 24 threads shared the 15 cores. It was stopped in round 3 at the end of the
working session, so run-20 has no routed database yet:

.. code-block:: text

   round      0         1         2
   left   140,020    65,009    59,410      (gate-18: 139,613, 60,050, 55,486)

Round 0 took 32 minutes and round 1 about 28. The next session restarts the
stage from the global-route stage's database, which is kept.
