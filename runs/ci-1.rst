Run ci-1: CI steps side by side
===============================

CI of the last landing took 3,282 s against an aim of 20 minutes. ``make
ci`` ran its steps one after another: the RTL sign-off (bench, mutants and
coverage), synthesis and the stages through global placement, the
constraint and supply checks in each mode, the floorplan and scan target
check, and the early sign-off on the placed database. Only the checks of the
placed database depend on the flow, so the RTL sign-off waited for nothing,
and the four checks waited only for each other.

Change
------

``make ci`` now runs the RTL sign-off on cores 0-6 while synthesis and the
stages through global placement run on cores 7-14 with 8 threads. Once
``place.odb`` is written, the early sign-off (cores 0-11) and the other
three checks (one core each) start together. The README lists the steps and
their cores. Every check and every mutant is kept, and each sign-off run has
its own ``--out`` folder.

The first trial of the new target passed while running too little. The
commas of ``--only lock,design,bench,mutants,coverage`` split the argument
of make's ``call``, so ``ci-bench`` ran the lock check alone, into the
default folder, and SIGNOFF PARTIAL exits with 0::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PARTIAL floe_gso (not signed off): 1 passed; not run: design, bench, coverage, mutants, ...
    ci-bench: done in 2 s

The list now stands in ``CI_BENCH_CHECKS``. A failure was seen to fail
``make ci`` with its log in two ways. With every core list but the flow's
set to a core that does not exist, each step printed the end of its log and
FAILED, the other branches went on, and ``make ci`` exited with 2. With an
SDC that names a port that does not exist (``CI_SDC``), ``ci-func``
printed::

    ci: FAIL the func SDC does not read: Error: bad_func.sdc, 151 get_ports no_such_port matches nothing
    ci: 1 failures in mode func
    ci-func: FAILED after 58 s, log in build/ci/ci-func/ci-func.log

The whole target then passed on cores 12-14 alone, under load, with the
flow stages up to date from r9. The five steps shared the three cores, so
their times are no guide to the CI machine::

    ci-floorplan: done in 11 s
    ci-shift: done in 181 s
    ci-func: done in 197 s
    ci-bench: done in 506 s
    ci-early: done in 643 s

``make ci`` ended after 648 s with exit 0.

Step times
----------

The stage times come from the stage logs of two earlier builds: ci2, a CI
build of an earlier netlist (98,519 cells, its load not recorded), and r9,
the build of the current commit (109,071 cells). The checks of the placed
design were timed on r9's ``place.odb``, each on one of cores 12-14 at the
same time. Every figure said to be under load was taken while cores 0-11
ran a full build and an ECO run. A step takes as long as before, and only
the critical path changes.

=================================== ======== =========== ========================================
Step                                Time (s) On the path Taken from
                                             after
=================================== ======== =========== ========================================
RTL sign-off                        160      no          ci2, 15 cores. Mutants alone took 766 s
                                                         on 3 cores under load (r9-rtlchecks)
Synthesis                           706      yes         ci2. 640 and 770 s in r9, under load
Floorplan                           21       yes         ci2
Scan insertion                      16       yes         ci2
Tap cells                           12       yes         ci2
Power grid                          117      yes         ci2
Global placement                    1,667    yes         ci2, 8 threads. 2,667 s in r9 (8 threads,
                                                         under load), 2,904 s on 3 cores under load
Constraint checks, func             63       no          1 core, under load
Constraint checks, shift            78       no          1 core, under load
Floorplan and scan target check     10       no          1 core, under load
Early sign-off                      162      yes         ci2, 15 cores. 439 s on 3 cores under load
Old order, sum of the steps         3,012                against 3,282 s at the last landing
New order, critical path            2,701                synthesis to placement and early sign-off
=================================== ======== =========== ========================================

The new ``make ci`` was not timed on the 15 cores, because cores 0-11 were
busy. By ci2's figures it takes about 2,700 s (45 minutes) against 3,012 s.
The saving grows with the time of the RTL sign-off, which was 766 s for
mutants alone on 3 loaded cores. The 20-minute aim is not met, because the
flow branch alone takes 2,539 s.

Global placement
----------------

Placement was timed line by line on cores 12-14 with 3 threads, under load,
from r9's ``pdn.odb`` (109,071 movable cells). It took 2,904 s. Each line
starts with the seconds since the stage began::

     117 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     199 [INFO RSZ-0038] Inserted 2930 buffers in 619 nets.
     628         0 |     +0.0% |       0 |        0 |    100124
    2214     final |     -1.8% |   11929 |     6795 |         0
    2617 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    2836     final |     -0.1% |    6998 |     7060 |         0

============================================================= ========
Phase                                                         Time (s)
============================================================= ========
Libraries, ``pdn.odb`` and the SDC read                       13
Initial placement, 13 conjugate gradient iterations           51
Nesterov placement to overflow 0.63, 260 iterations           53
Timing-driven iteration 1 at overflow 0.63                    2,114
Of which design repair (2,930 buffers in 619 nets)            82
Of which a stretch without output                             429
Of which buffer removal and insertion over 100,124 pins       1,586
Routability, 15 congestion iterations, and Nesterov to 0.19   386
Timing-driven iteration 2 at overflow 0.19                    236
Nesterov to overflow 0.10, scan chains, reports and write     51
============================================================= ========

The first timing-driven iteration takes 73% of the stage. During it,
``top`` showed one busy thread of six, so more cores will not shorten it.
The same pass at overflow 0.19 took a ninth of the time. The following
changes to ``flow/scripts/place.tcl`` could shorten the stage. Each needs a
placement run that holds the setup WNS after detailed placement (place-7:
-0.3 ps) and the overflow at global routing.

- Reweight once, late. ``place.tcl`` sets no reweight points, and the two
  iterations fell at overflows 0.63 and 0.19. With
  ``-timing_driven_net_reweight_overflow`` set to the later point alone,
  the expensive pass is dropped, which saves up to 2,100 s on 3 threads.
- End routability sooner. Congestion fell from 1.123 to 1.078 in 15
  iterations and never reached the target, and each iteration took about
  24 s. A target (``-routability_target_rc_metric``) near the level that is
  reached would stop it after a few iterations.

Without the first pass, the critical path would be about 25 minutes by the
figures above, if the pass takes the same share of placement at 8 threads.
The rest of the way to 20 minutes needs a faster synthesis (287 s in build
base, 706 s in ci2) or a build folder that CI keeps between landings. The
stage stamps hash every input, so a landing that changes no RTL, constraint
or flow file would then skip synthesis through placement. A tool update is
not among the hashed inputs, so such a folder must be emptied when the tools
change.

Not measured
------------

- The new ``make ci`` end to end on 15 free cores, and its flow branch from
  synthesis on cores 7-14.
- The RTL sign-off on 7 cores. It took 160 s on 15 cores (ci2), so it ends
  long before placement.
- Synthesis and the stages before placement on cores 12-14. Their figures
  are those of ci2 and r9.
- Whether placement gives the same database at another thread count. CI
  keeps the 8 threads of a local build.
