CI run time at 12 channels
==========================

CI runs ``make test`` on a clean clone. Its steps are the model self-check,
the flow through global placement with both timing reports, the early
sign-off and the floorplan and scan check, ``signoff run --only
lock,design,bench,coverage,mutants``, and the bad-input cases of the flow's
checks and of the bench. They now run side by side in one make, which keeps
at most ``NUM_THREADS`` recipes going, and both sign-off runs take ``-j
NUM_THREADS``. ``.ci/run`` sets ``NUM_THREADS`` to the core count unless it is
given.

We timed ``.ci/run`` twice, each time on a clean copy with an empty ``HOME``,
``CI=true`` and ``NUM_THREADS=4``, pinned to four cores (``taskset -c 0-3``).
Both runs shared those cores with other work on the machine, whose load
average was 11 to 21 during the first run and 17 to 25 during the second, on
15 cores. The first run was on commit 3794191. The second was on the working
tree after commit 3794191, which held these changes together with uncommitted
edits to the RTL, the bench, the checks, the hand-off scripts and the
documents.

Where the time went
-------------------

On 3794191 every step waited for the one before it. The run used 89 min 47 s
of CPU in 47 min 34 s, so fewer than two of the four cores were busy on
average. Two of its steps repeated work that sign-off also does. The bad
directed case built its own Verilator bench (4 min 44 s), and the coverage
bar built a second bench with line coverage and ran every run on it (5 min
52 s), which sign-off's coverage check now does. The via case of the stream
took under a second and is gone, since sign-off's DRC and LVS judge the GDS.

In the working tree the flow and sign-off run side by side. Once global
placement ends, the timing reports, the early sign-off, the floorplan check
and the check cases start as job slots free. The bad directed case runs on
the bench that sign-off has just built (``build/signoff-ci/bench/obj/bench``).

=============================================  ============  ============
step                                           3794191       working tree
=============================================  ============  ============
model self-check                               1 s           1 s
synthesis                                      4 min 12 s    6 min 3 s
floorplan and power grid                       26 s          46 s
global placement, scan and legalization        3 min 41 s    3 min 59 s
timing reports at global placement, 2 modes    1 min 51 s    2 min 26 s
early sign-off                                 5 min 20 s    8 min 44 s
floorplan and scan check                       15 s          39 s
flow steps, from the start                     15 min 46 s   19 min 37 s
sign-off run, from its own start               16 min 40 s   35 min 45 s
bad-input cases of the flow's checks           4 min 31 s    6 min 47 s
stream via case                                under 1 s     removed
bench build for the bad directed case          4 min 44 s    none
bad directed case                              1 s           1 s
coverage bench, runs and bars                  5 min 52 s    removed
whole ``make test``                            47 min 34 s   35 min 48 s
CPU time, user and system                      89 min 47 s   82 min 6 s
=============================================  ============  ============

In the second run the sign-off run started at once and the flow steps ended
after 19 min 37 s, beside it. Sign-off then decided the run alone. Its item
times were:

=====================  ==========  ============
item                   3794191     working tree
=====================  ==========  ============
bench                  255 s       1,252 s
coverage               not run     1,260 s
mutants                1,000 s     2,145 s
=====================  ==========  ============

The end of the second run's log::

    test: test-model passed at 1 s
    test: test-flow passed at 1177 s
    PASS  coverage     3 of 3 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 2145 s
    test: test-signoff passed at 2147 s
    bench-bad: the directed run failed on the bad file, as it must
    test: test-cases passed at 2148 s
    test: 4 passed, 0 failed in 2148 s

Result
------

The run on four shared cores took 35 min 48 s against 47 min 34 s, and is
now bound by CPU. Its 82 min of CPU over 36 min come to 2.3 cores on
average, because other work took the rest of the four. Even on four free
cores it could not end in less than about 21 minutes. Sign-off makes three
Verilator builds of its own (bench, coverage, mutants), and while synthesis,
global placement and the early run went on beside them, the coverage and
mutant builds each took about 16 minutes. The bench item grew from 255 s to
1,252 s because its runs started only when those two builds had ended.

On CI's 15 cores the flow steps should be the longest path. The dry run of
commit 7658536 on 15 cores, with eight threads for OpenROAD, gave them as
synthesis 4 min 48 s, floorplan and grid 37 s, global placement 2 min 15 s
and the early run 5 min 8 s, and the sign-off run, without coverage, as
7 min 56 s. From those figures we expect ``make test`` to take 13 to 15
minutes there. This is an estimate. We did not run it on 15 cores, because
the runs here were held to four.

A clean clone of commit 503831a then ran ``.ci/run`` with ``NUM_THREADS=6``,
an empty HOME and the lock beside it, while another build's global route
(six threads, mostly one busy) and the first minutes of a detailed route
(eight threads) ran too. Every step passed:

.. code-block:: text

   test: test-model passed at 0 s
   test: test-flow passed at 867 s
   test: test-signoff passed at 938 s
   test: test-cases passed at 939 s
   test: 4 passed, 0 failed in 939 s

That is 15 min 39 s, within the 20 minutes.

Not checked and weaknesses
--------------------------

- The run on 15 free cores was not made, nor ``.ci/run`` without
  ``NUM_THREADS``, where it takes the core count.
- ``make`` prints each step's output when that step ends (``-O``), so the
  sign-off step shows nothing for most of the run.
- The bad directed case depends on the place where sign-off keeps its bench.
  If sign-off moves it, the step fails with ``No rule to make target
  'build/signoff-ci/bench/obj/bench'``, as it did when we ran ``make test``
  with a sign-off check name that does not exist. It does not pass.

