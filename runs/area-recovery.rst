=============
Area recovery
=============

Release 1.2 implements both levels again from the RTL, with three changes that set their size. The
slice's request skid buffer is built only below 64 lanes, so the 64-lane slice has none (review row
R9). Each outline is derived again from the new synthesis, the slice at 56% starting utilization and
the die at 1.5:1 around it. The spine's utilization setting rose from 0.55 to 0.58. The figures
below compare the build of release 1.2 (commit 1ebf4be, the layouts of the whole sign-off runs
recorded in ``runs/signoff.csv``) with a build of release 1.1 from its release commit, counted by
``make area-scope`` (``checks/cell_kinds.py``) from the synthesized netlists and the routed DEFs of
both. Physical cells (taps and fillers) and macros are left out of the counts.

Cells removed
=============

============================  ==================  ==================  ===============
Slice, after synthesis        Release 1.1         Release 1.2         Change
============================  ==================  ==================  ===============
flip-flops                    2,099 (612.3 um2)   1,588 (463.1 um2)   -511 (-149.2)
clock gates                   7 (1.8)             3 (0.8)             -4 (-1.1)
buffers and inverters         2,527 (114.2)       2,425 (109.8)       -102 (-4.5)
other logic                   8,377 (1,023.2)     8,208 (996.9)       -169 (-26.3)
all                           13,010 (1,751.6)    12,224 (1,570.6)    -786 (-181.0)
============================  ==================  ==================  ===============

============================  ==================  ==================  ===============
Slice, as routed              Release 1.1         Release 1.2         Change
============================  ==================  ==================  ===============
flip-flops                    2,099 (766.6 um2)   1,588 (582.9 um2)   -511 (-183.7)
clock gates                   7 (4.1)             3 (1.7)             -4 (-2.4)
buffers and inverters         5,397 (346.3)       4,657 (293.9)       -740 (-52.3)
other logic                   8,648 (1,040.8)     8,461 (1,012.7)     -187 (-28.1)
all                           16,151 (2,157.8)    14,709 (1,891.2)    -1,442 (-266.5)
============================  ==================  ==================  ===============

In the unit, four slices, synthesis lost 2,044 flip-flops, 16 clock gates and 1,084 other cells,
724 um2 of cell area in all. As routed the four slices hold 5,768 cells and 1,066 um2 less. The
skid buffer's own registers are the 511 flip-flops and four clock gates of each slice. The other
logic that went is the buffer's read multiplexer in front of the macros' read address and the
lookup stage, its pointers and count, and the buffers that drove them.

============================  ==================  ==================  ===============
Top                           Release 1.1         Release 1.2         Change
============================  ==================  ==================  ===============
after synthesis               15,282 (2,830.6)    15,403 (2,834.3)    +121 (+3.7)
as routed                     26,412 (4,382.1)    24,193 (4,144.9)    -2,219 (-237.2)
  buffers and inverters       13,585 (1,138.0)    11,459 (914.6)      -2,126 (-223.4)
whole design as routed        91,016              83,029              -7,987
============================  ==================  ==================  ===============

Outlines and power
==================

=========================  =======================  =======================  ===================
Figure                     Release 1.1              Release 1.2              Change
=========================  =======================  =======================  ===================
slice outline              81.864 x 63.72 um,       79.704 x 61.56 um,       -309.8 um2 (-5.9%)
                           5,216.4 um2              4,906.6 um2
slice core utilization     56.1%                    55.9%
die                        212.328 x 141.48 um,     205.848 x 137.16 um,     -1,806.1 um2 (-6.0%)
                           30,040.2 um2             28,234.1 um2
spine and strip filled     53% (setting 0.55)       57.1% (setting 0.58)
slice power, workload      37.30 mW                 37.04 mW                 -0.26 mW
top power, workload        189.7 mW                 188.5 mW                 -1.2 mW
=========================  =======================  =======================  ===================

Power is sign-off's figure on ``+test=workload`` at TT. The four register-file macros draw
32.9 mW of a slice's 37.0 mW, so the logic's share fell from 4.44 to 4.18 mW a slice. With the
spine left at 0.55 the new slices gave a die of 208.872 x 139.32 um (29,100.1 um2). The slices'
outline therefore accounts for 940 um2 of the die's gain, and the spine's higher utilization for
the other 866 um2.

Against the estimate
====================

The estimate for this change was about 150 um2 of flip-flop area a slice before scan, plus the read
multiplexer, which the slice's outline at 56% counts four times over. Synthesis removed 149.2 um2
of flip-flop area and 181.0 um2 of cell area a slice. At 56% that is 323 um2 of outline. The
outline shrank by 309.8 um2, because its height and width move in steps of 2.16 um and 0.432 um
(specification, section Floorplan). As routed, with scan flops, the clock tree and repair, the
slice lost 266.5 um2 of cell area.

Spine utilization
=================

The setting ``spine_utilization`` in ``flow/zcull/settings.tcl`` sizes the south strip under the
slices, and so the die's height, in steps of 2.16 um. Three values were run to global route on the
release 1.2 netlists, before the slice views took the new extraction.

============  ======================  ===============  ==================================  ================
Setting       Die (um)                Spine filled     Global route                        WNS at SS
============  ======================  ===============  ==================================  ================
0.55          208.872 x 139.32        51.8%            11 gcell edges over, free tracks     +30.4 ps
0.58          205.848 x 137.16        57.0%            43 gcell edges over, free tracks     +47.2 ps
0.65          202.392 x 135.0         64.0%            failed, congestion                   -110.4 ps placed
============  ======================  ===============  ==================================  ================

At 0.65 placement missed the clock by 110 ps, and the clock tree's global route stopped with
congestion: demand reached 140% near (106, 60) um, in the spine beside the output queue, where
2,068 nets crossed an area with 2,187 tracks. At 0.58 the trial routed in detail with no violation
at +55.4 ps, so the setting was kept. In the build of record (commit 1ebf4be, with the final slice
views) the first global route had more edges over their adjusted capacity (all with free tracks),
and detailed routing again ended with no violation.

What grew
=========

* The top's synthesis grew by 121 cells, 139 of them buffers and inverters. The reset
  synchronizer's test-mode bypass is now an instantiated AO22 cell, which synthesis keeps, so the
  reset net behind it is buffered instead of folding the bypass into the first gate of the reset
  tree. A scratch synthesis with release 1.1's synchronizer gave 15,293 cells. The bypass had to
  become a cell because synthesis built it with a redundant term on ``rst_n``, which sign-off's
  crossing check traced around the two synchronizer stages.
* The slice's SLVT share rose from 13.5% to 18.2% of its cells. Without the skid buffer, the
  worst paths before repair at global route are the plane update's write data into the macros
  (-115.6 ps, ``read_coverage`` to ``wdata_in``, total -8.7 ns over many bits), where release 1.1's
  were the skid buffer's count through the multiplexer to the read address (-127.7 ps, total
  -1.9 ns). The repair met the wider set of paths with more SLVT cells. Leakage a slice stayed at
  0.54 mW.
* The top's setup slack at SS fell from +50.5 to +8.2 ps and its hold slack at FF from +5.6 to
  +2.1 ps. The worst setup path runs from ``mem_req_ready`` (485 ps input delay) to the bin
  engine's request data registers. Both levels meet every limit with these margins.

Not checked
===========

* The slice's skid buffer at 32 lanes was not simulated. The 32-lane datapath is not built and
  an assertion stops the slice at any other value than 64, so the bench cannot run it.
* The 0.58 trial's figures come from the trial layout. The build of record was not run with the
  other two settings.
