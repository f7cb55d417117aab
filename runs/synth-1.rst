First synthesis: cell count and READ_LANES
==========================================

Run synth-1 synthesized the full RTL of commit 5d97cdd with
OpenROAD-flow-scripts on the derived platform (mapping at the SS corner, LVT,
RVT and SLVT, DFFHQx4 excluded, empty adder map, ``-noabc``), once for each
READ_LANES setting.

============ ======== ============ ============= ========= =====
READ_LANES   Cells    Flip-flops   Clock gates   Area um2  SLVT
============ ======== ============ ============= ========= =====
2            93,718   15,175       45            18,390    12.1%
1            85,762   14,485       40            17,487    --
============ ======== ============ ============= ========= =====

The areas include the eight macros (6,742 um2). Yosys's own statistics give
the counts, and flow/scripts/check_vt.tcl the SLVT share.

Both settings are far from the 48,000 cells that the specification
estimated. The count is held up by wide datapaths rather than by the lane
count: the 256-bit vertex slices, the three 288-bit fabric stages, the two
shifters of the line packer and the per-bank write queues of 128-bit lines
hold most of the 15,000 flip-flops. READ_LANES at 1 would come nearer the
estimate, by 8.5%, but it reads one line a cycle, so it sends about 0.57
vertices a cycle and cannot meet the binned throughput goal of 1.0.
READ_LANES therefore stays at 2.

The count lies within the size check's bound (1.5 times the 96,000 cells that
the locked limits give), so the size check is not at risk. The floorplan is
sized from the synthesized area, not from the estimate.
