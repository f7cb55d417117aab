Run ci-2: placement without the supply walks
============================================

Global placement was the longest step on the path of ``make ci`` (1,667 s in
ci2, 2,667 s in r9). Most of it is the first timing-driven iteration. In
ci-2a, which ran r9's place stage again from r9's ``pdn.odb`` on cores 8-10
with 3 threads, that iteration took 1,628 s of the 2,079 s of
``global_placement``. Each line starts with the seconds since the stage
began, to within 5 s::

      60 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     110 [INFO RSZ-0038] Inserted 2930 buffers in 619 nets.
     406         0 |     +0.0% |       0 |        0 |    100124
    1678     final |     -1.8% |   11929 |     6795 |         0
    1909 [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    2069 [INFO GPL-0106] Timing-driven: worst slack -9.434e-10

Cause
-----

Each timing-driven iteration runs ``repair_design`` and then rebuilds the
buffering of every net, the table of removed and inserted buffers over
100,124 driver pins. Both keep their changes, because
``-keep_resize_below_overflow`` defaults to 1. The rebuilding runs on one
thread. OpenROAD's source is not installed, so the order of these steps was
read from the symbols of the binary, and the time was sampled with ``perf``
and ``gdb`` while ci-2a ran.

- In the 296 s without output before the table, 99.7% of the samples were
  in ``odb::dbNetITermItr::size``, called from
  ``rsz::Rebuffer::fullyRebuffer`` as it counts the pins of every net on
  each buffer while it chooses the pins to rebuild.
- In the table, a quarter of the samples were in the same count, under
  ``importBufferTree``, and most of the others in
  ``est::EstimateParasitics::updateParasitics``, which calls
  ``sta::Sta::delaysInvalidFromFanin`` and gathers every pin of the changed
  net into a set.

The 9,685 buffers that synthesis left have their VDD and VSS pins on the
supply nets, which the power grid stage connects to 115,081 pins each. So
each count and each invalidation that touches one of these buffers walks
both nets in full. Buffers that placement inserts stay off the supply until
the ``global_connect`` after ``global_placement``. The second iteration,
which removes 6,998 of those, took 160 s.

Fix
---

``flow/scripts/place.tcl`` disconnects the supply pins of the synthesized
buffers (19,370 pins) before ``global_placement``, and the
``global_connect`` that already followed it connects them again. Placement
does not read the supply nets, so nothing else changes. The first iteration
now takes 150 to 226 s, and its stretch without output 15 s (ci-2b)::

    place: 19370 supply pins of synthesized buffers disconnected
      55 [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
     120         0 |     +0.0% |       0 |        0 |    100124
     195     final |     -1.8% |   11929 |     6795 |         0

Results
-------

Each run started from r9's stage outputs through ``pdn.odb`` in a build
folder of its own. Runs a and b ran at the same time, as did d and e, while
the main build used cores 0-7. ci-2b ran an earlier wording of the same
lines. HPWL and overflow are the last row of the placer's table. Setup is
as the stage reports it after the scan chains are stitched, at SS with
placement parasitics. The stage reports no hold, so hold was read from
``place.odb`` with the same parasitics. n.m. means not measured, n.r. not
reached.

====== ====== ======= ========= =========== ========== ======== ========== ========== ===============
Run    Script Threads Stage (s) Iteration 1 HPWL (um)  Overflow Setup WNS  Setup TNS  Hold WNS / TNS
                                (s)                             (ps)       (ps)       (ps)
====== ====== ======= ========= =========== ========== ======== ========== ========== ===============
r9     before 8       2,667     n.m.        696,172    0.100    -198.7     -3,471.0   -19.5 / -272.9
ci-2a  before 3       2,079 [1] 1,628       696,172    0.100    n.r.       n.r.       n.m.
ci-2b  after  3       620       150         696,172    0.100    -198.7     -3,471.0   same database
ci-2c  after  6       856       226         696,172    0.100    -198.7     -3,471.0   n.m.         
ci-2d  before 3       2,345     1,789       696,172    0.100    -198.7     -3,471.0   same database
ci-2e  after  3       862       221         696,172    0.100    -198.7     -3,471.0   -19.5 / -272.9
====== ====== ======= ========= =========== ========== ======== ========== ========== ===============

[1] ci-2a stopped after ``global_placement`` with a Tcl error, because
``place.tcl`` was edited in its checkout while it ran. Its time ends at
``GPL-1001``, and its figures up to there match r9's log.

The stage logs of all five runs match r9's line for line, apart from the
added line. A listing of every instance of ``place.odb`` (name, master,
location, orientation and the net on each pin) from ci-2b, ci-2d and ci-2e
equals r9's, VDD and VSS included. In each pair the stage took 2.7 to 3.4
times less time. By ci-1's step times, the path of ``make ci`` from
synthesis to the early sign-off now takes about 28 to 32 minutes, and
synthesis (706 s) is its longest step.

Not checked
-----------

- ``make ci`` step by step on cores 7-14 with 8 threads as CI runs it. CI
  of the landing of commit cde3d30, which carries this change, took 2,072 s
  in all (against 3,282 s before, ci-1.rst), still above the aim of 20
  minutes. Its step times were not available here.
- Why ci-2c, on 6 threads, took longer than ci-2b on 3. The runs did not
  share their time, and the main build's load differed.
- The stages after placement. Their input database is unchanged, but their
  stamps follow ``place.tcl``, so the next build runs them again.
- Whether the repairs of the later stages pay the same walks. After
  placement every buffer is on the supply nets, and ``cts`` took 1,529 s in
  r9.
