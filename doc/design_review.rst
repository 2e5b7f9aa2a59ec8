===========================
filbert-zcull design review
===========================

The plan was reviewed before any design work by working concrete cases through
it, and each finding below was shown with a failing case. The plan was fixed
before the specification was written. Tests are named by the testbench run
that covers them (``+test=NAME``), and checks of the layout by the flow's check
or sign-off.


The plan's review
=================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A switch to the bin already held kept its state although a clear was
       asked for. A frame that ends on bin 7 and a next frame that opens bin 7
       with a clear then killed primitives behind the old geometry. A repeated
       bin under a new base and bin 0 after a reset failed the same way.
     - high
     - The held bin keeps an identity (valid, base, bin). Only a fill of that
       same identity keeps the state, a clear always clears, and a core reset
       clears the identity.
     - ``+test=review``: clear of the held bin after traffic, the same bin
       under a new base, bin 0 with a clear right after reset, each against
       the reference model.
   * - 2
     - All reads of the next bin went out ahead of the spill writes. A far
       side that stops after 8 outstanding reads then waited for a read beat
       to be taken, which waited for its tile's spill, which waited behind the
       ninth read.
     - high
     - A read is issued only after the spill beats of its 16 tiles have been
       accepted, so each returning beat is written at once.
     - ``+test=bin_switch``: memory with at most 8 reads outstanding and
       random gaps in ready and valid, ``bin_switch_cycles`` at most 1,099.
   * - 3
     - The distributor judged the slices idle from outputs that arrive two
       cycles late. A tile packet followed at once by a bin packet was still
       in its slice when the clear or spill began.
     - high
     - Each request gives one response, the distributor counts requests in
       flight, and a bin packet waits until none is in flight.
     - ``+test=review``: one packet on local tile 0 of each slice followed at
       once by a clear bin packet, then by a spill bin packet, with all tiles
       and the memory image compared with the model.
   * - 4
     - The spill of the held bin used the base latched for the next bin, so a
       change of base between passes wrote the old bin into the new window.
     - high
     - The spill always goes to the held identity. A new configuration
       applies to the next bin only.
     - ``+test=review``: base change between bins. ``+test=resets``: AXI reset
       in mid-traffic. Each ``mem_req_addr`` is checked against the model.
   * - 5
     - Depth writes were assumed always on. Of two particles drawn with depth
       writes off on a cleared tile, the second was killed although it
       passes.
     - high
     - A tile kind without a certain depth write (``TILE_NOWRITE``) handles
       surely passing samples as ambiguous. The rasterizer's duty to send it
       is stated.
     - ``+test=review``: the two particles, the second mask unchanged.
   * - 6
     - An AXI reset alone returned the registers to reset values, and the
       next switch then spilled and filled at base 0 or cleared with the wrong
       depth.
     - medium
     - The core keeps a working configuration that only a commit changes, and
       an AXI reset leaves it. After a core reset culling is off and switches
       make no memory traffic until a commit.
     - ``+test=resets``: AXI reset in mid-traffic and in mid-switch, then
       switches with spill, fill and clear. The memory model flags any access
       outside the programmed window.
   * - 7
     - Responses had no backpressure. With ``shd_ready`` low for 300 cycles
       the packets already past the distributor were lost.
     - medium
     - The distributor sends only while the output queue has room for all
       packets in flight, so slices never stall. The merge holds entries for
       each slice.
     - ``+test=backpressure``: full-rate input with ``shd_ready`` low for 300
       cycles, then 50% random, with a scoreboard for lost and duplicated
       packets. ``+test=workload``: ``packets_per_kcycle`` at 1,000.
   * - 8
     - A cleared plane of one value is not conservative when the clear value
       is not exact in 16 bits. A clear to 0.5 killed LESS or GREATER
       primitives one step from it.
     - medium
     - The clear depth is a range ``[clear_lo, clear_hi]``, loaded as plane 0.
     - ``+test=functions``: a clear range around 0.5 with LESS and GREATER
       primitives one step either side.
   * - 9
     - The spine between slice rows (21 um) was shorter than the queue macros
       (33.6 um), and turned macros would have had their M4 pins on a
       horizontal edge with no access.
     - high
     - The spine runs south to north between the slice columns, about 36 um
       wide, with the four queue macros upright in it. It was widened after
       the first synthesis (change 2 below).
     - Floorplan check that the top's macros lie inside the spine and stand
       upright, then the top's global route without overflow.
   * - 10
     - Macro pairs 5 um apart put two facing pin edges (420 nets) into a gap
       of at most 243 tracks, and one pin edge faced the slice's edge.
     - medium
     - Every macro's pin edge faces its own channel of logic at least 14 um
       wide that opens toward the ports. The width was lowered to 11 um after
       the first synthesis (change 1 below).
     - Slice global-route congestion report over the macro channels, with
       the layout picture.
   * - 11
     - With the slice's width a multiple of the M5 pitch, a mirrored copy put
       its M5 pins 0.024 um off the top's tracks.
     - medium
     - Ports on M4 and the clock pin on M5, height 0.27 um x (8k + 4) and
       width 0.432 um x j + 0.216 um, so that mirrors keep pins on track.
     - Script that reports each placed slice pin's offset from the top's
       tracks (zero), then the top's detailed-route DRC.
   * - 12
     - ``packets_per_kcycle`` counted from first input to last output gave
       998.9 with no bubble, and about 930 with a bin switch in the window.
     - medium
     - It is defined over a window of at least 8,000 cycles inside one bin,
       from the first transfer, with ``ras_valid`` and ``shd_ready`` high.
     - ``+test=workload`` prints it. ``+test=latency`` measures a window with
       one cycle without ``ras_valid``, which must print 999.
   * - 13
     - Port budgets worked from a capture edge with no clock latency seemed
       115 ps short on the memory outputs and to need large input hold
       delays.
     - none
     - No fault. Budgets count from the mean clock arrival at the level's
       registers, and each port register lies within 30 ps of it.
     - Sign-off port-budget and clock checks at both levels, and the latency
       report of each branch.
   * - 14
     - The macro's 50 ps hold exceeds a flip-flop's 35 ps clock-to-output at
       FF, so about 576 macro inputs a level need hold delay.
     - medium
     - Budgeted against the 10% hold-buffer limit, held at each level and for
       the whole design.
     - Hold-buffer area report of each level after routing.


