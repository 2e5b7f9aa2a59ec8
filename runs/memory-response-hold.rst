====================
Memory response hold
====================

The largest class of the top's hold buffers in release 1.4 pads the memory response inputs: 968
buffers (89.0 um2, 2.07% of the top's cell area) on the 256 paths from ``mem_rsp_data`` to the bin
engine's port register ``response_data`` (``make top-hold-classes``, release run). This record
measures why, and what the next base can do about it. A metal revision changes no buffer and no
clock branch, so the class stays as it is in release 1.5.

Run: one session of the layout tool on release 1.4's routed top (``final.odb`` with ``final.spef``
of the release build), opened as ``make top-hold-classes`` opens it, with both corners and the
slices' timing views. In it, the worst hold path at FF and the worst setup path at SS of every
memory response endpoint were timed, and the clock arrival of every register on ``clk`` was read at
both corners. Figures are in ps at FF unless marked SS. Sign-off's own timing of the release run
gives the same endpoints +27.4 to +57.7 ps of hold at FF and at least +27.3 ps of setup at SS,
within 0.4 ps of the session's hold figures and 1.8 ps of its setup figure.

The path
========

Each data bit enters through the port's input buffer, passes three to five hold buffers and ends
on ``response_data[i]``, whose clock is gated by ``u_response_gate`` with ``mem_rsp_ready``. The
registers stand along the south strip under their pins (x from 90.9 to 170.0 um, y from 0.7 to
30.1 um), 1.0 to 30.4 um from their pins and 7.3 um on average, so the wire from the pin is short.
``mem_rsp_valid`` reaches its 12 registers through logic and needs no buffer (+37.0 ps at least).

The constraints give the memory inputs a minimum input delay of 0 against ``at_mean_arrival clk``,
which refers the delay to one register's clock pin near the mean arrival of the top's registers.
In this session that pin is ``u_bin_engine.g_beat[7].stored[106]``, whose clock arrives at 139.7 ps
early and 162.3 ps late, against a mean of 150.9 ps over all registers. The hold check therefore
launches the port's data at the reference's early arrival and captures it at the response
register's late arrival, with the hold uncertainty of 8 ps and the library's hold time. The
pessimism of the shared clock path is not credited, because the launch is an input delay and not a
register on the tree. One bit in full:

.. code-block:: text

   Startpoint: mem_rsp_data[53] (input port clocked by clk)
   Endpoint: u_bin_engine.response_data[53]$_DFF_P_
   Path Type: min
   Corner: fast
    139.7  139.7   clock network delay (propagated)
      0.0  139.7 v input external delay
      1.0  140.7 v mem_rsp_data[53] (in)
     16.2  156.9 v input6116/Y (BUFx4_ASAP7_75t_R)
     18.0  174.9 v hold9096/Y (BUFx4_ASAP7_75t_R)
     18.3  193.2 v hold9097/Y (BUFx4_ASAP7_75t_R)
     18.1  211.3 v hold9098/Y (BUFx4_ASAP7_75t_R)
     12.9  224.2 v hold11235/Y (BUFx2_ASAP7_75t_R)
           224.2   data arrival time
    169.1  169.1   clock network delay (propagated)
      8.0  177.1   clock uncertainty
      0.0  177.1   clock reconvergence pessimism
      8.2  185.3   library hold time
            38.9   slack (MET)

Clock of the response registers
===============================

The response registers hang nine cells below the clock port: the root, centre and core buffers of
the H-tree, three levels of the top's register tree, the leaf buffer
``clkbuf_leaf_12_clock_registers``, the gate ``u_response_gate`` (``ICGx8DC``, at (121.7, 6.2) um)
and one of its 11 leaf buffers (``clkbuf_leaf_0__08141_`` to ``clkbuf_leaf_10__08141_``, 2 to 30
registers each). Of the top's 7,019 registers on ``clk``, 2,646 are nine cells deep and the rest
eight. The response registers' clock arrives 2.2 to 7.1 ps after the mean (midway between early and
late), and only 3.2% of the top's registers have a later late arrival than their average. They
are among the latest, but well inside the 30 ps that the specification allows a port register.