A clean clone of commit c05ebfd ran it the same way, beside a detailed route
on eight threads and the repair of a global route. The mutants alone took
1,247 s of the sign-off step, and the bench cases ran after it:

.. code-block:: text

   test: test-flow passed at 1147 s
   test: test-signoff passed at 1249 s
   test: test-cases passed at 1727 s
   test: 4 passed, 0 failed in 1727 s

That is 28 min 47 s, over the 20 minutes on a loaded machine.

A clean clone of commit 4b9ad11 (with the bench's reset edge at time zero)
ran it with six threads beside two ECO runs and a sign-off run:

.. code-block:: text

   test: test-flow passed at 1133 s
   test: test-signoff passed at 1183 s
   test: test-cases passed at 1727 s
   test: 4 passed, 0 failed in 1727 s

The later commits of that round change the ECO stage, the GDS stream and
documents, which ``make test`` does not run.

A clean clone of commit 98a96e8 (synthesis without widened memories) passed
with four threads beside a sign-off run:

.. code-block:: text

   test: test-flow passed at 1033 s
   test: test-signoff passed at 1711 s
   test: test-cases passed at 2291 s
   test: 4 passed, 0 failed in 2291 s

A clean clone of commit 67c0995 (the gate-18 record and the ECO stage's
extraction fix) passed with four threads beside run-20's detailed route on 14
threads, a sign-off run and a global route, with 20 to 24 threads asking for
15 cores:

.. code-block:: text

   test: test-flow passed at 1552 s
   test: test-signoff passed at 2432 s
   test: test-cases passed at 2968 s
   test: 4 passed, 0 failed in 2968 s

A clean clone of commit 4bdbdd5 (the ECO stage's check for opens, with its
bad SPEF case in ``make test``) passed with four threads beside run-20b's
sign-off run with ``--only`` on eleven cores, ``make views`` and our clock
report:

.. code-block:: text

   test: test-model passed at 0 s
   test: test-flow passed at 703 s
   test: test-signoff passed at 1218 s
   test: test-cases passed at 1501 s
   test: 4 passed, 0 failed in 1501 s

A clean clone of commit 3a5af44 (the ECO rounds and the scaled signal wire)
passed with four threads beside run-21's ECO route on 14 threads, run-22's
global-route stage and a sign-off DRC run:

.. code-block:: text

   test: test-model passed at 1 s
   test: test-flow passed at 789 s
   test: test-signoff passed at 1398 s
   test: test-cases passed at 1694 s
   test: 4 passed, 0 failed in 1694 s

A clean clone of commit 4e44cb9 (the ECO's detour chains, clock pins and recovery)
passed with four threads beside run-24's ECO rounds on 14 threads:

.. code-block:: text

   test: test-model passed at 1 s
   test: test-flow passed at 756 s
   test: test-signoff passed at 1354 s
   test: test-cases passed at 1642 s
   test: 4 passed, 0 failed in 1642 s

A clean clone of commit a4cd918 (run-24's records) passed with eight threads
on an otherwise idle machine:

.. code-block:: text

   test: test-model passed at 0 s
   test: test-flow passed at 615 s
   test: test-signoff passed at 685 s
   test: test-cases passed at 922 s
   test: 4 passed, 0 failed in 922 s

A clean clone of commit 2b30465 (the route stage's checkpoint and wire rule
step, the ECO's recovery margin and shift round) passed with three threads
under ``nice``, beside run-25's route stage on 14 threads:

.. code-block:: text

   test: test-model passed at 0 s
   test: test-flow passed at 2003 s
   test: test-signoff passed at 2727 s
   test: test-cases passed at 2912 s
   test: 4 passed, 0 failed in 2912 s

That is 48 min 32 s, over the 20-minute goal, on three threads beside a
route on 14: the run shows that the commit passes, not the time that CI
takes on its own.

A clean clone of commit 32b477d (the README row of the shift round) passed
on 14 threads with nothing else running: 4 of 4 in 718 s (12 min).

A clean clone of commit 5137a17 (the RTL repairs with 23 scan chains, the
16- and 20-channel bench in ``make test``, and the floorplan check's room
rule) passed on eight threads beside run-26's placement on six:

.. code-block:: text

   test: test-model passed at 1 s
   test: test-flow passed at 614 s
   test: test-signoff passed at 866 s
   test: test-cases passed at 1135 s
   test: 4 passed, 0 failed in 1135 s

That is 18 min 55 s, within the 20-minute goal, although the design grew to
185,720 cells and the bench to 12 runs plus 10 at 16 and 20 channels.

A clean clone of 06fe7e2 (RTL of e7b4791, 206,162 cells) passed on six
threads beside run-28's tree and global route on eight:

.. code-block:: text

   59 passed, 0 failed
   test: test-model passed at 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 216 s
   PASS  constrained  19 of 19 items passed, 218 s
   PASS  sdc          27 of 27 items passed, 219 s
   PASS  placement    2 of 2 items passed, 259 s
   test: test-model passed at 0 s
   test: test-flow passed at 768 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        20 of 20 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 1072 s
   test: test-signoff passed at 1073 s
   test: test-cases passed at 1371 s
   test: 4 passed, 0 failed in 1371 s

That is 22 min 51 s, over the 20-minute goal on six threads; the flow
through global placement took 12 min 48 s of it.

A clean clone of 04f85ce, with the longer ``allocation`` run, passed on 14
threads with nothing else running:

.. code-block:: text

   test: test-model passed at 1 s
   test: test-signoff passed at 790 s
   test: test-flow passed at 863 s
   test: test-cases passed at 1081 s
   test: 4 passed, 0 failed in 1081 s

That is 18 min 1 s. Sign-off's mutants check caught 28 of 30 mutants and 17
of 20 in control logic.
