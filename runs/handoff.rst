Hand-off views and the top's timing view
========================================

Hand-off set
------------

``make handoff`` collects the views of both levels in ``build/handoff/`` (``HANDOFF_DIR``) from the
routed databases ``build/zcull/final.odb`` and ``build/zcull_slice/final.odb``, built by the flow at
commit ``1b816f3`` (the top with its new grid, the slice unchanged since sign-off run 2). The
manifest's first line names the commit and says whether the tree held local changes.

=============== ======================================= =======================================
View            zcull                                   zcull_slice
=============== ======================================= =======================================
GDS             copy of the routed stream               copy of the routed stream
LEF             abstract of final.odb                   the abstract the top was built with
Liberty         slow, typical, fast, from the SPEF      slow, typical, fast, from the SPEF
netlist         final.v                                 final.v
SPEF            one extraction, named for each corner   one extraction, named for each corner
SDC             func, shift                             func, shift
=============== ======================================= =======================================

Each timing view is written in a session of its own, from the func constraints without
``set_driving_cell``, on the SPEF handed off with it, and the top's views with the slice's hand-off
view of the same corner. The whole set takes about 20 s with 4 threads, and ``manifest.txt`` lists
every file with its size and sha256.

The top's abstract has 949 signal pins on M4 to M7, obstructions over the die on M1 to M8, and its
supply pins on the M9 straps alone (26 for each rail). The stock abstract also made pins of the M8
strap ends at the die's east and west edges and blocked M9 over the die. The abstract script
therefore rebuilds each supply pin from the rail's M9 straps, and in its own session drops the M9
straps and their cuts before writing. M9 is then left open between the pins, while M8, which now
holds no pin, stays blocked. The straps and the obstruction rectangle reach 0.009 um past the
north and south die edges, as the straps do in the layout.

The kit has one set of extraction rules, so the three SPEF files of a level are identical. In this
set they came from the router's extraction and differed from sign-off's own parasitics. The SDC files
are the committed mode constraints. They count port budgets from the mean clock arrival through
``/opt/signoff/sdc.tcl``, which must be present where they are read. A copy resolved by
``write_sdc`` was tried and rejected, because it ties the port driver to the SS library and drops
the written reasons.

Timing view against flat timing
-------------------------------

``make handoff-model-check`` times the top's ports at SS and FF in two sessions per corner. The
first session holds only the top's timing view, instanced in a wrapper with the top's ports. The
second holds both levels' netlists with the handed-off SPEF, the slice's once for each instance.
Both read ``constraints/zcull_func.sdc``. The view has no registers to take a mean clock arrival
from, so both sessions read the constraints as before the tree and count port delays from the clock
port. Input hold and output setup therefore read short by about the clock insertion and are no
sign-off figures. The error column is what the check measures. Slack is in ps, and the error is the
view's slack less the flat slack.

========== ========== ========== ========== ========== ========== ========== ========== ==========
Interface  Ports      Check      SS view    SS flat    SS error   FF view    FF flat    FF error
========== ========== ========== ========== ========== ========== ========== ========== ==========
rasterizer input      setup      +387.6     +392.1     -4.5       +449.9     +454.4     -4.5
rasterizer input      hold       -186.6     -189.2     +2.6       -117.3     -119.5     +2.2
rasterizer output     setup      -94.1      -94.0      -0.1       +144.2     +144.2     +0.0
rasterizer output     hold       +467.0     +467.3     -0.3       +268.3     +268.5     -0.2
shader     input      setup      +391.2     +392.7     -1.5       +407.2     +410.1     -2.9
shader     input      hold       -177.9     -180.1     +2.2       -107.7     -110.3     +2.6
shader     output     setup      -102.9     -103.0     +0.1       +116.1     +116.0     +0.1
shader     output     hold       +382.8     +383.2     -0.4       +221.4     +221.6     -0.2
memory     input      setup      +323.5     +323.5     +0.0       +350.8     +350.9     -0.1
memory     input      hold       -186.8     -186.8     +0.0       -120.1     -120.1     +0.0
memory     output     setup      -180.1     -179.7     -0.4       +69.0      +69.1      -0.1
memory     output     hold       +355.8     +355.8     +0.0       +190.7     +190.7     +0.0
axi        input      setup      +971.7     +971.7     +0.0       +1027.3    +1027.3    +0.0
axi        input      hold       -211.4     -211.4     +0.0       -127.2     -127.1     -0.1
axi        output     setup      +494.5     +495.0     -0.5       +766.7     +767.1     -0.4
axi        output     hold       +381.0     +380.9     +0.1       +196.2     +196.1     +0.1
========== ========== ========== ========== ========== ========== ========== ========== ==========

The view agrees with flat timing within 4.5 ps at both corners (rasterizer input setup); every
output group agrees within 0.5 ps.

The first version of the set timed each view on the router's own extraction handed to the timer in
the same session, while flat timing read the SPEF written from that extraction. The router's timer
places the two about 2% apart, mostly on the clock tree's wires, and the view then launched every
core-clock output 8 to 10 ps late (up to 10.3 ps at FF on the rasterizer outputs): setup read
pessimistically and hold optimistically by that much. The hand-off views were then written from
the SPEF (``flow/views.tcl`` reads it when one is given). The views that the top was built with
still came from the in-session extraction, because rewriting them would have changed the top's
synthesis stamp, and flat timing on sign-off's own parasitics judged the hierarchy.

Not checked: the typical corner, the shift mode, the scan, clock and reset ports, the slice's
views against its own flat timing, and the abstracts in a placement or DRC run at the next level.

Release 1.1
-----------

For release 1.1 the top's views, LEF, netlist and SPEF come from the ECO's top. ``make handoff
handoff-model-check`` on its layout gave the table above to within 0.1 ps on every line, with the
same largest difference of 4.5 ps (rasterizer input setup). The slice's views are unchanged. How far
the slice's build and hand-off views stand from sign-off's own extraction is in the run record Slice
timing views.

Release 1.2
-----------

From release 1.2 the SPEF of both levels is written by ``flow/spef.tcl`` with OpenROAD's extractor,
the one that sign-off runs, from the routed DEF and with the kit's via resistances. The slice's
build views are written from the slice's SPEF and handed off as they are, so the top is built and
signed off with the views that are handed off, and the router's extraction no longer enters the
set. On the release 1.1 slice, ``make slice-view-compare`` found the hand-off views equal to the
build views, and no point over 0.5 ps and 1% of views written from sign-off's extraction at SS or
FF (run record Slice timing views).

Not checked for release 1.2: ``make handoff`` and ``make handoff-model-check`` on the release 1.2
layouts.
