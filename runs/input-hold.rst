==========================
Input hold and hold repair
==========================

Three fixes of the memory response hold class were built on the release 1.6 RTL. Only the third
stands in release 1.6:

============================================ ============ ============ =========================================
Attempt                                      memory       top hold     Outcome
                                             response     buffers
============================================ ============ ============ =========================================
before: release 1.5's constraints and flow   916          1,889        --
minimum input delays of 21 ps, one repair    453          1,290        fails sign-off's sdc check: the
                                                                       specification's port limits set every
                                                                       input's minimum at most 0; taken out
early clock tap (17.1 ps at SS), one repair  725          1,812        keeps the clock limits, adds buffers in
                                                                       other classes; taken out
minimum delays of 0, one repair              753          1,305        kept, with the routed hold stage below
============================================ ============ ============ =========================================

With hold repaired once, at global route, routing left the queue macro inputs at +0.7 ps of hold
in sign-off's timing (``push_data[83]`` to the output queue's write data, ``--only timing``). The
top therefore gained a routed hold stage (``10_hold``), which repairs hold on the routed
extraction with every placed cell locked and a margin of 5 ps, since the extraction leaves only
its difference from sign-off's to cover. On the same build it inserted 214 buffers and left
sign-off's timing at setup +17.3 ps SS and hold +9.7 ps FF, with DRC, LVS and routing passing
(``signoff run signoff/zcull.toml --only timing,drc,lvs,routing``). The release run's figures are
in the run record Next base.

The sections below record the first attempt as it was built, then the trace of the repair, then
the early tap.

Minimum input delays
====================

A sender that launches an input from a flip-flop of the kit, clocked no earlier than the unit's
reference register, cannot change the port before that flip-flop's clock-to-output has passed. The
least clock-to-output of the kit's rising-edge flip-flops at FF, read from the Liberty tables of all
three thresholds at their first clock slew (5 ps) and load (0.72 fF), is that of
``DFFHQNx1_ASAP7_75t_SL``:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_SL   CLK to QN fall   22.26 ps
   SDFHx1_ASAP7_75t_SL     CLK to QN fall   22.92 ps
   SDFHx4_ASAP7_75t_SL     CLK to QN fall   23.44 ps
   DFFHQNx1_ASAP7_75t_L    CLK to QN fall   25.98 ps

The constraints derate cells early by 0.95, which gives 21.1 ps, so every functional input gets
21 ps. Input delays are not derated by the timer, so the derate is taken into the figure. The
falling-edge flip-flops and latches are left out, since none launches on the rising edge, and the
SRAM threshold's flip-flops (40.4 ps at least) are slower.

================================== =========== ======== ======== =====================================
Inputs                             Clock       func     shift    Derivation
================================== =========== ======== ======== =====================================
``ras_valid``, ``ras_data``        ``clk``     21 ps    21 ps    rasterizer's flip-flops
``shd_ready``                      ``clk``     21 ps    21 ps    shader launch's flip-flop
``mem_req_ready``, ``mem_rsp_*``   ``clk``     21 ps    21 ps    the fabric's flip-flops
``axi_*`` but ``axi_rst_n``        ``axi_clk`` 21 ps    21 ps    register master's flip-flops
``scan_in``                        ``clk``     0        0        may come from a pad, no bound
``rst_n``, ``axi_rst_n``           own clock   none     0        asynchronous in func, pad in shift
================================== =========== ======== ======== =====================================

In shift mode the functional inputs keep the figure, because the neighbouring units shift on the
same clock and drive them from their own flip-flops. A tester drives only the chip's test access.
The interface description states the figures as a requirement on each sender, and the integration
notes say what the chip must check.

Hold repair
===========

Trace
-----

The flow was run again on release 1.5's placed base top (``6_detail_place.odb`` of its release
build) with its own scripts and constraints, and the memory response registers' hold was read at
FF between the steps, in the repair's own estimate. The run reproduces the release logs (tree
stage: setup +8.6 ps, hold +27.8 / +7.7 ps; global route: hold +28.2 / +10.5 ps).

============================================== ======== ======== ============
Memory response hold at FF (ps), 256 bits      least    mean     hold buffers
============================================== ======== ======== ============
tree stage, before its repair                  -23.9    -19.4    0
tree stage, after its repair                   +10.0    +16.8    1,185
global route, its first estimate               +3.6     +11.8    1,185
after the tree's second balance                +2.9     +11.0    1,185
after the hold repair                          +18.7    +26.2    1,705
after the second repair, for the reset ports   +23.1    +31.0    1,807
end of global route                            +24.3    +32.2    1,807
routed top, extracted                          +27.7    +36.4    1,807
============================================== ======== ======== ============

The padding comes in four parts, none of which is the margin itself (``-hold_margin`` 10 ps):

* Each repair pads by whole buffers of 12.5 ps (``BUFx2``) to 18 ps (``BUFx4``) at FF. A repair
  of the same paths on a saved state before hold repair left them 10.2 ps over the margin on
  average in its own estimate (2 or 3 buffers a bit, 32 of 256 bits would have met with one fewer).
  Loading the fast corner alone gave the same result (+20.2 against +21.1 ps), so the two corners
  in one session are not the cause; nor is the repair's aim past the margin, whose zero setting
  changed nothing.
