=======================
filbert-zcull interface
=======================

This document gives what is seen at the ports of ``zcull`` and ``zcull_slice``
and at the registers. Packet layouts, the cull rule and the bin switch are
defined in the specification, sections Packets, Cull rule and Bin switch, and
port timing in its section Timing targets and port budgets.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 600 MHz, synchronous to ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous at the pin.
   * - ``ras_valid``
     - in
     - 1
     - clk
     - Rasterizer packet valid.
   * - ``ras_ready``
     - out
     - 1
     - clk
     - The unit accepts a packet.
   * - ``ras_data``
     - in
     - 128
     - clk
     - Input packet.
   * - ``shd_valid``
     - out
     - 1
     - clk
     - Output packet valid.
   * - ``shd_ready``
     - in
     - 1
     - clk
     - Shader launch accepts a packet.
   * - ``shd_data``
     - out
     - 112
     - clk
     - Output packet.
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - Memory request valid.
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - The far side accepts a request.
   * - ``mem_req_write``
     - out
     - 1
     - clk
     - 1 for a write beat, 0 for a read request.
   * - ``mem_req_addr``
     - out
     - 32
     - clk
     - Byte address, a multiple of 32.
   * - ``mem_req_len``
     - out
     - 4
     - clk
     - Beats minus one. 0 for a write, 15 for a read.
   * - ``mem_req_data``
     - out
     - 256
     - clk
     - Write beat. Not defined for a read.
   * - ``mem_rsp_valid``
     - in
     - 1
     - clk
     - Read beat valid.
   * - ``mem_rsp_ready``
     - out
     - 1
     - clk
     - The unit accepts a read beat.
   * - ``mem_rsp_data``
     - in
     - 256
     - clk
     - Read beat.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - axi_clk
     - Write address handshake.
   * - ``axi_awaddr``
     - in
     - 12
     - axi_clk
     - Write address.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - axi_clk
     - Write data handshake.
   * - ``axi_wdata``
     - in
     - 32
     - axi_clk
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - axi_clk
     - Byte enables of the write data.
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - axi_clk
     - Write response handshake.
   * - ``axi_bresp``
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2).
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - axi_clk
     - Read address handshake.
   * - ``axi_araddr``
     - in
     - 12
     - axi_clk
     - Read address.
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - axi_clk
     - Read data handshake.
   * - ``axi_rdata``
     - out
     - 32
     - axi_clk
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - axi_clk
     - OKAY (0) or SLVERR (2).
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode.
   * - ``scan_in``
     - in
     - 20
     -
     - Scan chain inputs, [4s+3:4s] for slice *s* and [19:16] for the top.
   * - ``scan_out``
     - out
     - 20
     -
     - Scan chain outputs, numbered as ``scan_in``.

Outputs are driven from flip-flops, and inputs are registered at the port,
except where a valid/ready handshake needs otherwise. The handshake outputs
(``ras_ready``, ``shd_valid``, ``mem_req_valid``, ``mem_rsp_ready`` and the
readies and valids of the AXI4-Lite port) pass one AND gate after their
flip-flop, with the domain's synchronized reset, so that they are low from the
edge at which the domain enters reset (section Resets at the ports).

Minimum input delays
--------------------

Every synchronous input is signed off with a minimum input delay of 0, in
both modes: the unit holds an input that changes at the rising edge's early
arrival at the reference register, which is the register of ``zcull`` whose
clock arrives nearest the mean arrival of the unit's registers (the sign-off
SDC procedure ``at_mean_arrival``), at the fast corner. The sending side
meets this when its input changes no earlier than that arrival, and asks
nothing further of the sender's clock-to-output.

