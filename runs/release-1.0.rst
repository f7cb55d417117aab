Release 1.0 run
===============

Command and commit
------------------

From a clean clone of commit 33d41c7 in a folder outside the checkout,
with its ``build`` a link to an empty folder, on cores 8-14::

    taskset -c 8-14 make -j2 signoff LATE_CPUS=8-14 LATE_THREADS=8 SIGNOFF_ARGS=--record

Started at 01:36 UTC. Cores 0-7 ran full-7's ECO, sign-off, hand-off and
own checks at the same time, in another build folder.

Commit 33d41c7 has the RTL of commit d0c4c10 and the stage inputs of full-7
(commit e06900f), with ``signoff/pending`` empty. Between 4973a21, whose
tree stage full-6 ran, and 33d41c7, ``flow/scripts/clone_gates.tcl`` was
reorganised (commit 0a7ad3c: cloning and splitting share helper procedures)
and the tree stage now counts that file among its inputs. The release run's
tree stage printed the same sizing lines and the same slack as full-6's:

    cts: clock drivers changed: {ICGx4_ASAP7_75t_L to ICGx5_ASAP7_75t_L} 151 {BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L} 9 {BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L} 3 {ICGx5_ASAP7_75t_L split} 96; worst clock pin slew 62.8 ps, 2 drivers over 48.0 ps
    cts: after repair SS: setup WNS -33.9 TNS -161.9 ps, hold WNS 19.6 TNS 0.0 ps
    cts: after repair FF: setup WNS 130.3 TNS 0.0 ps, hold WNS 7.3 TNS 0.0 ps

and its ECO stage read the same extracted figures as full-6 and full-7
before and after its repair.

Stage times
-----------

========================== ========
Stage                      Time (s)
========================== ========
synthesis                  298
floorplan to power grid    84
global placement           381
detailed placement         82
scan stitching             63
tree                       871
global routing             1,082
detailed routing           2,332
ECO                        1,887 (one repair round and one pass-through)
finish                     99
========================== ========

The sign-off run and the hand-off views ran side by side after finish
(hand-off views 828 s), then the project's own checks.

Verdict
-------

``signoff run`` ended::

    SIGNOFF PASS floe_gso: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable in this run, because the locked limits were not
beside the clone and there was nothing to compare
``signoff/floe_gso.limits.toml`` with. The lock comparison for commit
33d41c7 is the one that CI made when the commit landed, since ``make ci``
runs ``signoff run --only lock,design,bench,mutants,coverage``. Full-7's
sign-off run, made in the project's own checkout, passed lock with the same
limits file. ``record`` was not applicable because the run was made with
``--record``. It wrote its 20 figures to ``runs/signoff.csv`` (committed
after the run) and compared none.

Each check's item count equals full-7's. The figures equal full-7's:
setup +5.557 ps (func, SS), hold +5.493 ps (FF), power 133.48 mW, 117,965
placed cells, 15,717.6 um2 of cell area and 934,987 um of wire.

Own checks
----------

All pass, and ``signoff/pending`` stayed empty:

============== ===================================================
Check          Result
============== ===================================================
scan-shift     SCAN SHIFT PASS, 16 chains
slvt-share     PASS, SLVT 8.0 % of the final cells
grid-tracks    PASS
gds-layers     PASS, no shape above M7
recycle-loop   PASS, worst loop setup slack +144.2 ps at SS
layout-figures PASS at SS and FF; clk_core registers at SS 251.1 to
               386.1 ps, mean 306.7, skew 135.0 ps
fourstate      PASS, 23 control outputs known in 420 samples
============== ===================================================

The grid-tracks check and the hand-off track report measure the final
database with the same script and read the same shares. Over the core the grid holds 8.2 % (VDD) and 8.3 % (VSS) of the
M6 tracks and 20.7 % and 20.9 % of the M7 tracks. Over the macros it holds
8.0 % and 8.6 % of M6 and 21.9 % and 20.9 % of M7, and both rails together
hold 16.6 % of M6 there, against the check's limit of 45 %. The power grid
stage's own report read 9.4 %, 9.5 %, 23.0 % and 23.3 % for the same
straps, because it counts the tracks in another way (Floe-GSO plan, Power
grid). Both reports equal those of full-7.

The make command ended after the last own check with no miss written to
``signoff/pending``. Every figure in the README comes from full-7, and
this run read the same values; none changed.
