=========================================
Flat timing across the slice boundary
=========================================

The flat timing check of release 1.6 (commit ``7978c60``) failed on a driver that its parasitics
left unannotated only when the driver had a load, and it took the loads from the driver's own net.
For a driver inside a slice whose net leaves the slice by an output port, the timer leaves the
module's ports out of that net's pins, so the driver had no load and was only counted, even when
the timer listed it as partly annotated. Every output of every slice is driven this way, and the
top's SPEF carries the wires from those outputs to the top's logic. The check could not tell
whether they had been extracted.

The mend is in commit ``610b0de``, and no layout changed. Every figure below was taken with the
check of ``610b0de``, or of ``7978c60`` where the table says so, on the netlists and parasitics of
the sign-off runs of release 1.6's release run.

Case and cause
==============

``tests/cases/top_spef_slice_outputs_cut.awk`` takes from the top's SPEF at SS every net whose
connections list an output pin of a slice instance: 728 nets, 182 a slice, none of which reaches
another slice. The check of ``7978c60`` passed on it::

    flat annotation: 0 unannotated drivers with loads, 1892 without loads (not judged)
    flat func SS setup: worst 25.1 ps, total negative 0.0 ps
    flat func SS hold: worst 22.0 ps, total negative 0.0 ps
    flat timing: 0 faults

The 182 drivers over the 1,710 of the intact SPEF are the output buffers of ``u_slice3``. The slack
did not move at SS, so the slack alone would not have shown the missing wires either.

Counting the loads on the flat net made those 182 drivers fail, but no others. The timer's
annotation report judges a net whose parasitics come from more than one SPEF only where the last
SPEF read reached it. The slices are read in the order ``u_slice0`` to ``u_slice3``, and the report
listed the outputs of ``u_slice3`` alone. Read in the reverse order, it listed the 182 outputs of
``u_slice0`` and none of the others::

    FAULT flat: partially unannotated driver u_slice0/output1204/Y (1 loads)
    flat annotation: 182 unannotated drivers with loads, 1710 without loads (not judged)

So the report cannot serve alone for the nets that cross the boundary.

Fix
===

``checks/annotation.tcl`` now does two things, and both flat timing and the flat view of the
hand-off model check use it.

* A listed driver's loads are counted on its flat net, across every level: its load pins and
  output ports, and the pins of its own net that lead to another level.
* Every net of a level that joins two or more pins or ports at that level, and whose flat net has
  a driver and a load, must be in that level's own SPEF, with exactly the pins and ports that the
  netlist gives it there. The top's nets are matched against the top's SPEF, and the nets inside
  each slice instance against the slice's SPEF. A net that is missing, or whose listed connections
  differ from the netlist's, is a fault.

On the release layouts that matches 25,524 nets of the top and 14,910 in each slice, all of them,
the slice's figure being the count of nets in its SPEF::

    flat annotation: 0 unannotated drivers with loads, 1710 without loads (not judged)
    flat parasitics in top: 25524 nets with a wire, 0 without their parasitics
    flat parasitics in u_slice0: 14910 nets with a wire, 0 without their parasitics

``make flat-timing-selftest`` keeps its two earlier cases and adds two built by the same script:
the 728 nets left out, and the same nets kept with their slice pins misnamed (``-v misname=1``)::

    top_spef_slice_outputs_cut: 728 nets left out
    flat parasitics in top: 25524 nets with a wire, 728 without their parasitics
    FAULT flat: top net _07803_ has a wire and no parasitics in flat_cut.spef
    top_spef_slice_outputs_cut: 728 nets misnamed
    FAULT flat: top net _07803_ has parasitics in flat_misnamed.spef that leave out
      u_slice3/spill_data[0] and name u_slice3/misnamed_spill_data[0], which it does not join

(the last line folded here). The selftest requires the count of nets found to equal the count the
script changed.

Before and after
================

======================================== ============================= ======================================
Case, func at SS                         check of ``7978c60``          check of ``610b0de``
======================================== ============================= ======================================
release SPEFs                            0 faults; 1,710 drivers       0 faults; 1,710 drivers without loads;
                                         without loads                 25,524 top and 4 x 14,910 slice nets
                                                                       matched
slice output nets left out of the top    0 faults, exit 0;             910 faults: 182 drivers partly
                                         1,892 without loads           annotated, 728 top nets without
                                                                       parasitics
slice output nets with misnamed pins     not run                       910 faults: 182 drivers, 728 top nets
slice SPEF with every name renamed       57,900 drivers, hold -14.2 ps 117,541 faults: 57,900 drivers,
                                                                       4 x 14,910 slice nets, hold -14.2 ps
setup uncertainty of 300 ps              setup -249.9 ps               setup -249.9 ps
======================================== ============================= ======================================

Drivers without loads
=====================

The 1,710 drivers that the timer lists as unannotated and that have no load on their flat net are
all outputs that nothing reads.

====================================================== =======
Drivers                                                Count
====================================================== =======
spare outputs in the slices (273 spares, four copies)  1,092
spare outputs in the top (588 spares)                  588
read data bits 48 to 63 of the output queue's high     16
register file
full-adder carry outputs (6 in the top, 1 a slice)     10
AXI address bits 1 and 0 of ``axi_araddr`` and         4
``axi_awaddr`` (input ports)
====================================================== =======

Flat figures again
==================

With the mended check, on the release layouts, func and shift modes:

======== =========================== ===========================
Corner   Setup (ps)                  Hold (ps)
======== =========================== ===========================
SS       +25.1 func, +1,557.2 shift  +22.0 func and shift
FF       +157.4 func, +1,733.4 shift +6.3 func and shift
======== =========================== ===========================

The flat view of ``make handoff-model-check`` on release 1.6's hand-off found the same: 0 faults,
1,710 drivers without loads, 25,524 and 14,910 nets matched, at the slow and fast corners.

Run of make signoff
===================

``make THREADS=4 signoff`` from a fresh clone of ``610b0de``, with an empty build folder and the
lock folder beside the clone, ended with exit status 0 after 178 minutes (07:35 to 10:33 UTC). It
rebuilt the routed DEF and GDS of both levels byte for byte equal to release 1.6's release run::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_field: 31 passed; not applicable: antenna, rebuilt, faults

Its flat timing gave the figures above at both corners and in both modes, its selftest failed each
of the four faulty inputs with the counts in the table, and the six field cases, the hand-off model
check and the view comparison passed. A CI run of ``make test`` from another fresh clone of
``610b0de``, with ``HOME`` unset, ended with 12 passed, 0 failed, in 16 minutes.

Not checked
===========

* The check of ``610b0de`` judged that each level's wires were extracted and listed with the right
  pins, not that the resistors reach them; a net whose SPEF lists every pin but joins some of them
  by no resistor was caught only where the timer's report reached it. Commit ``61765f6`` adds that
  judgement (run record Flat timing: resistors to every listed pin). The values in the SPEF are not
  judged.
* Nets with a driver and no load, and nets that join a single pin or port at their level, need no
  parasitics and are not judged.
* Why the timer's report depends on the order of the reads was not traced; the record gives only
  what it listed in each order.
