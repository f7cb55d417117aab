Run ci-3: make ci measured step by step
=======================================

``make ci`` took 2,005 s at a landing before release 1.0, and synthesis
(706 s in run ci2) was named its longest step, against 298 s for the same
RTL in the release run. Two runs of ``.ci/run`` here measured every step as
CI runs it: a fresh clone, an empty build folder and an empty ``HOME``, on
the 15 cores of this machine.

- ci-3a ran commit c655867 with nothing else on the machine but the start
  of two testbench and RTL simulations (at most 4 cores).
- ci-3b ran commit cfc0722, which adds the change below, while a testbench
  simulation used cores 6-9. Cores 7-9 are also the flow's, so ci-3b's
  synthesis and placement shared three of their cores.

Cause
-----

Synthesis is not slower in CI. It took 267 s in ci-3a, on one core of
7-14 beside the RTL sign-off on cores 0-6, against 298 s in the release run
on this machine. The 706 s of ci2 and the 640 to 770 s of run r9 were
measured on the machine that this project ran on before, which took about
twice as long for every stage (run synth-1, 706 s for synthesis, against
298 s here). ``make ci`` printed only each step's own line, and the CI log of
a passing landing is not kept, so the README's figure could not be traced to
the machine that made it.

Change
------

``make ci`` now ends with the time of every step, its own steps and the
flow's stages, with the machine's core count and name. The same lines
appear in CI's output at every landing, so the README's figure can be held
to the machine that ran it. The change also adds the design and bench
checks of release 1.1 on the patched copy (``ci-eco-bench``), on the bench
cores after the first bench run, where they cost no wall time.

Results
-------

Times in seconds. The path is synthesis, the floorplan to power grid
stages, placement and the early sign-off.

============ ======= ======= ==============================================
Step         ci-3a   ci-3b   Note
============ ======= ======= ==============================================
ci-bench     71      98      cores 0-6
ci-eco-bench n.r.    42      cores 0-6, after ci-bench
synthesis    267     360     ci-3b shared cores 7-9 with a simulation
floorplan    27      26      floorplan, scan and tapcell
pdn          63      68
place        393     470     8 threads on cores 7-14
ci-early     102     110     cores 0-11
ci-func      38      37
ci-shift     34      35
ci-floorplan 4       7
Total        853     1,037   aim 1,200
============ ======= ======= ==============================================

Both runs meet the aim of 20 minutes. CI of the landing of commit 668b021,
which carries release 1.0's records, passed in 1,058 s.

Not checked
-----------

- ci-3b is not a clean after-measurement: a simulation shared three of the
  flow's cores, and its synthesis and placement took 93 and 77 s longer
  than ci-3a's. No quiet second run was made.
- The CI machine's own step times are not known until a landing prints
  them.