* The tree stage and global route each repair against their own estimate. Global route read the
  bits 5 ps tighter than the tree stage did after its repair, and padded every bit that fell under
  the margin by another whole buffer (+15.2 ps on average).
* The reset ports' second repair call at global route padded again the ends that already met the
  margin narrowly, 102 buffers on the top and +4.8 ps on these bits.
* The global routes' estimate reads the response registers' clock later than the extraction. For
  ``mem_rsp_data[53]`` the capture lag (late capture less the reference's early arrival) is 36.8 ps
  at global route and 29.4 ps routed. The estimate gives the clock nets 16 to 20% more
  capacitance (``clock_core`` 41.4 fF against 35.1, a leaf of the response gate 22.5 against
  18.8), and the response registers sit at the south edge, at the end of the longest branch.

The estimate's error differs by class, so it is not corrected by a factor. Global route's estimate
against the routed extraction on release 1.5's base top, mean hold slack at FF over each class's
endpoints under 80 ps:

========================= ========= ============ =========== ================ ================
Class                     endpoints global route routed      change of        change of
                                    (ps)         (ps)        capture clock    arrival
========================= ========= ============ =========== ================ ================
memory response in        264       31.3         36.4        -10.4            -5.5
slice outputs             1,014     54.3         58.5        -5.2             -1.4
register interface in     30        31.9         34.1        -9.4             -8.8
register to register      4,879     49.2         48.7        -6.2             -6.8
scan links                7,139     27.7         27.2        -6.2             -6.4
queue macro inputs        304       35.7         33.5        -5.3             -7.1
rasterizer in             111       33.9         32.4        -7.8             -11.4
slice inputs              122       73.5         66.2        -1.6             -9.2
========================= ========= ============ =========== ================ ================

Routing takes up to 10 ps from the slice inputs and rasterizer inputs, which is what the 10 ps
margin is there for, and gives 4 to 5 ps to the memory response and slice outputs.

Fix
---

Hold is now repaired once, at global route, after the tree's second balance and on the estimate
nearest the extraction. The tree stage repairs the design and setup only. The reset ports' checks
join that one call instead of a second one. The margin stays at 10 ps, and the estimate is left as
it is.

Results
=======

Both layouts below start from the same synthesis of the release 1.6 RTL. "Before" is built with
release 1.5's constraints and flow, "after" with this change (``make THREADS=4
build/zcull/final.odb`` in this build folder, then ``make top-hold-classes`` and ``make
top-taps``).

=============================== ============= ============ ============ ============
Hold buffers by class           release 1.5   before       after        after, area
                                base top                                (um2)
=============================== ============= ============ ============ ============
memory response in              968           916          453          34.6
queue macro inputs              562           533          531          41.8
slice outputs                   207           358          244          17.9
register to register            6             13           41           3.0
register interface in           40            40           0            0
scan links                      9             19           16           1.2
scan chain in                   3             7            5            0.5
rasterizer in                   6             0            0            0
shader launch in                0             2            0            0
reset in                        5             0            0            0
memory request ready in         1             1            0            0
all                             1,807         1,889        1,290        99.0
share of the top's cell area    3.62%         3.58%        2.29%
=============================== ============= ============ ============ ============

Memory response data bits on the routed tops, timed from the extracted SPEF in a session opened
as ``make top-hold-classes`` opens it (ps):

=================================== ===================== =====================
Figure, 256 bits                    release 1.5 base top  after
=================================== ===================== =====================
hold at FF, least / mean / most     +27.7 / +36.2 / +58.1 +8.8 / +18.6 / +27.5
setup at SS, least / mean / most    +25.5 / +75.0 / +95.4 +148.9 / +174.0 / +195.8
=================================== ===================== =====================

The least bit now holds 1.2 ps under the repair's margin, but 8.8 ps over zero. The inputs get
back 123 ps of setup on their least bit.

Standard-cell area (taps and fillers aside) is 4,329.9 um2 after, against 4,373.5 um2 before and
4,296.6 um2 on release 1.5's base top, whose RTL lacks release 1.6's revision field.

Sign-off's timing of the new top (``signoff run signoff/zcull.toml --only timing``) gives setup
+24.8 ps at SS and hold +9.1 ps at FF in both modes (shift: setup +5,227 ps at SS), and passes
its parasitics, electrical, slack, corners, clocks, constrained and exceptions checks. Its sdc
check fails: the locked port limits allow a minimum input delay of at most 0 on every input, so
the 21 ps figures stand only once those limits give them.

Early clock tap of the response registers
=========================================

With the minimum input delays back at 0, the memory response class is again the largest on the top
(753 of 1,305 hold buffers, ``make top-hold-classes``), and skew across both levels is 82.4 ps at SS
(``make top-taps``, top registers 213.8 to 296.3 ps). The response registers are clocked through
``u_response_gate``, which a leaf buffer of the register tree (``BUFx8``, beside the gate) drives
alone, under the level-two buffer ``clkbuf_2_0__f_clock_registers``.