=========================================== =========== ========== =======
Inputs                                      Clock       Functional Shift
=========================================== =========== ========== =======
``ras_valid``, ``ras_data``                 ``clk``     0          0
``shd_ready``                               ``clk``     0          0
``mem_req_ready``, ``mem_rsp_*``            ``clk``     0          0
``axi_*`` inputs but ``axi_rst_n``          ``axi_clk`` 0          0
``scan_in``                                 ``clk``     0          0
``rst_n``, ``axi_rst_n``                    own clock   none       0
=========================================== =========== ========== =======

The figure is the specification's limit for every input. A sender that
launches from a flip-flop of the ASAP7 kit, clocked no earlier than the
reference register, gives at least 21 ps more: the least clock-to-output of
the kit's rising-edge flip-flops at the fast corner is 22.3 ps
(``DFFHQNx1_ASAP7_75t_SL``, ``CLK`` to ``QN`` falling, at the first table
point of clock slew and load), 21.1 ps with the early derate of 0.95. The
unit does not count on that margin. The resets are asynchronous in
functional mode and have no hold check there.


Links
=====

The valid/ready links follow the usual rule. A transfer takes place at a
rising edge of the link's clock at which valid and ready are both high. Once
valid is high, it stays high and the payload holds until the transfer. Valid
never depends on ready in the same cycle. Ready may fall and rise at any time.

Rasterizer
----------

``ras_ready`` is low while the core is in reset, while any slice is clearing
its tiles (after a core reset and during a switch with a clear), and while the
input queue is nearly full, that is while more than 124 of its 128 entries are
stored. With ``shd_ready`` low, the unit takes 259 kept tile packets before
``ras_ready`` stays low. Each packet accepted on ``ras`` gives one
output packet, unless it is a tile packet whose trimmed mask is empty or a core
reset comes first.

Shader launch
-------------

``shd_ready`` may stay low for any number of cycles. No packet is lost or
duplicated, and the unit holds further input back with ``ras_ready``.

Memory stream
-------------

The unit issues requests only during a bin switch. A write request carries one
256-bit beat (``mem_req_write`` = 1, ``mem_req_len`` = 0). A read request asks
for 16 beats (``mem_req_write`` = 0, ``mem_req_len`` = 15), which the far side
returns on ``mem_rsp`` in request order. The far side returns no beat that was
not requested. The addresses and their order are given in the specification,
section Bin switch.

Requests leave through a request slice of two registers, a port register and a
skid register behind it. Each holds a whole request of 293 bits (write flag,
address, length and data) behind its own clock gate, and each has a valid bit.
``mem_req_valid`` is the port register's valid bit, and the request fields are
driven from the port register alone. ``mem_req_ready`` reaches only the enables
of the two clock gates, the two valid bits and a one-bit register through which
taken writes are counted a cycle later.

The bin engine loads a request only while the skid register is empty, and a
read that is due is loaded ahead of the write beats that wait. A request loaded
at an edge at which the port holds no request, or at which its request is
taken, goes to the port register and is on the port from that edge. A request
loaded while the port's request waits goes to the skid register. At the edge at
which the port's request is taken, the port register takes the skid register's
request and ``mem_req_valid`` stays high. The skid register is then empty, and
the engine can load the next request at the following edge. Requests leave in
the order they were loaded.

While ``mem_req_ready`` is high, a request can be taken at each edge and the
skid register stays empty. While it is low, the request on the port and
``mem_req_valid`` hold, at most one more request enters the skid register, and
the engine loads nothing further until that request has moved to the port. The
skid register adds no gap, so while the engine has requests to send, one is
taken at each edge at which ``mem_req_ready`` is high, however it toggles.

A core reset clears both valid bits. The two registers that hold the request
fields are not reset, so the fields are not defined while ``mem_req_valid`` is
low, and in simulation they are unknown until the first request is loaded.

