Runs
====

One row per run that decided something. Timing is at SS 0.63 V 100 C, with
ideal clocks and placement parasitics at the placement stage. A dash means
that the stage or figure was not reached.

========= ========== =========== ================= ================= ============= ========= ===== =================
Run       Commit     Stage       Setup WNS (ps)    Setup TNS (ps)    Hold WNS (ps) Overflow  DRC   Area (um2)
========= ========== =========== ================= ================= ============= ========= ===== =================
synth-1   5d97cdd    synthesis   --                --                --            --        --    18,390
place-2   af73fcc    placement   -281.5 func       -698,656 func     -76.7 func    --        --    13,604 + 6,742
                                 +1,435 shift      0 shift           +11.6 shift
place-3   3e314a2    placement   -177.9 func       -141,916 func     --            --        --    --
                     tree        -297.4 func       -1,197,920 func   +15.0 func    --        --    --
place-4   7d16fdb    placement   -147.9 func       -84,782 func      -17.6 func    --        --    13,834 + 6,742
                                 +1,560 shift      0 shift           +10.9 shift
full-1    7d16fdb    tree        -98.0 func        -66,259 func      +10.2 func    --        --    --
                     global rt.  -129.4 func       -160,659 func     +8.0 func FF  0         --    --
                     detail rt.  --                --                --            --        3     --
place-5   0ace83f    placement   -70.1 func        -5,653 func       -20.2 func    --        --    13,755 + 6,742
                                 +1,539 shift      0 shift           +11.6 shift
place-6   6695cc9    placement   -60.3 func        -2,712 func       -18.9 func    --        --    13,855 + 6,742
                                 +1,617 shift      0 shift           +11.1 shift
place-7   848e030    placement   -0.3 func         -0.3 func         -21.9 func    --        --    13,845 + 6,742
                                 +1,567 shift      0 shift           +11.0 shift
========= ========== =========== ================= ================= ============= ========= ===== =================

Records: synth-1.rst, place-2.rst, place-3.rst, full-1.rst, place-6.rst, place-7.rst.
