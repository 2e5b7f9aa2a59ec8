=========================
Next base: release 1.6
=========================

Release 1.6 is a full-layer base built from ``rtl/``, as releases 1.0 to 1.4 were. It takes in
release 1.5's function (``STATUS[6]``, idle), reads ``ID`` 0x5A430003 with ``ID[3:0]`` as a
revision field that one metal layer can change, repairs hold once at global route and once more on
the routed top, and keeps every limit and target. The slice's RTL and scripts did not change, and
its layout is release 1.4's byte for byte (section Slice).

Every figure below comes from the release run (section Release run) unless its row names another
run. That release, at ``dbafa01``, was replaced by a new layout of the top at ``7978c60``, with the
handshake ports in reset and the flat timing check mended (run record Reset ports and flat
annotation); the figures here are those of ``dbafa01``.

Function
========

* ``STATUS[6]`` moved from release 1.5's patch into ``rtl/``, with the edges that the interface
  description gives for it unchanged. ``ID`` reads 0x5A430003, of which bits [3:0] come from the
  revision field (specification, sections Idle and identification and Revision field).
* The idle condition keeps the input queue's read-pending and stored-count terms, with the reason
  in the specification. The implication that makes them unobservable at the ports (a packet in the
  queue's macros only while the queue's head is valid or the distributor counts a packet) is an
  assertion bound into the top at RTL and checked at every ``clk`` edge after the first core reset
  of every bench run (``make idle-assert-check``). In the release run it held at every edge of all
  12 runs. Two runs (``workload``, ``latency``) never held a packet in the macros; the other ten
  did at between 335 and 10,790 edges, for example:

  .. code-block:: text

     +test=bin_switch: held packets: 17534 clk edges checked, 10790 with a packet in the input queue's macros, 0 of them with an empty head
     +test=idle: held packets: 17508 clk edges checked, 1140 with a packet in the input queue's macros, 1 of them with an empty head
     +test=revision: held packets: 12240 clk edges checked, 335 with a packet in the input queue's macros, 0 of them with an empty head

  ``make idle-assert-selftest`` runs the bench on a queue whose reads never reach its head
  (``tests/cases/input_queue_read_lost.sed``), and the assertion fires::

     ERROR: tb/zcull_held_packets.sv:29: held packet not shown: read pending 1, stored count 7, head valid 0, distributor count 0

* The bench is release 1.5's (release 1.4's with the revision's bench changes) with the new ``ID``;
  every earlier run is kept, ``idle`` and ``revision`` included. ``+id=HEX`` gives the value that
  the revision run expects, so that the field's named case runs the same bench with 0x5A430007.

Minimum input delays
====================

Every synchronous input of the top has a minimum input delay of 0 in both modes, stated in the
interface description and the integration notes as a requirement on the sending side and given
beside its line in the constraints. The figure is the specification's limit: its port limits give
every input a minimum delay of at most 0, and sign-off's ``sdc`` check holds the constraints to
them. A derivation from the kit (run record Input hold, section Minimum input delays) gives 21 ps
for a sender that launches from a flip-flop of this kit at the unit's reference clock arrival
(``DFFHQNx1_ASAP7_75t_SL``, 22.26 ps at FF, less the early derate of 0.95). That figure was built
and took the memory response class from 916 to 453 buffers, but its sign-off failed the ``sdc``
check, so it stands in the interface description as margin that the unit does not count on.

Hold buffers by class
=====================

Hold is now repaired once, at global route, with the reset ports in the same call; the clock-tree
stage repairs design rules and setup only. A routed hold stage (``10_hold``) repairs what routing
leaves, on the routed extraction with every placed cell locked and a margin of 5 ps. The cause of
the 26 ps of over-padding was traced on release 1.5's placed top (run record Input hold, section
Hold repair): whole-buffer steps, a repair at both the tree stage and global route against
estimates that differ by 5 ps on these bits, a second repair call for the reset ports (102 buffers)
and global route's estimate giving the clock nets 16 to 20% more capacitance than the extraction.

``make top-hold-classes``, by the class of the worst FF hold path that each buffer pads.
"Before" is the release 1.6 RTL built with release 1.5's constraints and flow (run record Input
hold):

=============================== ============= ============ ============
Hold buffers by class           release 1.5   before       release 1.6
                                base top
