Top floorplan, clock tree and routing
=====================================

Floorplan
---------

The top synthesized to 15,370 cells (2,832 um2 of its own logic, 3,952 um2 with the queue macros),
against the plan's 10,000 and 1,500 um2. A 1.5:1 die built from the slice outline with no other room
leaves a 39.5 um spine of about 5,350 um2, 74% full before scan and about 85% after. The spine was
widened to 48.6 um and a 6 um strip of rows was added along the south edge under slices 2 and 3,
where the south-edge pins enter. The die is 212.328 x 141.48 um (1.5008), the channels between the
north and south slices are 8.04 um with no rows, and the rows are 50% full after repair.

Two queue macros side by side do not fit in the spine with room for logic, so each pair stands
stacked north to south: the input pair on the west side with pins facing east, the output pair on
the east side with pins facing west. Every slice pin lands on the top's M4 and M5 tracks in every
orientation (``make top-check``).

=============================== ========= ======== =============== =========
Run                              WNS SS    TNS      Hold FF         Overflow
=============================== ========= ======== =============== =========
placed (ideal clocks)            +60.0     0        -5.2 (macros)   69 (trial)
=============================== ========= ======== =============== =========

The worst placed paths were ``mem_req_ready`` to the bin engine's beat count (+60.0 ps, 6 gates and
3 buffers) and the spill address adders (+69.3 ps, 21 levels of carry logic).

Clock tree
----------

The H-tree is scripted: a BUFx16f at the port, a BUFx16f at the die centre (106.164, 73.845), a
BUFx12f at each arm's end (85.914 and 126.468) and wires to the four slice pins found by query. The
trunk is 75.1 um on M7, the arms 41.7 um on M6, and each tap 116.9 to 117.2 um on M6 and M7, at
double spacing. The top's registers hang on a branch of the centre buffer balanced to the slices'
latency; the AXI clock has its own tree in the spine.

================== ========= =========
Tap report          SS        FF
================== ========= =========
tap spread          0.4 ps    0.3 ps
insertion           301 ps    183 ps
skew, both levels   77 ps     50 ps
================== ========= =========

Routing
-------

Several faults were found and fixed on the way to a clean route:

* The output queue's pins lay on M5 tracks and drew 679 router violations. The macro moved by half a
  track and the violations went to 0.
* The router buffered nets into and over the slices against crosstalk, which no limit asks for, and
  added 5,100 buffers. That buffering is off.
* Shift mode failed hold on the reset pins at -24 ps, since the flow repaired functional mode only.
  The reset pins now get hold repair under shift-mode conditions.
* Eleven clock-gate test-enable pins had 343 ps of slew against 320 ps. The test_mode net is now
  repaired for slew.
* Via stacks from M8 down to M5 landed 1.6 um wide on M6 and broke the M6 width rule 709 times in
  sign-off's DRC. Stacks are limited to 8 rows, 0.64 um on M6.
* The GDS merge misplaced the three mirrored slices until the slice LEF was given by absolute path.

========================== ========== ========== ========== ========== ========= ========
Stage (``make top-final``)  Setup SS   Setup FF   Hold SS    Hold FF    Overflow  Markers
========================== ========== ========== ========== ========== ========= ========
clock tree                  +27.2      +167.9     +11.9      +5.0
routed, extracted           +20.4      +171.4     +22.1      +7.3       0         0
========================== ========== ========== ========== ========== ========= ========

Hold buffers are 7.67% of the top's cell area and 5.92% over the whole design.

Power grid
----------

With M8 at 0.8 um on a 12 um pitch and M5 straps on a 2.88 um pitch, the project's own drop analysis
showed the queue macros' corner of the spine over the 2.0% share. M5 straps went to a 1.44 um pitch,
M8 to 1.6 um on an 8 um pitch and M9 to 2.8 um. Sign-off's static drop is then 1.42% on VDD and 1.45%
on VSS, fed at points under 16 um pads on a 50 um pitch. In that run the slices drew no power of
their own, because the top did not yet accept the slice's sign-off run; the drop with each slice's
37.3 mW counted is not yet measured by sign-off.
