Release 1.1 run
===============

Command and commit
------------------

From a clean clone of commit 80e08f4 in a folder outside the checkout, with
its ``build`` a link to an empty folder and the locked limits beside the
clone, with the default thread counts (8 threads, late stages on cores
0-7)::

    make signoff ECO_SIGNOFF_ARGS=--record

The run started at 15:35 UTC and ended at 20:34 UTC (4 h 59 min), and make exited with status 0.

At 16:53, while release 1.0's detailed routing ran, the clone was moved to
commit ab99c2b. That commit changes two files, and neither is read before
release 1.1's sign-off run. ``signoff/pending`` got release 1.1's rows as
they stand now: the equiv row as a 'tool:' row, and the rows that no
longer covered a failure removed. The except list of
``signoff/floe_gso_corrected_irq.toml`` lost eco_irq_*, which matched no
clock tree change. Run eco-irq-2 had shown both to be needed
(runs/eco-corrected-irq.rst). The make rules, the stage scripts and every
other input are those of 80e08f4. The run is therefore one ``make signoff``
from a clean checkout, apart from that move.

``ECO_SIGNOFF_ARGS=--record`` had release 1.1's sign-off write its row of
``runs/signoff.csv``, since the file had none. Release 1.0's sign-off ran
without it and was held to its row. The own checks of release 1.1 in this
run are those of 80e08f4, which did not yet list xor-cones. It ran after
the run, on the run's files (``xor_cones: PASS 58 of 58 registers equal, and the 3 unnamed leaf flip-flops paired by net (20.3 s)``).

Cores 8-14 carried run eco-irq-2's sign-off, own checks and views until
about 17:40, so the stage times up to the detailed routing are not those of
a quiet machine.

Stage times
-----------

============================== ============ ========================
Stage                          Time (s)     Release 1.0 rebuild (s)
============================== ============ ========================
synthesis                      356          338
floorplan to power grid        109          104
global placement               457          439
detailed placement             85           75
scan stitching                 63           61
tree                           1,003        853
global routing                 1,266        1,156
detailed routing               2,429        2,350
ECO                            1,801        1,657
finish                         111          95
1.0 sign-off run               about 1,770
1.0 hand-off views             598          564
1.0 own checks                 about 510
1.1 ECO (eco_edit)             1,438
1.1 finish                     116
1.1 synthesis, patched RTL     397
1.1 sign-off run               about 3,110
1.1 hand-off views             709
1.1 own checks                 about 570
============================== ============ ========================

Release 1.0
-----------

``signoff run signoff/floe_gso.toml`` ended::

    SIGNOFF PASS floe_gso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lock and record passed, so the limits are the locked ones and every figure
lies within 2 % of release 1.0's row. The figures equal those of
release-1.0-rebuild: setup +5.557 ps (func, SS), hold +5.493 ps (FF), 133.48
mW, 117,965 placed cells, 15,717.6 um2 of cell area and 934,987 um of wire.
The tree and global-route lines equal the release run's::

    cts: after repair SS: setup WNS -33.9 TNS -161.9 ps, hold WNS 19.6 TNS 0.0 ps
    route_global: repaired SS: setup WNS -10.4 TNS -14.4 ps, hold WNS 21.7 TNS 0.0 ps

The hand-off views read back and the manifest found that the sign-off
report judged this final database. Every own check passed (scan shift,
SLVT share, grid tracks, geometry above M7, recycle loop at +144.2 ps,
layout figures, four-state), and none wrote a row to ``signoff/pending``.
The final database is not byte-equal to release-1.0-rebuild's, though its
figures are.

Release 1.1
-----------

The ECO stage read the same lines as run eco-irq-2::

    eco: 12854 fillers taken out of a 39.8 x 33.9 um window beside the register block, 24410 free sites
    eco: 259 cells added, 967 fillers removed, 309 nets routed again
    eco: after, extracted SS: setup WNS 2.2 TNS 0.0 ps, hold WNS 23.2 TNS 0.0 ps
    eco: after, extracted FF: setup WNS 176.8 TNS 0.0 ps, hold WNS 5.5 TNS 0.0 ps

``signoff run signoff/floe_gso_corrected_irq.toml`` ended::

    SIGNOFF OPEN floe_gso-corrected-irq (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

SIGNOFF OPEN means that all that failed stands in ``signoff/pending``.
Only SIGNOFF PASS is signed off, so release 1.1 is not. The one open item
is equiv's registers item (58 of 15,924 next states undecided), held by the
'tool:' row. record was not applicable, because the run wrote release
1.1's 20 figures to ``runs/signoff.csv`` (committed after the run). Its
figures equal eco-irq-2's:

=========================== ================
Figure                      Release 1.1
=========================== ================
Setup, func, SS             +2.232 ps
Hold, func, SS              +23.244 ps
Hold, func, FF              +5.520 ps
Power, workload             133.50 mW
Placed cells                118,224
Cell area                   15,743.4 um2
Wire                        935,936 um
IR drop                     VDD 2.48 %, VSS 1.94 %
cells_added                 259 (goal 259)
cells_moved, resized,       0 (goal 0)
removed
nets_rerouted               489 (goal 618)
=========================== ================

The hand-off views of release 1.1 read back, and the manifest found that
release 1.1's sign-off report judged this final database. Every own check
of release 1.1 passed, and none wrote a row to ``signoff/pending``:

============== ===================================================
Check          Result
============== ===================================================
scan-shift     SCAN SHIFT PASS, 16 chains, 15,920 flip-flops
slvt-share     PASS, SLVT 8.0 % of the final cells
grid-tracks    PASS
gds-layers     PASS, no shape above M7
recycle-loop   PASS, worst loop setup slack +144.2 ps at SS
layout-figures PASS at SS and FF
fourstate      PASS on the patched RTL, 23 control outputs known in
               420 samples
xor-cones      PASS, 58 of 58 registers equal (run after make, above)
============== ===================================================

Not checked
-----------

- The clone was moved to ab99c2b during the run (above).
- Release 1.1's equiv is open under a 'tool:' row, and xor-cones stands in
  for the 58 registers that it leaves undecided (runs/eco-corrected-irq.rst).