A second review of the plan
===========================

A second review of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 26 30

   * - #
     - Case
     - Outcome
     - Test or run
   * - 1
     - A shadow-volume draw (LESS, stencil incremented on depth failure) was
       sent as a tile without a certain depth write, which still kills. With
       a plane ``[100, 200]`` and a primitive ``[500, 510]`` the samples were
       dropped, the stencil stayed 0 and the shadow was missing.
     - Fixed in the specification. Kind 3 is ``TILE_KEEP``, which never
       kills, and the rasterizer sends it for such draws.
     - ``+test=review2``: that case, mask and plane checked.
       ``+test=functions``: ``TILE_KEEP`` with all eight functions.
   * - 2
     - The memory stream did not define the order of a read after a write to
       the same address, so a fabric with separate read and write channels
       could return old tile state to a fill.
     - Rule for the far side. A read returns the data of every write accepted
       earlier on the request channel to that address.
     - ``+test=review2``: a bin spilled and filled again in the next switch,
       against a memory that follows the rule.
   * - 3
     - An asynchronous reset assertion reached synchronous-reset flip-flops
       that feed a running domain, so a commit copy could take a partly reset
       configuration.
     - Fixed in the design. Assertion and release both pass through two
       clocked stages, and the ``test_mode`` bypass is kept.
     - ``+test=resets``: each reset alone asserted in mid-traffic and during a
       commit. Four-state simulation and the sign-off crossing check.
   * - 4
     - With 32 lanes, two merge entries per slice overflowed for packets to
       slice 0 in cycles 0 to 8, to slice 1 in cycles 9 and 10, then to slices
       3 and 2 in turn, and the next bin switch hung.
     - No longer reachable. The design has 64 lanes, and the 32-lane slice is
       not built.
     - ``+test=review2``: that sequence at 64 lanes, with no entry lost.
   * - 5
     - A COMMIT written while the core was in reset was accepted and lost.
     - Fixed in the design. The request is held in the AXI domain until the
       core acknowledges it, and a core reset does not clear it.
     - ``+test=resets``: COMMIT during a core reset and in the first cycle
       after it.
   * - 6
     - Bins drawn with culling off kept their old saved bounds, which later
       killed visible samples.
     - Fixed in the specification, with a rule for software. Tile state is
       updated while cull enable is 0, and after a core reset each saved bin
       is opened with a clear at its first use after the commit.
     - ``+test=review2``: a bin drawn with culling off, spilled and filled
       again with culling on. ``+test=resets``: the software rule after a core
       reset.


