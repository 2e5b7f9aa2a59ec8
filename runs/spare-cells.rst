==============================
Spare cells and metal-only ECO
==============================

Release 1.4 is a base for a metal-only revision. Both levels carry a pool of spare cells placed by
plan (specification, section Spare cells), and the top's ECO stage has a metal-only mode that
changes wires and vias alone. The function, the clocks and every target of release 1.3 are kept.
The same release closes three findings of a reading of release 1.3 (review rows R13 to R15): the
interface text of the memory stream, the top's use of the slice port budgets and the top's hold
buffers.

The spare stage
===============

Stage ``5_spares`` (``flow/spares.tcl``) runs after scan stitching, on the globally placed level, and
reads the kinds from ``flow/spare_plan.tcl`` and each level's tile size, reach and least logic of a
tile with a group from its settings. It finds the groups from the placed logic, places each group's 21 spares and its own
tie cell on the free sites nearest the group's centre, fixed, ties every input low, leaves every
output open, puts the flip-flop's clock on ``clk`` and marks the rest and the tie nets dont-touch.
It lists every spare with its kind, group and place in ``reports/spares.txt``. The stage's log on
the release build:

.. code-block:: text

   zcull_slice: 5_spares
   spares 273 cells in 13 groups, 31.7 um2 with their ties, 1.76% of the cell area
   spares reach from 12684 logic cells: median 8.863 um, 95% 15.308 um, most 19.900 um (limit 20.0 um)
   zcull: 5_spares
   spares 609 cells in 29 groups, 70.6 um2 with their ties, 1.72% of the cell area
   spares reach from 21153 logic cells: median 9.134 um, 95% 16.573 um, most 23.976 um (limit 24.0 um)

``make run-pictures`` draws each level's cells in grey, its macros and slices dark and its spares in
red, with a frame around each group.

.. image:: zcull_slice_spares.png
   :alt: spare groups of the slice among the logic around its four macros

.. image:: zcull_spares.png
   :alt: spare groups of the top in the spine and the south strip

Repair leaves the ties alone and reports them as held by dont-touch (13 tie outputs in the slice
and 29 at the top). The first build with the stage left the spare flip-flops' clock pins
open, since the stage skipped pins of the clock signal type; ``make spares-check`` found all 13 in
the slice's netlist, and the stage now connects them.

``make spares-check`` finds every listed spare by name in each level's routed DEF, netlist and
stream, with its master, its place and its pins: every input on its group's tie net (the clock pin
on a clock net), the tie's output on it, every other output open. Instance names go into the stream
as property 1 for this. ``make handoff-spares-check`` does the same on the hand-off, which now
carries each level's DEF. ``make spares-selftest`` runs the check on a slice DEF with one spare moved,
one removed and one input cut from its tie (``tests/cases/spares_faults.sed``), and it reports all
three and fails.

.. code-block:: text

   build/zcull_slice/final.def: 286 of 286 spares in 13 groups, aoi21 13 aoi22 13 buf2 13 buf4 13 delay 26 dff 13 ...
   build/zcull_slice/final.gds: 286 of 286 spares in 13 groups, ...
   build/zcull/final.v: 638 of 638 spares in 29 groups, ...
   spares PASS: 0 faults

The counts include each group's tie cell. Sign-off's structure, equivalence and RTL checks passed at
both levels with the spares in place and no entry for them: the spares drive nothing, and the
flip-flops, whose data inputs are tied, are registers that the RTL lacks and that reach no output.
Their SLVT cells count in the SLVT share of the cell-mix check; none is a hold buffer.

The metal-only stage
====================

``make metal-eco METAL_CHANGE=SCRIPT METAL_PATCH=PATCH`` runs ``flow/zcull/eco_metal.tcl`` on the
routed top (``build/zcull/9_detail_route``) and writes ``build/zcull_metal/10_metal.*``. The change
script finds its objects by query, takes spares with ``take_spare KIND PINS`` (the free spare of that
kind nearest to the pins) and may only reconnect pins. The stage records every instance, fill and
taps included, before the script runs, and refuses an added, removed, resized, moved or turned
instance or a changed placement status before anything is routed. It then destroys the wires of the
changed nets, closes the incremental global route, routes them in detail with every other net held,
and compares every net's routing in the DEF with the start. The changed paths are all paths through
a pin of a changed net, at SS and FF, and in shift mode for hold. No repair runs. A route violation,
a moved neighbour or a negative slack leaves no layout, and a failed proof removes it.
``make metal-eco-signoff`` runs ``signoff run signoff/zcull_metal.toml --only frozen,timing`` with its
own ``--out``, and ``make metal-eco-selftest``, which ``make signoff`` runs, takes the three cases
below. The base is the release build's routed top, with 609 spares in 29 groups.

