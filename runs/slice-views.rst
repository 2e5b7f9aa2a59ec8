=====================
Slice timing views
=====================

The top is built and signed off with slice timing views written from the
router's own extraction in the session that writes them (the build views).
The hand-off views are written from the SPEF that is handed off with them. A
third set, written from the SPEF of the slice's last whole sign-off run, shows
which of the two is nearer to the parasitics that sign-off and flat timing
read. All three come from ``flow/views.tcl``, one corner a session, on the
slice's routed database of release 1.0, which release 1.1 keeps.

``make slice-view-compare`` compares the tables point by point where both
views have the same index values, for slews up to 80 ps and loads up to
11.52 fF, and counts the points that differ by more than the sign-off's
rebuilt tolerance (0.5 ps and 1%). The largest differences, second set minus
first, are below (SS / FF, in ps).

=============================  =================  ==================  ==================
Arcs                           build to hand-off  build to sign-off   hand-off to sign-off
=============================  =================  ==================  ==================
clock tree (max, rise)         -4.1 / -4.2        -1.5 / -0.5         +2.6 / +3.6
clock tree (max, fall)         -4.9 / -5.1        -1.2 / -0.5         +3.7 / +4.7
clock to output                -10.5 / -10.4      -14.4 / -5.9        -10.9 / +7.1
setup at inputs                -17.0 / -16.7      -10.3 / -5.0        +14.0 / +14.4
hold at inputs                 +12.9 / +14.5      +9.9 / +4.4         +10.0 / -12.0
points over the tolerance      40,402 / 45,085    27,320 / 17,046     36,471 / 41,225
=============================  =================  ==================  ==================

Every pair differs by more than the tolerance. The build views are the nearer
to sign-off's extraction: their clock-tree arcs agree with it within 1.5 ps,
against up to 4.7 ps for the hand-off views, and fewer of their points differ.
The top should therefore go on using the build views, as it does. The
hand-off SPEF gives the same views whether it is extracted with or without
the timing option, so the difference lies between that file and sign-off's
own extraction, not in the option.

Open: both sets differ from sign-off's extraction at the slice's ports by up
to 14.4 ps at SS (clock to output of ``spill_data``). The top's sign-off times
the slices by the build views, so its slack at the slice ports rests on them;
flat timing, which reads both levels' sign-off parasitics, is the check at that
boundary. The hand-off views carry the larger difference and are kept
consistent with the SPEF handed off beside them.