The earlier tap, with the gate hung on the net above its leaf buffer, was built again from the same
placed top. It gives 106.3 ps of skew at SS. The response registers become the earliest of the top
(early arrival 193.6 ps, 25.9 ps before their own 219.5 ps and 20 ps before the former earliest,
a spare flop and ``g_beat[4]`` at 213.7 ps). The latest stay the bin engine's read and write
addresses and a spare flop behind ``clkbuf_leaf_124_clock_registers``, which hang under the same
level-two buffer and came 3.4 ps later (299.7 ps) with the gate's pin on its net. The skew therefore
allows the response registers about 18 ps of advance at SS for 95 ps.

The tap now in the tree stage finds the gate from the response registers' clock pins, gives its leaf
buffer a ``BUFx6f`` of the SLVT flavor and the gate's nine leaves their SLVT twins. The response
registers come 17.1 ps earlier at SS (early 202.4 ps at least) and 11.5 ps earlier at FF (late
151.2 ps at most). On the routed top this takes about 14 ps from each bit's padding need for the
margin (35.6 to 21.9 ps on average), but hold repair at global route padded the bits nearly as
before, so they are left well over the margin.

The base is commit ``ba5529f``, built with ``make THREADS=4 build/zcull/final.odb``. The earlier
tap, the tap and a smaller one (the leaf buffer alone) were each built from the base's placed top by
the same stage scripts, and all four were measured with ``make top-hold-classes`` and ``make
top-taps``. Arrivals of the response registers are timed from the routed top's SPEF:

========================================= ============= ============== ============= =============
Figure                                    base          gate above     leaf buffer   tap
                                                        its leaf       alone
========================================= ============= ============== ============= =============
response registers, early at SS (ps)      219.5         193.6          --            202.4
top registers at SS (ps)                  213.8-296.3   192.6-298.9    209.2-295.8   201.4-292.2
skew across both levels, SS / FF (ps)     82.4 / 46.7   106.3 / 57.8   86.6 / 47.3   90.8 / 51.4
setup at global route's first estimate   +11.9         +5.9           +0.4          +0.2
cells resized by setup repair             0             1,026          625           317
memory response in                        753           505            742           725
queue macro inputs                        419           536            612           631
slice outputs                             77            266            346           325
register to register                      0             101            84            71
all hold buffers                          1,305         1,472          1,853         1,812
========================================= ============= ============== ============= =============

Tap spread stays at 0.5 ps or less and insertion under 300 ps in every build. Each tap lowers the
top's mean arrival at SS by 0.7 to 3.2 ps, and the port budgets, which count from the mean, move
with it. Setup at global route then falls
under what setup repair keeps in hand (output ports ``shd_data`` and ``mem_req_addr``, and
``mem_req_ready`` to the port gate), the repair resizes and re-thresholds hundreds of cells, and
hold repair adds 400 to 560 buffers on classes that the tap does not touch. After routing, those
buffers' paths hold by 28 to 50 ps on average by class, against 22 to 32 ps in the base. In the tap's build, hold repair also
stopped short on a few response bits (RSZ-0064) and finished them in a second pass.

Sign-off's timing of the tap's build (``signoff run signoff/zcull.toml --only timing``) gives
setup +21.6 ps at SS and hold +9.2 ps at FF in func, and setup +5,227 ps at SS and hold +9.2 ps at
FF in shift, and passes its parasitics, electrical, corners, slack, exceptions, constrained, clocks
and sdc checks. The worst hold ends are a scan link (``u_bin_engine.fill_left[5]``) and a queue macro
input, not the response registers. The response data inputs have setup +70.8 / +108.8 / +128.5 ps
at SS (least, mean, most) and hold +18.4 / +25.7 / +41.1 ps at FF.

No advance found here lowers the top's hold buffers within the clock limits. An advance that the
skew allows takes little from the response class, because the repair's estimate pads the bits by
whole buffers as before, and any shift of the top's mean costs more in the other classes than it
saves.

Not run or not shown
====================

* An early clock tap for the response registers was built and taken out. Hanging their gate on the
  tree net above the leaf buffer that drove it alone took the class to 0 buffers (1,112 on the top),
  but moved the registers 24 ps earlier at SS and broke the skew limit across both levels (106.6 ps
  against 100 ps, ``make top-taps``). It also doubled the register to register class (142) and added
  132 to the queue macro inputs.
* The split of the saving between the input delays and the single repair was not measured on its
  own layout.
* The chip's side of the minimum input delays is a requirement only; no sender was built.
* Power and flat timing were not measured on these working builds; the release run's figures are in
  the run record Next base.
* The tap's base build was not timed by sign-off, so its sign-off figures have no comparison here.
  The base's response data setup was not read from sign-off.
* The class counts of the tap builds differ from the base by more than the tap can explain, so
  the spread that setup repair alone gives between two builds was not measured.