Changes after the first synthesis
=================================

The first synthesis and layout showed five of the plan's figures to fail. Each
change below is worked in the specification, and the run record or testbench
run named covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Change
     - Test or run
   * - 1
     - Four slice macros with 14 um channels need 89.4 um of width, and the
       slice outline at 56% is 81.9 um wide.
     - medium
     - Utilization stays at 56%, and the channels are at least 11 um (11.9 to
       12.4 um as placed), with a soft density limit of 30% in each channel
       during global placement.
     - Run records Slice floorplan and placement and Slice clock tree and
       routing. The floorplan check holds the channels to 11 um.
   * - 2
     - The top came out at 15,370 cells (2,832 um\ :sup:`2`), which do not fit
       a spine of about 36 um at a reasonable density. Built from the slice
       outline, the spine is 39.5 um and about 85% full after scan.
     - high
     - The spine is 48.6 um wide, and a 6 um strip of rows runs along the
       south edge under slices 2 and 3. The die is 212.328 x 141.48 um.
     - Run record Top floorplan, clock tree and routing. The floorplan check
       holds the aspect, the channels and the pin sides.
   * - 3
     - The slice's width is an odd number of 0.432 um steps plus 0.216 um, so
       its centre lies midway between two M5 tracks. A clock pin at the centre
       lies 0.024 um off the top's tracks in every copy, mirrored or not, and
       breaks the router's rules.
     - medium
     - The clock pin is on the M5 track nearest the centre (x = 40.908 um),
       which every orientation keeps on the top's tracks.
     - Script that reports each placed slice pin's offset from the top's
       tracks (zero), and the run record Slice clock tree and routing.
   * - 4
     - The bin switch estimate of 544 + *L* + 40 (about 790 cycles) ignored
       the far side's limit of 8 reads outstanding. At *L* = 200 that limit
       passes 0.59 beats a cycle, so 790 cycles cannot be reached.
     - low
     - The estimate is about max(544, 136 + 3 (*L* + 16)) + *L* + 40, about
       1,024 cycles, within the limit of 1,099 with little margin.
     - ``+test=bin_switch`` prints ``bin_switch_cycles``.
   * - 5
     - Two 8.36 um queue macros side by side, each with logic facing its
       pins, leave too little of the spine's width for the logic that passes
       them.
     - medium
     - Each queue's two macros are stacked north to south, the input queue's
       on the west side of the spine with pins east and the output queue's on
       the east side with pins west.
     - Run record Top floorplan, clock tree and routing. The floorplan check
       holds each queue macro inside the spine, upright, with its pins on its
       planned side.


Review of the first full pass
=============================

