Top power grid for the 2.5% share
==================================

Top sign-off run 2 read a static drop of 2.60% on VDD and 2.55% on VSS, over the top's share, now
2.5% of the supply (the specification's power section gives the split). This record finds where the
drop accrues, changes the grid at that point, and gives the figures before and after.

Where the drop accrues
----------------------

Sign-off draws each slice's 53.3 mA (37.3 mW at 0.7 V) at the centres of the rectangles of the
slice's strap pins: for each of the 28 M5 straps of a rail, one point at the middle of the strap
and one at each end. Its branch currents (``ir/VDD.current.csv`` of top run 2) show this in
``u_slice3``, the worst on VDD. About 25 mA enter at the 28 strap middles, 23 mA at the north ends
and 5 mA at the south ends. Along the worst path, from the middle of the strap at x 158.40 um::

    M5,158.4000,37.2400,M5,158.4000,37.8600,1.260e-03      0.62 um of M5 to the stack
    M5,158.4000,36.9200,M6,158.4000,36.9200,4.740e-04      the stack's cuts into M6
    M5,158.4000,37.2400,M6,158.4000,36.9200,1.944e-04
    M5,158.4000,37.2400,M6,158.4000,37.3200,3.399e-04

With the sheet and cut resistances of the sign-off's analysis (M5 0.463 ohm a square on a 0.12 um
strap; eight cuts each of V5 at 11.8 ohm and V6 and V7 at 8.2 ohm in a stack), the path splits as
follows.

================================================ ========== =========
Part of the path                                 Drop (mV)  Share
================================================ ========== =========
slice's M5 strap pin, middle to the stack        3.0        17%
via stack M5 to M8 (1.0 mA, 3.5 ohm)             3.6        20%
M8 and M9 straps and the M8 to M9 cuts, the rest 11.6       63%
total, ``drop/VDD`` of top run 2                 18.2       100%
================================================ ========== =========

The mesh dominates. ``u_slice3`` and ``u_slice1`` lie on the east side, where the nearest VDD pads
stand 50 um to the west, and M9 runs north and south, so the current crosses to the pads' M9 straps
on M8 alone. The strap and the stack beside each injection point take the other 37%, and with M8
every 8 um a rail one of the two rails always has its nearest stack 3.6 um or more from a strap's
middle.

Changes tried
-------------

Each variant rebuilt the grid on the routed top of run 2 (the signal routing unchanged, the grid
stage's script run with the variant's settings) and was judged by sign-off's drop check alone
(``--only ir``), with the feed points that the grid's M9 straps give under the same pads. These were
scratch trials: their layouts were not checked against the routing rules, and the small
driver script that made them is not kept in the project. M8 may be at most 2.0 um wide, and wide
M8 needs 1.0 um to the other rail, so at 4 um a rail 1.0 um is the widest strap.

============================================= ========= ========= ===================================
M8 straps (width, pitch a rail, first centre)  VDD (%)   VSS (%)   Note
============================================= ========= ========= ===================================
1.6 um, 8 um, 1.2 um (run 2)                   2.60      2.55      as built
2.0 um, 8 um, 1.0 um                           2.29      2.33      first strap reaches the south edge
2.0 um, 8 um, 1.2 um                           2.14      2.37
2.0 um, 8 um, 2.0 um                           2.13      2.47      one rail's stacks 3.6 um off
1.0 um, 4 um, 0.5 um, stacks everywhere        1.93      1.63      spine M6 over capacity at 299 edges
1.0 um, 4 um, 1.0 um, spine stacks at 8 um     2.17      1.88      chosen
============================================= ========= ========= ===================================

A wider M8 at 8 um lowered the mesh's share but left one rail's stacks far from the strap middles,
and which rail depended on where the straps fell. M8 every 4 um a rail at 1.0 um keeps the same
2.0 um of M8 per rail in 8 um as the widest 8 um strap, and puts a stack of each rail within 2 um
of any point of a strap. Over the spine a stack under every strap blocked M6, the only horizontal
layer over the input queue, and global routing left 299 gcell edges over their adjusted capacity
there (8 before). The chosen grid takes the stacks under every other strap out again outside the
slices, so the spine keeps its stacks every 8 um a rail. M9 is unchanged at 2.8 um every 8 um, with
its first strap centred a quarter pitch in like M8's.

Two faults of the first attempts were fixed on the way. With a 2.0 um strap at the old offset the
first M8 strap, and with it the VSS M5 straps, reached the die's south edge, and the router shorted
53 south pins to them; straps are now centred a quarter pitch in. On another layout the router
dropped cuts onto the input queues' M4 pins from inside the macro, beside the ends of the macro's
own M4 supply stripes (32 markers); a V4 obstruction along that edge of each queue macro keeps the
cuts outside, as on the earlier layouts.

Effect at global route
----------------------

The grid changes the M6 and M7 landings over the slices, so the whole top was placed and routed
again from its floorplan. Both rows come from the flow at a fixed 4 threads.

============================== ================== ==================
Figure                          Grid of run 2      New grid
============================== ================== ==================
gcell edges over adjusted cap.  8, after repair 30 29, after repair 37
(all with free tracks)
WNS SS at global route (ps)     +11.1              +30.7
hold at global route (ps)       +22.3 SS, +7.1 FF  +21.8 SS, +7.2 FF
route markers                   0                  0
WNS SS after routing (ps)       +15.4              +33.1
cells                           25,751             26,408
hold buffers, share of area     9.27%              8.79%
============================== ================== ==================

After
-----

The top's sign-off run 3 judged the rebuilt top (``drop/VDD`` and ``drop/VSS``), and the slice's run 3
the slice's own drop below its pins.

=================== ========== ========== ========== ==========
Rail                 Slice      Top run 2  Top run 3  Sum, run 3
=================== ========== ========== ========== ==========
VDD                  0.22%      2.60%      2.18%      2.39%
VSS                  0.20%      2.55%      1.88%      2.08%
share or limit       0.5%       2.5%       2.5%       3%
=================== ========== ========== ========== ==========

Both rails meet the top's share, and the sum of each rail's worst slice and top drops stays within
the statement of work's 3%. The worst points are still inside ``u_slice3`` (VDD, 15.2 mV) and
``u_slice0`` (VSS, 13.2 mV). Hold buffers at the top fell from 9.27% to 8.79% of the cell area, and
the whole design's share is 6.32%.
