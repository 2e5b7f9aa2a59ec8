===========================
filbert-zcull specification
===========================

filbert-zcull is the early depth-cull unit of one GPU raster pipe. It takes one
4x4-pixel tile packet at 4x MSAA per cycle from the rasterizer, tests the 64
covered samples against conservative depth bounds kept for each tile of the
current 512-tile screen bin, and sends the trimmed coverage mask on to shader
launch. Samples that would surely fail the late depth test are removed from the
mask. The unit is built in ASAP7 for a 1.2 GHz core clock.

The design has two levels. The top level, ``zcull``, holds the queues, the
distributor, the output merge, the bin engine and the register file, and four
instances of one hardened partition, ``zcull_slice``. Slice *s* owns the 128
tiles whose number has ``tile[1:0] = s`` and keeps their state in four macros.
The ports and registers are specified in the interface description, and the
duties of the blocks around the unit in the integration notes.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Unit
     - Function
   * - zcull
     - input queue
     - 128 entries of 128 bits in two macros, written and read every cycle,
       with a bypass register that is used when the queue is empty.
   * - zcull
     - distributor
     - Sends each tile packet to slice ``tile[1:0]`` with the local index
       ``tile[8:2]``, counts each slice's requests in flight, and holds a bin
       packet until no request is in flight.
   * - zcull
     - output merge
     - Takes responses from the four slices round-robin, drops those with an
       empty mask and places the bin marker behind every earlier response.
   * - zcull
     - output queue
     - 128 entries of 112 bits in two macros, with a bypass register.
   * - zcull
     - bin engine
     - Spills the held bin's tile state to memory and fills or clears the next
       bin's, over the memory stream.
   * - zcull
     - registers
     - AXI4-Lite slave and register file on ``axi_clk``.
   * - zcull_slice
     - request stage
     - Port registers, tile match against packets in flight, state read
       address.
   * - zcull_slice
     - tile store
     - Four 128x64 macros with masked writes. The read port serves the
       pipeline and spill, the write port serves write-back, fill and clear.
   * - zcull_slice
     - plane test and update
     - Range compare per plane, sample verdicts per lane, plane allocation,
       merge and widening, forwarding and the trimmed mask.
   * - zcull_slice
     - response stage
     - Response registers toward the output merge.

All 20 macros are ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on M4 along the
west edge in R0, obstructions on M1 to M4). Its inputs have 50 ps of setup and
hold, and read data is valid 218 ps after the read clock. The macro has only a
typical, abstract timing view, so a timing figure that rests on it is an
estimate. A read and a write to the same address at the same edge return the
old data. Each macro sits behind the wrapper ``zcull_sram_128x64``, whose
behavioural model is written by the project because the kit's model has other ports.
Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``zcull_clock_gate``, and reset
synchronizers sit behind ``zcull_reset_sync``.

The slice's parameter ``LANES`` gives its sample lanes, and a slice takes one
tile every 64/``LANES`` cycles. The plan allowed 32 or 64 lanes, to be chosen
after the first synthesis as the value nearer the planned 22,000 cells a
slice. A 64-lane slice synthesized to about 13,000 cells, and a 32-lane slice
would be smaller still, so the design has 64 lanes and every slice takes one
tile a cycle. The 32-lane datapath is not built, and an assertion in the
slice flags any other value. The top instantiates the slices without
overriding the parameter.

The statement of work estimated 22,000 cells a slice and 10,000 in the top.
The first synthesis gave 13,014 and 15,370, so the planned counts are corrected
to 13,000 a slice and 15,400 in the top. The locked limits allow 44,000 cells a
slice and 20,000 in the top, twice the statement of work's estimate at each
level. They are ceilings, set that high because synthesis settings alone move
the count by half, and they guard against a netlist that has grown by mistake.
They are not a plan.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Statement of work
     - Planned
     - Locked limit
   * - zcull_slice
     - 22,000
     - 13,000
     - 44,000
   * - zcull
     - 10,000
     - 15,400
     - 20,000

For the whole design as placed, with all levels counted, the statement of work
estimated about 98,000 cells. With ``LANES`` at 64, the top of its range, the
routed layouts of release 1.4 hold 83,105 cells besides taps, fillers and the
20 macros, 14,622 in each slice and 24,617 in the top, the spare cells included
(286 a slice and 638 at the top, with their tie cells). The clock tree, repair
and hold buffers added after synthesis are a large part of them. Since release
1.2 the slice has no request skid buffer at 64 lanes (interface description,
section Slice ports).

Release 1.3 added two registers to the top, the memory stream's request slice
and a push register before the output queue. Release 1.4 changes no RTL. Its
synthesis differs from release 1.3's only through the slice's new port budgets
(section Port budgets), and its layouts through the spares, the top's
re-stitched scan chains and the top's layout against its own side of the slice
budgets. The table gives the counts of ``make area-scope`` on the release 1.4
build against the release run of release 1.3. Cell areas are in
um\ :sup:`2` and leave out the macros; as routed, the spares are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Release 1.3
     - Release 1.4
   * - slice after synthesis, cells (area)
     - 11,894 (1,542.2)
     - 12,000 (1,551.9)
   * - top after synthesis, cells (area)
     - 16,435 (2,984.6)
     - 16,427 (2,989.4)
   * - slice as routed, cells (area), spares apart
     - 14,703 (1,887.9)
     - 14,336 (1,861.1)
   * - slice spares with their ties, cells (area)
     - --
     - 286 (31.7)
   * - top as routed, cells (area), spares apart
     - 26,983 (4,457.0)
     - 23,979 (4,226.0)
   * - top spares with their ties, cells (area)
     - --
     - 638 (70.6)
   * - whole design as routed, 4 slices and the top
     - 85,795
     - 83,105

The top as routed has 3,004 fewer cells besides its spares than in release 1.3,
mostly hold buffers (4,911 then, 1,807 now).


Packets
=======

A packet is one transfer on its link. Bit 0 is the least significant bit.

Input packet
------------

``ras_data[127:0]`` carries a tile packet or a bin packet.

=========== ============ ====================================================
Bits        Field        Meaning
=========== ============ ====================================================
[1:0]       kind         0 ``TILE_WRITE``, 1 ``TILE_NOWRITE``, 2 ``BIN``,
                         3 ``TILE_KEEP``
[10:2]      tile         Tile number 0 to 511 in the bin. The slice is
                         ``tile[1:0]`` and the local index ``tile[8:2]``.
[74:11]     coverage     Bit *s* covers sample *s*, where *s* is 4 x pixel
                         plus the sample in the pixel.
[90:75]     zmin         Least depth of the primitive over the tile.
[106:91]    zmax         Greatest depth of the primitive over the tile.
[109:107]   function     Depth function, coded as in the section Cull rule.
[127:110]   tag          Passed to the output unchanged.
=========== ============ ====================================================

The unit treats the sample order as a naming only, so the rasterizer may number
samples in any fixed way.

Bin packet
----------

A packet of kind 2 starts a bin switch. All bits not listed are ignored.

=========== ============ ====================================================
Bits        Field        Meaning
=========== ============ ====================================================
[1:0]       kind         2
[22:11]     bin          Number of the next bin.
[23]        spill        Write the held bin back to memory.
[24]        fill         Load the next bin from memory. When 0 it is cleared.
[127:110]   tag          Returned on the bin marker.
=========== ============ ====================================================

Output packet
-------------

``shd_data[111:0]`` carries a tile response or a bin marker. A tile response
whose trimmed mask is zero is dropped and counted, and never appears on the
link. A bin marker is never dropped.

=========== ============ ====================== =============================
Bits        Field        Tile response          Bin marker
=========== ============ ====================== =============================
[1:0]       kind         input kind (0, 1, 3)   2
[10:2]      tile         input tile             0
[74:11]     mask         trimmed mask           [22:11] bin, [23] spill,
                                                [24] fill as received, other
                                                bits 0
[90:75]     zmin         input zmin             0
[93:91]     function     input function         0
[111:94]    tag          input tag              input tag
=========== ============ ====================== =============================


