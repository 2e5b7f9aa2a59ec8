Slice clock tree and routing
============================

The first three routing attempts of the slice did not converge. Global routing reported that 555 to
570 nets had to leave the channel between macros 2 and 3 through its south mouth, which offers about
400 tracks. Wires squeezed through the 0.55 um strip above the macros, and detailed routing stalled
at 9 to 155 markers after more than six minutes. Closing the strip made global routing fail
outright, so that was taken back.

The cause was placement: logic whose inputs come from outside a channel was placed inside it. A soft
density limit of 30% on each channel during global placement only (``place_guides.tcl``) keeps that
logic in the open region south of the macros. With it, setup at global route before repair went from
-180 to -128 ps, and detailed routing took 35 s and left no marker.

The clock pin was moved from the slice's centre (x 40.932, between two M5 tracks because the width
is an odd number of 0.432 um steps) to the nearest track at x 40.908, so that every mirrored copy
stays on the top's tracks.

============================= =========== ========== =========== ========== ========
Stage (``make slice-final``)   Setup SS    Setup FF   Hold SS     Hold FF    Markers
============================= =========== ========== =========== ========== ========
clock tree (estimated wires)   +5.1        +274.6     +19.8       +10.1
global route, repaired         +14.1       +268.3     +22.9       +10.9
routed, extracted              +18.7       +273.3     +25.7       +7.7       0
============================= =========== ========== =========== ========== ========

The slice's tree has an insertion of 139.5 to 191.2 ps at SS with OCV (80.5 to 112.4 ps at FF) and a
skew of 35.3 ps without OCV. Hold repair added 1,381 buffers (109 um2, 5.1% of cell area), and SLVT
cells are 13.5% of the total. The routed slice has a utilization of 64.8%.
