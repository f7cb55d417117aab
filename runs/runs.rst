Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C, with
ideal clocks and placement parasitics at the placement stage. n.r. means
that the stage or figure was not reached.

========= ========== =========== ================= ================= ============= ========= ===== =================
Run       Commit     Stage       Setup WNS (ps)    Setup TNS (ps)    Hold WNS (ps) Overflow  DRC   Area (um2)
========= ========== =========== ================= ================= ============= ========= ===== =================
synth-1   5d97cdd    synthesis   n.r.              n.r.              n.r.          n.r.      n.r.  18,390
place-2   af73fcc    placement   -281.5 func       -698,656 func     -76.7 func    n.r.      n.r.  13,604 + 6,742
                                 +1,435 shift      0 shift           +11.6 shift
place-3   3e314a2    placement   -177.9 func       -141,916 func     n.r.          n.r.      n.r.  n.r.
                     tree        -297.4 func       -1,197,920 func   +15.0 func    n.r.      n.r.  n.r.
place-4   7d16fdb    placement   -147.9 func       -84,782 func      -17.6 func    n.r.      n.r.  13,834 + 6,742
                                 +1,560 shift      0 shift           +10.9 shift
full-1    7d16fdb    tree        -98.0 func        -66,259 func      +10.2 func    n.r.      n.r.  n.r.
                     global rt.  -129.4 func       -160,659 func     +8.0 func FF  0         n.r.  n.r.
                     detail rt.  n.r.              n.r.              n.r.          n.r.      3     n.r.
place-5   0ace83f    placement   -70.1 func        -5,653 func       -20.2 func    n.r.      n.r.  13,755 + 6,742
                                 +1,539 shift      0 shift           +11.6 shift
place-6   6695cc9    placement   -60.3 func        -2,712 func       -18.9 func    n.r.      n.r.  13,855 + 6,742
                                 +1,617 shift      0 shift           +11.1 shift
place-7   848e030    placement   -0.3 func         -0.3 func         -21.9 func    n.r.      n.r.  13,845 + 6,742
                                 +1,567 shift      0 shift           +11.0 shift
full-2    b1a55d3    tree        -13.0 func        -13 func          +10.3 func    n.r.      n.r.  21,829 with macros
                     global rt.  -94.6 func        -19,192 func      +8.0 func FF  0         n.r.
                     detail rt.  n.r.              n.r.              n.r.          n.r.      0
                     sign-off    -88.6 func SS     -12,200 func SS   -0.8 FF       n.r.      pass  14,918 + 6,742
r8-trial  2e09f45    tree        -16.3 func        -20 func          +16.7 func    n.r.      n.r.  n.r.
                     global rt.  -74.7 func        -16,443 func      +8.0 func FF  0         n.r.  n.r.
full-3    b005670    placement   +3.3 func         n.r.              n.r.          n.r.      n.r.  n.r.
                     tree        -123.4 func       -841 func         +8.7 func FF  n.r.      n.r.  22,423 with macros
                     global rt.  -92.5 func        -9,137 func       +8.0 func FF  0         n.r.  22,444 with macros
ci-2e     5376e21    global pl.  -198.7 func       -3,471 func       -19.5 func    n.r.      n.r.  21,581 with macros
r10-a     607e7f7    tree        -106.4 func       -2,094 func       +8.7 func FF  n.r.      n.r.  n.r.
                     global rt.  -86.1 func        -5,806 func       +3.7 func FF  0         n.r.  n.r.
r10-b     bae9425    tree        -64.4 func        -674 func         +8.7 func FF  n.r.      n.r.  22,657 with macros
                     global rt.  -54.4 func        -6,625 func       +8.0 func FF  0         n.r.  n.r.
r11       6f00096    placement   +3.3 func         n.r.              n.r.          n.r.      n.r.  21,665 with macros
                     tree        -30.7 func        -208 func         +7.4 func FF  n.r.      n.r.  22,462 with macros
                     global rt.  -75.0 func        -2,624 func       +6.7 func FF  0         n.r.  22,485 with macros
r11-grt   ea2eaab    global rt.  -4.6 func         -6 func           +6.7 func FF  0         n.r.  n.r.
full-4    ea2eaab    placement   +3.3 func         n.r.              n.r.          n.r.      n.r.  n.r.
(r12)                tree        -30.7 func        -208 func         +7.4 func FF  n.r.      n.r.  n.r.
                     global rt.  -4.6 func         -6 func           +6.7 func FF  0         n.r.  n.r.
                     detail rt.  -9.5 func SS      -15 func SS       -2.1 FF       n.r.      0     22,491 with macros
                     ECO         n.r. (78 markers) n.r.              n.r.          n.r.      78    n.r.
                     sign-off    -9.5 func SS      -15 func SS       -2.1 FF       n.r.      pass  15,574 + 6,742