Case (a): a status bit from spares
----------------------------------

STATUS bit 5 (output held) is set when shader launch holds off the unit's
output long enough for the output skid entry to fill, and is cleared by each
commit and while no configuration is in force. Software can then tell a unit
held by shader launch from one starved by the rasterizer. The RTL patch
(``tests/cases/metal_eco_change.patch``) adds the register
``output_held_seen`` to the register file and feeds it ``skid_valid``. The
change script (``tests/cases/metal_eco_change.tcl``) builds it from seven
spares:

====================  =======================  ==================  ============  ==============
Spare                 Cell                     Place (um)          Loads within  Drivers within
====================  =======================  ==================  ============  ==============
spare_g20_dff_0       SDFHx1_ASAP7_75t_R       121.986, 107.190    22.6 um       1.1 um
spare_g20_oai21_0     OAI21x1_ASAP7_75t_R      122.418, 106.380    1.1 um        21.6 um
spare_g16_inv2_1      INVx2_ASAP7_75t_SL       107.892, 108.540    0.8 um        11.4 um
spare_g16_nor2_1      NOR2x1_ASAP7_75t_SL      108.648, 108.540    15.9 um       21.5 um
spare_g19_inv2_0      INVx2_ASAP7_75t_SL       122.526, 84.780     21.6 um       7.4 um
spare_g18_aoi21_0     AOI21x1_ASAP7_75t_R      121.608, 128.250    12.3 um       22.6 um
spare_g17_inv4_0      INVx4_ASAP7_75t_SL       109.458, 128.250    14.7 um       12.3 um
====================  =======================  ==================  ============  ==============

The flip-flop holds the flag on QN, and the OAI21 gives its next state from
the flag, ``skid_valid`` and a NOR2 of ``config_valid``'s QN and
``commit_ack``, which a spare inverter takes from that register's QN. The AOI21 and the INVx4 OR the flag into the
data input of ``u_registers.axi_rdata[5]`` under the load term of STATUS bit 4,
which the script finds as the pin paired with ``held_valid`` in the read
multiplexer (net ``_14902_``). ``skid_valid`` is taken where its buffer tree
has the most setup slack (``net3514``, +130.0 ps), through a spare inverter.
Distances are Manhattan, from the spare's pin to the farthest pin on the same
net. The flip-flop's SI and SE stay on the tie net, so it is in no scan chain.

.. code-block:: text

   metal nets changed 17
   metal nets rerouted 17
   metal nets disturbed 0
   metal changed paths func setup slow 121.7 ps
   metal changed paths func hold fast 29.5 ps

Seventeen nets were rerouted: the twelve nets of the change and the tie nets
of groups g16 to g20. Their wire by layer:

=====  =======  =======  =======  =======  =======  =========
M2     M3       M4       M5       M6       M7       Total
=====  =======  =======  =======  =======  =======  =========
45.68  54.74    52.40    50.47    11.57    23.81    238.67 um
=====  =======  =======  =======  =======  =======  =========

=======================  ==========  ==========
Changed paths            SS          FF
=======================  ==========  ==========
setup                    +121.7 ps   +445.7 ps
hold (either mode)       +64.3 ps    +29.5 ps
=======================  ==========  ==========

The worst setup path runs from ``skid_valid`` to ``shd_data[38]`` and the
worst hold path from ``u_registers.commit_ack`` to
``u_distributor.switch_bin[9]``, both existing paths through nets that gained
a load. Paths into the flag flip-flop hold by +48.5 ps at FF. No delay cell
was needed. The proof against the patched RTL ended EQUIVALENT.