A review of the first full pass through sign-off at both levels found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``bin_switch_cycles`` ran from two cycles after the bin packet's
       input transfer to the last fill beat. It left out the cycles that a
       user sees at the port and those until a tile of the new bin can
       enter a slice.
     - low
     - The figure now runs from the bin packet's transfer on ``ras`` to the
       transfer of the first tile behind it on a slice's request port. The
       bench keeps to the top's ports and takes that transfer as the tile's
       output transfer less eight cycles. The output transfer comes nine edges
       after the slice samples the tile, so the figure ends one cycle late,
       on the safe side. The worst switch, with
       spill and fill and 8 reads outstanding, takes 1,070 cycles against
       the limit of 1,099, and 1,059 by the earlier measure.
     - ``+test=bin_switch`` prints ``bin_switch_cycles`` and the earlier
       measure beside it.
   * - R2
     - The slice's skid buffer of four entries (511 flip-flops and four
       clock gates) is never written at 64 lanes, and the mutants drawn in
       it survive at both levels.
     - low
     - No change, because no input sequence at the top's ports writes it. A
       write needs a request in the slice's port register while the slice
       clears its tiles. A switch clears only after every request has
       responded and while the distributor holds new ones, and the first
       request after the clear reaches the slice six cycles after it ends.
       After a core reset the top leaves reset with the slices and takes no
       packet until each has cleared its tiles. Backpressure, memory gaps, commits and AXI resets start no
       clear. The buffer serves only a slice driven at its own ports, so it
       is logic that the top does not exercise, and its removal is left to
       area recovery, which release 1.2 made (row R9).
     - Mutant runs of both levels, whose survivors include the buffer's.
       ``+test=resets``: core resets in mid-traffic and in mid-switch.
   * - R3
     - The specification derives the 400 ps budget on every slice port from
       a 45/55 split of the period, but no figure showed how much of its
       share the slice uses.
     - low
     - ``make slice-ports`` times each port group of the routed slice at SS
       and FF from its registers' mean clock arrival. The responses use the
       most, 352.6 ps at SS against the slice's 463.9 ps, so every group
       meets the 400 ps budget with at least 111 ps to spare.
     - Run record Slice port budgets; ``make slice-ports-selftest`` fails it
       under a 560 ps budget.


Review of release 1.0
=====================

A reading of release 1.0 found the cases below, which release 1.1 answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R4
     - A core reset of one or two cycles stopped the unit. The slices' reset
       runs two cycles behind the top's, so the top left reset first, saw
       the slices ready before their clear, and counted responses that they
       had registered before their reset, after which its in-flight count of
       a slice wrapped.
     - high
     - Release 1.1 holds the top's reset while the slices' reset or the top's
       copy of their port register is low, so both leave reset at the same
       edge after a pulse of any width. The change was made as an ECO on the
       routed top of release 1.0.
     - ``+test=short_resets``, which fails on release 1.0 (``make
       eco-base-bench`` at release 1.1) and passes from release 1.1 on in RTL
       and gate-level runs; run record ECO of the core reset.
   * - R5
     - The statement of work lists ECO scripts, but the flow had no stage that
       changes a routed database, so a late functional fix meant a new
       layout.
     - medium
     - ``make eco`` applies a change script to the routed top by query,
       places and clocks the new cells, stitches new flops into scan, routes
       the changed nets, repairs only them and proves the result equal to
       the patched RTL.
     - The core reset ECO: 4 cells added and none moved, with the proof;
       ``make eco-selftest`` fails a change that is not the patched RTL.


Review of release 1.1
=====================