full-5    1a4116f    ECO         -14.8 func SS     -15 func SS       +4.3 FF       n.r.      0     n.r.
r13t      638f42e    tree        -69.5 func        -230 func         +8.1 func FF  n.r.      n.r.  n.r.
r14-t2    180fefc    tree        -65.7 func        -614 func         +7.2 func FF  n.r.      n.r.  n.r.
full-6    4973a21    tree        -33.9 func        -162 func         +7.3 func FF  n.r.      n.r.  22,509 with macros
(r14)                global rt.  -10.4 func        -14 func          +6.5 func FF  0         n.r.  22,634 with macros
                     detail rt.  +0.2 func SS      0                 +3.2 FF       n.r.      0     n.r.
                     sign-off    +0.2 func SS      0                 +3.2 FF       n.r.      pass  15,717 + 6,742
full-7    e06900f    ECO         +5.6 func SS      0                 +5.5 FF       n.r.      0     n.r.
(r14e)               sign-off    +5.6 func SS      0                 +5.5 FF       n.r.      pass  15,718 + 6,742
release   33d41c7    sign-off    +5.6 func SS      0                 +5.5 FF       n.r.      pass  15,718 + 6,742
eco-irq-1 75f473d    1.1 ECO     +2.4 func SS      0                 -3.8 FF       n.r.      0     n.r.
                     sign-off    +2.4 func SS      0                 -3.8 FF       n.r.      pass  15,743 + 6,742
eco-irq-2 80e08f4    1.1 ECO     +2.2 func SS      0                 +5.5 FF       n.r.      0     n.r.
                     sign-off    +2.2 func SS      0                 +5.5 FF       n.r.      pass  15,743 + 6,742
release-  80e08f4    1.0 sign-o. +5.6 func SS      0                 +5.5 FF       n.r.      pass  15,718 + 6,742
1.1       (ab99c2b)  1.1 sign-o. +2.2 func SS      0                 +5.5 FF       n.r.      pass  15,743 + 6,742
units-1   5111e2b    global pl.  -493.1 func       -100,532 func     n.r.          n.r.      n.r.  n.r.
                     detail pl.  -244.5 func       -60,317 func      n.r.          n.r.      n.r.  22,146 with macros
units-2   5111e2b    global pl.  -315.7 func       -96,797 func      n.r.          n.r.      n.r.  22,093 with macros
(edited)
units-3   ed2b1bf    global pl.  -119.7 func       -134,258 func     n.r.          n.r.      n.r.  21,976 with macros
                     detail pl.  +4.5 func         0                 n.r.          n.r.      n.r.  22,028 with macros
units-4   ed2b1bf    global pl.  -212.7 func       -3,489 func       n.r.          n.r.      n.r.  n.r.
(edited)             detail pl.  -0.4 func         -0.4 func         n.r.          n.r.      n.r.  21,996 with macros
release-  ed2b1bf    global pl.  -248.6 func       -144,259 func     n.r.          n.r.      n.r.  21,964 with macros
1.2 (1st)            detail pl.  -0.4 func         -0.4 func         n.r.          n.r.      n.r.  22,017 with macros
                     tree        -56.7 func        -800 func         +6.2 func FF  n.r.      n.r.  22,968 with macros
                     global rt.  -10.0 func        -366 func         +7.6 func FF  0         n.r.  23,110 with macros
                     detail rt.  -10.8 func SS     -189 func SS      -0.4 FF       n.r.      0     n.r.
                     ECO         n.r. (GRT-0263)   n.r.              n.r.          n.r.      n.r.  n.r.
release-  a22b2af    ECO         -1.1 est. SS      -2 est. SS        +5.1 est. FF  n.r.      518   n.r.
1.2-cont                         (stopped)
release-  f20c129    ECO         -1.1 est. SS      -2 est. SS        +5.1 est. FF  n.r.      518   n.r.
1.2-cont2 (local)                (stopped)
eco-probe 5fe4cd2    ECO route   n.r.              n.r.              n.r.          n.r.      87/64 n.r.
-a, -b                           (one iteration,
                                 DRT-1231)
release-  7edf4ed    ECO         -4.5 est. SS      -13 est. SS       +5.1 est. FF  n.r.      0     n.r.
1.2-cont3            extracted   -1.1 func SS      -1.1 func SS      +4.2 FF
release-  7edf4ed    global rt.  -10.7 func        -117 func         +11.0 func FF 0         n.r.  n.r.
1.2-2                detail rt.  -13.1 func SS     -30 func SS       +1.6 FF       n.r.      0     n.r.
                     ECO         +0.4 func SS      0                 +5.4 FF       n.r.      0     n.r.
                     sign-off    +0.35 func SS     0                 +5.4 FF       n.r.      pass  15,992 + 6,742