Tile state
==========

Each tile keeps 256 bits: four depth planes, each a 16-bit range ``[lo, hi]``,
and a 2-bit plane index for each of the 64 samples. The state is split into four
64-bit words stored at the tile's local index in the four macros of its slice.

====== ======= ======================================================
Word   Macro   Contents
====== ======= ======================================================
0      0       plane 0 lo [15:0], hi [31:16], plane 1 lo [47:32],
               hi [63:48]
1      1       plane 2 lo [15:0], hi [31:16], plane 3 lo [47:32],
               hi [63:48]
2      2       index of sample *s* at [2s+1:2s], for *s* = 0 to 31
3      3       index of sample *s* at [2(s-32)+1:2(s-32)], for *s* = 32 to 63
====== ======= ======================================================

A cleared tile has plane 0 set to the clear range ``[clear_lo, clear_hi]``,
planes 1 to 3 set to ``[0, 0]`` and all indices set to 0. The clear depth is a
range because a 24-bit or floating-point clear value may fall between two 16-bit
codes. After its reset a slice clears its tiles with the range
``[0x0000, 0xFFFF]``.

Memory image
------------

In memory, tile *t* of bin *b* is one 256-bit beat at byte address
``base + b * 16384 + t * 32``, computed modulo 2\ :sup:`32`. A bin therefore
takes 16 KiB. Word *w* of the tile lies in beat bits ``[64w+63:64w]``. The
memory image holds the state exactly as stored, including the ranges of planes
that no sample references.


Cull rule
=========

Depth functions
---------------

A smaller depth is nearer. A sample passes the late test when its depth and the
stored depth satisfy the function.

==== ==========
Code Function
==== ==========
0    NEVER
1    LESS
2    EQUAL
3    LEQUAL
4    GREATER
5    NOTEQUAL
6    GEQUAL
7    ALWAYS
==== ==========

Verdicts
--------

For one plane ``[lo, hi]`` and the primitive range ``[zmin, zmax]`` the verdict
is KILL (the late test surely fails), PASS (it surely passes) or AMBIG. All
compares are unsigned on 16 bits. KILL is tested first, then PASS, and AMBIG
remains. The rules apply as written to any field values, including
``zmin > zmax``.

============ ================================================ ===================
Function     KILL when                                        PASS when
============ ================================================ ===================
NEVER        always                                           never
LESS         zmin >= hi                                       zmax < lo
EQUAL        zmax < lo or zmin > hi                           never
LEQUAL       zmin > hi                                        zmax <= lo
GREATER      zmax <= lo                                       zmin > hi
NOTEQUAL     zmin = zmax and lo = hi and zmin = lo            zmax < lo or
                                                              zmin > hi
GEQUAL       zmax < lo                                        zmin >= hi
ALWAYS       never                                            always
============ ================================================ ===================

Tile kinds
----------

The kind adjusts the verdict before it is used.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Kind
     - Used for
     - Adjustment
   * - ``TILE_WRITE``
     - Draws whose passing samples surely write their depth.
     - None.
   * - ``TILE_NOWRITE``
     - Draws without a certain depth write (depth writes off, alpha test,
       discard, a stencil test that may fail).
     - PASS becomes AMBIG.
   * - ``TILE_KEEP``
     - Draws whose stencil operation acts on depth failure.
     - PASS becomes AMBIG, and KILL becomes KEEP. A KEEP sample passes and
       leaves its plane unchanged, because the late test fails it and writes
       no depth.

Update
------

A tile packet with kind *k*, coverage *c*, range ``[zmin, zmax]`` and function
*f* updates its tile as follows, with *e* the cull enable of the bin in force.

1. Compute the adjusted verdict ``V[p]`` of each plane *p* = 0 to 3.
2. For each sample *s* let ``v = V[idx[s]]``. Mask bit *s* of the response is
   ``c[s] and not (v = KILL and e)``.
3. Widening. A plane *p* that some covered sample with ``idx = p`` and
   ``v = AMBIG`` references becomes ``[min(lo, zmin), max(hi, zmax)]``, since
   the late test may write any depth in the primitive's range.
4. Movers. The covered samples with ``v = PASS`` are movers (only
   ``TILE_WRITE`` can have them). If there is at least one mover, a plane is
   referenced when some sample that is not a mover has that index, counting
   uncovered samples. The lowest unreferenced plane is then loaded with
   ``[zmin, zmax]``. If every plane is referenced, the plane whose union with
   ``[zmin, zmax]`` is narrowest becomes that union. The width of a union is
   the signed difference ``max(hi, zmax) - min(lo, zmin)`` on the planes
   after step 3, so a negative width (an inverted clear range, a filled image
   or ``zmin > zmax``) is the narrowest, and a tie goes to the lowest index. The movers' indices are set to the chosen plane.
5. Killed, KEEP and uncovered samples keep their index. A plane that is
   neither widened nor chosen keeps its range.

The update does not depend on *e*. Tile state is kept up to date while culling
is off, so that a bin saved then holds correct bounds when it is used again
with culling on.

A packet with no covered sample leaves its tile unchanged and gives an empty
mask, so its response is dropped.


Pipeline and latency
====================

The table counts clock edges from the input transfer, which is edge 0, for an
idle unit with ``shd_ready`` high.

==== =============================================== ============
Edge Register loaded                                 Level
==== =============================================== ============
0    input register (the transfer on ``ras``)        zcull
1    input queue output, bypassed when empty         zcull
2    distributor register                            zcull
3    slice request register, tile match              zcull_slice
4    tile-state macro read (address sampled)         zcull_slice
5    read register, forward select                   zcull_slice
6    plane test and update result                    zcull_slice
7    response register                               zcull_slice
8    merge register                                  zcull
9    push register                                   zcull
10   output queue output, bypassed when empty        zcull
11   output register (``shd_valid`` rises)           zcull
12   output transfer on ``shd``                      port
==== =============================================== ============

The latency from input transfer to output transfer is therefore 12 cycles,
against a limit of 14. The push register between the merge and the output
queue was added for the 1.2 GHz grade: the merge's round-robin choice and entry
multiplexers end there, so that the output queue's macros are written from
registers (run record Speed grade). Inside the slice a response is sampled by the top five
edges after the slice sampled its request.

The macro output is registered before use, so the 218 ps read does not lie in
the state loop. The state loop is the plane test and update stage alone. Its
result register feeds back through a forward multiplexer whose select was
computed one cycle earlier from registered tile matches. A read sees a
write-back only when the write lands at an earlier edge than the read's address
edge. Forwarding supplies the state of the youngest earlier packet on the same
tile whose write-back the read could not see, so each packet works on the
state left by all earlier packets on its tile.

The state loop is kept to this one stage and cannot be pipelined further. The
plan set it a budget of 70% of the period on its own, which was a planning
figure. In the design its slack is judged with the rest of the slice, with
scan, clock gating, 5% OCV and uncertainty in the analysis, and no separate
limit applies to it. The run record First synthesis and the lane count gives
its measured arrival.


Throughput and order
====================

The unit accepts one packet per cycle. Each slice can take a packet in each
cycle, so any sequence of tiles, including a stream on one tile, runs at full
rate.

Order is kept among packets on the same tile. Each response leaves after the
responses of earlier packets on that tile and reflects their updates. Order is
kept across bin markers. A bin marker leaves after the responses of all packets
received before the bin packet, and packets received after it are processed on
the new bin and leave after the marker. Between different tiles the order of
responses is free.

Slices never stall. A 64-lane slice takes a request in every cycle in which it
is not clearing its tiles, its ready is registered, and a response has no
ready. The distributor sends a tile
packet to its slice only while its registered copy of that slice's
``req_ready`` is high and the packets in the slices, the merge and the output
queue, with the new one, fit in the output queue's 128 entries. A bin packet
waits at the head of the distributor until no request is in flight and the
merge is empty, and the packets behind it wait until its switch completes, so
no request reaches a slice while it clears its tiles. The slice's request port
rule, and what the slice does with a request that breaks it, are given in the
interface description, section Slice ports.