The table counts edges from the edge of the cause, which is edge 0. A load
comes later than the table gives while the skid register is full or, for a
write, while a read is due or earlier writes wait.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause at edge 0
     - Request
   * - ``mem_rsp_ready`` rises at the start of a switch that fills without a
       spill.
     - Read 0 is on the port from edge 1.
   * - The top samples the last of a tile's four spill words
       (``spill_data_valid`` high with the fourth word).
     - The tile's write is loaded at edge 1.
   * - The write of tile 16\ *k* + 15 is taken, in a switch that spills and
       fills.
     - Read *k* is loaded at edge 2, because taken writes are counted a cycle
       late.

``mem_rsp_ready`` rises at the edge at which a switch that reads memory begins,
before its first read request, and falls at the edge at which the fill's 512th
beat is taken. It is low at all other times and does not fall during a fill, so
each beat is taken at the edge at which it is offered.

AXI4-Lite
---------

The slave acts on one write and one read at a time. Write address and write
data may arrive in either order or together. A write is performed, and its
response raised, in the cycle after both have arrived and any earlier write
response has been taken. A read's data is raised in the cycle after its
address has arrived and any earlier read data has been taken. Address bits
[1:0] are ignored.

A write takes effect at the edge at which ``axi_bvalid`` rises, and a read
returns the value held just before the edge at which ``axi_rvalid`` rises.
With no response pending, both edges come one cycle after the last channel of
the request is accepted, so a read accepted in the same cycle as a write
returns the old value and a read accepted in a later cycle returns the new
one.


Registers
=========

All registers are 32 bits wide on ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 9 14 11 48 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:4] identification, [3:0] revision field
     - 0x5A430003
   * - 0x004
     - ``CONFIG``
     - RW
     - [0] cull_enable. Other bits read 0.
     - 0
   * - 0x008
     - ``BASE``
     - RW
     - [31:5] base address of bin 0 in the memory image. [4:0] read 0.
     - 0
   * - 0x00C
     - ``CLEAR``
     - RW
     - [15:0] clear_lo, [31:16] clear_hi
     - 0xFFFFFFFF
   * - 0x010
     - ``COMMIT``
     - W, R
     - Writing 1 to [0] with ``axi_wstrb[0]`` = 1 requests a commit. Writing 0
       does nothing. A read returns commit pending in [0] and 0 elsewhere.
     - 0
   * - 0x014
     - ``STATUS``
     - RO
     - Bits below.
     - 0, except [0]
   * - 0x018
     - ``TILE_COUNT``
     - RO
     - [31:0] tile packets accepted on ``ras`` since the core reset, wrapping.
     - 0
   * - 0x01C
     - ``CULL_COUNT``
     - RO
     - [31:0] tile packets dropped with an empty mask since the core reset,
       wrapping.
     - 0

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 25 63

   * - Bits
     - Name
     - Meaning
   * - [0]
     - commit pending
     - 1 from the COMMIT write until the core has taken all requested
       commit. Reads the same as ``COMMIT[0]``.
   * - [1]
     - configuration valid
     - The working configuration is valid.
   * - [2]
     - core ready
     - The core is out of reset and the slices have finished the clear that
       follows it. The clear of a bin switch does not lower it.
   * - [3]
     - switch busy
     - A bin switch is running.
   * - [4]
     - held valid
     - The held identity is valid. During a switch, [4] and [27:16] show the
       identity that the switch sets.
   * - [6]
     - idle
     - No accepted packet is in the unit and no commit is pending (section
       Idle bit below).
   * - [27:16]
     - held bin
     - Bin number of the held identity, meaningful only while [4] is 1.
   * - other
     -
     - Read 0.

Mapped offsets answer OKAY. A read of any other offset returns 0 with
SLVERR, and a write to it is ignored and answered with SLVERR. A write to a
read-only register is ignored and answered with OKAY. In a read-write register
only the bytes whose ``axi_wstrb`` bit is 1 are written.