A reading of release 1.1 found the cases below, which release 1.2 answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R6
     - The released function lived in patches applied at build time, so
       ``rtl/`` and ``tb/``, which an integrator, a lint run and the next
       full implementation read, still held the short-reset defect.
     - high
     - The reset fix is in ``rtl/``, the bench with its short-reset case in
       ``tb/``, and both levels are implemented again from them. The test-mode
       bypass of the reset synchronizer became an instantiated cell, since
       synthesis of the new reset logic built it with a redundant term on
       ``rst_n`` that sign-off's crossing check traced around the two stages.
     - ``+test=short_resets`` at both levels in RTL and gate-level runs;
       sign-off's crossing check.
   * - R7
     - The slice's build views and hand-off views differed from each other by
       up to 17.0 ps and from views written from sign-off's extraction by up
       to 14.4 ps. The SPEF step lost the via resistances, and the router's
       extractor finds 9% more capacitance than sign-off's.
     - medium
     - The SPEF of both levels comes from the open extractor with the kit's
       via resistances, and the slice's build views, from which the top is
       built and signed off, are written from that SPEF and handed off as
       they are.
     - ``make slice-view-compare``; run record Slice timing views.
   * - R8
     - The ECO stage's timing repair had never changed a netlist, so a
       timing ECO through the stage was untested.
     - medium
     - The stage takes its change as an input, and its test cases include a
       change that slows a path past its slack, which the repair must mend.
     - ``make eco-selftest``; run record ECO stage on a routed top.
   * - R9
     - Review row R2. The skid buffer cost 511 flip-flops, four clock gates
       and a multiplexer in each slice, and so die area four times over.
     - medium
     - At 64 lanes the buffer is not built. The interface states when a
       request may be sent and that a slice drops one that meets a clear,
       and an assertion in the slice reports such a request.
     - ``make request-rule-selftest``; mutant runs of both levels; run record
       Area recovery.


Review of release 1.2
=====================

A reading of release 1.2 found the cases below, which release 1.3 answers.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R10
     - The top met setup at SS by 8.2 ps, on ``mem_req_ready`` into the bin
       engine's request registers: the port path that sets the unit's speed
       ran through the load enable of the 256-bit request data register, its
       address and the request counters.
     - high
     - The request register became a port register and a skid register,
       each behind a clock gate. ``mem_req_ready`` reaches only the two
       gates' enables and the valid registers, and the request logic loads
       on registered state. Requests reach the port at the same edge as
       before.
     - Run record Speed grade (path classes at global route before and
       after the change); sign-off of the top at 833.3 ps.
   * - R11
     - The top met hold at FF by 2.1 ps, and no record said which path that
       was or why it was that short.
     - medium
     - The worst hold path is named and explained in the run record Speed
       grade, section Margins. Hold repair at the top keeps a margin of
       10 ps, which the scan links between the core and the register
       interface, whose clocks differ by about 24 ps at FF, needed after
       routing.
     - Sign-off of the top, hold at FF in both modes; run record Speed
       grade.
   * - R12
     - The README and the release record gave no line or branch coverage.
     - low
     - The README and the release record give the coverage that sign-off's
       coverage check measures at each level in the release run.
     - Sign-off's coverage check, release run.


Review of release 1.3
=====================

