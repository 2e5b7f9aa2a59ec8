============================================
Reset ports and flat annotation: release 1.6
============================================

Release 1.6 was first released at commit ``dbafa01``. Two faults were then found in it. Every
handshake port still completed a transfer at the third edge after its reset pin fell, and the
flat timing check passed whether or not the slices' parasitics had been read. This record covers
the mend of both, the new layout of the top that the first needs, two faults of the routed hold
stage that the new top showed, and the release run of the result. The slice's RTL and layout did
not change.

Every figure below comes from the release run (section Release run) unless its row names another
run.

Handshake outputs in reset
==========================

A domain is in reset from the edge at which its synchronizer's second stage falls, the second
edge after the pin falls (*F* + 1, with *F* the first edge that samples the pin low). Every
flip-flop takes that output as a synchronous reset, so the registers behind ``ras_ready``,
``shd_valid``, ``mem_req_valid``, ``mem_rsp_ready`` and the five AXI readies and valids cleared one
edge later, at *F* + 2. Each port therefore still offered a transfer at *F* + 2, and the packet,
request, beat, address or data that it took was cleared by the same edge. In ``test_mode``, where
the reset is the pin, the same happened at *F* itself.

Each of the nine outputs is now its register ANDed with the domain's synchronizer output (in
``test_mode`` the pin), so it is low from the edge at which the domain enters reset. Internal
logic still reads the registers. Whenever the gate holds an output low the logic behind it is in
reset, so no register sees a different value, and the edges of leaving reset and of the first
access after a reset are unchanged. The synchronizer output drives the gates directly rather than
through the core reset's tree, which fans out to every register of the top. In the release run's
top the gated outputs keep the port budgets with room (interface table below).

The bench's new run ``+test=reset_ports`` (ahead of ``resets`` in one run of the design file,
since sign-off's bench takes at most 12 runs) asserts each reset alone with the ports
mid-handshake: input flowing with a packet waiting on ``shd``, a spill write held on ``mem_req``
during a switch, fill beats taken back to back, AXI writes and reads presented, a write response
and read data pending, and both resets in ``test_mode``. The bench's memory and AXI master see
their reset two edges late, so that they still offer a transfer at *F* + 2. Each case checks that
it reached its handshake, and the in-reset monitors of every run now judge each reset after
power-up from *F* + 2. On the RTL of ``dbafa01`` the run fails::

    ERROR 363000 cycle 435: ras transfer at edge F+2 of a core reset
    ERROR 363000 cycle 435: shd transfer at edge F+2 of a core reset
    ERROR 1498000 cycle 1796: mem_req transfer at edge F+2 of a core reset
    ERROR 2383000 cycle 2857: mem_rsp transfer at edge F+2 of a core reset
    ERROR 2599000 cycle 3116: AXI write address transfer at edge A+2 of an AXI reset
    ERROR 2881000 cycle 3454: AXI write response transfer at edge A+2 of an AXI reset
    ERROR 2881000 cycle 3454: AXI read data transfer at edge A+2 of an AXI reset
    ERROR 3232000 cycle 3875: ras transfer at edge F+0 of a core reset in test_mode
    BENCH FAIL (21 errors)

(8 of the 21 lines). The ``resets``, ``review``, ``short_resets`` and ``revision`` runs fail there
too, on the tightened monitors. With the mend every run passes, on the RTL and, in the release
run, on the synthesized and routed netlists of both levels and of the field's named case.

Flat timing annotation
======================