Sign-off of the changed top, ``--only frozen,timing``, with ``[frozen]``
start ``build/zcull/9_detail_route.def`` and keep ``base_layers``, ``pins``
and ``outline``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 120 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 941 s
   SIGNOFF PARTIAL zcull_metal (not signed off): 9 passed

The same timing checks on the start (``signoff/zcull.toml --only timing``)
give the column before the change:

=======================  ===========  ===========
Figure                   Start        Changed top
=======================  ===========  ===========
cells_added              --           0
cells_removed            --           0
cells_resized            --           0
cells_moved              --           0
nets_rerouted            --           17
setup slack, SS          +20.1 ps     +20.1 ps
setup slack, FF          +156.4 ps    +156.6 ps
hold slack, FF           +10.5 ps     +10.5 ps
timed endpoints          32,222       32,224
wire capacitance, SS     61.237 pF    61.275 pF
=======================  ===========  ===========

Sign-off counts the same 17 nets as the stage, and the worst paths of the
top are those of the start.

Cases (b) and (c)
-----------------

``make metal-eco-selftest`` runs case (a) with its sign-off, then two cases
made from it by sed scripts.

======================================  ==========================================  ========================================
Case                                    Change                                      Result
======================================  ==========================================  ========================================
``metal_eco_change.tcl``                the status bit on seven spares              EQUIVALENT, frozen and timing pass
``metal_eco_new_cell.sed``              a new ``INVx2`` in place of the spare        refused before routing, no layout
                                        inverter of the commit acknowledge
``metal_eco_wrong_pin.sed``             the read gate takes ``skid_valid`` in        NOT-EQUIVALENT, no layout
                                        place of the flag
======================================  ==========================================  ========================================

Case (b) stops with ``metal refused: added output_held_commit_inverter
(INVx2_ASAP7_75t_SL)``, and its log has no detailed routing line. Case (c)
routes and meets timing (+121.7 ps, +29.5 ps), and the checker finds the
difference. On a built base the selftest takes about 20 minutes, 16 of them
in sign-off, and the stage with its proof about a minute for each case.

How the proof matches the spare flip-flop
-----------------------------------------

The proof does not pair registers one to one in advance. The equivalence
checker pairs them by name where it can and by behaviour otherwise, so ``spare_g20_dff_0`` stands for the patched RTL's new register
without a name map, and the frozen check still finds every cell under its
start name. Unused spare flip-flops are reported as registers without
partner, on which no output rests. In case (c) the RTL's new register was
left without a partner and the check failed there.

Holding other wires
-------------------

The first runs, on a development base with three hand-placed groups on the
release 1.3 top, routed the changed nets with every other wire free. The
router moved 85 other nets, a clock leaf among them. Holding only the nets
within 10 um of a changed net's pins (17,306 nets) still left 103 nets
changed, far from the change, each with a segment end moved by 36 to 128 nm.
The stage now holds every other routed net during detailed routing. Each net's
wire is detached, and its shapes become special wires of the net, which the
router leaves alone. Afterwards the special wires go and the net's own wire is
attached again. On the real base 25,497 nets were held, the detailed route
took 5.8 s, and no other net's routing changed. With everything held, a
crowded change may not route, and the stage then fails on its route
violations.

Timing of nets that gain a load
-------------------------------

The first form of case (a) put the skid inverter on the output net of the
``skid_valid`` register. On the development base that load, 31 um away, took
a path from ``skid_valid`` to ``u_distributor.outstanding[7]`` from -2.0 ps to
-12.7 ps at SS. Since a metal-only change has no repair, the changed paths
include every path through a pin of a changed net, and the script reads
``skid_valid`` where its tree has the most slack.

Not run or not shown
--------------------

* Only sign-off's frozen and timing groups ran. ``signoff/zcull_metal.toml``
  points ``synth`` and ``gds`` at ``build/zcull_metal/synth.v`` and
  ``10_metal.gds``, which the stage does not make, and a whole run would also
  need a design file that names the patched RTL.
* The new status bit was not simulated, and the interface and bench were not
  changed. The patch serves the stage's test only.
* The new register is not scan-testable, and the proof holds ``scan_en`` at 0.
* ``take_spare`` takes the nearest free spare of each kind, so case (a) used
  five groups and rerouted five tie nets. Choosing one group would keep more
  groups whole, at longer wires.
