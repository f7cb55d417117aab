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
========= ========== =========== ================= ================= ============= ========= ===== =================

Records: synth-1.rst, place-2.rst.
