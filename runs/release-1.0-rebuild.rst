Run release-1.0-rebuild: plain make signoff from a clean clone
==============================================================

Release 1.0 was built again from a clean clone of commit 94718ca, with an
empty build folder and the locked limits beside the clone, by the plain
release command with its default thread counts (8 threads, late stages on
cores 0-7)::

    make signoff

The run started at 09:31 and ended at 12:36 (3 h 5 min). It ended in
SIGNOFF PASS for floe_gso with 29 checks passed, lock and record among
them, and frozen, antenna, rebuilt, levels and faults not applicable. The
record check held every figure to runs/signoff.csv, which the release run of
commit 33d41c7 wrote, so the plain target rebuilds release 1.0 unchanged.
Every own check passed and signoff/pending stayed empty.

Stage times
-----------

================== ========
Stage              Time (s)
================== ========
synthesis          338
floorplan to pdn   104
place              439
detail_place       75
scan_stitch        61
cts                853
route_global       1,156
route              2,350
eco                1,657
finish             95
handoff            564
================== ========

The tree and global-route lines equal those of the release run::

    cts: after repair SS: setup WNS -33.9 TNS -161.9 ps, hold WNS 19.6 TNS 0.0 ps
    route_global: repaired SS: setup WNS -10.4 TNS -14.4 ps, hold WNS 21.7 TNS 0.0 ps
    route_global: repaired FF: setup WNS 181.3 TNS 0.0 ps, hold WNS 6.5 TNS 0.0 ps

IR drop read VDD 2.484 % and VSS 1.940 %, as in run full-7.

Not checked
-----------

- Commit 94718ca holds the make rules of release 1.1 only in part, so this
  run built and signed off release 1.0 alone. A clean run of both releases
  from one ``make signoff`` has not been made.
- Cores 8-14 carried trials of the release 1.1 ECO during this run, so the
  stage times are not those of a quiet machine.
