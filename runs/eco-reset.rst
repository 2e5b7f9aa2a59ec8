=====================================
ECO of the core reset for release 1.1
=====================================

Release 1.0 asked for ``rst_n`` to be held low for three ``clk`` cycles. The
top registers the synchronized reset once more for the slices, and each slice
registers it again at its port, so a slice's reset runs two cycles behind the
top's. After a shorter pulse the top left reset before the slices entered it,
saw their ``req_ready`` still high, and counted responses that they had
registered before their reset. Release 1.1 makes a pulse of any width that the
synchronizer catches reset the whole core, as an ECO on the routed top of
release 1.0.

Failing case
============

The bench case ``+test=short_resets`` (bench patch ``eco/core_reset/tb.patch``)
drops ``rst_n`` for 3, 2 and then 1 ``clk`` cycles, at a falling edge so that
each pulse spans rising edges, in three states: at rest, in a stream that has
an input and an output transfer in every cycle, and in a switch with spill
and fill beats moving on the memory stream. The memory stream's far side is
reset with the core, and the AXI domain stays out of reset. After each pulse
the outputs must stay quiet, ``STATUS`` and the counters must read 0 until the
slices have cleared their tiles, ``ras_ready`` may rise only after that clear,
the register file must keep its values, and a stream, a commit, a clear and a
spill that the model checks must pass.

``make eco-base-bench`` runs the case in the simulator on the RTL of release
1.0. Every pulse of one or two cycles fails, at the first check after the
pulse:

.. code-block:: text

   3-cycle core reset at rest: pass
   2-cycle core reset at rest: FAIL, 2 errors, first at 1813000 cycle 2042: ras_ready high after 3 cycles, before the slices can have cleared their tiles
   1-cycle core reset at rest: FAIL, 2 errors, first at 3404000 cycle 3833: ras_ready high after 2 cycles, ...
   3-cycle core reset in traffic: pass
   2-cycle core reset in traffic: FAIL, 6 errors, first at 6970000 cycle 7849: ras_ready high after 3 cycles, ...
   1-cycle core reset in traffic: FAIL, 7 errors, first at 11057000 cycle 12452: ras_ready high after 2 cycles, ...
   3-cycle core reset in a switch: pass
   2-cycle core reset in a switch: FAIL, 2 errors, first at 18107000 cycle 20391: ras_ready high after 3 cycles, ...
   1-cycle core reset in a switch: FAIL, 2 errors, first at 20843000 cycle 23472: ras_ready high after 2 cycles, ...
   BENCH FAIL (21 errors)

In traffic the top then passes outputs of tiles sent before the pulse
(``unexpected output on tile 75`` at cycle 7850), its in-flight count of a
slice wraps, and the unit stops (``unit hung, no progress within 4000 cycles``
at cycles 12035 and 16637). Verilator gives the same verdict for every trial.
The nine earlier runs pass on release 1.0 with the patched bench.

Two parts of the bench changed with the case. The check that a payload holds
until its transfer now starts at the third edge after a pulse ends, because
the registers clear at the third edge after the pin falls, and the bench's
memory stays in reset until the second edge after ``rst_n`` rises, as the
unit's own synchronized reset does.

The fix
=======

The RTL patch (``eco/core_reset/rtl.patch``) keeps the synchronizer's output as
``synced_reset_n``, feeds the slice reset register from it, adds
``slice_port_reset_n``, a copy of the register that each slice has at its
``rst_n`` port, and drives the top's reset with

.. code-block:: systemverilog

   assign core_reset_n = synced_reset_n && (test_mode || slice_reset_n && slice_port_reset_n);

After a pulse of *n* cycles at the synchronizer output the top is in reset for
*n* + 2 cycles and each slice for *n* cycles two cycles later, and both leave
reset at the same edge. The copy is needed only for a one-cycle pulse: without
it the top leaves reset one cycle before the slices' registers clear, and the
bench case fails all three one-cycle trials (``ras_ready high after 3
cycles``, then a stale response and a stopped unit in traffic). The slices'
RTL, layout and sign-off are those of release 1.0.

The ECO stage
=============

``make eco`` runs ``flow/zcull/eco.tcl`` on the routed top that the flow
rebuilds from the committed RTL of release 1.0, with the change script
``eco/core_reset/change.tcl`` as its input. The change finds the reset tree's
root as the first gate behind the slice reset register's data input, through
buffers and inverters, and the slices' reset net behind ``u_slice0/rst_n``. It
adds the register's copy, an ``AO221x2`` that drives the tree's former loads
with the held reset, an inverter of ``test_mode`` and an inverter that gives
the slice reset register the synchronizer's output alone. The stage then:

* places each new cell at the mean of the pins it drives and legalizes it with
  every other cell locked, so that only fillers give way;
