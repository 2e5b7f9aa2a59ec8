===============================
filbert-zcull integration notes
===============================

filbert-zcull sits in each raster pipe between the rasterizer and shader launch,
with a memory stream to the fabric for saving and loading bins and an AXI4-Lite
slave for its registers. These notes give what the blocks and software around
it must do. The ports and registers are specified in the interface description,
and the behaviour in the specification.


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

The far side of the memory stream is reset with ``rst_n``, so no response
outstanding at a core reset arrives after it. It returns read beats in request
order and never returns a beat that was not requested.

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


Clocks and resets
=================

``clk`` and ``axi_clk`` come from the same source. ``axi_clk`` runs at half the
frequency, synchronous 2:1, with its rising edges aligned on every second rising
edge of ``clk``. Paths between the domains have no synchronizer and are timed as
synchronous paths, so the two clocks must keep this relationship at the pins.

Both clocks must run while either reset is asserted and released, because
all flip-flops are reset synchronously. Each reset must be held low for at least
two cycles of its domain's clock. The two resets may be asserted independently,
and the specification, section Clocks, resets and modes, gives what each does
alone. The AXI master must be reset with ``axi_rst_n``.


Port timing
===========

The port budgets are given in the specification, section Timing targets and
port budgets. They count from the mean clock arrival at the level's registers,
as the sign-off SDC procedure ``at_mean_arrival`` sets them, so the clock's
insertion delay is not part of them. The logic outside each port must meet the
remaining share of the period when launched or captured at that same mean
arrival. Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_L`` and outputs
to drive 5 fF.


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


Power
=====

The chip grid feeds the block through pads over the top's M9 straps, placed as
the specification, section Power, gives. The block's IR-drop share is counted
from those pads, and the chip grid's drop up to them is outside it.


Hand-off views
==============

The Makefile builds each view below under a target named by the flow.

============== =========================================================
View           Contents
============== =========================================================
GDS            Merged layout of the top with the four slices.
LEF            Abstract of the top, and of the slice for the top's flow.
Liberty        Timing views of the top and of the slice at SS and FF.
netlist        Verilog netlists of the top and of the slice, with scan.
SPEF           Extracted parasitics of each level at each corner.
SDC            Constraints of the top for ``func`` and ``shift``.
============== =========================================================