The merge takes the slices round-robin and holds two entries for each slice.


Bin switch
==========

Configuration and identity
--------------------------

The core keeps a working configuration and the identity of the held bin, both
in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - State
     - Fields
     - Changed by
   * - working configuration *W*
     - valid, base[31:5], clear_lo, clear_hi, cull_enable
     - Loaded from the registers when the core takes a commit. A core reset
       clears valid.
   * - held identity *H*
     - valid, base[31:5], bin
     - Set when each switch starts, as below. The spill of that switch still
       uses the *H* from before. A core reset clears valid.

A switch uses *W* as it stood before the edge at which it starts. A commit
taken during a switch applies from the next switch on.

Idle and identification
-----------------------

``STATUS[6]``, idle, is a core register. Its next value is 1 when the core
is out of reset, the input register and the input queue hold no packet (no
entry stored, none read from the macros and none at the head), the
distributor counts no packet, the output register's valid bit is low and no
commit is pending
(the commit request and the remembered commit both low); otherwise 0. The
distributor's count of packets that will need a place in the output queue
covers every packet from the head of the input queue to the output register,
a bin packet and its switch included: it rises when the distributor takes a
packet, falls when the merge drops a response (one cycle late, through the
drop register) and when a packet enters the output register. The output skid
entry is full only while ``shd_valid`` is high, so ``shd_valid`` covers both
output registers. The edges at which a read shows each change are given in
the interface description, section Idle bit.

Two terms of the input queue, an entry read from the macros and not yet at
the head (read pending) and a stored entry (stored count), cannot be observed
at the ports. Whenever either holds, the queue's head is valid or the
distributor counts a packet, because an entry is read from the macros only
after the head has been taken by the distributor, and the distributor counts
that packet until it leaves or is dropped. The terms are kept, so that the
queue's ``empty`` means what it says without relying on the distributor's
count, at the cost of a few gates. The testbench asserts the implication in
every cycle of every run at RTL.

``ID`` reads 0x5A430003. Its bits [31:4] are a constant of the read
multiplexer, and bits [3:0] are the revision field (section Revision field),
value 3 in this base.

Decision
--------

For a switch to bin *n* with the packet's flags *spill* and *fill*:

============== =============================================================
Quantity       Value
============== =============================================================
keep           fill and W.valid and H.valid and H.base = W.base and
               H.bin = n
do_spill       spill and H.valid and not keep
do_fill        fill and W.valid and not keep
do_clear       not keep and not do_fill
clear range    [W.clear_lo, W.clear_hi] if W.valid, else [0x0000, 0xFFFF]
cull enable    W.cull_enable if W.valid, else 0 (also when keep)
H after start  unchanged if keep, {1, W.base, n} if W.valid, else invalid
============== =============================================================

A switch with fill whose target is the held identity keeps the state and makes
no memory traffic. A clear always clears. While *W* is not valid no switch
makes memory traffic, and a fill acts as a clear. The cull enable of a bin
stays fixed from the end of its switch to the start of the next.

Memory traffic
--------------

The memory stream has a request channel, which carries write beats of 256 bits
and read requests of up to 16 beats, and a response channel that returns read
beats in request order. A spill writes tiles 0 to 511 of the held bin in order,
one write request of one beat each, at ``H.base + H.bin * 16384 + t * 32``. A
fill reads the next bin in 32 requests of 16 beats at
``W.base + n * 16384 + 512 * k`` for *k* = 0 to 31, and beat *j* of request *k*
holds tile ``16k + j``.

Requests pass a request slice of two registers at the port, a port register
that drives every request field and ``mem_req_valid``, and a skid register
behind it. ``mem_req_ready`` reaches only the two registers' clock-gate
enables, their valid bits and the one-bit count of taken writes, so the ready
input reaches no wide register (run record Speed grade). A request reaches the
port at the edge at which it is loaded when the port is empty or its request is
taken, and otherwise waits one edge in the skid register. Requests leave in the
order they were loaded. The interface description, section Memory stream,
gives the handshake edge by edge.

When the switch both spills and fills, read request *k* is issued only after
the spill beats of tiles ``16k`` to ``16k + 15`` have been accepted. Each
returning beat can then be written at once, so ``mem_rsp_ready`` stays high
through the fill, and the switch cannot deadlock against a far side that
limits its outstanding reads. A fill write to a tile therefore always follows
that tile's spill. With a clear, the slices clear after the last spill read of
their macros. The switch ends when every spill write has been taken and the
last fill beat is written or the clear is finished. The bin marker then enters
the merge.

Each slice moves state over a 64-bit spill port and a 64-bit fill port, one
macro word per cycle. Consecutive tiles belong to different slices, so the four
slices together move one beat per cycle.

Switch time
-----------

A switch with spill and fill places 512 write beats and 32 read requests on the
request channel, 544 cycles at one request per cycle. If the far side took
every read at once, the last read would be issued at the end of them, its data
would return after the read latency *L*, and its 16 beats and the fixed stages
at both ends would add about 40 cycles, about 544 + *L* + 40 cycles in all.
At *L* = 200 that is about 784 cycles, and it needs 13 reads outstanding.

The far side's limit on outstanding reads sets the time instead. The bin engine
drives the request channel from its request slice, whose requests leave in the
order they were loaded, and gives a read that is due precedence over the spill
writes, so a read that the far side holds back also holds back the writes
behind it. With a limit of *R* reads outstanding, read
*k* cannot be issued before read *k* - *R* has returned its last beat,
*L* + 16 cycles after it was issued. The testbench memory has *L* = 200 and
*R* = 8, and lowers ``mem_req_ready`` while *R* reads are outstanding, which allows at most 8 x 16 beats every 216 cycles, or 0.59 beats a
cycle. Reads 0 to 7 go out with the spill by cycle 136, and each later group of eight
waits about 216 cycles for the one before, so the last read is issued at about
136 + 3 x 216 = 784 cycles and the switch ends at about

   max(544, 136 + 3 (*L* + 16)) + *L* + 40 = 1,024 cycles

The limit of 1,099 cycles is met with little margin. With 8 reads
outstanding each further cycle of read latency adds about four cycles to the
switch.

With a far side that is always ready, and counted as ``bin_switch_cycles`` is,
a switch with a clear and no spill takes 141 cycles: the 128 cycles of the
clear, which the four slices run in parallel, and the fixed stages. A spill
followed by a clear takes 660 cycles.


Clocks, resets and modes
========================

Clocks
------

============= =========== ====================== ==================================
Clock         Port        Frequency              Relationship
============= =========== ====================== ==================================
clk           ``clk``     1.2 GHz (833.3 ps)     Core logic at both levels.
axi_clk       ``axi_clk`` 600 MHz (1,666.6 ps)   Same source as clk, with rising
                                                 edges aligned on every second clk
                                                 rising edge.
shift         both        100 MHz                Scan shift, both ports in phase.
============= =========== ====================== ==================================

Paths between clk and axi_clk are ordinary synchronous paths with no
synchronizer, timed at one clk period. The AXI4-Lite ports are timed against
``axi_clk``.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and
``axi_rst_n`` for the AXI domain, asynchronous at the pins. The reset
synchronizer passes both assertion and release through two flip-flops clocked
by the domain's clock. All flip-flops of the design use synchronous reset
from a synchronizer output or a registered copy of it, because no ASAP7 scan
flip-flop has an asynchronous reset. A reset therefore takes effect at the
second clock edge after its pin falls and ends at the second edge after it
rises, and no synchronous-reset flip-flop sees an asynchronous edge. In
``test_mode`` the synchronizer output is the raw pin, through a multiplexer
after the last stage. The multiplexer is an instantiated AO22 cell, because
synthesis built it with a redundant consensus term on the pin, which left a
path from the pin around both stages outside ``test_mode``.