A reading of release 1.3 against its RTL and its own reports found the cases
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R13
     - The interface description, section Memory stream, still described the
       first form of the bin engine's request slice, with two entries behind
       a 2:1 multiplexer whose select was a register and ``mem_req_ready``
       moving a pointer and a count. The slice had been rebuilt as a port
       register and a skid register (R10). The same section gave
       ``mem_rsp_ready`` as rising with the first read request of a fill,
       while it rises at the edge at which the switch begins.
     - medium
     - The section states what the RTL builds: the port register alone
       drives the request fields and ``mem_req_valid``, ``mem_req_ready``
       reaches only the two clock-gate enables, the two valid bits and the
       one-bit count of taken writes, a request moves from the skid
       register to the port at the edge at which the port's request is
       taken, and the edges from each cause to its request. The
       specification's section Memory traffic says the same.
     - Each statement traced to the bin engine's RTL. The handshake with
       request and response gaps is exercised by the bench's
       ``+test=bin_switch``, ``+test=backpressure`` and ``+test=review``
       in sign-off's bench check, release run.
   * - R14
     - At release the top used more than its side of six slice port groups
       (fill inputs 471.9 ps of 410, spill-word valid +27.8 ps, requests
       +25.5, request ready +21.4, reset +11.3, spill words +0.7), because
       the top was built against the slices' real timing views. The slice's
       constraints gave it up to 61.9 ps that the top did not leave, so a
       slice change that met its own sign-off could have broken the chip's
       flat timing.
     - high
     - The budgets are derived again from both levels' uses at release 1.3,
       with what the two leave split evenly (specification, Port budgets).
       The top's layout flow now times each slice pin against the slice's
       full share instead of its real use, so repair holds the top to its
       own side. ``make top-ports`` fails a group whose top use passes its
       budget.
     - ``make slice-ports top-ports`` on the release layouts;
       ``make top-ports-selftest`` with ``tests/cases/top_ports_tight.sdc``
       and ``tests/cases/top_ports_slice_short.txt`` (a top over budgets of
       300 ps), which must fail; on release 1.3's layouts the check fails on
       exactly the six groups above.
   * - R15
     - The top's 4,911 hold buffers (8.77% of its cell area against 10%)
       were not accounted for by path class.
     - medium
     - ``make top-hold-classes`` counts them by the class of the path that
       each one pads. On release 1.3, 3,297 padded scan links: the chains
       were stitched by place alone and joined flip-flops behind different
       clock gates, whose clocks share only the trunk and arrive up to
       171 ps apart at FF. The tree stage now stitches the top's chains
       again by clock gate and leaf, with the same ports and lengths, and
       the hold margin of 10 ps is kept.
     - ``make top-hold-classes`` before and after (run record Spare cells,
       section Hold buffers); the failure on a top timed without the
       slices' views (69 buffers unclassified); ``make scan-shift-check``
       over all 20 chains; sign-off of the top, hold at FF.


Review of release 1.4
=====================

A reading of release 1.4 against its reports and its metal-only stage found
the cases below. Release 1.5, a metal revision of release 1.4, answers R16 to
R18. R19 lies in the base layers; release 1.6 answers R18 with the revision
field and R19 in part, and R19 stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R16
     - The metal-only stage's result had never been signed off whole. Its
       sign-off ran only the frozen and timing checks and ended SIGNOFF
       PARTIAL, so no metal-changed layout of this design had been through
       DRC, LVS, antennas, the power grid, the bench on its netlist or the
       other checks, though incremental routing beside held wires is where
       new spacing and antenna faults appear.
     - high
     - Release 1.5 is a real revision, signed off whole with its own
       configuration (``signoff/zcull_rev.toml``), whose ``[frozen]`` table
       holds it to release 1.4's routed top.
     - The revision's whole sign-off in the release run; run record Metal
       revision.
   * - R17
     - A spare flip-flop used by a change stays out of scan, as in the
       stage's case (a) (``STATUS`` bit 5), so a revision made that way
       loses full scan on every new register. The chain check would not
       notice, because it shifts only the chains that exist.
     - medium
     - The revision's change script stitches each new register into the
       nearest scan chain link by metal: its scan input from that link's
       driver, its output to the next flip-flop's scan input and its scan
       enable from the chain's.
     - The scan shift simulation on the revision's netlist, through every
       chain at its new length (``make revision-checks``); the chain lengths before and after are in
       the run record Metal revision.
   * - R18
     - Synthesis folded ``ID`` into the read multiplexer and left no
       revision cell that a metal change can move, so telling a revision
       from its base costs spares and a decode.
     - low
     - The revision decodes read index 0 from spares and changes ``ID``
       bits 0 and 1. The spares that it took are listed in the run record
       Metal revision. For the next base, a revision field built from tie
       cells that a change of any one signal layer can alter (specification,
       section Metal revision of release 1.5, Revision field for the next
       base). Release 1.6 builds it: four tie pairs with a buffer each, kept
       by synthesis, with both constants carried up M2 to M7 in a ladder.
     - The bench's revision run reads 0x5A430002 on the revision's RTL and
       routed netlist, and fails on release 1.4. Release 1.6: six swap
       cases, one for each of M2 to M7, each proven EQUIVALENT to the RTL
       with the swapped ``ID``, one mask changed, sign-off's frozen, DRC,
       LVS and routing checks passing; M4 signed off whole, its bench
       reading 0x5A430007 on its routed netlist (run record Next base).
   * - R19
     - The largest class of the top's hold buffers, 968 (2.07% of its cell
       area), pads the 256 memory response data inputs. A minimum input
       delay of 0, referred to a register's early clock at 139.7 ps, meets
       the response registers' late clock at 167.2 ps on average. Their
       branch gives only 4.1 ps of that difference, the 5% derate on the
       insertion 23.4 ps. With 8 ps of uncertainty and 7.3 ps of library
       hold the data needs 42.8 ps, and the input buffer gives 17.3 ps.
       The buffers pad about 26 ps more than the routed top needs and take
       117 to 192 ps of setup at SS.
     - medium
     - Open: not changed in a metal revision. For the next base, a minimum
       input delay taken from the far side's real minimum clock-to-output
       and its clock, stated in the interface. At 42.5 ps no bit needs a
       buffer for the 10 ps margin, which saves all 968 (89.0 um\ :sup:`2`).
       Release 1.6: still open. The minimum delay of 21 ps that a kit
       register gives failed sign-off's sdc check, since the specification's
       port limits set every input's minimum delay at most 0; an earlier
       tap within the skew limit took the class to 725, and one above it
       broke the skew limit. Repairing hold once at global route and on
       the routed top took the class to 830 and the top to 1,529 buffers
       (2.99%), and gave the response inputs 27 ps of setup back.
     - ``make top-hold-classes``; run records Memory response hold, Input
       hold and Next base; ``signoff/pending``.