* makes the new flop a scan flop on ``scan_en``, hangs it on the leaf of the
  core tree that serves the nearest register (``clknet_leaf_72``), and puts it
  into the chain link that leaves the nearest scan flop, so that chain 18 (the
  top's third) grows from 1,686 to 1,687 flops;
* routes the changed nets incrementally and in detail (0 violations);
* times the paths through changed pins at SS and FF, scan links for hold too,
  and would repair a miss with every other cell and net held; none missed;
* writes its scope against the start and fails unless the equivalence checker
  proves the new netlist equal to the reference that synthesis writes of the
  patched RTL (word-level cells, slices as boxes, scan held off). Sign-off's
  equivalence check then compares the same netlist with the gate-level
  synthesis of the patched RTL.

The stage takes about a minute and a half at four threads and the proof
seconds (outcome EQUIVALENT).
``make eco-selftest`` runs the stage on a change whose hold leaves the copy
out (``tests/cases/eco_unheld_port_reset.sed``); the proof ends
``NOT-EQUIVALENT`` and the stage leaves no layout.

Scope against release 1.0
=========================

======================  =====================  ===========================
Figure                  ECO stage's report     sign-off's frozen check
======================  =====================  ===========================
cells added             4                      4
cells removed           0                      0
cells resized           0                      0
cells moved             0                      0
nets rerouted           12                     13
======================  =====================  ===========================

The stage counts a net as rerouted when its pins, wire length or wire box
changed, so sign-off's count, which compares the wires, is one higher. The
rerouted nets are the synchronized and the held reset, the slice reset
register's old and new data nets and its output, the slices' reset net that
the new flop reads, the new flop's output and clock leaf, the scan link it
joined, ``scan_en``, ``test_mode`` and its inverted copy. Nothing beyond the
changed logic moved, and the frozen
check holds placement, clock tree, ports, pins, pin order and outline to the
routed top of release 1.0, with the new flop listed as the one clock sink
added.

On the paths through changed pins the worst setup slack is +106.9 ps at SS
and the worst hold slack +28.6 ps at FF, in the stage's own extraction. The
worst setup path runs from the slice reset register through the hold gate into
the reset tree, whose new wire from that register carries 16.2 fF at a
257.5 ps slew at SS, within the limits.

Sign-off
========

The slice's inputs did not change, but its stream was written again without
time stamps (the top's levels check had failed on a stream that differed from
the judged one only in its dates), so its whole run was repeated and passed.
The ECO's top then ran whole with ``--record`` under
``signoff/zcull_eco.toml``, which keeps the top's locked limits, reads the
patched RTL and bench, and holds the layout to the routed top of release 1.0
by its ``[frozen]`` table and goals:

.. code-block:: text

   SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed      (ports, placement, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  gatesim      20 of 20 items passed    (synth/test=short_resets and final/test=short_resets among them)
   PASS  mutants      2 of 2 items passed      (29 of 30 caught, control 18 of 20)
   PASS  ir           2 of 2 items passed      (VDD 2.1783 %, VSS 1.8796 %, at most 2.5)
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed      (cells_added 4 at most 8, cells_removed 0, cells_moved 0)
   SIGNOFF PASS zcull_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The surviving mutants are those of release 1.0: 10 and 91 in the slices' skid
buffer, the project's row in ``signoff/pending``, and 104, a clock gate's
enable that changes no output. No mutant was drawn in the new reset logic.

============================  ===================  ===================
Figure                        release 1.0          release 1.1
============================  ===================  ===================
setup slack, SS               +50.5 ps             +50.5 ps
hold slack, FF                +5.6 ps              +5.6 ps
static drop VDD / VSS         2.18% / 1.88%        2.18% / 1.88%
cells after synthesis         15,323               15,282
cells as placed               26,408               26,412
cell area                     4,381.5 um2          4,382.1 um2
power at the workload         189.7 mW             189.7 mW
mutants, all / control        29 of 30 / 90%       29 of 30 / 90%
============================  ===================  ===================

The worst paths of the top are those of release 1.0; the ECO's own paths keep
over 100 ps of setup slack. Synthesis of the patched RTL gives 41 cells fewer
than that of release 1.0, which only the equivalence checks and the gate-level
runs read; the ECO's netlist keeps release 1.0's structure and adds four
cells.

Own checks on the ECO's layout
==============================

In the release run of release 1.1 (``runs/release.rst``) the project's own
checks ran on the ECO's layout:

* flat timing over both levels: setup +26.0 ps at SS and hold +5.6 ps at FF
  (shift mode; +6.8 ps in the functional mode), as in release 1.0;
* the tap report: spread 0.5 ps SS and 0.4 ps FF, insertion 301 ps, skew
  71 ps SS and 46 ps FF across both levels, over 6,583 top registers with the
  new flop among them;
* SLVT 3.8% of the top's cells and 10.7% of all, hold buffers 8.79% of the
  top's cell area and 6.32% of all;
* the scan shift over all 20 chains;
* the four-state reset simulation on the patched RTL and on the routed
  netlists of both levels, in which no control output is unknown after reset;
  a netlist whose ``shd_valid`` buffer takes an undriven net fails it;
* the ECO stage's selftest and the floorplan and slice-port checks.

Not run or not shown
====================

* The stage's repair branch was not needed. It ran once in a scratch run with
  the miss forced: repair found no violation on the free nets, and the
  netlist came out unchanged.
* No mutant of sign-off's draw lies in the new reset logic. The bench case's
  power over it rests on the weaker fix, without the copy of the port
  register, which fails every one-cycle trial.
* The case was run with a pulse that spans rising edges. A pulse that ends
  within the first synchronizer stage's setup or hold window was not
  simulated; the specification's claim for it rests on the synchronizer's
  structure.