release-  d4f14c9    global rt.  -10.7 func        -117 func         +11.0 func FF 0         n.r.  n.r.
1.2-3                detail rt.  -13.1 func SS     -30 func SS       +1.6 FF       n.r.      0     n.r.
                     ECO         +0.4 func SS      0                 +5.4 FF       n.r.      0     n.r.
                     sign-off    +0.35 func SS     0                 +5.4 FF       n.r.      pass  15,992 + 6,742
release-  937d0e3    tree        -34.0 func        -1,316 func       +8.9 func FF  n.r.      n.r.  n.r.
1.2-4                global rt.  -10.7 func        -117 func         +11.0 func FF 0         n.r.  n.r.
                     detail rt.  -13.1 func SS     -30 func SS       +1.6 FF       n.r.      0     n.r.
                     ECO         +0.4 func SS      0                 +5.4 FF       n.r.      0     n.r.
                     sign-off    +0.35 func SS     0                 +5.4 FF       n.r.      pass  15,992 + 6,742
fallback- 4aa454e    global pl.  -252.6 func       -3,866 func       n.r.          n.r.      n.r.  n.r.
1                    detail pl.  +1.5 func         0                 n.r.          n.r.      n.r.  n.r.
                     tree        -34.0 func        -1,316 func       +8.9 func FF  n.r.      n.r.  n.r.
                     global rt.  -10.7 func        -117 func         +11.0 func FF 0         n.r.  n.r.
flat-1    6e4daaa    global pl.  -211.3 func       -4,971 func       n.r.          n.r.      n.r.  21,653 with macros
(flat)               detail pl.  -15.8 func        -17.3 func        n.r.          n.r.      n.r.  21,849 with macros
                     tree        -36.8 func        -288 func         +9.2 func FF  n.r.      n.r.  22,649 with macros
                     global rt.  -46.0 func        -227 func         +9.6 func FF  0         n.r.  22,767 with macros
========= ========== =========== ================= ================= ============= ========= ===== =================

Records: synth-1.rst, place-2.rst, place-3.rst, full-1.rst, place-6.rst,
place-7.rst, full-2.rst (which also describes r8-trial, full-2's flow with
port buffers and a slew margin, judged at global route and committed as
2e09f45), full-2-correlation.rst (full-2's estimate against its extraction,
and its hold buffers by class), eco-1.rst (the ECO stage on full-2's routed
database), handoff-1.rst (full-2's hand-off views read back), ci-1.rst (the
steps of make ci), full-3.rst, ci-2.rst (global placement with the
synthesized buffers off the supply nets, the same database as r9's in a
quarter to a third of the time), tree-1.rst (r10-a and r10-b, tree trials
on full-3's placement, r11's tree stage and r11-grt, a trial of setup
repair at global routing on r11's tree; from r10-a on, the
global-route hold figures include a 20 ps port hold margin) and
refill-priority.rst (full-3's gatesim miss, its cause in the space manager
and the bench run that now catches it), full-4.rst (the flow of ea2eaab
signed off, and run full-5, its ECO with the whole die routed again),
tree-2.rst (r14-t1, r14-t2 and r14: clock gates sized and split for clock
slew), full-6.rst (full-6, the flow of 4973a21 signed off, and full-7, its
ECO repairing slew from the extraction), release-1.0.rst,
release-1.0-rebuild.rst, eco-corrected-irq.rst (eco-irq-1 and eco-irq-2,
release 1.1's functional ECO on release 1.0's final database) and
release-1.1.rst (both releases from one clean ``make signoff``),
synth-units.rst (units-1 to units-4, flat-1 and fallback-1: the cost of
kept synthesis units and which were merged), synth-stability.rst
(stability-1 to stability-3) and release-1.2.rst (the first release 1.2
run, stopped in the ECO stage, its continuations from the routed
database, and the probes eco-probe-a and eco-probe-b of the router on that
database; the second release run, release-1.2-2, which failed only
sign-off's structure check, and its confirmation run; and the release
run, release-1.2-3, which signed off d4f14c9's flow; and release-1.2-4,
which signed off the flow with the reset ports bounded as sign-off bounds
them). DRC reads
pass where the sign-off run's drc, lvs and routing checks passed.

``runs/signoff.csv`` holds the main figures of the last sign-off run of each
configuration made with --record. It is written by the ``signoff`` command
itself, and later sign-off runs are held to it. It holds release 1.2's
row, renewed by the release run release-1.2-4 and committed unchanged;
the rows of releases 1.0 and 1.1 are in runs/release-1.0.rst and
runs/release-1.1.rst.