The counters are kept in the core domain and are cleared by a core reset. A
read whose ``axi_rvalid`` rises at ``clk`` edge *n* counts the tile packets
accepted on ``ras``, and the responses that the merge dropped, at edges up to
*n* - 2. The merge takes a response at edge 8 of the table in the
specification's section Pipeline and latency. Once
all accepted packets have left or been dropped, ``TILE_COUNT`` minus
``CULL_COUNT`` equals the tile responses sent on ``shd``.

A commit copies ``CONFIG``, ``BASE`` and ``CLEAR`` into the core's working
configuration as they stand when the core takes it, and the working
configuration applies from the next bin switch that starts after that. The
handshake behind ``COMMIT`` is described in the specification, section Clocks,
resets and modes.

In an otherwise idle unit, the switch of a bin packet accepted at edge *a*
starts at edge *a* + 3, so ``STATUS[3]``, ``[4]`` and ``[27:16]`` change in
reads at edge *a* + 4 and later (a read at edge *n* as defined in section Idle
bit). A switch ends four edges before its marker's transfer with ``shd_ready``
high, so ``STATUS[3]`` reads 0 from three edges before that transfer. A
remembered commit is issued at the next ``axi_clk`` edge after the running
request falls, and the core takes it one ``clk`` edge later.

Identification
--------------

``ID`` names the release. Its bits [3:0] are the revision field, which a
change of any one of the top's signal layers M2 to M7 can alter without a new
base (specification, section Revision field). A metal revision of this base
takes the next value of the field.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Release
     - ``ID``
     - Base layers
   * - 1.0 to 1.4
     - 0x5A430001
     - each its own
   * - 1.5
     - 0x5A430002
     - release 1.4's (metal revision on spare cells)
   * - 1.6
     - 0x5A430003
     - its own

Release 1.5 added ``STATUS[6]`` and its ``ID`` on the spare cells of release
1.4's base, by the top's metal and via layers alone. Release 1.6 carries both
in its RTL and base layers, with the edges given below unchanged.

Idle bit
--------

``STATUS[6]``, idle, is 1 while no accepted packet is left in the unit (every
tile and bin packet accepted on ``ras`` has left on ``shd`` or been dropped),
no bin switch is running and no commit is pending; it is 0 otherwise. A bin
switch runs only while its bin packet is in the unit, so a switch holds the bit
at 0 from the acceptance of its bin packet until its marker leaves. Packets
lost to a core reset count as gone.

The bit is a core register, loaded at every ``clk`` edge with the idle
condition of the state just before that edge; a read returns it as it stands
just before the edge at which ``axi_rvalid`` rises (section AXI4-Lite). The
table counts ``clk`` edges from the event, which is edge 0. A read "at edge
*n*" is a read whose ``axi_rvalid`` rises at edge *n*; reads at earlier edges
return the bit as it was before the event.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event at edge 0
     - Reads that show it
   * - A tile or bin packet is accepted on ``ras`` (``ras_valid`` and
       ``ras_ready`` high at edge 0).
     - 0 at edge 2 and later, while any packet is in the unit.
   * - The last packet in the unit leaves on ``shd`` (``shd_valid`` and
       ``shd_ready`` high at edge 0), and no commit is pending.
     - 1 at edge 2 and later, until the next packet or commit.
   * - The last packet in the unit is dropped: edge 0 is the edge at which
       the merge takes its slice's response, edge 8 after its acceptance in
       the table of the specification's section Pipeline and latency; no
       commit is pending.
     - 1 at edge 3 and later. A lone tile packet accepted at edge *a* in an
       idle unit and dropped reads 0 from edge *a* + 2 to *a* + 10 and 1
       from *a* + 11; one that is kept reads 1 from *a* + 14 when
       ``shd_ready`` is high.
   * - A bin switch starts or ends.
     - No change of its own: the bit is already 0 from the acceptance of the
       bin packet, and rises as above once the marker has left.
   * - A COMMIT write takes effect (``axi_bvalid`` rises at edge 0).
     - 0 at edge 2 and later, that is in every read accepted in a later
       cycle than the write; a read accepted in the same cycle returns the
       value from before the write.
   * - The commit is taken: with the core out of reset and no handshake
       running, the core takes it at edge 1 and the request falls at edge 2.
     - 1 at edge 4 and later (the second ``axi_clk`` edge after the write)
       when nothing else holds it at 0.

