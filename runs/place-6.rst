Placement of the frozen RTL
===========================

Runs place-5 (commit 0ace83f) and place-6 (commit 6695cc9) took the RTL
changes that the placed and routed timing of the first full pass called for
through synthesis, placement and the placed timing report, each in its own
build folder. Timing is at SS with ideal clocks and placement parasitics.
The RTL of place-6 is the one frozen.

Results
-------

================================ ============== ============== ==============
Item                             place-4        place-5        place-6
================================ ============== ============== ==============
func setup WNS                   -147.9 ps      -70.1 ps       -60.3 ps
func setup TNS                   -84,782 ps     -5,653 ps      -2,712 ps
Failing endpoints                1,113          225            283
func hold WNS, before repair     -17.6 ps       -20.2 ps       -18.9 ps
shift setup / hold WNS           +1,560 / +10.9 +1,539 / +11.6 +1,617 / +11.1
Cells after placement            104,032        103,540        104,121
Cell area after placement        13,834 um2     13,755 um2     13,855 um2
Synthesized cells (SLVT share)   97,173 (11.7%) --             98,519 (13.0%)
================================ ============== ============== ==============

The outline stayed at a core of 248.40 x 155.52 um in all three runs.

Changes and the report lines that called for them
-------------------------------------------------

place-4 (the placement of full-1) listed 440 match queue entries at
-147.9 ps from ``u_line_fetcher.line[3]``, and the ring bank enables at
-115.4 ps. The line register reached the 16 subtractors of the spill range
check through 175 ps of buffers, the check ended at about 530 ps, and the
take of a lane then fanned out to the match and end queues, which shifted
on every pop. place-5 gives the range check its own copy of the line
register (reset, so that synthesis keeps it apart), reads a held ring bank
even when its line turns out spilled, and turns the match and end queues
into rings whose pops move only a pointer.

place-5 then listed the lane-1 syndrome at -70.1 ps from the ring bank
read data and the record fields of the line fetcher at -60.6 ps. place-6
loads the record fields and the pass completion from registers that are
selected by the registered load, and works out the parity and syndrome of
each bank's read word, and of each staged line as it is written, ahead of
the lane select.

What is left
------------

In place-6 the endpoints below -28 ps are the SEC-DED syndrome and parity
registers of both decoders (-60.3 ps), whose paths start at the ring bank's
read data: 240 ps of clock to output with the 10% derate, then the 7-level
parity tree. The next step, given in the plan, moves the last level of the
tree into the correction cycle. The placed WNS therefore misses the target
of -47 ps by 13 ps. The bench passes on this RTL (first vertex in 10
cycles), and mutants catch 28 of 30 and 18 of 20.