The top registers the synchronized core reset once more and drives the slices'
``rst_n`` from that register, and each slice registers it again at its port.
The top keeps a copy of that port register, and outside ``test_mode`` its own
logic stays in reset while the synchronizer output, the slices' ``rst_n`` or
the copy is low. A core reset of *n* cycles at the synchronizer output
therefore holds the top in reset for *n* + 2 cycles and each slice for *n*
cycles two cycles later, and both leave reset at the same edge. A response
that a slice sent before its own reset took effect reaches the top while the
top is still in reset and is dropped with the rest of the traffic in flight.

No port accepts a transfer while the logic behind it is in reset. The
flip-flops behind a port clear at the first edge after the synchronizer output
falls, one edge after the domain has entered reset, so each handshake output
(``ras_ready``, ``shd_valid``, ``mem_req_valid``, ``mem_rsp_ready`` and the
AXI readies and valids) is its flip-flop ANDed with the synchronizer output of
its domain. It is then low from the edge at which the domain enters reset, and
in ``test_mode`` while the pin is low. The edges at which a domain leaves reset
are not changed by the gate, since the flip-flops stay clear until then.

A pulse on ``rst_n`` is caught when ``rst_n`` is low at a rising edge of
``clk``, so one cycle is the shortest pulse that is sure to reset the unit. A
pulse that spans no rising edge may be missed, and one that ends within the
first stage's setup or hold window either resets the whole unit or leaves it
running, because the second stage settles the first before anything reads
it. In ``test_mode`` the top's reset is the pin alone.

================================= ============================================
Event                             Effect
================================= ============================================
core reset alone                  Clears the queues, the slices, the bin
                                  engine, the held identity, *W*.valid, the
                                  counters and the core's commit
                                  acknowledgement. Packets and responses in
                                  flight are lost.
                                  The register file and a pending commit are
                                  kept. After the reset each slice clears its
                                  128 tiles to [0x0000, 0xFFFF] in 128 cycles,
                                  and ``ras_ready`` stays low until every
                                  slice has finished.
AXI reset alone                   Returns the registers to their reset values
                                  and clears a pending commit. The core keeps
                                  running with its working configuration.
both                              Both of the above.
================================= ============================================

A transaction in progress on a link when the logic behind it enters reset is
lost, and the far side of that link must be reset with it.

Commit handshake
----------------

The core copies the registers into *W* only when software writes the commit
bit. The AXI domain holds a commit request from the COMMIT write until it sees
the core's acknowledgement, then lowers it. The core copies the registers and
sets *W*.valid in the cycle in which it first sees the request with its
acknowledgement low, and holds the acknowledgement until the request falls. A
COMMIT written while a handshake runs is remembered, one deep, and issued when
that handshake ends. A core reset clears the acknowledgement but not the
request, so a commit written while the core is in reset is taken in the first
cycle after the core reset ends. An AXI reset clears the request and the
remembered commit.

After a core reset
------------------

From a core reset until the first switch that starts after the next commit,
culling is off (every covered sample passes) and no switch makes memory
traffic. The tiles are still updated. Bins drawn in that time are not spilled,
and the bin in force at the reset loses the updates made since it was opened, so the
images saved before the reset may not bound the depth buffer any more.
Software must therefore open each saved bin with a clear at its first use after
the commit, with a clear range that bounds that bin's depth buffer. This is a
rule for software, and the unit does not check it.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
100 MHz, ``scan_en`` is high and ``test_mode`` is high.


Scan
====

Scan is full scan. All flip-flops are scan flip-flops, ``scan_en`` selects the
shift path, and ``test_mode`` holds the clock gates open through its test
enable and bypasses the reset synchronizers. Each level has its own chains, and
no chain crosses a level.

=========== ======= ================= ==================
Level       Chains  Inputs            Outputs
=========== ======= ================= ==================
slice *s*   4       scan_in[4s+3:4s]  scan_out[4s+3:4s]
top         4       scan_in[19:16]    scan_out[19:16]
=========== ======= ================= ==================

The top therefore has 20 scan inputs and 20 scan outputs. In the RTL the top's
``scan_out[19:16]`` are tied low and the slices' outputs pass straight to
the top's ports. The chains are stitched in the flow and balanced within each
level.


Floorplan
=========

The sizes below are derived from the synthesis of release 1.3. A slice
synthesized to 11,894 cells with 1,542.2 um\ :sup:`2` of cell area, and the top
to 16,435 cells with 2,984.6 um\ :sup:`2`. The flow derives every size from the
netlist in the same way at each run, and the figures below are those printed by
the floorplan logs of the release 1.3 build (the layouts of commit
``e3cff79``). Release 1.4's synthesis (12,000 cells and 1,551.9 um\ :sup:`2` in
a slice, 16,427 cells and 2,989.4 um\ :sup:`2` at the top) gives the same
outlines, at 56.1% starting utilization in the slice and 57.4% in the spine and
strip. The slice outline that follows joins the limits when the RTL is
frozen.

Slice
-----

A slice holds 1,542.2 um\ :sup:`2` of cells and four macros of 8.36 x 33.6 um
(1,123.6 um\ :sup:`2`). At the starting utilization of 56% its core needs
2,665.8 / 0.56 = 4,760 um\ :sup:`2`. The core is the slice less a row margin
of 0.54 um at the north and south edges, which leaves room for the vias of the
outer rails. The aspect follows from the die's 1.5:1 outline as first planned,
two slices wide plus a 36 um spine and two slices high plus an 8 um channel,
so that (2w + 36) = 1.5 (2h + 8) and w = 1.5h - 12 um. Solving
w (h - 1.08) = 4,760 gives h = 61.0 um. The height is rounded to the rule
below, and the width then follows from the area, 4,760 / 60.48 = 78.7 um,
rounded to its own rule.

A mirrored copy must keep its pins on the top's tracks. The top's M4 tracks
run at y = 0.012 + 0.048k and its M5 tracks at x = 0.012 + 0.048k. A copy
mirrored about its horizontal axis puts a pin at local y on ``Y + height - y``,
which is on a track only when the height is 0.024 um more than a multiple of
0.048 um. The same holds for the width under a mirror about the vertical axis.
With rows of 0.27 um and sites of 0.054 um this gives:

* The height is 0.27 um x (8k + 4). With k = 28 it is 228 rows, 61.56 um.
* The width is 0.432 um x j + 0.216 um. With j = 182 it is 78.840 um.

The slice is then 78.840 x 61.56 um, and its core of 78.840 x 60.48 um
(4,768 um\ :sup:`2`) is 55.9% full. Each slice's origin must lie on a multiple
of 0.048 um in x and in y.

Slice macros
------------

The slice routes on M1 to M5 only, so no horizontal layer passes above a
macro's M4 obstruction. Each macro's pin edge must therefore face its own
channel of logic that opens toward the ports, and no pin edge may face another
macro or the slice's edge. The four macros stand upright in a row along the
north edge, in orientation MY so that their pins face east, at a pitch of a
quarter of the slice's width rounded to 0.432 um. A macro's channel runs from
its pin edge to the next macro, or to the east edge for the last one. The
logic region south of the macros reaches the ports.

The channels are at least 11 um wide, and 11.08 um to 11.51 um as placed
(11.30 um for the last). The plan asked for 14 um, but four macros with 14 um
channels need 4 x (8.36 + 14) = 89.4 um of width and the 56% outline is
78.8 um wide. Two macros stacked (67.2 um) exceed the height, and a turned
macro would put its M4 pins across the layer's direction. The 56% utilization
is a target of the statement of work, so it is kept and the channels are
narrowed.

Every wire into a channel passes its south mouth. A cell placed in a channel
whose inputs come from outside it therefore costs more tracks at the mouth
than its output saves. During global placement each channel carries a soft
density limit of 30%, which keeps such logic in the open region south of the
macros. The limit is removed before detailed placement.

Slice pins
----------

