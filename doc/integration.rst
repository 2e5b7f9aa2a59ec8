===============================
filbert-zcull integration notes
===============================

filbert-zcull sits in each raster pipe between the rasterizer and shader launch,
with a memory stream to the fabric for saving and loading bins and an AXI4-Lite
slave for its registers. The block is delivered as the top level ``zcull``, a
205.848 x 137.16 um rectangle in ASAP7 that routes signals on M1 to M7 and its
grid on M8 and M9, and holds four copies of the hardened slice ``zcull_slice``.
These notes give what the chip and the blocks and software around the unit
must do. The ports and registers are specified in the interface description,
and the behaviour in the specification.

Sizes, and places that follow from the flow's rules, are those of the release
1.3 floorplan, as the specification, section Floorplan, derives them. Other
figures were measured on the routed layouts of the release 1.3 build (commit
``6a03e2c``), and each names the run that gave it.


Pins
====

Signal pins lie on the west, east and south edges, on M4 and M6 where the edge
is vertical and on M5 and M7 where it is horizontal. Pins of one layer stand
at least two track pitches apart. The table gives each group's span along its
edge, as placed in the routed top of the release 1.3 build. The ``clk`` pin
stands where the specification's rule (section Floorplan, Top pins) puts it.
The order of pins within a group is chosen by the pin placer, and the hand-off
LEF gives the place of every pin.

.. list-table::
   :header-rows: 1
   :widths: 9 33 8 12 20 18

   * - Edge
     - Ports
     - Pins
     - Layers (pins)
     - Span along the edge (um)
     - Least pitch (um)
   * - west
     - ``ras_*``, at the mouth of the west channel
     - 130
     - M4 (74), M6 (56)
     - y 68.368 to 75.468
     - 0.096 on M4, 0.128 on M6
   * - east
     - ``shd_*``, at the mouth of the east channel
     - 114
     - M4 (67), M6 (47)
     - y 67.692 to 75.468
     - 0.096 on M4, 0.128 on M6
   * - south
     - ``clk``
     - 1
     - M7
     - x 102.864
     -
   * - south
     - ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - 3
     - M5, M5, M7
     - x 105.900, 102.732, 105.872
     -
   * - south
     - AXI4-Lite (106), ``scan_*`` and ``test_mode`` (42), and the memory
       stream's valid and ready signals (4), across the foot of the spine
     - 152
     - M5 (82), M7 (70)
     - x 80.844 to 125.004
     - 0.096 on M5, 0.128 on M7
   * - south
     - memory stream address, length, write flag and data
     - 549
     - M5 (313), M7 (236)
     - x 43.884 to 162.828
     - 0.096 on M5, 0.128 on M7

The track pitch is 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The north
edge has no pins.

``VDD`` and ``VSS`` are pins on M9 straps of 2.8 um that run the whole height
of the block on an 8 um pitch a rail. The 26 ``VSS`` straps are centred at
x = 2 + 8k um for k = 0 to 25, and the 25 ``VDD`` straps at x = 6 + 8k um for
k = 0 to 24.

Each slice is 78.840 x 61.56 um. In its own frame its 434 signal pins are on
M4 on its east edge from y = 0.78 to 47.82 um, at least 0.096 um apart, its
clock pin is on M5 at (39.420, 30.78) um, and its supply pins are its M5
straps. Slices 0 to 3 are placed north-west R0, north-east MY, south-west MX
and south-east R180, and every slice pin lies on a track of the top in each
orientation (``make top-check``).


Clocks
======

``clk`` enters on M7 at the foot of the spine, at x = 102.864 um on the south
edge, where the root buffer of a scripted H-tree takes it. The tree runs north
along the die's centre line to a buffer at the die centre, west and east to two
arm buffers, and through the channels on M6 and M7 to the clock pin of each
slice. The top's own registers hang on a branch of the centre buffer, balanced
to the slices' registers. ``axi_clk`` enters on the south edge within 3 um of
the spine's centre line and has its own small tree in the spine, balanced to
the same arrival.

