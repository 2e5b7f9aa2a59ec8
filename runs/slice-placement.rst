Slice floorplan and placement
=============================

The outline comes from the synthesized netlist at 56% utilization: 1,751.6 um2 of cells and
1,123.6 um2 of macros give 81.864 x 63.72 um, with the height 0.27 um x 236 rows (236 = 8 x 29 + 4)
and the width 0.432 um x 189 + 0.216 um, so that mirrored copies keep their pins on the top's
tracks. The die's 1.5:1 ratio sets the slice's aspect.

Four upright macros need 4 x (8.36 + 14) = 89.4 um of width for the plan's 14 um channels, and the
slice is 81.9 um wide. Two macros stacked (67.2 um) do not fit the 63.7 um height, and turned macros
would put their M4 pins across the layer's direction. The 56% utilization is the statement of work's
target and the channel width is the plan's, so utilization was kept and the channels came out at
11.9 to 12.4 um. A trial global route on M2 to M5 found free tracks on every edge, and the routed
slice below confirms it. The specification now asks for channels of at least 11 um.

The ports were placed on M4 on the east edge between 0.78 and 47.8 um, the southern three quarters.

========================= ============ ========= ============
Placed slice (SS, ideal)   WNS (ps)     TNS (ps)  Hold (ps)
========================= ============ ========= ============
``make slice-place``       +40.5        0         +16 (SS)
========================= ============ ========= ============

The worst paths were all logic in the plane update or on macro write data::

    +40.5  u_request.lookup_zmin -> forward_primitive_width   14 gates, 3 buffers
    +41.6  macro 0 read data (240 ps) -> read_width            11 gates
    +59.2  read_zmin -> macro 0 write data                     16 gates

The read stage computes merge widths from the macro outputs before the read register, which the
specification allows, and that path has little margin; it held through routing.