* The equivalence checker cannot use the synthesis stages given to it as
  hints, as for the existing ECO stage, since they leave the slice undefined.
  It proves without them in about 30 s.
* The stage's timing uses the layout tool's extraction, which finds more
  capacitance than sign-off's. The changed paths were not looked up in
  sign-off's reports, only the top's worst slacks.

Slice port budgets
==================

At release 1.3 the top used more than its side of six slice port groups (review row R14), because
the top was built against the slices' real timing views and so took whatever the slice left. The
budgets are now derived from both levels' uses at release 1.3: each level keeps its use, and what
the two leave of the period less uncertainty (808.3 ps) is split evenly, to 5 ps (specification,
Port budgets). The top's layout flow then times every slice pin against the slice's full share:
``flow/zcull/port_budgets.tcl`` writes an SDF file a corner with each slice input's setup check and
each output's delay from the clock pin set from the budget and the slice's mean clock latency, and
reads it in the top's sessions from the tree on (maximum delays only, so hold keeps the views).
Sign-off, flat timing and ``make top-ports`` keep the views.

On a rerun of release 1.3's top from the tree on, with the release's floorplan and placement, the
annotation alone took the flow's routed setup from -2.0 to +28.0 ps, the top's use of the fill
inputs from 471.9 to 393.4 ps and of the request inputs from 495.5 to 433.4 ps, and the hold buffers
from 4,911 to 4,237. ``make top-ports`` now fails a group whose top use passes its budget; on
release 1.3's layouts it fails exactly the six groups of the finding, and its selftest fails on a
top against budgets of 300 ps (``tests/cases/top_ports_tight.sdc`` with
``tests/cases/top_ports_slice_short.txt``).

On the release build, at SS (``make slice-ports top-ports``):

================== ========= ============ ============ ============ ============ ============
Group              Direction Budget, top  Top's use    Top left     Slice's use  Slice left
                             side (ps)    (ps)         (ps)         (ps)         (ps)
================== ========= ============ ============ ============ ============ ============
req                in        520          411.5        +108.5       202.7        +85.6
req_ready          out       445          242.7        +202.3       184.7        +178.6
rsp                out       560          489.5        +70.5        198.2        +50.1
spill_data_valid   out       590          499.2        +90.8        135.4        +82.9
spill              in        440          308.5        +131.5       223.4        +144.9
spill data         out       440          363.2        +76.8        297.3        +71.0
fill               in        495          370.9        +124.1       207.0        +106.3
bin                in        470          378.3        +91.7        179.0        +159.3
bin_busy           out       365          131.5        +233.5       180.6        +262.7
rst_n              in        455          286.9        +168.1       148.3        +205.0
================== ========= ============ ============ ============ ============ ============

Each level is within its own side of every group, the top by at least 70.5 ps and the slice by at
least 50.1 ps, both on the responses.

Hold buffers
============

``make top-hold-classes`` (``checks/hold_classes.tcl``) opens the routed top as the flow does, both
corners with the slices' views and the top's SPEF, and follows each hold buffer through buffers, or
by a timing search through logic, to the worst hold path that it pads at FF. It classes the buffer
by that path's start or end, and fails when the top has no hold buffer or any is left unclassified.
Run once on a top timed without the slices' views, it failed with 69 buffers unclassified (those
behind slice outputs).

On release 1.3's routed top, 3,297 of the 4,911 hold buffers padded scan links. The chains were
stitched by place alone, in serpentine bands, so most links joined flip-flops behind different clock
gates of the bin engine (the 192- to 293-bit gather, fill, beat and response groups lie interleaved).
Such clocks share only the path down to the core's branch buffer, so the hold check loses the
reconvergence credit below it, and the gated branches' arrivals spread over 156 to 171 ps at FF. Of
4,296 links between two gates' flip-flops, 2,422 were padded, against 23 of 1,676 links within one
leaf. One such link at FF, ``g_gather[3].words[118]`` to ``g_beat[0].stored[40]/SI``:

.. code-block:: text

   launch:  clkbuf_leaf_3 -> clkbuf_leaf_8 -> g_gather[3].u_gate -> 2 bufs   132.5 ^ .../CLK
     39.3  171.8 v words[118]/QN      21.3  193.1 v hold7909/Y      193.2 v stored[40]/SI
   capture: clkbuf_leaf_2 -> g_beat[0].u_gate -> clkbuf_1_1 -> clkbuf_leaf_21  166.2 ^ .../CLK
      8.0 uncertainty   -8.2 clock reconvergence pessimism   8.0 library hold   slack 19.2 (MET)

The tree stage (``flow/zcull/cts.tcl``) now stitches the top's four chains again right after the
tree is built and before any repair: gate by gate, leaf by leaf within a gate, and in the stitch's
serpentine within a leaf, with the same ports and lengths (1,788 and 1,789 flops) and the spare
flip-flops left out. Placement is untouched, and the hold margin stays at 10 ps. Grouping the chains
by clock net already at the stitch stage was tried first and dropped: it left 2,361 buffers and cost
17 ps of setup at placement.

================================ ============================= =============================
Class                            Release 1.3                   Release 1.4
================================ ============================= =============================
scan links                       3,297 (253.7 um2, 5.69%)      9 (0.7 um2, 0.02%)
memory response in               953 (86.3 um2, 1.94%)         968 (89.0 um2, 2.07%)
queue macro inputs               441 (34.5 um2, 0.77%)         562 (45.0 um2, 1.05%)
register to register             83 (6.1 um2, 0.14%)           6 (0.4 um2, 0.01%)
slice outputs                    69 (5.0 um2, 0.11%)           207 (15.8 um2, 0.37%)
register interface in            43 (3.5 um2, 0.08%)           40 (3.3 um2, 0.08%)
rasterizer in                    12 (0.9 um2, 0.02%)           6 (0.4 um2, 0.01%)
scan chain in                    8 (0.7 um2, 0.02%)            3 (0.2 um2, 0.01%)
reset in                         4 (0.3 um2, 0.01%)            5 (0.5 um2, 0.01%)
memory request ready in          1 (0.1 um2, 0.00%)            1 (0.1 um2, 0.00%)
all                              4,911 (391.1 um2, 8.77%)      1,807 (155.4 um2, 3.62%)
================================ ============================= =============================

Shares are of the top's cell area. The largest class is now the memory response inputs, about four
buffers for each of their 256 endpoints. The response registers sit behind the latest clock branch
of the top (``u_response_gate``, 171 ps after the clock port at FF on average in release 1.3), while the constraints
give those inputs a minimum delay of 0 from the ideal clock edge, so every path needs nearly the
branch's latency in data delay. A cure would move the clock of those registers or the inputs'
minimum delay, which are not changed in this release. The slice-output and queue-input classes
grew (69 to 207 and 441 to 562 buffers); their cause was not traced.

A later measurement on this release's routed top (run record Memory response hold) found the
branch to be a small part of the cause: the response registers' clock arrives 4.1 ps after the
mean at FF, and most of the required delay comes from the derate on the clock insertion against an
input delay of 0. The paragraph above is kept as it was written.

Scope against release 1.3
=========================

Release 1.4 changes no RTL. Its synthesis differs through the slice's port budgets, which set the
slice's port constraints, and its layouts through the spares, the top's layout against its own side
of the budgets and the re-stitched scan chains. The counts come from ``make area-scope`` on the
release build against release 1.3's release run, and the timing, drop and power from the whole
sign-off runs of each level. Areas are in um2 without the macros.

=================================== ======================= =======================
Figure                              Release 1.3             Release 1.4
=================================== ======================= =======================
slice synthesis, cells (area)       11,894 (1,542.2)        12,000 (1,551.9)
slice synthesis, flip-flops, gates  1,588, 3                1,588, 3
top synthesis, cells (area)         16,435 (2,984.6)        16,427 (2,989.4)
top synthesis, flip-flops, gates    7,154, 28               7,154, 28
slice as placed, spares apart       14,703 (1,887.9)        14,336 (1,861.1)
  buffers and inverters             4,855 (313.7)           4,430 (277.5)
  other logic                       8,257 (989.8)           8,315 (999.6)
slice spares with ties              --                      286 (31.7)
top as placed, spares apart         26,983 (4,457.0)        23,979 (4,226.0)
  buffers and inverters             13,736 (1,065.4)        10,684 (831.2)
  other logic                       6,065 (755.4)           6,113 (762.6)