``checks/flat_timing.tcl`` printed the timer's annotation report and judged only the slack, and
``make flat-timing`` shows only its ``flat`` and ``FAULT`` lines. A slice SPEF whose names matched
nothing would have left every wire inside the slices unextracted without a fault.
``checks/annotation.tcl`` now reads that report. A driver without parasitics fails the check when
its net has a load; one without a load (the open outputs of spares, an adder's unused output) is
only counted. A line of the report that it cannot read fails too. The flat view of
``checks/model_ports.tcl`` uses the same check, and the clocks are propagated after the
constraints are read.

``make flat-timing-selftest`` adds a case whose slice SPEF has every entry of its name map renamed
(``tests/cases/slice_spef_renamed.sed``)::

    FAULT flat: unannotated driver u_slice0/_12128_/Y (1 loads)
    flat annotation: 57900 unannotated drivers with loads, 1710 without loads (not judged)
    flat timing fails on slice parasitics whose names do not match, as it should

The check before the mend, run by hand on the same case, printed no fault for the annotation. It
ended with status 1 only because the missing wires made hold miss by 14.2 ps, which a different
layout need not do. On the release run's layouts this check found no loaded driver unannotated,
with 1,710 drivers without loads. It took a driver's loads from the driver's own net, so it did not
judge the drivers of the slices' output nets; the run record Flat timing across the slice boundary
gives that fault and its mend.

Routed hold stage
=================

The new top showed two faults of the routed hold stage (``10_hold``), seen in working runs and
mended before the release run.

* Slew. A scan enable net, a ``BUFx2`` driving 25 ``SE`` pins of the bin engine's response
  registers, passed at global route but read 353 ps of slew on the routed extraction at SS,
  against the limit of 320 ps. Sign-off's electrical check failed 30 pins (worst 339 ps). The stage
  now runs the design repair before the hold repair, with ``scan_en`` free. It added one buffer
  and leaves 0 slew and capacitance violations on its extraction.
* Ladders. The stage left 4 to 5 router violations. A hold buffer was legalized into a row under
  bit 3's ladder, whose placement blockages the detailed route stage releases for the fill, and
  its pins had no access through the ladder's obstructions. The stage now blocks those rows again
  while it places its buffers (``block_revision_field``, 33 blockages) and frees them before the
  fill returns. It then left 0 violations.

Results
=======

========================================= ==================== ====================
Figure                                    release 1.6,         release 1.6,
                                          ``dbafa01``          this release run
========================================= ==================== ====================
top setup slack, SS (ps)                  +6.2                 +34.5
top hold slack, FF (ps)                   +5.4                 +6.3
slice setup / hold (ps)                   +31.9 / +9.4         +31.9 / +9.4
flat timing setup SS / hold FF (ps)       +10.2 / +5.3         +25.1 / +6.3
top cells as placed                       24,539               24,613
top cell area (um2)                       4,298.8              4,321.0
top wire length (um)                      330,673              344,924
power at the workload (mW)                197.4                197.7
top hold buffers                          1,529 (2.99%)        1,807 (3.38%)
memory response hold buffers              830                  1,000
response data setup SS, least / mean (ps) +52.8 / +105.7       +37.7 / +95.4
response data hold FF, least (ps)         +18.7                +14.4
top SLVT share                            7.4%                 9.4%
tap insertion SS / FF (ps)                304.5 / 178.1        293.7 / 175.0
skew SS / FF (ps)                         83.8 / 43.8          76.4 / 48.5
top port budgets, least left (ps)         +74.0                +69.6 (spill out)
========================================= ==================== ====================

The top was laid out again from ``rtl/``, with the same floorplan, constraints and flow apart
from the routed hold stage above. Its setup slack is back above release 1.5's, while its hold
buffers rose by 278: the memory response class by 170 (830 to 1,000), queue macro inputs by 105
and scan links by 54, with slice outputs 71 fewer. That class
stays open for the reason given in run record Next base: its cause is the minimum input delay of
0 against the response registers' late clock. The rise was not traced beyond the class count;
the response registers' clock arrivals and the placement near the memory pins differ from the
first layout of release 1.6.

The gated outputs at the top's ports, from the release run's hand-off view check (``make
handoff-model-check``, flat timing at the ports, ps):

========== ========== ========== ========== ==========
Interface  Ports      Check      SS flat    FF flat
========== ========== ========== ========== ==========
rasterizer output     setup      -180.7     +54.8
shader     output     setup      -170.7     +50.1
memory     output     setup      -206.8     +18.2
axi        output     setup      +226.8     +571.4
========== ========== ========== ========== ==========

These are slacks of the port view, which times each output against its budget from the clock
port with no tree, and the check compares the view with flat timing (within 2.8 ps at both
corners). Sign-off times the outputs from the registers' mean arrival and passed slack at every
corner and mode.

Attempts
========

============================================= ============================================================
Attempt                                       Outcome
============================================= ============================================================
first working top                             sign-off's electrical check: 30 scan enable pins over the
                                              slew limit (worst 339 ps); the routed hold stage now
                                              repairs slew
second working top                            4 router violations beside bit 3's ladder; the rows under
                                              the ladders are blocked during the stage
release run of ``028b5c4``                    built both levels and passed every own check, but the
                                              out-of-memory killer stopped sign-off's bench builds of all
                                              three whole runs and one field case's routing check, with
                                              the three runs at -j 4, 6 and 3 and five field cases beside
                                              them; ``make signoff`` now runs the top at -j 4, the named
                                              case at -j 2, and the five cases after them, two at a time
============================================= ============================================================

Release run
===========

The release run started from a fresh clone of commit ``7978c60`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel16c build
    make THREADS=4 signoff SIGNOFF_FLAGS=--record

It built the slice and the top from ``rtl/`` to GDS and SPEF, the six field cases and the named
case's synthesis, then ran the slice's whole sign-off, the top's and the named case's side by side,
the other five cases' DRC, LVS, frozen and routing checks two at a time, the project's own checks
beside them, the hand-off with its manifest, its spare check and its view check, the field's
ladder check and selftests, then flat timing with its selftest and the view comparison, and the
case table. It ended with exit status 0 after 201 minutes (02:36 to 05:57 UTC)::

    SIGNOFF PASS zcull_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS zcull: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zcull_field: 30 passed; not applicable: antenna, rebuilt, faults, record

The routed DEF and GDS of both levels equal those of the working builds byte for byte, and the
slice's GDS equals that of release 1.4's ``df0aa17`` (sha256 ``3f547a21...``). Its
``runs/signoff.csv`` was committed (``2b64dad``), and ``signoff run --release`` then ran in the
same clone for the slice, the top and the named case, each in its own folder::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_field: 31 passed; not applicable: antenna, rebuilt, faults

A CI run (``.ci/run`` from a fresh clone of ``7978c60``, ``HOME`` unset) ran beside the last part
of the release run and ended with 12 passed, 0 failed, after 21 minutes.

The own checks in the same run: the floorplan check of both levels, the cell mix, the scan shift
over all 20 chains, the four-state reset on RTL and the routed netlists with its selftest, the
request port assertion's selftest, the held-packet assertion over all 12 runs (``+test=reset_ports
+then=resets``: 44,822 edges checked) and its selftest, the tap report, the top's floorplan check,
flat timing (setup +25.1 ps at SS, hold +6.3 ps at FF, func and shift) and its two faulty cases,
the port budgets of both levels, the view comparison, the ECO stage's two cases (a slowed path at
``shd_data[28]`` from -88.6 to +23.1 ps, proven), the metal-only stage's three cases (case (a) on 7
spares, 15 nets rerouted, 0 other nets disturbed, changed paths +114.1 ps setup at SS and +41.5 ps
hold at FF, its sign-off of frozen and timing passing), the spare check of both levels and of the
hand-off with its selftest, the hold classes, the hand-off's view check (view within 2.8 ps of
flat timing at every port group) and the ladder check (0 of 25,548 other nets) with its selftest.

Not run or not checked
======================

* The figures of the documents' new statements on the edges of switches, commits, counters,
  ``ras_ready`` after a core reset, the short switches' times and the input queue's threshold
  were taken from the design as analysed, not measured by a new bench run.
* The bench's late far sides are choices of the bench; the test_mode case judges the ports only
  while the pin is low, not how the top leaves reset there.
* The growth of the memory response class from 830 to 1,000 buffers was not traced.
* The release run's mutant check on the top left control mutant 106 alive (``axi_wready`` held high
  while a write's data waits for its address). A case added after the release commit
  (``b48183b``, in ``+test=review2``) writes with data ahead of the address and catches it. With it,
  ``signoff run --only design,bench,coverage,mutants`` passed with 30 of 30 mutants, 19 of 20 in
  control logic. The gate-level runs and the rest of sign-off were not run on that bench.