The clock difference that the data must cover is 25.3 to 30.6 ps (27.5 on average). Only 4.1 ps of
it is the branch (the two registers' midpoints, 155.1 against 151.0 ps). The other 23.4 ps is the
5% derate on about 150 ps of insertion, applied late at the capture and early at the reference,
of which 8.5 ps lies on the trunk down to ``clock_core``, common to both.

Requirement and padding
=======================

===================================================== ============ ========== ==========
Figure at FF, over the 256 data bits                  Least        Mean       Most
===================================================== ============ ========== ==========
capture clock, late                                   165.0        167.2      170.3
capture clock less the reference's early arrival      25.3         27.5       30.6
library hold time                                     0.9          7.3        8.2
data delay needed from the launch (slack 0)           36.5         42.8       46.7
data delay without the hold buffers                   12.3         17.3       25.1
hold slack without the hold buffers                   -32.5        -25.4      -16.5
padding needed for the flow's margin of 10 ps         26.5         35.4       42.5
hold buffers per bit                                  3            3.78       5
delay of the hold buffers                             50.6         61.7       79.8
hold slack with them                                  +27.7        +36.2      +58.1
setup slack at SS with them                           +25.5        +75.0      +95.4
setup slack at SS without them                        +196.6       +225.7     +240.5
===================================================== ============ ========== ==========

The delay without buffers is the path's delay less that of its hold buffers and their wires, as
timed, and so leaves out the shorter wire that the same path would have without them. A buffer
gives 16.3 ps at FF on average, and the buffers of one path give 150.6 ps at SS on average.

The cause is therefore the constraint more than the branch. A minimum input delay of 0, referred to
a register's early arrival, leaves the full derate of the insertion, the uncertainty and the
library's hold to the port's input buffer. That buffer gives 17.3 ps against the 42.8 ps needed.
A register on any branch near the mean would still need about 31 ps of padding for the margin.

The buffers also pad about 26 ps more than the routed top needs. Every bit holds by 17.7 to 48.1 ps
over the margin of 10 ps. The tree stage put in 733 of the 968 buffers and global route the other
235, each against its own estimate of the parasitics, which saw these paths tighter than the
extraction of the routed top. The cause was not traced. The buffers take 117 to 192 ps of setup at
SS from the paths, which are left with +25.5 ps at least, close to the top's worst setup path
(+20.1 ps).

Fixes for the next base
=======================

Every picosecond of minimum input delay or of earlier capture clock takes one picosecond from each
bit's padding. The figures below come from the padding measured above. The buffer counts after a
fix are estimates, since no layout was built with one.

================================================= ============================================ ==============================================
Fix                                               Saving                                       Cost
================================================= ============================================ ==============================================
Minimum input delay from the far side's real      At 42.5 ps no bit needs padding for the      The far side must give its minimum
minimum clock-to-output and its clock arrival     margin (32.5 ps for hold alone): all 968     clock-to-output and its clock arrival against
against the unit's                                buffers, 89.0 um2, and 117 to 192 ps of      the unit's, and the interface must state the
                                                  setup at SS.                                 figure as its requirement. A far side whose
                                                                                               clock runs early gets less.
Response registers on an early clock tap, at      About 36 ps of each bit's 26.5 to 42.5 ps,   The registers then launch the fill words early:
most 30 ps before the mean (the port register     leaving a few ps on some bits.               1,024 paths hold by +31.8 ps at least, 156 by
rule)                                                                                          under 45 ps, and these would take the padding.
                                                                                               Setup of the inputs at SS loses about 58 ps,
                                                                                               from +196.6 ps without buffers. The gate needs
                                                                                               its own tap off the tree.
Hold margin left to the integrator                The same as the first row.                   The chip pads 256 nets outside this unit's
                                                                                               sign-off, and the unit no longer closes at a
                                                                                               minimum delay of 0.
Port registers at the pins                        None on this top: the registers already      --
                                                  stand 7.3 um from their pins on average.
================================================= ============================================ ==============================================

A register of this kit on the far side, clocked at the unit's reference arrival, gives about 38 ps
of clock-to-output at FF (``SDFHx1`` to ``QN`` with the early derate, 38.0 ps in the session), so the
first fix with such a far side leaves 66 bits needing up to 4.5 ps, about one buffer each. The
figure must come from the far side, and none is given here. The constraint fixes (first and third
rows) remove the class without moving padding elsewhere. An early tap must go beyond the branch's
4.1 ps to cover the derate, so it moves part of the padding to the fill words. None of these fixes
can be made in a metal revision, so the class is open in release 1.5.

Not run or not shown
====================

* No layout was built with any of the fixes. Buffer counts after a fix are estimated from the
  padding at 16.3 ps a buffer.
* Why the tree stage and global route padded about 26 ps more than the routed top needs was not
  traced.
* The same inputs in shift mode were not looked at, nor were the other input classes.
* The query session is not part of the flow, and ``make top-hold-classes`` was not changed.
