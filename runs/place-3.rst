Placement after the record write register, and what the tree added
===================================================================

Run place-3 took commit 3e314a2 (record bank writes from flip-flops) with
the flow SDC of commit 0962b61 through synthesis, placement and the tree
stage in its own build folder, on the way to the first full pass (full-1).
Timing below is at SS with ideal clocks and placement parasitics, from the
detailed placement database, unless the line says otherwise.

Results
-------

============================== ======================================
Item                           Value
============================== ======================================
func setup WNS / TNS           -177.9 ps / -141,916 ps
Failing endpoints              3,365
After the tree, before repair  -495.9 ps, 9,301 endpoints (propagated
                               clocks, SS)
After the tree's repair        -297.4 ps
============================== ======================================

Diagnosis
---------

The endpoint groups below were listed from all failing endpoints, with the
worst path's start point for each.

=========================================== ======== ========= ===========================================
Endpoints                                   Worst    Count     Start
=========================================== ======== ========= ===========================================
line_fetcher offer_last, offer              -177.9   4         record bank read data
tile_scanner match_entry                    -170.3   330       record bank read data
tile_scanner end_entry, match_count         -154.0   123       record bank read data
vertex_decompressor desc_free, desc_count   -150.1   6         record bank read data
line_fetcher line, limit, cuts              -131.0   40        record bank read data
ring_store bank address                     -106.9   32        line_fetcher line
ring_store refill_wait, queue_read          -103.0   10        line_fetcher line
ring_store queue_data                       -78.4    1,092     line_packer wr_line_valid
vertex_decompressor classes                 -65.0    6         vertex_decompressor window_data
=========================================== ======== ========= ===========================================

Each group is one RTL structure:

* The record bank's 240 ps clock-to-output (with the 10% derate) ran
  straight into the tile test, the match and end queues, and through
  their write-through into the line fetcher's next line and limit. The
  scanner now registers the record data first, at one cycle of latency.
* The ring store's take of a lane waits on the spill range compare in the
  space manager (about 400 ps from the line register), and the line
  fetcher's next state, the decompressor's descriptor count and the
  ring banks' address and write choice all waited on the take. The line
  fetcher now works out its next state for none, one and two lines taken,
  the decompressor counts its pops first, and the ring store holds a
  lane's bank before the range compare is known, so the bank's address
  and writes wait only on registers.
* The accept of an emitted line fans out to 1,092 queue data enables.
  The ring store now writes an offered line into the free queue entry
  ahead of the accept.
* The next vertex's classes were found by three cascaded shifts after
  the window shift. They are now found by one shift by the summed widths.

After the tree, the worst path was not one of these. The scan stitching
stage set a fanout limit of 24 for the whole design to build the scan
enable tree, and ``repair_design`` then strung weak BUFx2 chains into 978
functional nets (2,496 buffers). The FIFO read pointer of the vertex
decompressor, for example, went through two such buffers of 24 loads each,
about 180 ps, and its path to the window reached -294 ps after repair. The
stage now builds the scan enable tree by location, as detailed placement
does, and leaves the fanout unlimited; on this database ``repair_design``
then added 12 buffers, and the stitched design kept the placed WNS
(-180.3 ps against -177.9 ps).

The flow SDC of this run also gave the reset ports a reference pin for
hold and kept their one-period bound that ignores clock latency. The
reference pin's 378 ps of latency then counted against that bound, and the
test bypass paths from ``rst_core_n`` failed it by 279 ps after the tree.
The flow now times the reset ports as single-cycle paths from the mean
clock arrival, and the bound stays in the sign-off branch only.