``clk`` and ``axi_clk`` come from the same source. ``axi_clk`` runs at half the
frequency, synchronous 2:1, with its rising edges aligned on every second rising
edge of ``clk``. Paths between the domains have no synchronizer and are timed as
synchronous paths, so the two clocks must keep this relationship at the pins.

The chip's tree must treat each clock pin as one sink whose insertion is the
mean arrival at the block's registers below, because the port budgets count
from that mean. The figures are those of ``make top-taps`` on the routed top of
the release 1.3 build, with each slice's own latency taken from its routed
database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival from the clock pin (ps)
     - SS
     - FF
     - Limit
   * - slice clock pins (taps)
     - 91.3 to 107.4
     - 59.3 to 69.1
     -
   * - tap spread
     - 0.6
     - 0.4
     - 10
   * - slice registers, 4 x 1,588
     - 230.0 to 287.3, mean 257.7
     - 137.0 to 176.7, mean 155.8
     -
   * - top ``clk`` registers, 6,990
     - 218.6 to 298.2, mean 255.4
     - 129.4 to 182.5, mean 151.0
     -
   * - ``axi_clk`` registers, 164
     - 235.8 to 274.9, mean 255.0
     - 129.8 to 151.1, mean 140.4
     -
   * - insertion, latest register
     - 298.2
     - 182.5
     - 595
   * - skew across both levels
     - 79.6
     - 53.1
     - 100

Inside each slice the tree adds a mean of 146.9 ps at SS and 84.9 ps at FF for
an ideal edge at the slice's clock pin, from the same run.


Resets
======

Each domain has its own active-low reset, ``rst_n`` for the core on ``clk`` and
``axi_rst_n`` for the registers on ``axi_clk``. Both are asynchronous at the
pins and pass two synchronizer stages clocked by their domain, because every
flip-flop is reset synchronously. Both clocks must therefore run while either
reset is asserted and released. A reset takes effect at the second edge of its
domain's clock after the pin falls and ends at the second edge after it rises,
except that the core stays in reset two cycles longer, as below. The two
resets may be asserted independently, but at power-up ``rst_n`` must rise no
earlier than ``axi_rst_n``. Until its reset has acted, the AXI domain's state
is unknown, and a core that left reset first could take a commit request from
it, with ``STATUS[1]`` reading 1 before any commit and the next switch using
random register contents.

Core reset:

1. Hold ``rst_n`` low across at least one rising edge of ``clk``. A pulse of
   any width that the synchronizer catches resets the whole core, and a pulse
   that spans no rising edge may be missed. The far side of the memory stream
   must be reset with it, so that no response outstanding at the reset arrives
   after it.
2. The top's reset begins at the second ``clk`` edge after ``rst_n`` falls.
   The slices' reset follows two cycles later, because the top registers the
   synchronized reset once more and each slice registers it again at its port,
   and the top holds its own reset until the slices' ends. Both end at the
   fourth ``clk`` edge after ``rst_n`` rises. Packets and responses in flight
   are lost.
3. Each slice clears its 128 tiles to ``[0x0000, 0xFFFF]``, one a cycle.
   ``ras_ready`` stays low until every slice has finished, and then
   ``STATUS[2]`` (core ready) reads 1.
4. The working configuration is invalid until software commits, so culling is
   off and switches make no memory traffic until the next commit.

AXI reset:

1. Hold ``axi_rst_n`` low for at least two ``axi_clk`` cycles, together with
   the reset of the AXI master.
2. The registers hold their reset values, and a pending commit is cleared,
   from the second ``axi_clk`` edge after ``axi_rst_n`` falls to the second
   edge after it rises.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset alone
     - Effect
   * - core
     - Clears the queues, the slices, the bin engine, the held identity, the
       working configuration's valid bit, the counters and the core's commit
       acknowledgement. Packets in flight and a switch in progress are lost.
       The register file and a pending commit are kept, so a commit written
       during the reset is taken in the first cycle after it. The AXI4-Lite
       port keeps working.
   * - AXI
     - Returns the registers to their reset values and clears a pending
       commit. The AXI readies and valids are low during the reset and a
       transaction in progress is lost. The core keeps running with its
       working configuration, and the rasterizer, shader-launch and memory
       ports are not affected.