=============================== ============= ============ ============
memory response in              968           916          830
queue macro inputs              562           533          377
slice outputs                   207           358          252
register interface in           40            40           52
register to register            6             13           9
scan links                      9             19           4
scan chain in                   3             7            5
rasterizer in                   6             0            0
shader launch in                0             2            0
reset in                        5             0            0
memory request ready in         1             1            0
all                             1,807         1,889        1,529
share of the top's cell area    3.62%         3.58%        2.99%
=============================== ============= ============ ============

Of release 1.6's 1,529 buffers, the routed hold stage inserted 288. The memory response class
fell by 138 buffers against release 1.5, not to 0: with a minimum input delay of 0 the response
registers' late clock still asks about 43 ps of data delay at FF (review row R19), and only a
designed minimum delay or an earlier tap removes that need (section Attempts).

The memory response data inputs on the routed top, from the report of ``make
top-hold-classes`` (each bit's worst path, ps); release 1.5's figures were timed in a session opened
in the same way (run record Input hold, section Results):

=================================== ===================== =====================
Figure, 256 bits                    release 1.5 base top  release 1.6
=================================== ===================== =====================
hold at FF, least / mean / most     +27.7 / +36.2 / +58.1 +18.7 / +31.1 / +52.6
setup at SS, least / mean / most    +25.5 / +75.0 / +95.4 +52.8 / +105.7 / +139.0
=================================== ===================== =====================

The response inputs get back 27.3 ps of setup on their least bit and 30.7 ps on average.

Revision field
==============

Four tie pairs, each a ``TIEHIx1`` and a ``TIELOx1`` with a ``BUFx2`` whose input takes one of
the two tie nets, sit in ``zcull_revision_field``, which synthesis keeps. The floorplan fixes the
twelve cells beside the register interface. Each bit's ladder carries both constants from M2 to M7
(specification, Revision field). The ladder check on the release run's routed top:

.. code-block:: text

   field ladder bit 0: area (107.628, 118.327) (108.532, 119.668), 0.904 x 1.341 um, 89 shapes of its own, 0 of other nets
   field ladder bit 1: area (108.972, 118.327) (109.949, 119.668), 0.977 x 1.341 um, 89 shapes of its own, 0 of other nets
   field ladder bit 2: area (110.444, 119.137) (111.412, 120.180), 0.968 x 1.043 um, 89 shapes of its own, 0 of other nets
   field ladder bit 3: area (111.916, 118.327) (112.820, 119.668), 0.904 x 1.341 um, 89 shapes of its own, 0 of other nets
   PASS no other net of 25472 crosses a ladder area on M2 to M7
   the ladder check fails on a net routed across bit 2's ladder, as it should

Six cases of the field's swap stage, one for each layer, each flip one bit by redrawing that
layer's two tracks of its ladder on a copy of the routed top (``make field-checks``, or ``make
signoff``). Mask is the layer that the layer compare finds changed against the base's stream; the
proof is against a copy of the RTL with the swapped ``ID``; frozen, DRC, LVS and routing are
sign-off's checks, each case with its own ``--out``. M4 is the named case, signed off whole with
``signoff/zcull_field.toml``:

===== === ===== ========== ====== ==== ==== ======= ===============================================
Layer Bit Mask  Proof      Frozen DRC  LVS  Routing Whole sign-off
===== === ===== ========== ====== ==== ==== ======= ===============================================
M2    0   M2    EQUIVALENT pass   pass pass pass    --
M3    1   M3    EQUIVALENT pass   pass pass pass    --
M4    2   M4    EQUIVALENT pass   pass pass pass    SIGNOFF PASS, 30 checks; ``--release`` PASS, 31
M5    3   M5    EQUIVALENT pass   pass pass pass    --
M6    0   M6    EQUIVALENT pass   pass pass pass    --
M7    1   M7    EQUIVALENT pass   pass pass pass    --
===== === ===== ========== ====== ==== ==== ======= ===============================================

Each case moves one buffer input to the other tie net; the named case's whole sign-off counted 0
cells added, removed, resized or moved and 2 nets rerouted (the bit's two tie nets), with every
kind of its frozen check at 0 changes. Its gate-level runs from its own synthesis and on its routed
netlist, ``+test=revision`` and ``+test=idle`` among them, pass with ``+id=5A430007``, so the bench
reads the swapped ``ID`` on that netlist. Its setup and hold at SS and FF equal the base's (+6.2
and +5.4 ps).

The swap stage refuses a case unless the base's drawing is found and only the chosen layer's metal
moves, and it moves the chosen layer's obstructions with the tracks. ``make field-swap-selftest``
refutes the M4 netlist against the unswapped RTL, and ``make field-layers-selftest`` fails the
layer compare on active area added to a case and on a missing stream.

