Run eco-corrected-irq: the corrected-error interrupt on release 1.0
===================================================================

Release 1.1 adds IRQ_STATUS.CORRECTED, IRQ_ENABLE bit 2 and ID 0x4753_0002
as a functional ECO on release 1.0's final database. The RTL and testbench
changes are the patches in eco/corrected_irq, applied by ``make
eco-sources`` to a copy under the build folder. The block has no spare
cells, so this is an all-layer ECO. flow/scripts/eco_corrected_irq.tcl
finds the register block's flip-flops by name and edits the database.

This run (build s9) started from release 1.0's final database of the
release run of commit 33d41c7, whose figures equal those of run full-7, and
ran the flow of commit 75f473d::

    make eco-checks -o finish STAMPS=<1.0 build>/stamps FLOW_DIR=<1.0 build>/flow LATE_CPUS=8-14

The change
----------

=========================== ======= ===================================================
Cells                       Count   What
=========================== ======= ===================================================
SDFHx1 flip-flops           18      corrected_sampled[15:0], irq_status[2], irq_enable[2]
INVx1 and gates             77      growth compare, write and read decode, cfg_irq term
BUFx2                       160     10 in front of each sampled count bit, for hold
=========================== ======= ===================================================

- The new flip-flops are scan flip-flops and join the control domain's
  chain between rdata_flop[2] and rdata_flop[0], nearest first, so chain 14
  grows from 175 to 193 flip-flops. The chain stays far below the 1,062 of
  the longest core chains, so shift time does not change, and the new logic
  is as testable as the rest. The chain list for the scan shift check is
  written with the new count.
- Each new flip-flop takes the nearest clk_ctrl leaf of the register block,
  at most six new sinks a leaf (six leaves took 1 to 4 each), and the scan
  enable of the nearest register block flip-flop.
- irq_flop and rdata_flop[2:0] keep their cells. Their D pins move to new
  gates whose inputs are the old D nets.
- Free sites: a 39.8 x 33.9 um window beside the register block held 12,854
  fillers over 24,410 sites. They were taken out, the new cells were
  legalized with every start cell locked, and the 11,899 fillers that no new
  cell overlaps were put back with their names and places.
- 305 nets were routed again, touched nets only, with 0 router violations
  and no antenna violation.

Hold
----

A first trial without delay cells (build s9, ``build/eco/dev``) read
-78.9 ps of hold at FF on the sampled count once extracted. The count
crosses from clk_core to clk_ctrl, whose leaves come later. Release 1.0's own
repair had put 8 BUFx2 on each of its count samples for the same reason.
repair_timing -hold, held to the new nets by set_dont_touch on the others,
stopped at 2 buffers a path (RSZ-0064), so the script puts a chain of 10
BUFx2 in front of each sampled bit::

    eco: placed, estimated FF: setup WNS 127.5 TNS 0.0 ps, hold WNS -76.0 TNS -1171.2 ps
    eco: count delayed, estimated FF: setup WNS 127.5 TNS 0.0 ps, hold WNS -11.1 TNS -11.1 ps
    eco: after, extracted SS: setup WNS 2.4 TNS 0.0 ps, hold WNS 23.2 TNS 0.0 ps
    eco: after, extracted FF: setup WNS 176.8 TNS 0.0 ps, hold WNS -3.8 TNS -3.8 ps

The one miss left is irq_status[2]'s D, from corrected_count[8] through the
growth compare, which the chains do not cover.

Sign-off
--------

``signoff run signoff/floe_gso_corrected_irq.toml`` ended in SIGNOFF FAIL,
26 passed. Failed:

- slack: hold -3.752 ps at FF in func, corrected_count[8] to
  irq_status[2]/D, 1 of 33,454 endpoints. Setup met (SS +2.4 ps by the
  flow's extraction).
- equiv: 58 of 15,924 registers undecided, all in
  g_second_lane.u_secded_decoder1, which the patched RTL's own synthesis
  maps differently from release 1.0's. rtl, which proves the ECO netlist
  against the patched RTL, passed (7 of 7 items).
- frozen: clock_tree names the 18 new flip-flops as added sinks. The
  configuration of this run had no except list; the configuration now names
  the ECO's own cells. Placement, ports, pins, pin order and outline passed.
  Figures: cells_added 255, cells_removed 0, cells_resized 0, cells_moved 0,
  nets_rerouted 512.
- record: runs/signoff.csv has no row for floe_gso-corrected-irq yet.

Passed among others: bench (17 of 17, the patched testbench), gatesim (24
of 24 on the ECO netlist), mutants, coverage, structure, crossings,
placement, routing, drc, lvs, electrical, clocks, ir and power.

The hand-off views of the ECO were written and read back (PASS). The
manifest step stopped, because the sign-off report it reads did not name
the judged database, and the own checks of the ECO did not run.

Plan of the targets
-------------------

The cell counts follow from the patched netlist and the script before the
run: the patched synthesis has 18 registers that release 1.0 lacks, the
patch builds the next state of those and of the four changed registers
(irq_flop, rdata_flop[2:0]) from 77 gates, and the hold plan adds 10 BUFx2
to each of the 16 sampled bits, so at most 255 cells are added and none is
moved, resized or removed. Fill cells are not counted by the frozen check.
No bound on nets_rerouted was derived: the script routes 305 nets again,
and the check counts 512.

Not checked
-----------

- The ECO's own checks (scan shift, SLVT share, grid tracks, layers above
  M7, recycle loop, layout figures, four-state on the patched RTL).
- Shift-mode hold at FF passed at +5.6 ps in the sign-off run, but the new
  scan links were not reported alone.
- A clean run of both releases from one ``make signoff``.