No port accepts a transfer while the logic behind it is in reset: the
handshake outputs of a domain are low from the second edge after its pin falls,
so nothing is transferred from the third edge on. A transfer presented in the
first cycle after a reset ends completes once the ready of its link is high. In ``test_mode`` the reset pins act directly. The
specification, section Clocks, resets and modes, and the interface
description, section Resets at the ports, give the full rules.


Power
=====

The chip grid feeds the block through pads over the top's M9 straps. Each rail
has 12 pads of 16 um on a 50 um pitch, the pads of the two rails offset by half
a pitch along x. ``VDD`` pads are centred at x = 12.5, 62.5, 112.5 and
162.5 um, ``VSS`` pads at x = 37.5, 87.5, 137.5 and 187.5 um, both at
y = 25, 75 and 125 um. Each rail is fed at 24 points, one on each of its M9
straps under a pad. From the pads the current runs down the M9 and M8 mesh and
via stacks to the top's M5 straps and to the slices' M5 straps. The block's
IR-drop budget is counted from those pads, and the chip grid's drop up to them
is outside it.

The figures below are from the sign-off of each level on the release 1.3
build, at 0.70 V with the activity of the sustained workload and the macros'
power estimated as the specification, section Power, gives. The top's figures
count each slice at the power of the slice's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Current at the workload
     - Power (mW)
     - Current per rail (mA)
   * - one slice
     - 38.86
     - 55.5
   * - whole block, four slices included
     - 197.2
     - 282, an average of 23.5 a pad

The static drop limit is 3% per rail, shared as 0.5% in the slice below its
strap pins and 2.5% at the top from the feed points down to the slices' strap
pins. The drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
   * - slice, below its strap pins
     - 0.5%
     - 0.229% (1.60 mV)
     - 0.233% (1.63 mV)
   * - top, from the feed points to the slices' strap pins
     - 2.5%
     - 2.069% (14.5 mV)
     - 1.757% (12.3 mV)
   * - sum
     - 3%
     - 2.298% (16.1 mV)
     - 1.990% (13.9 mV)

Both levels met their shares in those runs. The top's worst points lay inside
``u_slice1`` for ``VDD``, at (153.414, 102.281) um, and inside ``u_slice2`` for
``VSS``, at (52.264, 40.926) um. There the sign-off draws each slice's current
at the middles and ends of its strap pins, at the end of the path from the
feed points through the M9 and M8 mesh and the via stacks. M8 runs 1.0 um
straps every 4 um a rail over the slices, so a stack of each rail stands within
2 um of any point of a slice's strap. The slice's own worst points are a clock
buffer at (50.139, 53.19) um for ``VDD`` and macro 0 at (4.18, 43.968) um for
``VSS`` in its own frame.


Port timing
===========

The port budgets are given in the specification, section Timing targets and
port budgets. They count from the mean clock arrival at the level's registers,
as the sign-off SDC procedure ``at_mean_arrival`` sets them, so the clock's
insertion delay is not part of them. The logic outside each port must meet the
remaining share of the period when launched or captured at that same mean
arrival. Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs
to drive 5 fF. Minimum port delays are 0 (interface description, section
Minimum input delays).

================== ============ ==================
Ports              Clock        Budget each way
================== ============ ==================
``ras_*``          ``clk``      400 ps
``shd_*``          ``clk``      445 ps
``mem_*``          ``clk``      485 ps
``axi_*``          ``axi_clk``  710 ps
``scan_*``         ``clk``      400 ps
all, in ``shift``  both         4,000 ps
================== ============ ==================

The slice's ports have a budget for each port group and direction, derived
from both levels' uses at release 1.3 with what the two leave split evenly, and
the slice takes the rest of the period (specification, Port budgets). The top's
layout flow times each slice pin against the slice's full share, so the top is
built within its own side. ``make slice-ports`` measures the worst path of each
group inside the routed slice, counted from the mean arrival at the slice's
registers, against that share; ``make top-ports`` measures the top's use of its
side on the routed top, and fails a group whose top use passes its budget or
whose two uses pass the period less the 25 ps of uncertainty. The figures are
their output on the routed layouts of release 1.4, at SS.

