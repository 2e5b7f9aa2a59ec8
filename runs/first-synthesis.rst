First synthesis and the lane count
==================================

The first synthesis of each level at the slow corner, with the 64-lane slice, set the lane count and
corrected the planned cell counts.

=========== ============== ========= ========== =======================
Level       Planned cells  Cells     Registers  Own cell area (um2)
=========== ============== ========= ========== =======================
zcull_slice 22,000         13,014    2,099      1,751.6
zcull       10,000         15,370    6,746      2,832
=========== ============== ========= ========== =======================

The slice holds the compares, occupancy trees and plane selection of all 64 lanes, and still comes in
well under the plan, because the plane state lives in the macros and most of the datapath is one
stage wide. A 32-lane slice would be smaller still and further from the planned count, so the lane
count stays at 64, the value nearer 22,000. The 32-lane datapath was not built; the slice asserts
the 64-lane build.

The top is half again over its plan. Its spill path holds an eight-beat buffer of 256-bit beats
(2,048 flops) so that spill reads, which can't be paused once issued, survive gaps in
``mem_req_ready``, and its request and merge registers are wider than the plan counted. The planned
counts become 13,000 a slice and 15,400 at the top. The locked sign-off limits plan 44,000 a slice
and 20,000 at the top, twice the statement of work's figures; they were left as locked.

The state loop is the slice's hardest path. Synthesis alone, which sizes for area once its own
estimate meets the clock, left it about 760 ps long in a trial of the slice's unit. The flow gives it
no synthesis target of its own: after placement and repair at the slow corner, with scan flops and
5% derates, the loop from the result register back to itself arrives at 678.5 ps and has 140.1 ps of
slack (placed slice, ideal clocks). That is 76% of the period, over the plan's budget of 70% for the
loop alone, while the slice as a whole meets timing with margin.