In its own R0 frame the slice has its 434 signal ports on M4 on its east edge,
within 47.9 um of the south edge (0.78 to 47.82 um as placed), under four
fifths of the height, which the floorplan check holds as its limit. That span
gives each port two M4 tracks with 15% to spare. In every orientation this part
of the edge faces the spine near the die centre.

The clock pin is on M5 at half the height (y = 30.78 um), on the track nearest
the centre. The width is an even number of 0.432 um steps plus 0.216 um, so
the centre (x = 39.42 um) lies on an M5 track and the pin stands there. With
an odd number of steps the centre would lie midway between two tracks, where a
pin breaks the router's rules, and the flow would take the nearest track. A
mirrored copy keeps the pin on a track of the top because the width is
0.024 um more than a multiple of 0.048 um. The two slices of each column then
have their clock pins one above the other, at their centres.

Die
---

The top's cells (2,985 um\ :sup:`2`) and its four queue macros
(1,124 um\ :sup:`2`) need 7,083 um\ :sup:`2` at a utilization of 58% in the
spine. A 1.5:1 die built from the slice outline and an 8 um channel alone
leaves a spine of 39.1 um and about 5,100 um\ :sup:`2`, which would be 80%
full before scan insertion and about 90% after. The die therefore gets a strip
of rows along its south edge, under slices 2 and 3, where the south-edge pins
enter. The strip makes the die taller, and each um of height widens the spine
by 1.5 um at 1.5:1. The die must be a whole number of rows high, with the
north slices' origins on the 0.048 um grid, which allows strips of 1.68, 3.84,
6 and 8.16 um. They give 5,705, 6,406, 7,164 and 7,865 um\ :sup:`2`, so the
smallest strip that gives the room is 6 um.

============== ============================ =====================================
Item           Size (um)                    Derivation
============== ============================ =====================================
slice          78.840 x 61.56               above
channel        8.04 between the north and   8 um rounded up so that the north
               south slice of each column   slices' origins lie on the 0.048 um
                                            grid, at most 10 um, no rows
south strip    141 x 6, centred on the      the south-edge pins at 0.2 um each,
               spine                        rows only
spine          48.168 x 137.16, x from      1.5 x die height less two slice
               78.840 to 127.008            widths, rounded to the site and track
                                            grid
die            205.848 x 137.16             2 x 78.840 + 48.168 by
                                            2 x 61.56 + 8.04 + 6, ratio 1.5008
============== ============================ =====================================

The spine and the strip give 7,164 um\ :sup:`2` for the top's
4,108 um\ :sup:`2`, 57.3%. Rows lie only in the spine and the strip, clear of
the queue macros' halos. Nothing is placed over the slices or in the channels
between them, and the strip ends short of the die's corners so that the
placer does not draw the rasterizer and shader-launch logic there.