Review of release 1.5
=====================

A reading of release 1.5 against its run records and pictures found the
cases below. Release 1.6, the next full-layer base, answers them. What it did
about R18 and R19 stands in their rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20
     - The committed picture of release 1.5's revision did not match its
       record: it labelled groups g21 and g23 with 2 and 3 spares, where the
       record lists g09 with 1 and g23 with 5. It had been drawn from a
       working layout made before the ``ID`` decode was moved.
     - low
     - The revision's picture was drawn again from release 1.5's release
       layout; its nine groups and counts equal the record's table. Every
       picture of release 1.6 under ``runs/`` is drawn from the release
       run's layouts by ``make run-pictures field-picture`` in the release
       clone, and the labels of the spare pictures (group counts) were
       compared with the spare stage's report of the same run.
     - The pictures' commits name the release run; run record Next base,
       section Pictures.
   * - R21
     - Two terms of the idle condition, the input queue's read pending and
       stored count, cannot be seen at the ports. Their redundancy rested
       on an argument from the RTL alone, and mutants that drop them were
       left out of the revision's mutant run.
     - low
     - The terms are kept (specification, Idle and identification, with
       the reason). The implication that makes them unobservable, a packet
       in the queue's macros only while the head is valid or the
       distributor counts a packet, is a testbench assertion bound into
       the top at RTL and checked at every ``clk`` edge after the first
       core reset of every run.
     - ``make idle-assert-check`` (every bench run at RTL with the
       assertion); ``make idle-assert-selftest`` fires it on a queue whose
       reads never reach its head (``tests/cases/input_queue_read_lost.sed``).
   * - R22
     - Hold repair padded the memory response inputs about 26 ps more than
       the routed top needed, with the cause untraced.
     - medium
     - Traced on release 1.5's placed top (run record Input hold, section
       Hold repair): whole-buffer steps, a repair at both the clock-tree
       stage and global route against estimates that differ, a second
       repair call for the reset ports, and global route's estimate giving
       the clock nets 16 to 20% more capacitance than the extraction. Hold
       is now repaired once, at global route, with the reset ports in the
       same call; a routed hold stage repairs what routing leaves, on the
       routed extraction with every placed cell locked.
     - ``make top-hold-classes`` before and after; sign-off's timing of the
       top; run records Input hold and Next base.
