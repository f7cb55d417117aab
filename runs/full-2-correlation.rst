Run full-2: estimated against extracted timing, and the hold buffers
====================================================================

Run full-2 read -13.0 ps of setup slack at SS after the tree stage, -94.6 ps
at global routing and -88.6 ps extracted. This record compares the
placement estimate with the extraction path by path and net by net, and
sorts the 8,431 hold buffers that the tree stage added. Every figure is from
run full-2 (build folder r6), read only. Timing is func mode at SS, read as
``read_mode_sdc`` reads it, with propagated clocks. The extraction is
``flow/eco/5_route.spef`` (the kit's ``rcx_patterns.rules``), and routed
lengths and via counts come from the wires in ``5_route.odb``.

Setup paths at SS
-----------------

The 400 worst setup endpoints of the extracted timing were taken, and the
same endpoints were timed with ``estimate_parasitics -placement`` on the
same database. Reopened in a session of its own, ``4_cts.odb`` gives the
same estimate as ``5_route.odb`` (-42.9 ps, TNS -930 ps). The -13.0 ps that
the tree stage printed could not be reproduced this way, and the cause was
not traced.

The estimate is optimistic by 58 ps on average on these endpoints, and the
two slacks are almost uncorrelated. On the 212 paths that have the same
points in both timings, the difference splits as follows (ps per path):

============================ ========= ========== ==========
Part of the path             Extracted Estimated  Difference
============================ ========= ========== ==========
Data path, wire delay        86.0      39.8       -46.2
Data path, cell delay        597.1     584.2      -12.9
Launch clock arrival         --        --         +35.5
Capture clock arrival        --        --         +32.9
============================ ========= ========== ==========

The clock estimate is about 34 ps late on both sides, so it moves the skew
by only 2.6 ps. The gap is in the data wires. Most of it sits on a few
high-fanout nets driven by BUFx24 with 80 to 122 loads. Three of them
(``net9593``, ``net9299`` and ``net9553``) carry the window select into
``u_vertex_decompressor.window_data``, and ``net15681`` feeds
``u_ring_store.staging_check``. Routed, such a net is a comb of M2 and M3
with one V1 and two or three V2 for every load, and its far loads see 60 to
104 ps of wire delay where the estimate gives 20 to 45 ps:

============ ===== ========== ========== =========== ============ ============
Net          Loads Routed     Steiner    Extracted   Wire delay,  Wire delay,
                   length     length     R           extracted    estimated
============ ===== ========== ========== =========== ============ ============
net9593      80    193 um     185 um     11,951 ohm  99.2 ps      29.6 ps
net9553      115   140 um     137 um     11,191 ohm  104.0 ps     43.4 ps
net9299      108   165 um     161 um     12,391 ohm  101.3 ps     42.9 ps
net15681     122   205 um     194 um     14,302 ohm  67.1 ps      32.4 ps
============ ===== ========== ========== =========== ============ ============

Nets and layers
---------------

The capacitance is right, the resistance is not. Over the 1,210 nets on the
worst paths, extracted capacitance is within 0.5% of the estimate, while the
summed resistance is 1.44 times the estimate. Vias carry half of it.

=========================== ============= ============== ============
Figure                      Path nets     Signal nets    Clock nets
=========================== ============= ============== ============
Nets                        1,210         107,956        2,347
Routed over Steiner length  1.021         1.030          1.005
C per routed um             0.169 fF      0.170 fF       0.151 fF
C per Steiner um            0.172 fF      0.175 fF       0.152 fF
R per routed um, with vias  56.2 ohm      46.9 ohm       55.2 ohm
R per routed um, wire only  26.6 ohm      24.0 ohm       25.9 ohm
R per Steiner um (1)        49.8 ohm      42.1 ohm       48.3 ohm
Vias per 10 um routed       17.3          13.4           17.4
Length on M2 / M3           27% / 37%     20% / 30%      30% / 27%
Length on M4 / M5 / M6 / M7 23/8/5/0%     26/7/17/0.4%   25/15/3/0%
=========================== ============= ============== ============

(1) After the 13.24 ohm that the estimate puts at every pin. The platform
uses 32.3 ohm and 0.173 fF per um for signals, and the M5 values (19.3 ohm,
0.172 fF) for clocks.

Detour explains little. Routed length is 2 to 3% over the Steiner length on
the worst paths, and 2 to 6% on the four nets above. Scaled by that, the
estimate's wire delay would grow by about 4% (1.6 ps a path) and its cell
delay by less, which is about 2 ps of the 58 ps gap. The rest is resistance
per unit length, chiefly the vias and the M2 and M3 runs that the estimate
does not see. That case was worked out by scaling, not run.

A fit of the extracted values to routed length by layer and via count over
all signal nets gives the per-layer figures below. Resistance fits almost
exactly (0.9 ohm rms), so the extraction is sheet resistance plus vias.
They matter for ``-global_routing`` estimates, which read ``set_layer_rc``.

===== ============ ============== ============== ============== ===== ============
Layer Fit C fF/um  setRC C fF/um  Fit R ohm/um   setRC R ohm/um Via   Fit R (ohm)
===== ============ ============== ============== ============== ===== ============
M2    0.170        0.185          29.7           46.2           V1    17.6
M3    0.133        0.154          31.3           36.3           V2    17.7
M4    0.195        0.189          18.0           20.3           V3    17.7
M5    0.140        0.172          19.0           19.3           V4    12.2
M6    0.212        0.176          11.9           11.9           V5    12.1
M7    0.158        0.147          12.5           12.5           V6    8.7
===== ============ ============== ============== ============== ===== ============

Proposed wire RC
----------------

Each row below is the placement estimate with other values given to
``set_wire_rc``, compared on the same 400 endpoints. Resistance is in ohm
and capacitance in fF, per um. The 50 and 62 ohm rows ran on ``4_cts.odb``
and the others on ``5_route.odb``, which give the same estimate with the
platform's values.

=========================== ============ ======== ========= ========= ====== ===========
Signal R, C                 Clock R, C   WNS      TNS       Mean (2)  SD     Correlation
=========================== ============ ======== ========= ========= ====== ===========
Extracted                   --           -88.6    -12,517   --        --     --
32.3, 0.173 (platform)      19.3, 0.172  -42.9    -930      +58.3     29.0   0.07
42.1, 0.175 (all nets)      48.3, 0.152  -68.0    -4,879    +36.8     27.8   0.20
50, 0.173 (path nets)       19.3, 0.152  -53.4    -2,925    +38.7     25.6   0.31
62, 0.173 (proposed)        19.3, 0.152  -77.5    -13,045   +23.1     25.9   0.38
70, 0.173 (wire delays)     19.3, 0.152  -106.9   -32,482   +12.2     27.3   0.40
=========================== ============ ======== ========= ========= ====== ===========

(2) Estimated minus extracted slack on the 400 endpoints, in ps, as are
WNS and TNS.

The 50 ohm row is the summed resistance of the path nets per Steiner um,
and the 70 ohm row scales the platform's value by the ratio of extracted to
estimated wire delay on those paths (86.0 to 39.8 ps). A single value cannot
match both the worst paths and the rest: at 70 ohm the 400 worst endpoints
are still 12 ps optimistic, while the whole block reads 2.6 times the
extracted TNS. The spread (26 to 29 ps) hardly moves with any value, since
it comes from the comb-routed high-fanout nets, not from the average net.

For the tree stage and every later use of the placement estimate, use 62
ohm per um. Its TNS is within 4% of the extracted one and its WNS 11 ps
short of it, and on the worst paths it leaves a mean gap of 23 ps:

.. code-block:: tcl

    set_wire_rc -signal -resistance 6.2E-02 -capacitance 1.733E-01
    set_wire_rc -clock -resistance 1.93E-02 -capacitance 1.52E-01

These replace the ``set_wire_rc -clock -layer M5`` in ``open_corners``.
Note that a repair against them will add buffers and resize cells for paths
that the extraction shows, and somewhat more, since every net now carries
the resistance of the long combs.

The clock capacitance follows the extraction of the tree's nets, whose
non-default spacing lowers coupling. The clock resistance stays at M5's.
With 48 ohm the estimated clock arrivals came 67 to 80 ps after the
extracted ones, against 33 to 35 ps with the platform's values and 20 to
22 ps with only the lower capacitance. With M5's resistance the skew moved
by 1 to 3 ps, and with 48 ohm by 13 ps.

Even so, the fix that removes the spread is in the netlist. Split the 80 to
122 load nets of the window select and of ``staging_check`` (the resizer's
own buffers) by location, as ``fanout_tree.tcl`` already does for the test
controls, so that no load waits on a long M2 and M3 comb.

Hold buffers
------------

All 8,431 hold buffers are BUFx2_ASAP7_75t_R. Each was traced through its
chain of hold buffers to the cell that drives it and to the pins that it
feeds. The 4,757 buffers that feed only scan inputs were classified
exactly. For the other 3,674, the worst hold path through each of 900 of
them, drawn at random, was read at SS and FF with the tree stage's
parasitics, and the counts below are scaled from that sample (about 1.5
points either way on each share, so the smaller rows are rounded).

=========================================== ======== ============== =====================
Class                                       Buffers  Capture minus  Cause
                                                     launch, FF
=========================================== ======== ============== =====================
Scan shift, Q to SI                         5,200    +4 and +22 ps  chain order across
                                                                    clock gates
Input ports (fabric_in_data, l2_rdata,      1,360    --             input -min of 0
vtx_in_data, tile_req_data, cfg_wdata,
scan_in)
Register to register in clk_core            800      +28 ps         skew between gated
                                                                    branches
SRAM inputs (address, write data, mask,     590      +11 ps         SRAM clock after
enable)                                                             the registers
Register to register, clk_core to clk_ctrl  430      -4 ps          100 ps window in
                                                                    the hold uncertainty
Register to register in clk_fabric          45       +8 ps          short paths
Reset ports (rst_ctrl_n, rst_l2_n)          5 to 8   --             synchronizer first
                                                                    stages
=========================================== ======== ============== =====================

The shift row holds the 4,757 buffers that feed only scan inputs (+4 ps of
skew, from 150 of them also drawn at random) and about 440 more that a
register output shares between its scan link and its logic (+22 ps).
Of the functional clk_core buffers, 87% are on paths between two gates'
branches and the rest between a gated and an ungated register. The port
buffers include the 962 that are driven straight from a port.

The shift paths are the largest class. Of the 15,760 links in the 16 chains,
those between registers on two different clock gates got a hold buffer in
69% of cases (2,655 of 3,852), and those between a gated and an ungated
register in 84% (543 of 648). Links on one leaf net got none, and links
between leaves of one gate or of the root 2 to 9%. The chains are stitched
by location alone, so they cross the 45 gates' branches about 4,500 times.
The sampled buffers that feed only a scan input show a mean nominal skew of
only +4 ps at FF, so most of their demand must be the 5% derate on the
part of the two clock paths that is not shared. Common-path pessimism
removal credits only the shared part, which is longest for two registers on
one leaf net. This is inferred from the counts above and was not read from
the reports. Stitch each chain gate by gate instead: keep the registers of
one clock gate together in the chain, in location order, and cross to the
next gate only once. That should leave a few dozen crossings in place of 4,500, and
most of the 5,200 buffers with them. Where a crossing stays, put it where
the later branch launches into the earlier one.

The functional register paths in clk_core fail hold where the capturing
register's gate branch arrives about 28 ps after the launching one at FF,
the same skew that the setup paths show in the other direction. Balance the
gated branches against the root before repair (the tree builder balances
them coarsely).

The core to control crossings get buffers although their skew is near zero,
because the SDC adds the 100 ps source latency window of ``clk_ctrl`` to
their hold uncertainty (108 ps in all). They end at the register block's
samples of core state (``rdata_flop``, ``uncorrectable_sampled`` and
``l2_error_sampled``), with three to four buffers each. A latch that is
transparent while ``clk_core`` is low, placed after each launching
register, would give half a core period of hold margin in their place. The
window itself is a requirement of the interface and stays.

The SRAM input buffers come from the macros' own hold requirement and from
their clock pins arriving later than the registers' (mean 416.6 ps against
381.7 ps at SS, in the run record of full-2). Hang each SRAM clock pin on a
leaf that arrives no later than its input registers.

The port buffers come from the port budgets: every input has an input delay
of 0 for hold, counted from the registers' mean clock arrival, so each input
register that is clocked after the mean needs the difference in buffers. The
largest groups are the three wide data inputs (288, 275 and 242 buffers
driven straight from the ports). Clock their capture registers at or before
the mean arrival.

What was not checked
--------------------

- Only SS setup was correlated. Hold, FF and the global-route estimate (with
  the per-layer values above) were not.
- For 40 of the 400 endpoints (inputs from ``l2_rdata`` into
  ``u_l2_master.beat_data`` and one clock gate enable), the path points
  could not be listed. Their slack is compared, but not their nets.
- The proposed values were applied to the estimate only. No tree or repair
  was run with them, so their effect on the number of repairs and on the
  routed result is not known.
- The hold classes other than the shift paths are scaled from a sample.
- The 62 ohm value matches this netlist. Once the high-fanout nets are
  split, the fit must be made again, and it will likely come lower.