The spine utilization (the top's setting ``spine_utilization``) is the most of
the spine and the strip that the top may fill, and the flow takes the smallest
strip that keeps under it. The setting of 58% was chosen from trial runs of
the top's flow on the release 1.2 netlists, with release 1.2's slice of
79.704 x 61.56 um. At 55%, the setting of release 1.1, those netlists needed
7,196 um\ :sup:`2`, just more than the 6 um strip gave (6,937 um\ :sup:`2`),
so the die took the 8.16 um strip and the top filled 51.8% of it. At 65% the
flow took the 3.84 um strip, the top filled 64%, and the spine beside the
output queue could not carry the wires that pass it. Every setting from 57.1%
to 64% gave the same die for those netlists, and 58% keeps the top well below
the fill that failed. The table gives the three trials. The layout of
release 1.2 at commit ``e32379f``, at 58%, finished detailed routing with no
violations.

=========== ================== ============ ================ ======================================
Setting     Die (um)           Strip (um)   Spine and strip  Result
=========== ================== ============ ================ ======================================
55%         208.872 x 139.32   8.16         51.8%            11 gcell edges over adjusted capacity
                                                             at global routing, WNS +30.4 ps at SS
                                                             after it
58%         205.848 x 137.16   6            57.0%            43 gcell edges over adjusted capacity
                                                             at global routing, all with free
                                                             tracks, WNS +47.2 ps at SS after it,
                                                             detailed routing with no violations
65%         202.392 x 135.0    3.84         64.0%            WNS -110.4 ps after placement, global
                                                             routing failed with congestion, up to
                                                             140% demand near (106, 60) um
=========== ================== ============ ================ ======================================

The trials were not repeated on the release 1.3 netlists. For them the flow's
rule gives the following strips, which no run has tested. At 55% the top needs
7,469 um\ :sup:`2` and takes the 8.16 um strip, which it fills to 52.2%. At
65% it needs 6,320 um\ :sup:`2` and takes the 3.84 um strip, which it fills to
64.1%, about the fill of the trial that failed. Every setting from 57.4% to
64.1% gives the 6 um strip and the die of release 1.2. The layout of
release 1.3, at 58%, finished detailed routing with no violations.

Slices are placed as follows, so that the ports of all four face the spine near
the die centre.

======= ============ ============ ====================
Slice   Position     Orientation  Origin (um)
======= ============ ============ ====================
0       north-west   R0           (0, 75.6)
1       north-east   MY           (127.008, 75.6)
2       south-west   MX           (0, 6)
3       south-east   R180         (127.008, 6)
======= ============ ============ ====================

Top macros
----------

The queue macros stand upright in the spine, and each pair is stacked north to
south, because two 8.36 um macros side by side, each with logic facing its
pins, leave too little of the spine's width for the logic that passes them.
The input queue's pair stands on the west side of the spine, from just north
of the centre to the north edge, in orientation MY with its pins facing east.
The output queue's pair stands on the east side, from the south strip to just
north of the centre, in orientation R0 with its pins facing west. Between each
stack and the slices behind it lies an 8.04 um column of logic that takes those
slices' ports on M4, because only M6 crosses a macro. On the pin side of each
stack 29.8 um of the spine's width is left for logic.

================== ============ ====================
Macro              Orientation  Origin (um)
================== ============ ====================
input queue, low   MY           (86.88, 102.528)
input queue, high  MY           (86.88, 67.92)
output queue, low  R0           (110.616, 7.008)
output queue, high R0           (110.616, 41.616)
================== ============ ====================

The output queue's macros stand half a track (0.024 um) off the 0.048 um grid.
Their pins then fall between M5 tracks, as those of the mirrored input queue
do, and the router reaches them along M4. A via dropped onto a pin that lies
under an M5 track would reach into the macro's supply stripes.

The distributor and the merge connect to the ports of all four slices near the
die centre, and the bin engine and the registers to the south-edge pins. No
region is reserved for them.

Top pins
--------

Pins on the west, east and south edges use M4 and M6 where the edge is
vertical and M5 and M7 where it is horizontal.

======================== ======= ===== ========================================
Ports                    Edge    Pins  Placement
======================== ======= ===== ========================================
``ras_*``                west    130   Mouth of the west channel, on M4 and M6
                                       (167 and 125 tracks across 8.04 um).
``shd_*``                east    114   Mouth of the east channel, on M4 and M6.
``clk``                  south   1     On M7, on the last track at or west of
                                       the spine's centre line.
``rst_n``, ``axi_clk``,  south   3     Within 3 um of the spine's centre line.
``axi_rst_n``
memory stream            south   152   Across the spine's foot, 2 um clear of
handshakes, AXI4-Lite,                 the slices' edges.
``scan_*``,
``test_mode``
memory stream address,   south   549   Spread over 141 um of the south edge
length, write flag and                 centred on the spine, above the south
data                                   strip.
======================== ======= ===== ========================================

The memory stream's handshakes enable its wide registers, so they stand at the
spine's foot with the AXI4-Lite and test pins. The foot alone is too narrow
for the memory stream's data and address wires, which therefore spread to
both sides.


Clock tree
==========

One scripted H-tree carries ``clk`` from its port to the four slice clock pins,
which the script finds by query on the port's net. The port is on M7 at the
foot of the spine. The slice pins stand in two columns, at x = 39.42 um and
x = 166.428 um, with y = 36.78 um and 106.38 um. The tree's axis is therefore
the die's centre line (x = 102.924 um), and its arms run on the row nearest
halfway between the north and south pins. The places below are the centres of
the buffers in the release 1.3 build (the layouts of commit ``e3cff79``).

================ ========================= ===========================================
Buffer           Place (um)                Drives
================ ========================= ===========================================
root             (102.87, 0.675), at the   the trunk, on M7 north along the axis
                 port
centre           (102.924, 71.685)         the arms, and the top's register
                                           branch
west and east    (82.89, 71.685) and       the two slice clock pins of their column,
arm ends         (123.012, 71.685)         over taps on M6 and M7 through the channel
================ ========================= ===========================================

The arm buffers stand in the spine's logic columns behind the queue macros,
the same distance west and east of the axis to within a site (20.034 um and
20.088 um), and the east one is a mirror of the west one. The trunk, the arms
and the taps keep to M6 and M7 at double spacing, because they are long enough
that a detour or a neighbour would show in the tap spread. The taps of the two
arms are kept to one length.

The top's own registers and clock gates are clocked from a branch of the
centre buffer, through a branch buffer beside it and a tree built below it.
Delay buffers ahead of the branch buffer are added or removed until the mean
arrival at the top's registers comes nearest the mean arrival at the slices'
registers at SS and at FF. The slices' mean is each tap's arrival plus the
slice's internal latency from its timing view. Top and slice registers on a
shared path then differ by little more than a slice's own skew. This matters
most for hold at FF between top registers and slice port registers on
different branches.

Each queue macro's two clock pins are driven by a buffer of their own, placed
beside the leaf buffer of the register tree nearest them and fed from that
leaf's input, because two macro clock pins load a leaf far more than
registers do. ``axi_clk`` has its own small tree in the spine from its port,
with delay buffers at its root that bring its mean arrival to that of the
top's ``clk`` registers.

Inside the slice a tree built by the clock-tree tool runs from the clock pin to
the registers, the clock gates and the macros' clock pins. It enters the top's
balance through the slice's timing view.

====================== ================================================
Quantity               Limit
====================== ================================================
tap arrival spread     10 ps at SS and at FF
insertion delay        595 ps from the clock port to every register
skew                   100 ps across both levels
====================== ================================================


Power
=====

The slice uses M1 to M5. Its rails run on M1 and M2 along the rows, and its
VDD and VSS straps run on M5 across the whole slice. The straps cross the
macros, whose supply pins are M4 stripes, and serve as the slice's supply
pins. The top's grid runs on M8 and M9 over the whole die and is joined by via
stacks to its own M5 straps in the spine and the strip and to the slices' M5
straps.

======= ============ =============================== ========== ==========
Level   Layer        Use                             Width (um) Pitch (um)
======= ============ =============================== ========== ==========
slice   M1, M2       rails                           0.018      row
slice   M5           VDD and VSS strap pair, 0.072   0.12       2.88
                     um apart
top     M1, M2       rails in the spine and strip    0.018      row
top     M5           VDD and VSS strap pair in the   0.12       1.44
                     spine and strip
top     M8           mesh, VDD and VSS alternating   1.0        4 per rail
top     M9           mesh, VDD and VSS alternating   2.8        8 per rail
======= ============ =============================== ========== ==========

Most of a slice's drop at the top lies in the M8 straps, which carry the
current across to the M9 straps under the pads, and in the strap and via stack
nearest the point where it is drawn. M8 therefore runs every 4 um a rail, so
that a stack of each rail stands within 2 um of any point of a slice's strap.
At that pitch 1.0 um is the widest M8 that keeps the 1.0 um spacing of wide
metal between the rails, which gives 2.0 um of M8 per rail in every 8 um, the
most that the layer's 2.0 um width limit allows at 8 um. Over the spine and
the strip only every other M8 strap of a rail has stacks, because each stack
blocks M6 across its landing and M6 is the only horizontal layer over the
input queue. Each queue macro draws its current at one point of its supply
stripes, and the top's share of the drop holds there only with M5 straps at
half the slice's pitch. On M9, 2.8 um is the widest strap that keeps the
spacing of wide M9 (1.0 um) between the two rails. The first strap of M8 and of
M9 is centred a quarter pitch in from the die's edge, so that no strap reaches
the south pins. Each via stack from M5 to M8 is limited to 8 rows of cuts, so
that its landing on M6 is no taller than M6's widest vertical extent of
0.64 um.

Each rail is fed at points on its M9 straps under pads of 16 um on a 50 um
pitch, which stand for the chip grid's connections. The pads of the two rails
are offset by half a pitch along x, and each M9 strap of a pad's rail under
the pad gets one feed point level with the pad's centre.

The static IR-drop limit of 3% per rail is shared between the levels because
their drops add. The slice is allowed 0.5% of the supply, below its strap
pins, and the top 2.5%, from the feed points down to the slices' strap pins.
The 3% per rail of the statement of work is unchanged. The split was first
1.0% and 2.0%, set before any layout. The first whole sign-off runs in which
the top counted the slices' own power measured 0.22% in the slice below its
pins and 2.60% at the top down to them, so the split now follows that
proportion. Each macro is counted at 2 mW, an estimate, and the cells at the
activity of the sustained workload. In the sign-off of each level on the
release 1.2 build, ``VDD``, the worse rail, dropped 0.295% in the slice and
1.965% at the top, 2.260% in all, against 1.954% in all for ``VSS``. The
integration notes, section Power, give both rails and the worst points.


Spare cells
===========

Both levels carry a pool of spare cells from release 1.4, so that a later
revision of the function can be made in the metal layers alone, with every
cell of the base layers where it stands. The spares are placed by the flow
after global placement, in groups spread over the placed logic, and are kept
unconnected apart from their ties until a change uses them.

Kinds
-----

The kinds are the gates that a small fix of this design takes. Release 1.1's
reset fix, the one measured case, needed a flip-flop, an AND-OR gate and two
inverters. Each group holds the following cells.

====== ====================== ===== ====== ==========================================
Kind   Cell                   Count Vt     Use
====== ====================== ===== ====== ==========================================
inv2   ``INVx2``              2     SLVT   inversion, select complement
inv4   ``INVx4``              1     SLVT   inversion of a loaded net
buf2   ``BUFx2``              1     SLVT   buffering, a new branch of a net
buf4   ``BUFx4``              1     SLVT   buffering of a long or loaded net
delay  ``HB4xp67``            2     RVT    hold delay on a new short path
nand2  ``NAND2x1``            2     SLVT   gating, enables
nor2   ``NOR2x1``             2     SLVT   gating, resets held low
aoi21  ``AOI21x1``            1     RVT    AND-OR terms, set and hold
oai21  ``OAI21x1``            1     RVT    OR-AND terms
aoi22  ``AOI22x1``            1     RVT    two-term selection
oai22  ``OAI22x1``            1     RVT    two-term selection
xor2   ``XOR2x1``             1     RVT    compare, parity, polarity
xnor2  ``XNOR2x1``            1     RVT    compare
mux2   ``AO22x1``             1     RVT    2:1 multiplexer
dff    ``SDFHx1``             1     RVT    one bit of state
tiehi  ``TIEHIx1``            1     RVT    a new constant one
tielo  ``TIELOx1``            1     RVT    a new constant zero
====== ====================== ===== ====== ==========================================

The kit holds no multiplexer cell, so the 2:1 multiplexer spare is an
``AO22x1`` whose select and its complement come from a spare inverter, as
synthesis builds its own multiplexers from AND-OR gates. The flip-flop is the
kind that the design uses for nearly every register (``SDFHx1`` in RVT).

A metal-only change cannot swap a cell's threshold, so the flavour of each
spare is fixed at placement. The inverters, buffers, NAND2 and NOR2 are SLVT,
because a change on a path with little slack most often adds one of these, and
only the fastest flavour leaves room for it. The complex gates, the flip-flop
and the ties are RVT, like most of the logic that they would join, and the
delay cells are RVT because a hold fix wants the most delay for its area. The
SLVT spares, 9 of the 22 cells of a group, count in the SLVT share of
each level.

Groups
------

The groups are derived by the flow from the placed logic of each level, after
global placement. The core is cut into square tiles, and every tile that
holds at least 200 logic cells gets a group at the centre of its logic. Every
logic cell that is then further than the level's reach from a group, in
Manhattan distance, gets a further group at the centre of the uncovered logic
around the furthest one, until none is left. The group's cells are placed on
the free sites nearest its centre, clear of taps and of the macros' halos,
widest first.

=========== ========== ========== ======= ============= ===============
Level       Tile (um)  Reach (um) Groups  Spare cells   Share of area
=========== ========== ========== ======= ============= ===============
slice       20         20         13      273           1.76%
top         24         24         28      588           1.66%
=========== ========== ========== ======= ============= ===============

On the release 1.6 build the farthest logic cell lay 19.9 um from its nearest
group in the slice and 23.6 um at the top, and half of all logic cells lay
within 9.1 um (release 1.4: 29 groups and 609 spares at the top, 24.0 um). In the slice the groups lie among the logic around and between
the four macros. At the top they cover the spine, on both sides of the queue macros,
and the south strip, which is where all of the top's rows lie. The share is
that of the standard-cell area at the stage, with the groups' own tie cells.
The reach keeps every spare within one tile of any cell that a change could
touch, and the pool size follows from it. One group is enough for a change of
the size of release 1.1's fix, and a larger change can draw on the
neighbouring groups. The pool costs less than 2% of the cell area, so the
outlines derived from synthesis are kept.

Connection
----------

Every input of a group's spares, the flip-flop's data, scan-enable and scan
inputs among them, is held low by one tie cell of the group's own
(``spare_gNN_tie`` on net ``spare_gNN_low``). Outputs stay open. A spare is
named ``spare_gNN_KIND_I``, so that it can be found by name in the database,
the netlist, the DEF and the stream. The spares, their ties and the tie nets
are dont-touch, so repair, buffering and removal leave them alone. The
flip-flops are not dont-touch, because the clock tree builder stops at a
held sink.

The spare flip-flop's clock pin is on the ``clk`` tree, on a leaf like any
other register. A change that uses it therefore needs no clock wiring, and
the tree has been balanced with its load. The flip-flop has no reset pin, like
every scan flip-flop of the kit, so a reset is built into its data path with
a spare gate. It sits in no scan chain. A change that needs the new register
under test reconnects its scan input and output into the nearest chain link,
which is a metal change too, and otherwise states that the register is left
out of scan. A flip-flop in the ``axi_clk`` domain is made by moving the
clock pin to a leaf of that tree.

Taps are placed before the spares, and the spares are placed clear of them.
Fill is inserted after routing around the spares like any other cell, and a
metal-only change keeps it where it is. The flow inserts no decap cells.

Timing targets and port budgets
===============================

Targets
-------

Sign-off is at SS (0.63 V, 100 C) and FF, with 5% OCV. Setup uncertainty is
25 ps and hold uncertainty 8 ps. The base threshold is LVT, with SLVT on at most
32% of cells and RVT where slack allows. Hold buffers stay under 10% of cell
area at each level and in the whole design. The macro's hold of 50 ps exceeds
a flip-flop's clock-to-output of about 35 ps at FF, so each of the 576 macro
inputs at a level needs some hold delay. That cost, about 40 um\ :sup:`2` of
cells a level, is counted against the limit before any boundary repair.

Flat timing with extracted parasitics across both levels must close. The tap
spread, insertion, skew, utilization, channel widths, SLVT share, hold-buffer
area and scan chains are measured by the project's scripts, since the
sign-off command judges one level at a time. The cell-mix check gave the
following shares on the release 1.6 build, SLVT as a share of cells and hold
buffers as a share of cell area, the spares counted among the cells.

=============================== ============ ==============
Level                           SLVT         Hold buffers
=============================== ============ ==============
slice                           21.4%        3.33%
top                             7.4%         2.99%
whole design, 4 slices and top  17.3%        3.21%
=============================== ============ ==============

The top's hold repair keeps a margin of 10 ps, since scan links between
registers whose clocks differ by 24 to 33 ps at FF lost 3 to 6.5 ps of a 5 ps
margin to routing and extraction (run record Speed grade, section Margins).
Since release 1.4 the top's chains are stitched again by clock gate and leaf
after the tree, so few scan links need padding (run record Spare cells, section
Hold buffers). Since release 1.6 hold is repaired once at global route, with the
reset ports in the same call, and the clock-tree stage repairs design rules and
setup only. A routed hold stage then repairs what routing leaves, with buffers
alone on the routed extraction, every placed cell locked and a margin of 5 ps,
since that extraction leaves only its difference from sign-off's to cover (run
record Input hold).