================== ========= =========== ============ ============ ============ ============
Group              Direction Budget, top Top's use    Slice's      Slice's use  Two uses,
                             side (ps)   (ps)         share (ps)   (ps)         margin (ps)
================== ========= =========== ============ ============ ============ ============
req                in        520         411.5        288.3        202.7        +194.1
req_ready          out       445         242.7        363.3        184.7        +380.9
rsp                out       560         489.5        248.3        198.2        +120.6
spill_data_valid   out       590         499.2        218.3        135.4        +173.7
spill              in        440         308.5        368.3        223.4        +276.4
spill data         out       440         363.2        368.3        297.3        +147.8
fill               in        495         370.9        313.3        207.0        +230.4
bin                in        470         378.3        338.3        179.0        +251.0
bin_busy           out       365         131.5        443.3        180.6        +496.2
rst_n              in        455         286.9        353.3        148.3        +373.1
scan               in        400         --           408.3        155.2        --
scan               out       400         --           408.3        274.3        --
================== ========= =========== ============ ============ ============ ============

Each level stays within its own side of every group. A slice built again must
meet its own sign-off, which holds it to its share, and a top built again is
judged by ``make top-ports``. The scan ports are judged by the top's own scan
port budget.

Minimum input delays
--------------------

The unit is signed off with a minimum input delay of 0 on every input, in both
modes, counted from the early clock arrival at its reference register, and
pads its own inputs for hold against it. The chip needs no hold delay on its
side of a port where the sender's data changes no earlier than the unit's
reference register is clocked. Where the chip's tree clocks a sender earlier
than that, the difference must be added on the chip's side of the port, and
flat timing of the chip with both ends' trees shows it. A sender that launches
from a flip-flop of the kit gives at least 21 ps of margin beyond the figure
(interface description, section Minimum input delays).

Rasterizer
==========

The rasterizer sends one packet per tile and primitive, and a bin packet at each
change of screen bin. The depth range of a tile packet must bound each depth
that the late test will compare or write for its covered samples, after depth
offset and clamping. It is therefore rounded outward to 16 bits, with ``zmin``
rounded down and ``zmax`` rounded up. A draw whose shader writes depth must be
sent with the range that the shader may write, which is ``[0x0000, 0xFFFF]``
unless a tighter bound is known.

The kind of a tile packet is chosen from the draw's state as follows.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Draw state
     - Kind
   * - The stencil operation on depth failure changes the stencil buffer.
     - ``TILE_KEEP``
   * - Otherwise, a sample that passes the depth test may still write no
       depth (depth writes off, alpha test, discard, a stencil test that may
       fail).
     - ``TILE_NOWRITE``
   * - Otherwise.
     - ``TILE_WRITE``

A ``TILE_KEEP`` tile is never trimmed, because a sample that fails the depth
test must still reach the late test to update the stencil buffer. Sending
``TILE_WRITE`` for a draw that may not write depth lets later primitives be
killed although they would pass.

The first use of a bin in a frame whose depth buffer was cleared is a bin
packet with fill set to 0. Its clear range comes from the committed ``CLEAR``
register and must bound the clear value in 16 bits, for example
``[0x7FFF, 0x8000]`` for a clear to 0.5.


Shader launch
=============

Shader launch receives trimmed tile packets and one bin marker for each bin
packet. Tile packets whose mask is empty are not sent. Responses for different
tiles may arrive in a different order from their input, and those for one tile
and those on either side of a bin marker keep their order.


Memory stream
=============

The far side of the memory stream returns read beats in request order and
never returns a beat that was not requested.

For a read, the far side must return the data of every write accepted earlier
on the request channel to the same address. A fabric that maps the stream onto
separate read and write channels must keep this order, because the unit fills
bins that earlier switches spilled, sometimes in the next switch.

The far side may limit the reads it holds outstanding. Any limit is safe,
because each read is issued only when its beats can be taken at once, but the
switch time depends on the limit and the read latency, as the specification,
section Bin switch, derives. A read held back also holds back the spill writes
behind it. With 8 reads outstanding and a latency of 200 cycles a switch with
spill and fill comes close to its limit, and each further cycle of latency
adds about four cycles to it. A far side with a longer latency must allow more
reads outstanding.

