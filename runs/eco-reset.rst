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
