Own checks on the routed database
=================================

The project's own checks were run on the routed database of the earlier
trial RTL (build of 02:15). They read its ``final.odb``, ``final.gds``,
``final.v`` and ``scan_chains.txt`` and the SS and FF SPEF of its hand-off,
and wrote their reports to ``build/checks-h``. Each check was then given one
bad input, made from a copy of the good one, and was seen to fail on it.
The sign-off command itself was not run for this record.

Faults in the scripts
---------------------

The scan shift script judged its verdict by the last line of the simulation
log. That line is the ``$finish`` message of vvp, which follows
``SCAN SHIFT PASS``, so the script failed on every netlist, good ones too.
It now looks for the verdict line itself. It also rejects any line of the
chain record that it cannot read, and it counts the scan flops that no chain
holds. Only the four synchronizer first stages may stay out of the chains.

The SLVT count took only lines that ended in one of the three flavour
suffixes and passed over all others, and it would have counted taps, fill
and decap as cells. It now names every cell that it leaves out, fails on an
ASAP7 cell of an unknown flavour or a missing netlist, and keeps the
physical-only cells out of the share.

The grid track script gave a share of zero for a layer with no tracks in a
region, and it had no limit. It now fails in that case, and it fails when
the grid holds more than 45% of the M6 tracks over the macros, since the
signals that cross the eastern ring pair need up to 710 of its 1,312 M6
tracks. Given a sign-off ``report.json``, it also lists each rail's static IR
drop beside the shares.

The recycle loop and layout figure scripts fell back to parasitics estimated
from the placement when the SPEF that they were given was missing. Both now
fail. The recycle loop script also judged only the worst path to each tail
register. On the first bad run, a multicycle path from ``record_tail`` was
hidden behind the single-cycle paths from ``tail_next`` and ``tail_line``,
and the check failed only on the paths leaving the loop. Each tail register
is now searched as a start point of its own, and the report ends with the
worst loop path in full. ``LOOP_SDC`` names the constraints to read.

The GDS check now names the cells that hold no layout. These are the two
abstract-only macros of the kit, so the check cannot see inside them. The
four-state script takes its RTL from ``RTL_DIR`` when that is set, so that
a changed copy can be run.

============= ====================================== ====================================
Script        Before                                 After
============= ====================================== ====================================
scan shift    fails on the good netlist (exit 1)     ``SCAN SHIFT PASS``
SLVT count    unread lines skipped silently          every cell counted or named
grid tracks   no limit, zero share on no tracks      45% M6 limit over the macros
recycle loop  missed an exception from one start     fails on every relaxed loop path
============= ====================================== ====================================

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input
     - Failing line
   * - scan shift
     - ``SCAN SHIFT PASS``, 16 chains, 15,214 flops
     - ``final.v`` with the scan input of flop 500 of chain 5 tied low
     - ``scan_shift: chain 5, 1012 flops, 67 of 129 bits wrong, and no lag
       fits: the chain is cut or stuck``
   * - scan shift
     - as above
     - ``final.v`` with an inverter ahead of flop 300 of chain 11
     - ``scan_shift: chain 11, 1012 flops, 129 of 129 bits wrong; the
       pattern comes out after 1012 flops, with the wrong polarity``
   * - SLVT share
     - 7.8% of 110,565 cells
     - ``final.v`` with every RVT cell renamed to SLVT
     - ``check_vt: FAIL SLVT share 72.0% is above 28%``
   * - grid tracks
     - M6 5.8% VDD, 6.0% VSS; M7 10.2% VDD, 10.6% VSS over the core;
       M6 11.8% over the macros for both rails
     - ``GRID_M6_LIMIT=10``
     - ``grid_tracks: FAIL the grid holds 11.8% of the M6 tracks over the
       macros, above 10%``
   * - GDS layers
     - ``gds_layers: PASS, no shape above M7``
     - ``final.gds`` with one 1 um box on 80/0 (M8)
     - ``gds_layers: FAIL 1 shapes lie on layers above M7``
   * - recycle loop
     - 35 tail registers, loop setup +53.5 ps, hold +81.1 ps
     - ``func.sdc`` with a two-cycle setup multicycle from ``record_tail``
     - ``recycle_loop: FAIL loop max
       u_space_manager.record_tail[0]$_SDFFE_PP0P_/QN ->
       u_space_manager.tail_line[14]$_SDFFE_PP0P_/D is captured 1877.2 ps
       after launch, not 943.4``
   * - layout figures
     - utilization 57.4%; ``clk_core`` insertion 353.4 ps mean, skew
       114.8 ps at SS; 206.0 ps and 62.3 ps at FF
     - a copy of ``detail_place.odb``, before the clock tree, without SPEF
     - ``layout_figures: FAIL clk_core has no built tree (0 repeaters, a net
       with 7496 loads)``
   * - four-state
     - ``FOURSTATE PASS: 23 control outputs known in 420 samples``
     - RTL copy without the reset of ``main_valid`` in ``setup_out_slice``
     - ``FOURSTATE FAIL: 397 unknown in 420 samples``