In every read, ``STATUS[6]`` is 0 when ``STATUS[0]`` is 1, since both come
from the same commit request: ``STATUS[0]`` as it stood at the last
``axi_clk`` edge before the read's edge, and ``STATUS[6]`` from the idle
register loaded at the ``clk`` edge in between.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset alone
     - During the reset
     - First read after it ends
   * - Core reset (``rst_n`` low at edge 0 and after)
     - Cleared with the other core bits of ``STATUS``: 0 at edge 3 and later
       while the core is in reset.
     - The reset empties the unit. With ``rst_n`` high again at edge 0, the
       core leaves reset after edge 3 and the bit loads 1 at edge 4, so reads
       at edge 5 and later return 1, also while ``STATUS[2]`` stays 0 during
       the slices' clear, unless a commit is pending: a commit written before
       or during the reset is taken at edge 4, and the bit then rises as for
       a commit taken. The AXI domain is not reset with the core, so a read
       can complete while the core leaves reset: one whose ``axi_rvalid``
       rises at edge 4 returns 0. A read presented in the first cycle after
       the core has left reset (after edge 3) has its ``axi_rvalid`` rise at
       edge 6 or later and returns 1 with no commit pending.
   * - AXI reset (``axi_rst_n``)
     - No read is answered (the readies are low). The core is not affected
       and the bit follows the unit; the reset clears a pending commit, so
       the bit is 0 only for packets in the unit.
     - A read presented in the first cycle after the reset ends returns 1
       if no packet is in the unit and 0 if one is; the commit pending
       before the reset is gone.


Slice ports
===========

``zcull_slice`` has the parameter ``LANES``, which must be 64.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered at the top and again at the
       slice's port.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The slice's chains. ``scan_out`` is tied low in the RTL.
   * - ``req_valid``
     - in
     - 1
     - Request push, at most one a cycle.
   * - ``req_ready``
     - out
     - 1
     - Registered permission to send.
   * - ``req_kind``
     - in
     - 2
     - Tile kind, 0, 1 or 3.
   * - ``req_tile``
     - in
     - 7
     - Local tile index. The global tile is ``{req_tile, slice}``.
   * - ``req_coverage``
     - in
     - 64
     - Coverage.
   * - ``req_zmin``, ``req_zmax``
     - in
     - 16, 16
     - Primitive range.
   * - ``req_func``
     - in
     - 3
     - Depth function.
   * - ``req_tag``
     - in
     - 18
     - Tag.
   * - ``rsp_valid``
     - out
     - 1
     - Response push, with no ready.
   * - ``rsp_kind``, ``rsp_tile``
     - out
     - 2, 7
     - Kind and local tile of the request.
   * - ``rsp_mask``
     - out
     - 64
     - Trimmed mask, which may be zero.
   * - ``rsp_zmin``, ``rsp_func``, ``rsp_tag``
     - out
     - 16, 3, 18
     - Passed from the request.
   * - ``spill_valid``
     - in
     - 1
     - Read one state word.
   * - ``spill_addr``
     - in
     - 9
     - ``{local tile[6:0], word[1:0]}``.
   * - ``spill_data_valid``
     - out
     - 1
     - A state word is returned.
   * - ``spill_data``
     - out
     - 64
     - The state word.
   * - ``fill_valid``
     - in
     - 1
     - Write one state word.
   * - ``fill_addr``
     - in
     - 9
     - ``{local tile[6:0], word[1:0]}``.
   * - ``fill_data``
     - in
     - 64
     - The state word.
   * - ``bin_clear``
     - in
     - 1
     - One-cycle pulse that clears all 128 local tiles.
   * - ``bin_clear_lo``, ``bin_clear_hi``
     - in
     - 16, 16
     - Clear range, held from the pulse until ``bin_busy`` falls.
   * - ``bin_cull_enable``
     - in
     - 1
     - Cull enable of the bin in force, constant between switches.
   * - ``bin_busy``
     - out
     - 1
     - The slice is clearing its tiles.

