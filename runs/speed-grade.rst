===========================
Speed grade: 1.2 GHz
===========================

Release 1.3 is the 1.2 GHz grade of the unit: the core clock at 833.3 ps, the AXI4-Lite clock at
1,666.6 ps (still synchronous 2:1), the scan shift clock unchanged at 100 MHz. The neighbours' delays
stay as the statement of work gives them in picoseconds, so every port path's share inside the unit
shrinks by 55.6 ps (111.1 ps on AXI4-Lite). This record gives where the time went at 833.3 ps before
any RTL change, the changes that the paths called for, the constraints at the new period, and the
implementation of both levels.

Where the time goes at 833.3 ps
===============================

Run: both levels built from release 1.2's RTL (``rtl/`` of commit ``4db718b``) with the 833.3 ps
constraints of commit ``f39ef2e`` through global route, 4 threads, build folder empty at the start.
The global route stage (``flow/global_route.tcl``, ``flow/zcull/global_route.tcl``) now writes the
worst setup path of each class at SS before and after its repair
(``reports/global_route_before_classes.txt`` and ``reports/global_route_classes.txt``, with the full
paths beside them), using the classes of ``flow/zcull_slice/path_classes.tcl`` and
``flow/zcull/path_classes.tcl``. Depth counts the cells between the start and end points (the
launching register or macro left out, a port's input buffer counted); wire is the interconnect delay
from each driver to the next input; path is the data path delay, from the launching clock pin or,
for an input, from the port. Slack is in ps at SS with global-route parasitics.

Slice
-----

============= ================= ================= ======= ======= ===========================================================
Class         Slack before      Slack after       Depth   Wire    Worst path after repair
              repair (ps)       repair (ps)               share
============= ================= ================= ======= ======= ===========================================================
state loop    +10.9             +70.0             16      4.8%    ``read_zmax[6]`` to ``update_mask[60]``
forward       -8.2              +23.8             21      1.8%    ``read_zmin[4]`` to ``forward_union_width[65]``
macro read    +26.7             +35.6             16      3.3%    macro 0 read data to ``read_width[14]``
macro write   -92.7             +20.5             19      2.7%    ``read_state[247]`` to macro 2 write data
req in        +198.8            +162.7            2       17.7%   ``req_coverage[48]`` to its port register
req_ready out +220.4            +220.8            2       0.5%    ``req_ready`` register to its port
rsp out       +57.6             +145.6            4       8.5%    ``rsp_mask[63]`` register to its port
spill in      +191.2            +205.5            1       31.1%   ``spill_addr[1]`` to its port register
spill out     +18.7             +88.0             2       5.3%    ``spill_data[45]`` register to its port
fill in       +171.0            +167.9            2       13.9%   ``fill_data[22]`` to its port register
bin in        +213.4            +193.5            2       9.6%    ``bin_clear_hi[10]`` to its port register
bin_busy out  +223.0            +223.1            2       0.5%    ``bin_busy`` register to its port
rst_n in      +246.3            +244.7            4       0.3%    ``rst_n`` to the port reset register
scan in       +190.5            +164.8            2       20.4%   ``scan_in[0]`` to a chain's first flop
scan out      +125.4            +117.8            2       7.5%    a chain's last flop to ``scan_out[3]``
whole slice   -92.7             +20.5             19      2.7%    the macro write above
============= ================= ================= ======= ======= ===========================================================

The slice's limit is the write-back into the macros, not the state loop: the macros take the next
state straight from the update cycle's logic, so their write data is the state loop's logic plus the
macro's 50 ps setup and its doubled derate. Repair at global route brought every class to +20.5 ps or
better, at the price of SLVT cells (27.6% of the slice's cells, against 18.2% in release 1.2 and the
limit of 32%). The routed slice of this run ended at +25.9 ps setup at SS and +10.6 ps hold at FF in
the flow's own timing. Placement met the state loop (+42.8 ps at SS before the tree), so the slice's
RTL is left as it was.

Top
---

================= ================= ================= ======= ======= =====================================================================
Class             Slack before      Slack after       Depth   Wire    Worst path after repair
                  repair (ps)       repair (ps)               share
================= ================= ================= ======= ======= =====================================================================
ras in            +109.8            +116.3            4       8.2%    ``ras_data[86]`` to ``in_data[86]``
ras_ready out     +157.6            +141.6            3       18.8%   ``ras_ready`` register to its port
shd_ready in      +43.2             +39.8             7       12.5%   ``shd_ready`` to ``shd_data[99]`` (output register's load)
shd out           +23.1             +26.0             3       13.8%   ``shd_data[103]`` register to its port
mem_req_ready in  +3.3              -10.5             9       11.1%   ``mem_req_ready`` to ``u_bin_engine.mem_req_data[64]``
mem_rsp in        +44.9             +13.8             5       2.6%    ``mem_rsp_data[22]`` to ``u_bin_engine.response_data[22]``
mem out           +14.9             +27.1             2       9.7%    ``u_bin_engine.mem_req_addr[10]`` to its port
axi in            +421.8            +407.3            9       9.6%    ``axi_wvalid`` to ``u_registers.write_data[0]``
axi out           +516.0            +522.0            4       10.7%   ``u_registers.axi_rdata[10]`` to its port
reset in          +760.8            +644.7            4       0.7%    ``rst_n`` to the synchronizer's first stage (max delay)
scan in           +79.3             +83.2             1       20.0%   ``scan_in[1]`` to slice 0
scan out          +35.7             +40.6             1       2.1%    slice 1 to ``scan_out[7]``
top to slice      +156.4            +154.9            5       5.4%    ``u_distributor.request_coverage[48]`` to slice 3
slice to top      +95.5             +95.1             13      4.8%    slice 3 to ``u_bin_engine.beat_count[2]``
queue read        +338.2            +348.3            2       4.6%    output queue macro to ``head_data[1]``
queue write       +31.5             +8.6              19      3.4%    ``u_merge.count[6]`` to the output queue's high macro
axi registers     +705.4            +669.3            12      3.5%    ``u_registers.read_index[4]`` to ``axi_rdata[18]``
axi to core       +208.5            +209.4            9       2.7%    ``u_registers.commit_req`` to ``config_base[25]``
core to axi       +451.4            +450.5            4       0.3%    ``u_registers.tile_count[19]`` to ``axi_rdata[19]``
whole top         +3.3              -10.5             9       11.1%   the ``mem_req_ready`` path above
================= ================= ================= ======= ======= =====================================================================

The slice paths (``top to slice``, ``slice to top``, ``scan out``) start or end inside a slice's
timing view, so their path delay holds the slice's own part. The top routed from this global route
ended at -0.2 ps setup at SS and +4.6 ps hold at FF in the flow's timing, so release 1.2's RTL does
not reach 833.3 ps at the top.

Two classes set the top's speed:

- ``mem_req_ready`` in: the input, with 485 ps of input delay, makes the request register's load
  enable and fans out to the 256-bit data register, its address and the request counters through
  five buffers (9 cells, -10.5 ps after repair).
- Queue write: the merge's counts choose a slice by round robin, the choice selects an entry, and the
  entry's fields are the output queue's macro write data, which ends in the macro's hold buffers
  (19 cells, +8.6 ps after repair, the only internal class under +20 ps).

``mem_rsp in`` (+13.8 ps) is not logic: its path is an input buffer and four hold buffers, 180 ps at
SS, which hold repair put there for FF; it is a hold matter of the port's registers and is treated
with the top's hold below.

RTL changes
===========

Each change is made at the cause that the table names; the locked bench passes unchanged at both
levels in RTL.

1. Request slice in the bin engine (``mem_req_ready`` in). The first form (commit ``8f2f9d1``) was a
   two-entry slice whose head pointer chose the entry on the port through a 2:1 multiplexer. It took
   ``mem_req_ready`` off the wide registers, but on the next build the memory stream's output class
   fell to -10.3 ps at global route (``u_bin_engine.request_head`` to ``mem_req_addr[24]``, 6 cells:
   the head register's fan-out of 293 multiplexer selects ahead of the port buffer), and
   ``mem_req_ready`` into the count to +9.2 ps (8 cells). The slice is now a port register and a skid
   register, each behind a clock gate (commit ``b9dc92f``). The port register drives the port;
   ``mem_req_ready`` reaches only the two gates' enables, the valid registers and the count of
   accepted writes, and the request logic loads whenever the skid register is free. A request loaded
   while the port register is free or being taken goes to the port register, so it reaches the port
   at the same edge as release 1.2's single request register did, and one loaded while the port
   waits goes to the skid register, which the port register takes first. Cost: 293 flip-flops (the
   skid register's 256 data bits, address, length and write bit) and two clock gates.
2. Push register between the merge and the output queue (queue write). The merge's round-robin
   choice and entry multiplexers now end at a 113-bit register behind a clock gate, and the output
   queue's macros and head register load from it. One cycle of latency: the bench measures 12 cycles
   against the limit of 14, and the bin switch 1,071 cycles against 1,099. Commit ``6a9ea6b``.

With the first form of the request slice and the push register, the top at global route (same
slice, same constraints, on an outline of 208.872 x 139.32 um) had +40.4 ps setup at SS after repair
and +7.3 ps hold at FF; every class was at +40.4 ps or better, ``mem_req_ready`` in at +93.1 ps and
queue write at +309.1 ps (the class's worst path now ends at the input queue). The routed top ended
at +40.1 ps setup and +5.9 ps hold in the flow's timing. The next build, with the slice's new
budgets, a narrower slice and so a narrower die (205.848 x 137.16 um, the spine 57.5% full against
53.1%), placed the bin engine's request registers farther from the south edge, and the memory
stream's output class fell to -10.3 ps, which the second form of the request slice answers.

Slice port budgets
==================

Release 1.2 gave the top 400 ps on its side of every slice port and the slice the rest. At 833.3 ps
that leaves the slice 408.3 ps, so the split was measured again on both sides. ``make slice-ports``
measures the slice's use of each port group inside the routed slice, and the new ``make top-ports``
(``checks/top_ports.tcl``) the top's use of its side on the routed top with its extracted parasitics
and the slices' views: into a slice, the arrival at the slice's pin past the mean clock arrival at
the top's registers; out of a slice, the top's logic from the pin to the register, its setup and
its clock's lead on that mean. ``make top-ports-selftest`` gives the top 300 ps on every group
(``tests/cases/top_ports_tight.sdc``) and must fail.

Run: the top of commit ``6a9ea6b`` (both RTL changes above) built at 833.3 ps with 400 ps budgets
around a slice of release 1.2's RTL, to final, then ``make slice-ports`` and ``make top-ports`` on
the two routed levels, 4 threads. Uses at SS, in ps; the spill words' valid is split from their
data, since the top's logic behind it differs:

================== ========= ============ ============ ============= ===================
Group              Direction Top's use    Slice's use  Sum of both   Left of 808.3 ps
================== ========= ============ ============ ============= ===================
req                in        449.4        225.8        675.2         133.1
req_ready          out       203.1        178.0        381.1         427.2
rsp                out       527.8        239.1        766.9         41.4
spill_data_valid   out       495.0        173.0        668.0         140.3
spill              in        271.9        208.8        480.7         327.6
spill data         out       359.7        317.9        677.6         130.7
fill               in        387.2        234.4        621.6         186.7
bin                in        329.5        196.7        526.2         282.1
bin_busy           out       88.0         177.4        265.4         542.9
rst_n              in        234.1        145.8        379.9         428.4
================== ========= ============ ============ ============= ===================

The top used more than 400 ps on three groups, with slack to spare in its own timing (the response
path, for example, ended +107.6 ps): the requests cross the spine to the far slices through four
buffers; the responses pass three wire buffers and then the merge's test for an empty mask and its
count of dropped responses; the spill words' valid completes a beat, and the beat counter's adder
and the beat registers' clock gates follow it. Every group's two uses fit in 808.3 ps.

A first split gave the top its use plus half of what both uses left. The slice built under it lost
11.7 ps on its request inputs after detailed routing (+75.5 ps at global route): the port registers
of ``u_request`` sit 25 um from the east edge, so each input crosses that wire from its port buffer
and then two hold buffers, which the minimum delay of 0 calls for at FF. The split was changed to the
top's use plus 20 ps, rounded up to 10 ps, with the rest to the slice (commit ``854b82a``), since the
slice's own paths set the unit's speed. The specification, section Port budgets, gives the
resulting budgets and shares.

Implementation
==============

Both levels were implemented again from the RTL of commit ``b9dc92f`` with the constraints, flow
and sign-off configuration of commit ``e3cff79`` (4 threads, build folder empty at the start for the
slice, the top rebuilt from synthesis). The hold repair margin of the top rose from 5 to 10 ps
(section Margins); nothing else in the flow changed.

=============================== ================================= =================================
Figure                          Slice                             Top
=============================== ================================= =================================
synthesis                       11,894 cells, 1,542.2 um2         16,435 cells, 2,984.6 um2
outline                         78.840 x 61.560 um, 4,853.4 um2,  205.848 x 137.160 um (1.5008:1),
                                55.9% starting utilization        28,234.1 um2; channels 8.04 um,
                                                                  spine 57.3% full
placement, setup at SS          +35.8 ps                          +59.6 ps
global route, after repair      +2.6 ps SS, +10.0 ps FF hold      +9.7 ps SS, +10.2 ps FF hold
routed (flow's own timing)      +8.0 ps SS, +6.2 ps FF hold       -2.0 ps SS, +7.2 ps FF hold
sign-off                        +22.6 ps SS, +8.1 ps FF hold      +19.4 ps SS, +8.8 ps FF hold
cells as placed                 14,703                            26,983
=============================== ================================= =================================

The slice's outline came out 0.864 um narrower than release 1.2's from the new synthesis at the
same utilization. The die came out at release 1.2's size with the same 6 um south strip, so the spine
is 1.728 um wider (48.168 um) and takes the top's larger netlist at 57.3%. The slice's classes after repair at global route were: state loop +63.6,
forward +4.6, macro read +12.0, macro write +12.0 and responses out +2.6 ps (the new 258.3 ps
share); the top's: ``mem_req_ready`` in +9.7 (3 cells, into the skid register's clock gate, whose
clock comes before the registers' by the gated branch), ``mem_rsp`` in +16.5, shader outputs +18.2,
memory outputs +20.0 (4 cells from the port register), shader ready in +25.6, scan out +32.1, AXI4-Lite
to core +60.7 ps, and every other class above +90 ps.

The whole sign-off of each level ended SIGNOFF PASS and was recorded (``runs/signoff.csv``): the
slice with 28 checks passed and the top with 29, the figures written by the record check. The top's
worst setup path at SS runs from ``mem_req_ready`` to the count of accepted writes
(``u_bin_engine.write_counted``), the slice's from ``u_plane_update.read_state[82]`` into macro 3's
write data.

Margins
=======

========================== ============= ============= ==============================================================
Level                      Setup, SS     Hold, FF      Worst hold path at FF
========================== ============= ============= ==============================================================
slice                      +22.6 ps      +8.1 ps       ``req_zmax[9]`` to its port register ``u_request.port_packet[30]``
top                        +19.4 ps      +8.8 ps       ``ras_data[71]`` to its input register ``in_data[71]``
========================== ============= ============= ==============================================================

The shortest hold paths at both levels are now port inputs. A port's minimum input delay is 0 from
the mean clock arrival, taken at the register nearest the mean in every corner; at FF the launch uses
that register's early arrival and the capture the input register's late arrival with 5% more delay,
so a register on the same leaf needs some 20 ps of path, plus 8 ps of uncertainty. The input buffer
and the register's own wire give that, and hold repair pads the rest to its margin.

Release 1.2's +2.1 ps at FF (the release 1.2 build of this session, below) was a scan link inside the
bin engine, from ``u_bin_engine.g_fill[2].words[1]`` to the scan input of
``u_bin_engine.g_beat[2].stored[204]``: two register groups behind different clock gates, whose
capture clock arrived 32.5 ps after the launch clock at FF (146.8 ps against 179.3 ps, the capture
branch one buffer deeper), with nothing on the link but the wire from the flop's output to the next
scan input. Hold repair at the top had a margin of 5 ps at global route, and routing and extraction
took 3 ps of it. The first 1.2 GHz top, with the same margin, had a link of the same kind, from the
core's ``u_bin_engine.bin_clear_hi[5]`` to the register interface's ``u_registers.clear_hi[4]``, whose
``axi_clk`` arrived 24 ps later at FF: it ended 0.4 ps short in the flow and 1.5 ps short in
sign-off (``hold/func/FF`` and ``hold/shift/FF``). The margin is now 10 ps (commit ``e3cff79``), which
pads these links at no cost to setup, since a scan link, timed in both modes, has no logic and
hundreds of ps of setup slack. Hold was not traded for setup: the flow repairs hold with this margin after each setup
repair, and setup rose from +8.2 to +19.4 ps at the top while hold rose from +2.1 to +8.8 ps.

Scope against release 1.2
=========================

Run: ``make area-scope`` (``checks/cell_kinds.py``) with the build of this record's implementation
against a build of release 1.2 made in this session from a fresh clone of its release commit
``1870b7e`` (``make THREADS=4 signoff``, exit 0; section Release 1.2 rebuilt). Physical cells (taps
and fillers) and macros are left out; area in um2.

=========================== ===================== ===================== =====================
Slice                       Release 1.2           1.2 GHz               Change
=========================== ===================== ===================== =====================
synthesis: flip-flops       1,588 (463.1)         1,588 (463.5)         0 (+0.4)
synthesis: clock gates      3 (0.8)               3 (0.8)               0
synthesis: buffers, inv.    2,425 (109.8)         2,311 (105.5)         -114 (-4.3)
synthesis: other logic      8,208 (996.9)         7,992 (972.4)         -216 (-24.5)
synthesis: all              12,224 (1,570.6)      11,894 (1,542.2)      -330 (-28.4)
placed: buffers, inv.       4,657 (293.9)         4,855 (313.7)         +198 (+19.7)
placed: other logic         8,461 (1,012.7)       8,257 (989.8)         -204 (-22.9)
placed: all                 14,709 (1,891.2)      14,703 (1,887.9)      -6 (-3.3)
=========================== ===================== ===================== =====================

=========================== ===================== ===================== =====================
Top                         Release 1.2           1.2 GHz               Change
=========================== ===================== ===================== =====================
synthesis: flip-flops       6,747 (1,967.5)       7,154 (2,086.1)       +407 (+118.7)
synthesis: clock gates      25 (6.6)              28 (7.3)              +3 (+0.8)
synthesis: buffers, inv.    2,982 (132.4)         3,502 (157.0)         +520 (+24.6)
synthesis: other logic      5,649 (727.9)         5,751 (734.1)         +102 (+6.2)
synthesis: all              15,403 (2,834.3)      16,435 (2,984.6)      +1,032 (+150.3)
placed: flip-flops          6,747 (2,467.0)       7,154 (2,618.7)       +407 (+151.7)
placed: buffers, inv.       11,459 (914.6)        13,736 (1,065.4)      +2,277 (+150.9)
placed: other logic         5,962 (748.8)         6,065 (755.4)         +103 (+6.6)
placed: all                 24,193 (4,144.9)      26,983 (4,457.0)      +2,790 (+312.1)
=========================== ===================== ===================== =====================

================================= ========================= =========================
Figure                            Release 1.2               1.2 GHz
================================= ========================= =========================
cells as placed, whole unit       83,029                    85,795
SLVT share of cells               18.2% / 5.8% / 14.6%      17.7% / 3.6% / 13.3%
(slice / top / whole)
hold buffers, share of cell area  4.43% / 5.64% / 4.86%     5.28% / 8.77% / 6.58%
slice outline                     79.704 x 61.56 um,        78.840 x 61.56 um,
                                  4,906.6 um2               4,853.4 um2 (goal 5,100)
die                               205.848 x 137.16 um,      205.848 x 137.16 um,
                                  28,234.1 um2              28,234.1 um2 (goal 29,600)
power at the workload             188.5 mW (37.04 a slice)  197.2 mW (38.86 a slice)
static drop VDD / VSS, slice      0.30% / 0.28%             0.23% / 0.23%
static drop VDD / VSS, top        1.96% / 1.68%             2.07% / 1.76%
static drop VDD / VSS, sums       2.26% / 1.95%             2.30% / 1.99%
================================= ========================= =========================

SLVT shares and hold buffers come from ``make cell-mix-check``; power and drop from sign-off's power
and drop checks (power at TT over the bench's workload, at 833.3 ps now); cells and area from
``make area-scope``.

What grew, and why:

- The top's flip-flops, +407: the request slice's skid register (256 data bits, 32 address bits, the
  length and the write bit, 293 in all), the push register (112 data bits and its valid) and the
  skid register's valid; its three clock gates are the skid, port and push gates.
- The top's buffers as placed, +2,277 (+150.9 um2): the hold buffers went from 2,978 (233.8 um2) to
  4,911 (391.1 um2) with the hold margin of 10 ps (``make cell-mix-check`` on both builds), and the
  other buffers and inverters rose by 344 in number and fell by 6.4 um2 in area.
- Power, +8.7 mW (+4.6%): the same workload at a clock 6.7% faster. Each slice takes 1.8 mW more, of
  which 1.5 mW in its macros (34.4 mW of its 38.9, against 32.9 of 37.0), and the top's own share,
  the total less four slices, 1.5 mW more (41.8 against 40.3 mW).
- The top's drop, +0.11 points: the slices draw about 5% more current, through the same grid.

What shrank: the slice's synthesis (-330 cells, -28.4 um2) and so its outline, by 0.864 um in width at
the same utilization. The slice's placed cells hold nearly level (-6), with more buffers from repair
at the tighter period and less logic. The SLVT share fell at both levels (slice 17.7% against
18.2%, top 3.6% against 5.8%); the change was not traced cell by cell.

Release 1.2 rebuilt
===================

Release 1.2 was built once more in this session from a fresh clone checked out at ``1870b7e``, with
no lock folder beside it, since the lock now holds the 1.2 GHz limits. ``make THREADS=4 signoff``
ended with exit status 0, with SIGNOFF PASS for the slice (28 passed) and the top (29 passed), lock
not applicable. Its figures equal those of its release run: setup +41.7 ps (slice) and +8.2 ps (top)
at SS, hold +10.1 ps and +2.1 ps at FF, 12,224 and 15,403 cells after synthesis, 14,709 and 24,193
as placed, 188.49 mW, flat timing +12.3 ps setup at SS and +2.1 ps hold at FF.