Area, power and slack
=====================

======================================= ================ ================ =======================
Figure                                  release 1.5      release 1.6      Source
======================================= ================ ================ =======================
top setup slack, SS (ps)                +20.1            +6.2             sign-off
top hold slack, FF (ps)                 +10.5            +5.4             sign-off
slice setup / hold (ps)                 +31.9 / +9.4     +31.9 / +9.4     sign-off
top cell area (um2)                     4,296.6          4,298.8          sign-off
top cells as placed                     24,617           24,539           sign-off
top wire length (um)                    329,642          330,673          sign-off
power at the workload (mW)              197.5            197.4            sign-off
static drop, top VDD                    2.07%            2.07%            sign-off
top hold buffers                        1,807 (3.62%)    1,529 (2.99%)    ``make top-hold-classes``
top SLVT share                          5.2%             7.4%             ``make cell-mix-check``
top spares                              609 in 29 groups 588 in 28 groups the spare stage
======================================= ================ ================ =======================

Release 1.5's figures are those of its revision, whose base layers and cells are release 1.4's.

The top's setup slack is thinner than release 1.5's. Its worst path is ``mem_req_ready`` to the
request port's clock gate enable (``u_bin_engine.u_port_gate``), at +6.2 ps; its worst hold is
``push_data[88]`` to the output queue's write data at +5.4 ps, the routed hold stage's margin. The
field's placement blockages and fixed cells beside the register interface moved the placement near
the request port; no change was made to win the setup back, since it meets with the uncertainty
of 25 ps inside.

Slice
=====

The slice's inputs did not change. Its routed DEF and GDS from the release run equal, byte for
byte, those of a build of release 1.4's commit ``df0aa17`` with ``make THREADS=4
build/zcull_slice/final.gds`` (sha256 ``cd7ab698...`` and ``3f547a21...``). Its sign-off figures
are release 1.4's.

Attempts
========

============================================= ============================================================
Attempt                                       Outcome
============================================= ============================================================
minimum input delays of 21 ps, one repair     memory response 453, top 1,290 buffers; fails sign-off's sdc
                                              check against the specification's port limits; taken out
early clock tap of the response registers     skew 90.8 ps at SS, memory response 725, top 1,812: the
(17.1 ps at SS), one repair                   repair still pads by whole buffers and the shift of the top's
                                              mean costs other classes more; taken out
gate hung above its leaf buffer               class 0, but skew 106.3 ps across both levels against the
                                              100 ps limit; taken out
minimum delays of 0, one repair at global     memory response 753, top 1,305; sign-off hold +0.67 ps
route                                         (``push_data[83]`` to the output queue); the routed hold stage
                                              followed
routed hold stage                             +9.7 ps hold, +17.3 ps setup on a build before the field
field ladders, first build                    the router crossed a one-track corridor between a ladder's
                                              tracks on M6; strips now close each corridor and the keep-out
                                              grew to 0.162 um
ladder as special wiring                      sign-off's parasitics check found four tie nets without
                                              parasitics; the ladders became fixed regular wiring
named case, first whole run                   routing: M4 spacing between the redrawn tracks and the base's
                                              obstructions; the swap stage now moves the layer's obstructions
ECO stage's slowed-path case                  one delay cell left the chosen input at +11.0 ps, so the
                                              repair had nothing to mend and the selftest failed; the case
                                              now inserts two (-71.2 ps, repaired to +37.0 ps)
============================================= ============================================================

The memory response class is therefore not fixed at its cause. Its cause is the minimum input
delay of 0 against the response registers' late clock; the designed delay that removes it is
above the specification's limit, and the taps that the skew limit allows remove little. It stays
open, with the figures above, in ``signoff/pending`` and the README.

Release run
===========