top spares with ties                --                      638 (70.6)
whole design as placed              85,795                  83,105
slice utilization, start            55.9%                   56.1%
slice utilization as placed         63.2%                   62.6% without spares, 63.3% with
spine and strip, start              57.3%                   57.4%
spine and strip as placed           77.9%                   74.7% without spares, 75.7% with
SLVT share, slice / top / whole     17.7% / 3.6% / 13.3%    21.4% / 5.2% / 16.6%
hold buffers, slice / top / whole   5.28% / 8.77% / 6.58%   3.33% / 3.62% / 3.43%
setup SS, slice / top (ps)          +22.6 / +19.4           +31.9 / +20.1
hold FF, slice / top (ps)           +8.1 / +8.8             +9.4 / +10.5
flat timing, setup SS / hold FF     +16.2 / +9.7            +10.7 / +9.5
static drop VDD, slice / top / sum  0.23% / 2.07% / 2.30%   0.27% / 2.07% / 2.34%
static drop VSS, slice / top / sum  0.23% / 1.76% / 1.99%   0.37% / 1.76% / 2.13%
power at the workload (mW)          197.2 (slice 38.86)     197.5 (slice 38.86)
=================================== ======================= =======================

Placed utilization counts the standard cells besides taps and fill, with the macros, against the
slice's core (4,768.2 um2) or the spine and strip (7,164 um2 at the top). The spares add 0.7 of a
point in the slice and 1.0 at the top. The power counts every cell at the workload, the spares'
leakage among it. The slice's leakage is 0.55 mW of its 38.86 mW, and the spares, whose inputs are
tied and whose outputs are open, add leakage but no switching.

The slice's synthesis under the new budgets came out 106 cells larger, and its layout used fewer
buffers. Its SLVT share rose from 17.7% to 21.4%, mostly from repair at global route (the flow's
slack there rose from -92.1 ps before repair to +14.1 ps after); the slice's 117 SLVT spares are 0.8
of a point of it. The top lost 3,052 buffers and inverters, mostly hold buffers, through the
re-stitched chains; its SLVT share rose from 3.6% to 5.2%. The slice's VSS drop rose from 0.23% to
0.37%, at a clock buffer by the north edge among the macros (``clkbuf_leaf_21_clk`` at (70.1, 59.9) um);
the cause was not traced. The flat setup margin fell from +16.2 to +10.7 ps on the memory stream's
address output (``port_request[269]`` to ``mem_req_addr[9]``), a top path whose output delay counts
from another register's clock; the top's own sign-off reads it at +20.1 ps or better.

What failed, and what was not checked
=====================================

* The first top built with the spares alone, before the budget annotation and the re-stitched
  chains, stopped at global route: after hold repair had put 255 buffers into rows it reported as
  packed, the router found 13% of the die over capacity, up to 146% near (122, 65) um in the east
  spine beside the upper output queue, and stopped on congestion. The overflow lay no nearer the
  spare groups than the logic as a whole. With the annotation the same placement routed (an
  overflow of 2,393 after repair, cleared in the router's passes), and with the re-stitched chains
  as well the tree stage inserted fewer than a third of the hold buffers.
* The first build with the spare stage left the spare flip-flops' clock pins open, since the stage
  connected only pins of the signal type. ``make spares-check`` failed on all 13 in the slice.
* The ECO stage's slowed-path case, on this release's top, first chose a counter bit deep in the bin
  engine (``received[7]``) and then a memory request register. Both passing cases were repaired and
  proved, but the inverted cases were left undecided (no difference reached a port in the
  checker's runs), which the stage counts as a failure and its selftest does not take as a
  counterexample. The case now takes its register among those before shader launch, where the
  inverted case ends ``NOT-EQUIVALENT``.
* The first release run (commit ``07f25a5``) ended with exit status 2: the project's floorplan check
  counted the spare flip-flops as scan flops on no chain. The check now leaves spares out of that
  rule; the layouts were the same.
* The spares' leakage was not measured apart from the rest of the cells.
* The metal-only case's new status bit was not simulated, and its patch serves the stage's test
  only. A metal-only stage for the slice master is not part of this release.
* The stream carries instance names only as properties; a reader that drops properties finds the
  spares by place and master, not by name.
