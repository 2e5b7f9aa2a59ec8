==============
Metal revision
==============

Release 1.5 is a metal revision of release 1.4 (commit ``df0aa17``): ``STATUS[6]`` (idle) and ``ID``
0x5A430002, built on spares of the routed top by the metal-only stage, with the slice master and
every base layer of the top kept. ``rtl/`` and ``tb/`` stay as in release 1.4; the RTL and bench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, the change is ``eco/change.tcl``, and the
revision is signed off whole by ``signoff/zcull_rev.toml`` against release 1.4's routed top. The
function is given in the interface description and the specification, each in its section Metal
revision of release 1.5. The figures here come from the working build of the revision unless a line
says otherwise; the README gives the release run's.

The change
==========

``make revision`` applies the patches to copies in ``build/zcull_rev/src/`` and runs the metal-only
stage on ``build/zcull/9_detail_route`` with ``eco/change.tcl``. The script finds the registers by
name, the core's reset as the gate below the core synchronizer's output whose fan-in holds both
registered copies of the slices' reset, the AXI domain's reset at its synchronizer's output cell,
and the ``STATUS`` load term as the gate input beside ``held_valid`` in read data bit 4's cone.
Gates are built by a small planner that joins the two nearest terms of the same sense, on the free
spare of a suitable kind nearest to the pair: NAND from NAND2, OAI21, OAI22, AOI21 or AOI22 with
unused inputs tied low, NOR from NOR2, AOI21 or AOI22 with an input pair on one net, AND and OR from
the AO22. A term on a net with under 150 ps of setup slack gets its gate beside its driver.

.. code-block:: text

   revision: core reset _12149_
   revision: STATUS load term _14902_
   revision: scan link into u_registers.config_clear_hi[15]$_DFFE_PP_, 1.3 um away
   metal nets changed 94
   metal nets rerouted 94
   metal nets disturbed 0
   route violations 0
   proof against the revised RTL: EQUIVALENT

The stage held every other routed net as special wiring while it routed the 94 changed nets, and
no other net's wiring changed. The proof against the revised RTL passed, with registers free (the
idle register is stored inverted on the spare flip-flop, whose only output is ``QN``).

Spares used
-----------

43 of the top's 609 spares, in 9 of its 29 groups. The idle register took 24 (its flip-flop, 22
gates of its AND tree and the last gate that joins the core's reset), the ``STATUS`` read 2 (an
AOI21 and an inverter ahead of read data bit 6), and the ``ID`` 17: 12 gates of the decode of read
index 0 with the read load, an INVx4 and a BUFx4 that drive the decode 120 um up to the read data
registers, an AO22 as OR into bit 1, and an inverter and an AO22 as AND into bit 0. Distances are
the farthest pin on each spare's output net (loads) and input nets (drivers), in um, as the
stage's scope report gives them; each group held 21 spares.

====== ==== ============================================================ ====== ======= ====
Group  Used Kinds                                                        Loads  Drivers Left
====== ==== ============================================================ ====== ======= ====
g08    1    nor2                                                         38.6   22.7    20
g09    1    nand2                                                        44.5   23.4    20
g14    8    aoi21, aoi22, nand2 x2, nor2 x2, oai21, oai22                16.0   12.9    13
g15    2    inv2, oai21                                                  37.6   25.2    19
g16    3    nor2 x2, oai22                                               25.2   34.0    18
g17    11   aoi21, aoi22, inv2 x2, mux2, nand2 x2, nor2 x2, oai21, oai22 19.7   143.3   10
g18    10   aoi21, aoi22, dff, mux2, nand2 x2, nor2 x2, oai21, oai22     34.0   38.6    11
g20    2    aoi21, oai22                                                 34.1   37.6    19
g23    5    buf4, inv4, nand2, nor2, oai22                               143.3  44.5    16
====== ==== ============================================================ ====== ======= ====

The 143.3 um is the buffered ``ID`` load from g23 at the south edge to the read data registers in
the north. The other 20 groups are untouched, and g17 and g18 beside the register block have half
their pool left.

.. image:: zcull_revision.png
   :alt: the revised top with the changed nets in blue and the used spare groups in red

Wire
----

========= ========
Layer     Wire (um)
========= ========
M2        147.2
M3        271.8
M4        241.6
M5        237.6
M6        276.4
M7        212.1
total     1,386.6
========= ========

