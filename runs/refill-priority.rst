Refill priority: a spill range created as the last one closes
==============================================================

Run full-3's gatesim check failed one of its 24 runs. The synthesized
netlist, started from random values at seed 2, read a ring slot from L2
that no spill had written::

    fail synth/test=batches: fails from seed2: BENCH FAIL batches at core cycle 1598: L2 read burst at
         00000a80 of 4 beats reads ring slot 168, which no write has filled since the core reset

The RTL bench had passed the same run at 125 seeds with random initial
values, so the cause was first sought in state that the reset leaves alone.

Cause
-----

In ``space_manager`` the only spill range closed in the same cycle as a new
range was entered in the table. ``range_close`` had priority over
``refill_restart``, so ``refill_next`` took ``kept_start[1]``, which holds
no range at that moment and is never reset. What refill did next depended on
that stale value:

* From a value behind the tail, ``refill_next`` became the tail line, and
  refill read L2 lines that were never spilled. The L2 model fails on such a
  read. This is what the netlist did, and what the RTL does from an all-zero
  start at the same traffic.
* From a value ahead of the tail, refill stopped. The range stayed in use,
  and the binner read its lines from L2 directly, pass after pass, until the
  tail passed them. Nothing in the bench failed, so every random start that
  gave this value passed.

The RTL bench runs from an all-zero start, and its traffic at the default
seed never reached the coincidence. The random starts reached it, but mostly
through the silent variant.

Fix
---

Commit d0c4c10 gives ``refill_restart`` priority, so ``refill_next`` starts
at the new range, which becomes range 0.

Regression
----------

You now run test=batches with ``+seed=113``. The bench seeds its traffic
from ``+seed``, so the simulator's own seed changes only the start state.
Every gatesim start then replays the same traffic. Traffic seed 113 reaches
the coincidence at core cycle 1462. Of traffic seeds 1 to 400, only 113, 274
and 328 reach it on the old RTL. The run replaces plain test=batches in
design.json, since the bench already had the twelve runs that signoff
allows.

test=batches also checks refill now. Once emit is idle and every line in use
has its slot, refill has every spilled line to bring back. The specification
says it reads them back as slots free up (Ring window and L2 ring), so STATUS
must show no spill range in use within 2,048 cycles. This catches the
variant that stops refill. It reads only STATUS and the records in use, so it
fails on a stopped refill whatever its cause.

With ``rtl/space_manager.v`` of d0c4c10^ in a scratch copy of the
repository, ``signoff run --only design,bench`` failed::

    fail run/test=batches,seed=113: BENCH FAIL batches at core cycle 1462: L2 read burst at 00000900 of
         4 beats reads ring slot 144, which no write has filled since the core reset (1176 lines produced)

The same build, from a random start (``+verilator+rand+reset+2
+verilator+seed+1``), gave the other variant::

    [batches 3429] emit idle with 1024 lines in use from record 290, spill ranges in use: 1
    BENCH FAIL batches at core cycle 5485: STATUS shows 1 spill range(s) in use 2048 cycles after every
    line in use had its slot, with emit idle (2 L2 read bursts)

On the fixed RTL the run passes::

    [batches 3424] emit idle with 1024 lines in use from record 290, spill ranges in use: 1
    [batches 3488] every spill range refilled
    [batches 14746] L2: 245 write bursts, 173 read bursts, 0 drained beats, 0 error responses
    BENCH PASS

It also passes from random starts at simulator seeds 1 to 3 and from all
ones. The new run takes 1.7 s of CPU time. ``signoff run --only
lock,design,bench`` passes 17 of 17 items in 106 s on one core, and all twelve
runs take 20.7 s (19.8 s before). Coverage is unchanged at 99.2 % of lines
and 98.1 % of branches (``signoff run --only coverage``, 134 s).

================================= ================ ================ ================
test=batches                      old RTL, zero    old RTL, random  fixed RTL
                                  start            start
================================= ================ ================ ================
Traffic of seed 2, previous bench fails at 1598    passes, 30,770   passes, 14,746
                                                   cycles, 1,092    cycles, 168 read
                                                   read bursts      bursts
Traffic seed 113, this bench      fails at 1462    fails at 5485    passes, 14,746
                                  (slot 144)       (spill range     cycles, 173 read
                                                   open)            bursts
================================= ================ ================ ================

A scratch copy of the bench counted the L2 reads of each spilled line. On
the fixed RTL, test=batches at traffic seed 2 read every spilled line exactly
once (670 lines). On the old RTL with refill stopped, 278 spilled lines were
never read and the others were read up to 15 times.

Not checked
-----------

The gatesim check was not run on a new netlist, and the mutants check was
not run with the new traffic. Other runs (test=spill, test=reset_ctrl)
legitimately read a line from L2 more than once while the window is full,
so the bench does not count reads per line.