Port budgets
------------

A budget is the input or output delay that the outside of a level takes from
the period. Budgets count from the mean clock arrival at the level's registers,
so the tree's insertion delay is not charged to them. Each port register must
lie within 30 ps of that mean. Minimum delays are 0, inputs are driven by
``BUFx2_ASAP7_75t_L`` and outputs are loaded with 5 fF.

============== ========================================= ========= ============ ===========
Level          Ports                                     Clock     Budget (ps)  Share
============== ========================================= ========= ============ ===========
zcull          ``ras_*``                                 clk       400          48%
zcull          ``shd_*``                                 clk       445          53%
zcull          ``mem_*``                                 clk       485          58%
zcull          ``axi_*``                                 axi_clk   710          43%
zcull, slice   all ports in ``shift``                    shift     4,000        40%
zcull_slice    by port group, table below                clk       365 to 590   44% to 71%
============== ========================================= ========= ============ ===========

The top's budgets are the neighbours' delays that the statement of work gives in
picoseconds, so they did not move with the clock, and each port path inside the
unit lost 55.6 ps (111.1 ps on AXI4-Lite) at 1.2 GHz. The slice's budgets are
split by port group and direction, since the top's logic behind each group
differs. A path across the boundary runs from a register at one level to a
register at the other, and both count from nearly the same mean arrival, so the
top's use and the slice's use of a group must fit in the period less the 25 ps
of uncertainty, 808.3 ps.

Each budget is derived from both uses at SS on the release 1.3 layouts, the
top's from ``make top-ports`` and the slice's from ``make slice-ports``. What the
two uses leave of 808.3 ps is the spare. Half of it is added to the top's use,
and the sum is rounded to 5 ps to give the budget. The slice's share is 808.3 ps
less the budget. Each level therefore keeps at least 22 ps on every group,
because either level can be rebuilt alone, and between the speed grade's first
build and the release the top's uses moved by up to 85 ps and the slice's by up
to 57 ps (run record Speed grade, section Slice port budgets). The scan ports
keep 400 ps, the top's own budget for its scan ports, which the slice's scan
ports reach through the top's port buffers alone.

==================== ========= ========= ========= ======== ======== ========= =========
Group                Direction Top's use Slice's   Spare    Split    Budget,   Slice's
                               (ps)      use (ps)  (ps)     (ps)     top (ps)  share (ps)
==================== ========= ========= ========= ======== ======== ========= =========
``req_*``            in        495.5     266.0     46.8     23.4     520       288.3
``req_ready``        out       251.4     170.3     386.6    193.3    445       363.3
``rsp_*``            out       524.2     209.5     74.6     37.3     560       248.3
``spill_data_valid`` out       547.8     174.3     86.2     43.1     590       218.3
``spill_*`` other    in        297.4     224.5     286.4    143.2    440       368.3
``spill_data``       out       380.7     309.6     118.0    59.0     440       368.3
``fill_*``           in        471.9     291.0     45.4     22.7     495       313.3
``bin_*``            in        313.5     185.6     309.2    154.6    470       338.3
``bin_busy``         out       102.2     181.4     524.7    262.4    365       443.3
``rst_n``            in        271.3     172.1     364.9    182.5    455       353.3
``scan_*``           in, out   --        237.7     --       --       400       408.3
==================== ========= ========= ========= ======== ======== ========= =========

