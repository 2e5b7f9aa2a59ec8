==========================================
Flat timing: resistors to every listed pin
==========================================

The flat timing check of commit ``610b0de`` (run record Flat timing across the slice boundary)
matched each level's nets against that level's own SPEF by the pins and ports that each net lists.
Whether the wires reach those pins it left to the timer's annotation report, which judges a net
whose parasitics come from several SPEFs only where the last SPEF read reached it. A top net could
therefore list a slice pin with no resistor to it, and the check passed while the loads behind that
pin were timed with no wire delay.

The mend is in commit ``61765f6``, and no layout changed. Every figure below was taken on the
netlists and parasitics of release 1.6's release run at ``7978c60``, with the check of
``61765f6``, or of ``610b0de`` where the text says so, and in the run of ``make signoff`` at the
end.

Cause
=====

The check read only the ``*CONN`` section of each net. The timer does not stop on a net whose
``*RES`` lines reach only some of its listed pins. It warns of loads not
joined to their drivers, and its annotation report lists the drivers, only for nets that reach the
slice whose SPEF was read last; the warning names that slice's SPEF even when the resistors
are missing from the top's. In the top's case for every slice below it counted 412 loads of 253
nets, and its report listed 253 drivers, all on nets that reach ``u_slice3``. The project's check had no judgement of its own on
the resistors, so which faults it found depended on the read order.

Fix
===

``checks/annotation.tcl`` reads the ``*RES`` lines of every net from the SPEF that it already reads
for each level, groups the nodes that resistors join, and fails a net that it matches when the
pins and ports that the net lists do not all fall in one group. The fault names the pins and ports
left apart from the group that holds most of them. Each level's line gives the count on its own::

    flat parasitics in top: 25524 nets with a wire, 0 without their parasitics, 0 with a pin or port that no resistor joins

A resistor line that cannot be read, or a net with no ``*END``, is a fault. The judgement reads the
files, not the timer's state, so the order in which the SPEFs are read does not change it.

Cases
=====

Two scripts under ``tests/cases/`` keep every net with its connections and capacitances, take out
each resistor that reaches a slice input, and number the rest again:
``top_spef_slice_inputs_unjoined.awk`` on the top's SPEF (for every slice, or with ``-v
only=u_slice0`` for one), and ``slice_spef_inputs_unjoined.awk`` on the slice's SPEF at its input
ports. Each of the 1,012 slice input pins in the top's SPEF is a leaf of its net's resistor tree,
so taking out its resistor leaves every other pin of the net joined. ``make flat-timing-selftest``
runs all three cases at SS in func mode and requires the count of nets found to equal the count
that the script changed.

============================================ ============================ ===============================
Case, func at SS                             check of ``610b0de``         check of ``61765f6``
============================================ ============================ ===============================
release SPEFs                                0 faults                     0 faults; 25,524 top and 4 x
                                                                          14,910 slice nets joined
top, every slice's inputs (731 nets)         253 faults, exit 1: the 253  984 faults: 731 nets unjoined,
                                             drivers whose nets reach     the same 253 drivers
                                             ``u_slice3``, read last
top, ``u_slice0``'s inputs (253 nets)        2 faults, exit 1: 2 drivers  255 faults: 253 nets unjoined,
                                             whose nets reach all four    the same 2 drivers
                                             slices
the same, slices read in reverse order       not run                      506 faults: 253 nets unjoined,
                                                                          253 drivers
slice, its input ports (253 nets)            253 faults, exit 1: the top  1,265 faults: 253 nets unjoined
                                             drivers of ``u_slice3``'s    in each of the four instances,
                                             inputs                       253 drivers
============================================ ============================ ===============================

In every case the slack moved by at most 0.1 ps (setup +25.1 or +25.2 ps, hold +22.0 ps), so the
slack would not have shown the missing wires either. The drivers in the table were sorted by the
slices that their nets reach on a copy of the check of ``61765f6`` that prints every fault line;
the check of ``610b0de`` gave the same counts. So the check of ``610b0de`` found 2 of the 253 nets
of the case for ``u_slice0`` alone, and 253 of 731 in the case for every slice.

Figures on the release layouts
==============================

The new judgement covers every net that the check matches: 25,524 nets of the top, 1,459 of which
reach a slice pin (731 to slice inputs, 728 from slice outputs), and 14,910 nets in each slice
instance, 85,164 in all. All of them are joined, at SS and FF in both modes, and the flat slack did
not move:

======== =========================== ===========================
Corner   Setup (ps)                  Hold (ps)
======== =========================== ===========================
SS       +25.1 func, +1,557.2 shift  +22.0 func and shift
FF       +157.4 func, +1,733.4 shift +6.3 func and shift
======== =========================== ===========================

The flat view of the hand-off model check (``checks/model_ports.tcl``) on release 1.6's hand-off at
the slow and fast corners found the same: 0 faults, 1,710 drivers without loads,
25,524 and 14,910 nets matched and joined.

Run of make signoff
===================

``make THREADS=4 signoff`` from a fresh clone of ``61765f6``, with an empty build folder, ended
with exit status 0 after 206 minutes (15:45 to 19:12 UTC). It rebuilt the routed DEF and GDS of
both levels byte for byte equal to release 1.6's release run::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_field: 31 passed; not applicable: antenna, rebuilt, faults

Its flat timing gave the figures above at both corners and in both modes, with every net joined;
its selftest failed each of the seven faulty inputs with the counts above and in the run record
Flat timing across the slice boundary; the hand-off model check's flat view found 0 faults and
every net joined at both corners; the six field cases, the view comparison and every other own
check passed. A CI run of ``make test`` from another fresh clone of ``61765f6``, with ``HOME``
unset and beside that run, ended with 12 passed, 0 failed, in 22 minutes.

Not checked
===========

* The check judges that each level's nets were extracted, listed with the right pins and ports,
  and joined to all of them by resistors; it does not judge the values of the resistors and
  capacitances.
* Nets with a driver and no load, and nets that join a single pin or port at their level, need no
  parasitics and are not judged.
* Why the timer's report depends on the order of the reads was not traced.