The release run started from a fresh clone of commit ``dbafa01`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel16/build build
    make THREADS=4 signoff SIGNOFF_FLAGS=--record

It built the slice and the top from ``rtl/`` to GDS and SPEF, the six field cases with their proofs
and layer compares and the named case's synthesis, then ran the slice's whole sign-off, then the
top's and the named case's side by side, the other five cases' DRC, LVS, frozen and routing checks,
the project's own checks, the hand-off with its manifest and its spare check, the field's ladder
check and selftests, then flat timing and the view comparison, and the case table. It ended with
exit status 0 after 59 minutes (15:29 to 16:28 UTC)::

    SIGNOFF PASS zcull_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zcull: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zcull_field: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``runs/signoff.csv`` was committed to the project, and ``signoff run --release`` then ran in the
same clone for the slice, the top and the named case, each in its own folder::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_field: 31 passed; not applicable: antenna, rebuilt, faults

The record check, left out of the first runs because they wrote the record, passed at each level
with the committed file (17, 18 and 18 items). The project's own row in
``signoff/pending``, on the memory response class, names no check of sign-off and changed no
verdict.

The own checks in the same run: the floorplan check of both levels, the cell mix, the scan shift
over all 20 chains, the four-state reset on RTL and the routed netlists with its selftest, the
request port assertion's selftest, the held-packet assertion over all 12 runs and its selftest, the
tap report, the top's floorplan check, flat timing (setup +10.2 ps at SS, hold +5.3 ps at FF, func
and shift), the slice's and the top's port reports, the slice view comparison (0 of 47,914 and
49,966 points over), the ECO stage's two cases (the slowed path at -71.2 ps, repaired by resizing
its two delay cells to +37.0 ps, then proven; the inverted one refused), the metal-only stage's three
cases (a ``STATUS`` bit on spares with 0 cells changed, 16 nets rerouted, 0 nets disturbed, changed
paths +120.5 ps setup at SS and +38.3 ps hold at FF, proof EQUIVALENT, sign-off's frozen and timing
checks passing; a new cell refused; a wrong connection NOT-EQUIVALENT), the spare check with its
selftest on both levels and on the hand-off, and the hold classes. The hand-off manifest names
commit ``dbafa01``. The routed DEF and GDS of the top equal those of the earlier release run of
``05cfc5a`` below byte for byte, and those of the slice equal release 1.4's (section Slice). A CI run of ``make test`` from another fresh clone of ``dbafa01``, with ``HOME`` unset, ended
with 12 passed, 0 failed, in 12 minutes, beside the release runs.

Earlier starts, each from a fresh clone with an empty build folder:

* ``7f94717``: stopped after 16 minutes, once it was seen that the own checks ran flat timing and
  the view comparison beside the sign-off runs whose netlists and parasitics they read. They now
  run after those runs.
* ``05cfc5a``: ended with exit status 2 after 52 minutes. The ECO stage's selftest found its
  slowed path still meeting setup (+11.0 ps), and the named case's routing check found the two
  spacing markers of section Attempts; slice and top ended SIGNOFF PASS. Both faults were fixed.
* ``b896392``: stopped after 4 minutes to put each minimum input delay's derivation beside its line
  in the constraints, which changed no layout.

Release 1.5 rebuilt
===================

Release 1.5 was built again as the README says: ``make THREADS=4 signoff`` from a fresh clone of
``cc632df`` with an empty build folder and the lock folder beside it, with no other run beside it, after the
release runs. It ended with exit status 0 after 50 minutes (17:14 to 18:04 UTC), with release 1.4's
slice and top and the revision signed off whole::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_rev: 31 passed; not applicable: antenna, rebuilt, faults

The revision's figures equal its record at that commit (setup +20.1 ps, hold +10.5 ps, 197.47 mW).
Its slice's GDS equals release 1.6's byte for byte. Release 1.4, the first half of that run, was
not built on its own from ``df0aa17`` beyond its slice (section Slice).

Pictures
========

``runs/zcull.png``, ``runs/zcull_spares.png`` and ``runs/zcull_field.png`` were drawn by ``make
run-pictures field-picture`` in the release clone after the run, from its layouts. The spare picture
draws 616 spare cells with their ties in 28 groups, which is the spare stage's report of the same
run (588 spares and 28 ties). The slice's two pictures came out unchanged, since its layout is
release 1.4's. ``runs/zcull_revision.png`` is release 1.5's revision, drawn from that release run's
layout; its nine groups and counts equal the table of the run record Metal revision.

Not run or not shown
====================

* Only six of the 24 combinations of layer and bit were built, each bit in turn; the proof, frozen
  check, layer compare, DRC and LVS hold for those six.
* The chip's side of the minimum input delays is a requirement only; no sender was built.
* The field's twelve cells take 0.64 um2 of the top by the kit's cell sizes; their power was not
  read apart from the top's.
* On a working build before the field's keep-out grew to 0.162 um, the clock tree's arm buffer of
  ``clock_east`` was placed over a group of spares. The release layout does not show it, but no
  check guards against it if placement shifts again.