Each level is held to its own side. The slice's constraints carry the budgets,
so its own sign-off times each group against its share. The top is built against
the slices' timing views, which give the slice's real use and would let the top
take whatever the slice leaves. The top's layout flow therefore times every
slice port pin at the slice's full share, so that repair closes the top within
its budget. Each input pin gets a setup check of the share less the slice's own
clock latency, and each output pin a delay from the slice's clock pin of the
share plus that latency. The latency is the mean of the shortest and longest
clock paths in the slice's view, the figure to which the tree balances the top's
registers. The flow's count and that of ``make top-ports`` therefore differ only
by the tree's balance error and by the clock pins' slew, which each stage reads
before it has parasitics. On the release floorplan the two counts agreed within
4 ps at global route, the flow's being the tighter. Hold checks keep the views'
figures, and sign-off, flat timing and the project's checks read the views
alone. ``make top-ports`` fails a group where the two uses pass 808.3 ps,
or where the top's use passes its budget.

Release 1.3 set each budget to the top's use on an earlier top plus 20 ps, and
nothing held the top to it. Its routed top used more than its budget on six
groups, by up to 61.9 ps on the fill inputs, which the budgets above now cover.

There is no multicycle path and no false path between registers of one clock at
either level. The only timing exceptions are on the asynchronous reset inputs
``rst_n`` and ``axi_rst_n`` at the top: a maximum delay of one period of their
clock (``clk`` and ``axi_clk``) to the synchronizer's first stage, without clock
latency, and no hold check, since the reset is asserted without a clock.

The table gives the worst slacks of release 1.4 over ``func`` and ``shift``.

================================================ =============== ==============
Run                                              Setup, SS (ps)  Hold, FF (ps)
================================================ =============== ==============
release 1.4, sign-off of the slice               +31.9           +9.4
release 1.4, sign-off of the top                 +20.1           +10.5
release 1.4, flat timing of both levels          +10.7           +9.5
================================================ =============== ==============


Metal revision of release 1.5
=============================

Release 1.5 changed the function of release 1.4 in the top's metal and via
layers alone. The slice master and every base layer of the top are release
1.4's, cell for cell and place for place; the change reconnects spare cells,
placed cells and the spares' tie nets. The interface description, sections
Identification and Idle bit, gives the outcome at the ports; this section
gives how it was built.

Function
--------

``ID`` reads 0x5A430002 in release 1.5, and ``STATUS[6]`` is the idle bit of
section Idle and identification. Release 1.5 is built from its own commit,
whose RTL is release 1.4's with the revision's patch, which adds an ``empty``
output to the queue and to the distributor, the idle register in the register
block and the new ``ID`` value, and whose bench is release 1.4's with its own
patch. Release 1.6 carries the same function in its RTL.

Built on spares
---------------

The change is a script run by the metal-only mode of the top's ECO stage on
release 1.4's routed top. It finds every object that it connects by query:
the registers by name, the read data registers of ``STATUS`` bit 6 and of
``ID`` bits 0 and 1, the term of the read multiplexer that selects ``STATUS``
(the gate beside ``held_valid`` in bit 4's cone, as in the stage's case (a)),
the reset of the AXI domain at its synchronizer's output cell and the core's
reset at the output of the gate that joins its three terms. The new logic
takes only spares: a flip-flop for the idle register, stored inverted
because ``SDFHx1`` has only ``QN``, an AND tree of the idle condition from
the registers' ``QN`` outputs, a decode of read index 0 beside the read index
registers for ``ID``, driven about 120 um to the read data registers by a spare
``BUFx4``, and the gates that join each new term to its read data register
ahead of the register's enable. The change takes 43 of the top's 609 spares. The spares that each part took are
listed in the run record Metal revision.

The idle register is stitched into the scan chain link nearest to it: its
scan input takes the link's driver, its output drives the next flip-flop's
scan input, and its scan enable is the chain's, so the chain grows by one
flip-flop and full scan is kept. Its reset is in its data path (the core's
reset is one term of the AND), so it is known after every reset.

Revision field
--------------

``ID[3:0]`` is a revision field that a change of any one signal layer of the
top (M2 to M7) can alter, without spares. M1 holds the cells' pins, and M8
and M9 hold only the power mesh. Release 1.4 had no such cell: synthesis
folded the constant into the read multiplexer of ``ID``, so release 1.5's new
value took spares and a decode of the read index.

Each bit has its own ``TIEHIx1`` and ``TIELOx1`` side by side and a
``BUFx2`` whose input is one of the two tie nets. The three cells are
instantiated in a wrapper that synthesis keeps, as the clock gates are, so
the read multiplexer takes the buffer's output as a data input, never as a
constant. The floorplan places the twelve cells as fixed cells beside the
register interface, where placement gathers the read data registers of
``ID[3:0]``.

A via stack that brings only the bit's net up to every layer does not give
this. The bit's net touches one tie's net at one layer, and a change of
another layer cannot undo that contact, so both constants are carried up
together and the choice is made again on every layer. Both tie outputs run up
through M2 to M7 in a ladder of special wires. On each layer the two
constants run on two parallel tracks in the layer's preferred direction. A
track's middle covers its two crossings with the layer below, and the track
runs on to one of the two tracks of the layer above, the other constant's
track to the other one. Each crossing keeps its via and a pad on the lower
layer, so redrawing both tracks of one layer to their other ends swaps the
constants above it, while the vias and the other layers stay as they are.
Each layer's tracks lie outside those of the layer two below. Above M7 the
constants come down onto two output tracks on M6, and the lower one feeds
the buffer's input through a stack on M5 to M2 in the rows under the ladder.
The floorplan orders each pair so that the base's drawing, with every layer
straight, gives the RTL's value. A ladder is under 1 um on a side.

No other net may cross a ladder's area on M2 to M7. Obstructions on M2 to M7
cover each area beyond the router's spacing to the ladder's shapes, strips
close the one-track corridors between its tracks, and placement blockages
keep other cells out of the rows beneath it until the rows are filled.

In the netlist a swap only moves the buffer's input from one tie's net to the
other's. The field's swap stage redraws the two tracks of the chosen layer on
the routed top, gives the shapes above that layer to the other net, moves
the buffer's input and replaces that layer's obstructions over the ladder with
those of the new drawing, and routes nothing. A change of a via layer alone cannot
alter the field, nor can a change of M1, M8 or M9. Release 1.6 shows for
each of M2 to M7, on a copy of its routed top, that redrawing that layer of
one bit flips the bit in the proof against the RTL and in LVS, and reads the
swapped ``ID`` on one case's routed netlist.

Testbench figures
=================

The testbench prints three figures, and the top's limits hold them.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Figure
     - Definition
     - Limit
   * - ``packets_per_kcycle``
     - Input transfers per 1,000 cycles, rounded down, in a window of at
       least 8,000 cycles inside one bin that starts at the first transfer,
       with ``ras_valid`` and ``shd_ready`` held high and tiles spread evenly
       over the slices. One bubble in 8,000 cycles reads 999.
     - at least 1,000
   * - ``latency_cycles``
     - Cycles from an input transfer to its output transfer in an idle unit
       with ``shd_ready`` high.
     - at most 14
   * - ``bin_switch_cycles``
     - Cycles from the bin packet's input transfer on ``ras`` to the transfer
       of the first tile behind it into a slice, for a switch with spill and
       fill against the testbench memory (*L* = 200, at most 8 reads
       outstanding) in an otherwise idle unit. The testbench keeps to the
       ports, so it takes that slice transfer as the tile's output transfer
       less eight cycles, with ``shd_ready`` high. The slice samples a request
       at edge 3 of the table in section Pipeline and latency and the output
       transfer is at edge 12, so the figure ends one cycle after the slice
       samples the tile, on the safe side.
     - at most 1,099
