=========================
ECO stage on a routed top
=========================

Release 1.2 carries the core reset fix in its RTL, so the ECO stage no longer
has a change of its own. It stays in the flow as a stage that takes a change
script on the routed top, ``make eco ECO_CHANGE=SCRIPT``, with
``ECO_PATCH=PATCH`` when the change alters the function and the reference RTL
must be patched to match. The stage writes ``build/zcull_eco/10_eco.*``, its
scope report and the proof, and leaves the top of record in ``build/zcull/``
as it is. The runs below were made on the routed top of release 1.0, rebuilt
by the flow from the RTL of that release, whose worst setup slack in the
stage's own extraction is +33.1 ps at SS and worst hold slack +7.4 ps at FF.

The stage
=========

The stage places the change's new cells with every other cell locked, makes
new flops scan flops, hangs them on a clock leaf and stitches them into a
chain, then routes the changed nets incrementally and in detail. It times the
paths through every pin whose net changed, at both corners and in both modes.
If one of them misses, the timing repair runs with every cell but the new ones
and every net but the changed ones held, and the changed nets are routed
again. The scope report (``reports/eco_scope.txt``) lists what the change and
the repair added, removed and resized, and the slack of the changed paths
after the change was routed (``routed``) and at the end (``final``). The
stage writes no layout while a changed path still misses. It then proves the
new netlist equal to the reference written from ``rtl/``, or from a patched
copy of it, and a failed proof removes the layout.

Test cases
==========

``make eco-selftest`` runs the stage on two cases from ``tests/cases/``. It
passes only when the first case passes with a repair that changed at least
one cell, as the scope report counts them, and the second fails at the proof
with a counterexample and leaves no ``10_eco`` database, DEF or netlist.

===========================================  ==============================================  ===========================
Case                                         Change                                          Result
===========================================  ==============================================  ===========================
``eco_slow_path.tcl``                        an ``HB3xp67`` delay cell in front of the        repaired, proof passes
                                             register input with the least setup slack
                                             above 50 ps
``eco_slow_path_inverted.sed``               the same with an inverter in place of the        proof fails, no layout
                                             delay cell
===========================================  ==============================================  ===========================

The change script found ``u_bin_engine.mem_req_addr[9]$_DFFE_PP_/D``, which
the memory stream's ready input reaches at +47.4 ps. The delay cell added
99 ps, and the repair sized it to a plain buffer:

.. code-block:: text

   repair added 0
   repair removed 0
   repair resized 1
     slow_path_delay_0 HB3xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   changed paths routed func setup slow -51.9 ps
   changed paths final func setup slow 1.8 ps

===============================  ==============  =================  ==============
Changed path                     before change   after the change   after repair
===============================  ==============  =================  ==============
setup, SS                        +47.4 ps        -51.9 ps           +1.8 ps
setup, FF                        --              +149.8 ps          +176.7 ps
hold, FF (either mode)           --              +92.8 ps           +66.5 ps
===============================  ==============  =================  ==============

Against the start, one cell was added and none removed, resized or moved, and
two nets were rerouted (the register's former data net and the new one), with
no router or antenna violation. The proof against ``rtl/`` passed. The
repaired path is now the layout's worst setup path, because the repair aims at
zero slack and stops there.

In the first form of the failing case, with the inverter ahead of the delay
cell, the change routed at -67.7 ps and the repair resized both new cells (the
inverter to SLVT, the delay cell to ``BUFx2_ASAP7_75t_L``) to reach +1.2 ps, so
the case reached the proof. The proof ended with a
counterexample, and the stage removed its database, DEF and netlist.

Development runs
================

A longer chain of delay cells is not mended. Four ``HB4xp67`` cells
(-508.8 ps) and three ``HB2xp67`` cells (-132.9 ps) left the repair with one
endpoint far behind all others, which it sets apart without a change, and the
stage failed with no layout, as it must. One ``HB4xp67`` (-80.6 ps to +1.5 ps)
and two ``HB2xp67`` (-79.4 ps to +0.2 ps) were mended by sizing, and four
``HB1xp67`` cells were sized up to ``BUFx3`` and ``BUFx6f`` and still missed by
20.6 ps. A buffer in a delay cell's place cost 17 to 46 ps in these runs, so
the test case first took an input with at least 35 ps of slack (50 ps since
the runs on the release 1.2 top below), and a single delay cell, whose miss
stays within about a tenth of the period. With the floor
raised to 50 ps for one run, the script took
``u_bin_engine.beat_count[2]$_DFF_P_/D`` at +55.8 ps, where the same cell
added 68 ps (-11.9 ps) and the repair's resize gave +28.6 ps.

The patch path was run with release 1.1's change script and RTL patch for the
core reset, taken from that release's commit. It gave the figures of that
release's ECO (4 cells added, 12 nets rerouted, changed paths at +106.9 ps
setup at SS and +28.6 ps hold at FF) and a passing proof, with the stages of
the top's own synthesis given to the checker, so a patched reference needs no
synthesis of its own.

================================  ============
Step, four threads                Wall time
================================  ============
ECO stage, passing case           11.8 s
proof                             8.9 s
``make eco-selftest``             30 to 40 s
================================  ============

Release 1.2 top
===============

On the routed top of release 1.2 (commit 1ebf4be, the layout that sign-off
judged), the first form of the test case took the register input with the
least slack above 35 ps, ``u_bin_engine.beat_count[2]$_SDFF_PP0_/D`` at
+35.2 ps. The delay cell took it to -110.8 ps, and the repair set this lone
end apart as far behind all others (RSZ-9934) and changed nothing, so the stage
failed with no layout. On an earlier layout of the same release, where the
script had found an input at +43.9 ps whose change routed at -99.8 ps, the
repair had sized the cell to ``BUFx3_ASAP7_75t_SL`` and met. The floor is now
50 ps, so that a buffer in the cell's place (17 to 46 ps) fits in the slack and
the miss stays near that of the cases that were mended.

With that floor, ``make eco-selftest`` passed on the release 1.2 top:

.. code-block:: text

   eco change slows u_bin_engine.mem_req_addr[30]$_SDFFE_PP0P_/D, setup slack 50.1 ps at the slow corner
   repair resized 1
     slow_path_delay_0 HB3xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
   changed paths routed func setup slow -39.3 ps
   changed paths final func setup slow 9.5 ps
   changed paths final func hold fast 59.0 ps

One cell was added, none removed, resized or moved against the start, and two
nets were rerouted. The proof against ``rtl/`` ended EQUIVALENT.

The first form of the failing case put the inverter ahead of the delay cell.
On the earlier layout that change routed at -113.1 ps, the repair left it
there, and the stage failed at timing before the proof, so the selftest failed.
The case now puts the inverter in place of the delay cell. On the release 1.2
top it routed at +38.0 ps, needed no repair, and the proof ended
NOT-EQUIVALENT, after which the stage removed its layout.

Not run or not shown
====================

* In every run the repair only resized cells. Its removal and insertion of
  buffers, and the hold repair, were allowed but never used.
* The passing case adds no flop, so its runs did not cover the scan and clock
  steps. The core reset run did.
* No sign-off ran on the ECO's layout, which is not a release. Its timing is
  the stage's own extraction.