The unit owns a window of 16 KiB for each bin number in use, from ``BASE``
upward. If the stream is carried on AXI, ``BASE`` should be a multiple of
512 bytes so that no 16-beat read crosses a 4 KiB boundary.


Software
========

Start-up
--------

1. Release ``axi_rst_n`` and ``rst_n``, and wait until ``STATUS[2]`` (core
   ready) is 1.
2. Write ``BASE``, ``CLEAR`` and ``CONFIG``.
3. Write 1 to ``COMMIT``.
4. Poll ``STATUS`` until bit 0 (commit pending) is 0 and bit 1 (configuration
   valid) is 1.
5. Let the rasterizer send the first bin packet. Culling starts with that
   switch.

Configuration changes
---------------------

A new configuration is written while no commit is pending and committed as
above. It applies from the next bin switch that starts after the commit has
been taken. The bin in force keeps its cull enable until then.

After a core reset
------------------

The register file is kept, but the working configuration is invalid. Software
commits again, and from then on opens each bin saved before the reset with a
clear at its first use, with a clear range that bounds that bin's depth buffer
(its clear value if the buffer was cleared, otherwise ``[0x0000, 0xFFFF]``).
This is the rule in the specification, section Clocks, resets and modes.

After an AXI reset
------------------

The registers return to their reset values while the core keeps its working
configuration. Software writes all registers again before its next commit,
because a commit would otherwise load the reset values, with base address 0.


Test
====

Scan uses ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]``,
four chains for each slice and four for the top. In test mode the reset pins
act directly and the clock gates are open. Shift runs at 100 MHz on both clock
ports, in phase. In functional mode ``scan_en`` and ``test_mode`` are held at 0.


Hand-off views
==============

``make handoff`` builds the views of both levels from the routed databases
into ``build/handoff/``, with a manifest that gives each file's checksum and
the commit that the views were built from. The corners are slow (SS), typical
and fast (FF), and the modes ``func`` and ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``zcull``
     - ``zcull_slice``
   * - GDS
     - Merged layout of the top with the four slices.
     - Layout of the slice.
   * - LEF
     - Abstract of the top.
     - Abstract of the slice, as the top's flow uses it.
   * - Liberty
     - Timing view at each corner.
     - Timing view at each corner, as the top's flow uses it.
   * - netlist
     - Verilog netlist as routed, with scan.
     - Verilog netlist as routed, with scan.
   * - DEF
     - Routed layout of the top, spares included.
     - Routed layout of the slice, spares included.
   * - SPEF
     - Extracted parasitics at each corner.
     - Extracted parasitics at each corner.
   * - SDC
     - Constraints for ``func`` and ``shift``.
     - Constraints for ``func`` and ``shift``.

The SPEF of both levels is extracted from the routed layout by OpenROAD's
extractor, the one that sign-off runs, with the kit's via resistances. The kit
has one set of extraction rules, so the SPEF of every corner comes from the
same extraction. Each timing view is written in a session of its own, from the
``func`` constraints without the port driver and on the SPEF handed off with
it. The slice's timing views are written once, from its SPEF, and the top is
built and signed off with the same views that are handed off. The top's
abstract has its signal pins on M4 to M7, obstructions on M1 to M8, and its
supply pins on the M9 straps alone. The SDC files source the sign-off
command's SDC procedures, which must be installed where they are read.

``make slice-view-compare`` fails unless the slice's hand-off views equal its
build views and every point of them lies within 0.5 ps or 1% of views written
from sign-off's own extraction. On the slice of release 1.4 it found no point
over that tolerance among 47,914 points at SS and 49,966 at FF.
``make handoff-model-check`` times the top's ports on its own timing view and
on both levels' netlists with the handed-off SPEF. On the release 1.4 build
the two agreed within 4.0 ps on every port group at SS and FF. Flat timing on
sign-off's own parasitics judges the hierarchy. On the release 1.4 build its
worst slacks over ``func`` and ``shift`` were a setup slack of +10.7 ps at SS
and a hold slack of +9.5 ps at FF.

