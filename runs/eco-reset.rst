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
  proves the new netlist equal to a synthesis reference of the patched RTL.

The stage takes about a minute and a half at four threads, the proof under
ten seconds (``Verdict: EQUIVALENT``, scan held off, slices as boxes).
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
rerouted nets are the old and new reset nets, the slice reset register's old
data net and its output, the new flop's output and clock leaf, the scan link it
joined, ``scan_en``, ``test_mode``, its inverted copy and the net behind a
``test_mode`` buffer. Nothing beyond the changed logic moved, and the frozen
check holds placement, clock tree, ports, pins, pin order and outline to the
routed top of release 1.0, with the new flop listed as the one clock sink
added.

On the paths through changed pins the worst setup slack is +106.9 ps at SS
and the worst hold slack +28.6 ps at FF, in the stage's own extraction. The
worst setup path runs from the slice reset register through the hold gate into
the reset tree, whose new wire from that register carries 16.2 fF at a
257.5 ps slew at SS, within the limits.