The slice takes a request at every edge at which it is not clearing its
tiles, and its ``req_ready``, a registered output, is high exactly while it is
not clearing. A request may be sent (``req_valid`` high at an edge) only
while ``req_ready`` is high, and never at the edge that follows one at which
``bin_clear`` is sampled high, because the clear then begins as the request
reaches the port register. A request that breaks this rule meets a clear: the
slice drops it and gives no response for it, and in simulation an assertion
in the slice reports it. The top keeps the rule, as it raises ``bin_clear``
only during a bin switch and sends nothing to a slice from the start of a
switch to its end.

A slice narrower than 64 lanes would take a tile only every 64/``LANES``
cycles, so the request stage keeps a skid buffer of four entries for that case,
built only when ``LANES`` is below 64. The 32-lane datapath itself is not built.

Each request gives exactly one response, and the responses for one local tile
leave in request order. The top uses the spill and fill ports only while no
request is in flight in the slice.

The slice registers every input at its port. The table counts edges from the
edge at which the slice samples an input, which is edge 0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input sampled at edge 0
     - Result
   * - ``req_valid``
     - ``rsp_valid`` and the response are driven from edge 4, and the top
       samples them at edge 5.
   * - ``spill_valid``
     - The macro reads the word at edge 1. ``spill_data_valid`` and
       ``spill_data`` are driven from edge 2, so they are on the port three
       cycles after ``spill_valid``. Words return in request order.
   * - ``fill_valid``
     - The word is written into its macro at edge 1.
   * - ``bin_clear``
     - ``bin_busy`` rises at edge 1. The 128 tiles are written at edges 2 to
       129, one a cycle, and ``bin_busy`` falls and ``req_ready`` rises at
       edge 129, the edge of the last write.

``bin_clear_lo`` and ``bin_clear_hi`` are sampled with ``bin_clear`` and must
be held until ``bin_busy`` falls. The top does not look at its registered copy
of ``bin_busy`` until six cycles after it drives the pulse, by which time the
copy has risen. After its reset the slice clears its tiles to
``[0x0000, 0xFFFF]`` in the same way, with ``bin_busy`` high from the reset
on, and ``req_ready`` rises at the edge of the last write, 128 cycles after
the reset ends.


Resets at the ports
===================