Every spare cell of both levels is in the hand-off netlist and DEF under its
own name, and in the GDS with its name as property 1 of the reference.
``make handoff-spares-check`` finds each one with its master, place and pins.

The queue and tile-store macros have no layout of their own in the kit and
stay empty cells in the GDS, and their timing rests on the kit's typical,
abstract model, so timing figures that depend on them are estimates.


Spare cells and metal-only changes
==================================

Both levels carry spare cells in groups spread over their logic
(specification, section Spare cells). A spare is named ``spare_gNN_KIND_I``,
its inputs are on its group's tie net ``spare_gNN_low`` and its outputs are
open. The spare flip-flop is clocked by ``clk`` and is in no scan chain.
``build/zcull/reports/spares.txt`` and ``build/zcull_slice/reports/spares.txt``
list every spare with its kind, group and place.

A metal-only change of the top is made by ``make metal-eco
METAL_CHANGE=SCRIPT METAL_PATCH=PATCH`` on the routed top. The change script
finds its objects by query, takes spares by kind nearest the pins that they
serve (``take_spare``) and may only reconnect pins and tie them low. The stage
refuses any change to an instance, fill or taps before routing, routes the
changed nets alone with every other net held, times every path through a
changed net at SS and FF without repair, and proves the changed netlist
against the patched RTL. A change that needs hold delay takes a spare delay
cell or buffer. ``make metal-eco-signoff`` then runs sign-off's frozen and
timing checks against the base's routed layout. A change that uses the spare
flip-flop for state under test must also reconnect it into a chain link. A
metal-only change of the slice master needs a stage of its own and a new
slice abstract, and is not provided.

Release 1.5, a metal revision
=============================

Release 1.5 is release 1.4 with the top's metal and via layers changed. An
integrator who has release 1.4 in place sees three changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Change
   * - ``ID``
     - Reads 0x5A430002 (release 1.4: 0x5A430001). Software that must tell
       the releases apart reads ``ID``.
   * - ``STATUS[6]``
     - Idle: 1 while no accepted packet is in the unit, no bin switch runs and
       no commit is pending (interface description, section Metal revision of
       release 1.5). It reads 0 in release 1.4. Software can poll it, in place
       of counting responses, before it reads the counters or changes the
       configuration, and it is 0 in every read in which ``STATUS[0]`` is 1.
   * - Masks
     - The top's M1 to M7 and V1 to V6 change, 13 masks; every base layer,
       V0, M8 and M9 and the slice master are release 1.4's (``make
       revision-layers`` on the release build). M1 changes only under the
       landing pads of new or removed V1 vias.

Nothing else changes at a port: pins, their order and shapes, the outline,
the power grid and the slice's views are release 1.4's, and the top's abstract
is byte-equal to release 1.4's. The top's netlist, DEF, stream, SPEF and timing
views differ. ``make revision-handoff`` writes the revision's hand-off to
``build/handoff_rev/`` with a manifest that names release 1.4's commit and the
revision's, and marks each file equal to release 1.4's or not.

The revision adds one flip-flop, the idle register, on a spare. It sits in
the top's chain on ``scan_in[18]``/``scan_out[18]`` between the scan link that
the change found nearest to it, so that chain grows from 1,788 to 1,789
flip-flops and its output changes polarity; the other 19 chains are as in
release 1.4. A test program for release 1.4 must take the new length of that
chain.

Tap report
==========

``make top-taps`` times the routed top at SS and FF with extracted parasitics
and prints the arrival and slew at each slice's clock pin, the tap spread, the
early, late and mean arrival over the registers of the slices, of the top's
``clk`` tree and of the ``axi_clk`` tree, the insertion to the latest register
and the skew across both levels. Each slice's own latency comes from its routed
database, with an ideal edge at its clock pin, or from its timing views when
that database is absent. The report is written to
``build/zcull/reports/taps.txt``, and the command fails when the tap spread,
insertion or skew exceeds the specification's limit at either corner. The
figures in the section Clocks are its output for the routed top of the release
1.2 build.
