Placement of the full design at the real clock
==============================================

Run place-2 took commit af73fcc from a clean checkout through ``make ci``
(synthesis, floorplan, scan replacement, taps, power grid, timing-driven
global placement with scan stitching) and then ``make report`` (detailed
placement and the placed timing report at SS with ideal clocks and
placement parasitics). Only ``repair_design`` had run, so no setup repair.

Results
-------

============================ ===================================
Item                         Value
============================ ===================================
Die                          250.56 x 157.68 um (1.59 : 1)
Core                         246.24 x 153.36 um
Cells after placement        103,169, 13,604 um2
Macros                       8, 6,742 um2
Utilization                  53.9% (52.0% at the floorplan)
SLVT share                   5.9% of cells
Scan                         16 chains, 14 on clk_core, one each on
                             clk_ctrl and clk_fabric
func setup WNS / TNS         -281.5 ps / -698,656 ps, 6,821 endpoints
func hold WNS                -76.7 ps, 291 endpoints (before repair)
shift setup WNS              +1,435 ps
shift hold WNS               +11.6 ps
Global route overflow        0 on every layer (from the flow's own run
                             on the netlist of 01:50)
Grid share of M6 / M7        14.1% / 23.1% of tracks, both rails
============================ ===================================

The stage times on 8 threads were 3 minutes for synthesis, 1 minute for
the power grid and about 15 minutes for global placement.

Diagnosis
---------

The worst paths are RTL paths, not placement:

* Record bank write data and mask (-281 ps). A commit decision in the
  space manager runs through a seven-stage majority chain (a wrapping
  compare) and then fans out 64 ways into ``wmask_in`` of the record
  banks, which need 50 ps of setup. The record write port must be
  registered.
* Record bank read to the match register (about -140 ps over 411
  endpoints). The SRAM's 240 ps clock-to-output (with the 10% derate) is
  followed by the tile test and the match queue's input selection.
* Ring bank inputs from the read address (about -160 ps over 552
  endpoints). The line fetcher's address feeds the bank-conflict
  arbitration and the write-queue select ahead of ``wd_in``.
* Ring read data into the decoder's syndrome (about -80 ps), which is the
  SRAM read stage that the plan estimated at 745 to 820 of 915 ps.

A trial ``repair_timing -setup`` on the same database (outside the flow)
only reached -114 ps, so the fixes belong in the RTL: registered record
and ring bank inputs, and a split of the record read stage. Each costs one
cycle of latency on its path, which the two spare cycles of the first
vertex bound can pay for once.

The scan enable was first buffered as a chain of about 45 BUFx16 across
the die, which failed shift setup by 603 ps. The detailed placement stage
now builds a three-level clustered tree for it, and shift setup has 1.4 ns
to spare.

Not checked
-----------

Clock trees, routing, extraction and the sign-off corners were not run on
this database. The bump feed points come from an array start chosen by the
floorplan script, and the sizing for the worst array position was not done.