Five of the good inputs were run through their make targets, with the
stages before them held back. The scan shift and four-state scripts were
called directly:

::

    make -o handoff -o finish CHECKS_DIR=build/checks-h LATE_CPUS=12-14 LATE_THREADS=3 \
        slvt-share grid-tracks gds-layers recycle-loop layout-figures
    scripts/scan_shift.sh build/flow/final.v build/flow/scan_chains.txt build/checks-h/scan_shift
    FOURSTATE_DIR=build/checks-h/fourstate bash scripts/fourstate/run.sh

The bad inputs were run with the scripts directly:

::

    scripts/scan_shift.sh build/checks-h/bad/final_cut.v build/flow/scan_chains.txt build/checks-h/bad/scan_shift_cut
    scripts/scan_shift.sh build/checks-h/bad/final_inverted.v build/flow/scan_chains.txt build/checks-h/bad/scan_shift_inverted
    tclsh flow/scripts/check_vt.tcl build/checks-h/bad/final_slvt.v 28
    GRID_M6_LIMIT=10 GRID_DATABASE=build/flow/final.odb GRID_REPORT=build/checks-h/bad/grid_tracks.txt \
        openroad -exit scripts/grid_tracks.tcl
    klayout -zz -rd gds=build/checks-h/bad/final_m8.gds -rd derived=build/platform/KLayout/asap7_m7.lyt \
        -rd kit=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt -r scripts/gds_layers.py
    LOOP_SDC=build/checks-h/bad/func_multicycle.sdc LOOP_DATABASE=build/flow/final.odb \
        LOOP_SPEF=build/handoff/floe_gso_SS.spef LOOP_REPORT=build/checks-h/bad/recycle_loop.txt \
        openroad -exit scripts/recycle_loop.tcl
    FIGURES_DATABASE=build/checks-h/bad/untreed.odb FIGURES_CORNER=SS \
        FIGURES_REPORT=build/checks-h/bad/layout_figures_SS.txt openroad -exit scripts/layout_figures.tcl
    RTL_DIR=build/checks-h/bad/rtl_unreset FOURSTATE_DIR=build/checks-h/bad/fourstate bash scripts/fourstate/run.sh

Not checked
-----------

``make signoff`` was not run, because it rebuilds the design and takes
hours, so its loop over the own checks and its rows in signoff/pending have
not been seen working end to end. No sign-off run of this database has an IR
result yet, so the IR drop beside the track shares was tried only on a
hand-written ``report.json``. The GDS check cannot see inside the two
macros, whose cells are empty in the GDS. The recycle loop report also shows
paths from ``tail_line`` into the write data of the ring banks that miss
setup by up to 162.1 ps at SS. They leave the loop, so the loop check does
not judge their slack, and sign-off's timing check covers them. The
four-state runs used the RTL of the working tree, not that of the routed
database.