Masks
-----

``make revision-layers`` compares the revised stream with release 1.4's layer by layer. The top's
M1 to M7 and V1 to V6 differ, 13 masks; M1 only under the landing pads of added or removed V1
vias. Every base layer (well, fin, gate, gate cut, active, implants, LIG, LISD), V0, V7, V8, M8 and
M9 and every label and pin layer are the same. ``make revision-layers-selftest`` adds active area to
a copy of the revised stream and the check fails naming that layer.

Scan
====

The idle register is stitched into the chain link nearest to it on its own clock leaf, the link
into ``u_registers.config_clear_hi[15]`` 1.3 um away: its scan input takes that link's driver, its
``QN`` drives the next flip-flop's scan input, and its scan enable is that flip-flop's. The scan
shift simulation on the revision's netlist (``make revision-checks``) finds every chain:

========== ================= =================
Chain      Release 1.4       Release 1.5
========== ================= =================
0 to 15    397, inverted     397, inverted
16         1,788, true       1,788, true
17         1,789, inverted   1,789, inverted
18         1,788, true       1,789, inverted
19         1,789, inverted   1,789, inverted
========== ================= =================

The idle register's reset is a term of its AND, so the four-state reset simulation on the revised
netlist finds no control output unknown after reset.

Timing of the changed paths
===========================

``make revision-changed-paths`` times every path through a changed net on the revised top with the
open extractor's parasitics, in each mode at both corners:

========== ============ ============ ============ ============
Mode       Setup SS     Hold SS      Setup FF     Hold FF
========== ============ ============ ============ ============
func       +20.3        +54.7        +373.7       +22.2
shift      +5,089.8     +54.7        +5,538.8     +22.2
========== ============ ============ ============ ============

The worst setup path is release 1.4's own from ``in_valid`` into the tile counter, whose flip-flop
now also drives one spare input. No path needed a delay cell for hold.

Sign-off
========

The whole sign-off of the revision (``signoff/zcull_rev.toml``, recorded with ``--record``) passed
30 checks. Its frozen check held the revised top to release 1.4's routed DEF:

.. code-block:: text

   frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
       placement 0 changes, base_layers 0 changes, clock_tree 0 changes
   goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0)
   nets_rerouted 94

Against release 1.4's sign-off of the same top:

=============================== ================ ================
Figure                          Release 1.4      Release 1.5
=============================== ================ ================
setup, SS (ps)                  +20.1            +20.1
hold, FF (ps)                   +10.5            +10.5
power at the workload (mW)      197.460          197.465
switching power (mW)            3.287            3.292
leakage (mW)                    0.5427           0.5427
drop VDD / VSS                  2.071 / 1.756 %  2.072 / 1.756 %
wire (um)                       329,642          330,659
=============================== ================ ================

The new nets add 1,017 um of wire by sign-off's count and 5 uW of switching power. The idle
register and its tree switch with the traffic; the spares were already leaking in release 1.4.

Attempts that failed
====================

1. A first dry run of the script joined the core's reset deep in the AND tree, from a net of the
   reset tree 750 ps after the clock; the idle register's input was estimated at +45.6 ps. The
   reset now joins at the last gate.
2. The first stage run reached +7.5 ps setup at SS on the changed paths (the stage's own
   extraction): ``in_valid``'s output took both inputs of an OAI21 used as a NAND, 14 um away.
   Unused OAI and AOI inputs are now tied low rather than doubled, and a gate goes beside a driver
   with under 150 ps of slack: +11.8 ps by the stage's extraction, +20.2 ps by the open extractor
   (+20.3 ps on the final layout).
3. Sign-off's electrical check failed on the next layout at SS: ``spare_g17_mux2_0/B1`` and ``B2``
   and one more pin at 337.3 ps slew against 320, the ``ID`` load driven by an XNOR2x1 82 um away
   in the middle of the die, where the planner had joined the decode with a reset tap in the north.
   The decode now stays beside the read index registers and a BUFx4 drives it north; electrical
   then passed (13 of 13).
4. The same partial sign-off failed power and drop because its workload ran the locked bench on
   the revised netlist and read ``ID`` 0x5A430002 against 0x5A430001; the revision's bench patch
   was not yet in.

A first ``make revision`` rule recursed into itself (a second recipe for the stage's output) and
was stopped before it ran the stage.