A domain is in reset from the edge at which its synchronized reset takes effect,
the second edge after the pin falls, to the edge at which it ends. The
handshake outputs of its ports are low in every cycle from that edge, so no
transfer completes while the domain is in reset: with ``rst_n`` first sampled
low at ``clk`` edge *F*, ``ras_ready``, ``shd_valid``, ``mem_req_valid`` and
``mem_rsp_ready`` are low after edge *F* + 1, and nothing is transferred at
*F* + 2. The AXI readies and valids behave the same on ``axi_clk``. In
``test_mode`` they are low while the pin is low. The AXI
domain leaves reset at the second ``axi_clk`` edge after ``axi_rst_n`` rises,
and the core at the fourth ``clk`` edge after ``rst_n`` rises, when the slices
leave it too. ``rst_n`` resets the whole core if it is low at one rising edge
of ``clk`` or more, and ``axi_rst_n`` must be held low for at least two
``axi_clk`` cycles (see the integration notes, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - During and after a core reset
     - During and after an AXI reset
   * - ``ras``
     - ``ras_ready`` is low during the reset and until all slices have cleared
       their tiles. It rises at the 134th ``clk`` edge after ``rst_n`` rises,
       the second edge after the slices' last clear write.
     - Not affected.
   * - ``shd``
     - ``shd_valid`` is low. Packets in flight at the reset are lost.
     - Not affected.
   * - ``mem``
     - ``mem_req_valid`` and ``mem_rsp_ready`` are low. A switch in progress
       is abandoned, and no response outstanding at the reset may arrive
       after it.
     - Not affected.
   * - AXI4-Lite
     - Not affected. ``STATUS[27:1]`` and the counters read 0 in reads at the
       third ``clk`` edge after ``rst_n`` is first sampled low and later, while
       the core is in reset, and ``STATUS[0]`` keeps a pending commit.
     - The readies and valids driven by the unit are low. A transaction in
       progress is lost.
   * - Slice ports
     - The slice's reset begins two cycles after the top's and ends with it.
       ``req_ready`` is low until the slice has cleared its tiles.
     - Not affected.

A transfer presented in the first cycle after a reset ends completes normally
once the ready of its link is high.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two tile packets on one tile.
     - Processed in input order. The second sees the first's update, and the
       responses leave in input order.
   * - Tile packets on different tiles.
     - The order of their responses is free. Each tile's result does not
       depend on that order.
   * - A bin packet behind tile packets.
     - The switch waits until all earlier requests have responded and the
       merge is empty. The marker leaves after all earlier responses.
   * - Tile packets behind a bin packet.
     - They wait until the switch ends, are processed on the new bin, and
       leave after the marker.
   * - Two bin packets in a row.
     - The switches run one after the other, and their markers leave in order.
   * - An AXI write and read to the same register accepted in the same cycle,
       with no response pending.
     - The read returns the value from before the write.
   * - An AXI read accepted in a later cycle than a write to the same
       register, with no response pending.
     - The read returns the new value.
   * - An AXI write and read to different registers at once.
     - Both are served, each as if alone.
   * - A COMMIT write while a handshake runs.
     - It is remembered, one deep, and a commit is taken after the running
       one. Further COMMIT writes before then merge with it.
   * - A write to ``CONFIG``, ``BASE`` or ``CLEAR`` while a commit is pending.
     - The commit may or may not include it. Software writes them only while
       ``STATUS[0]`` is 0.
   * - A COMMIT write while the core is in reset.
     - Answered OKAY and kept pending. The core takes it in the first cycle
       after its reset ends.
   * - A COMMIT write during a bin switch.
     - The commit is taken without waiting. The running switch keeps the
       configuration that it started with, and the new one applies from the
       next switch.
   * - A commit taken while a bin packet waits in the unit.
     - It may or may not apply to that packet's switch. A switch uses *W* as
       it stood before the edge at which it starts.
   * - A commit taken by the core in the cycles just before a core reset.
     - Lost with *W*.valid. Its request may or may not be taken again after
       the reset, depending on the phase of ``axi_clk``.
   * - An AXI reset while a commit is pending.
     - The request is cleared. A copy that the core has already taken stands.
   * - A core reset during a bin switch.
     - The switch is abandoned, its marker is lost, and the held identity is
       cleared.
   * - A memory read after a write to the same address.
     - The far side must return the data of every write accepted earlier on
       the request channel to that address. The unit relies on this when it
       fills a bin that an earlier switch spilled.
   * - A fill whose window overlaps the held bin's under another identity.
     - A read returns only the writes accepted before it, and spill beats of
       later tiles are not seen. Software keeps bins' windows apart.
   * - An AXI access to an unmapped offset.
     - A read returns 0 with SLVERR. A write is ignored with SLVERR.
   * - A write with some ``axi_wstrb`` bits low.
     - Only the enabled bytes of a read-write register change. ``COMMIT``
       needs ``axi_wstrb[0]``.
   * - Spill or fill port use while requests are in flight in a slice.
     - Never done. The distributor holds requests during a switch.
