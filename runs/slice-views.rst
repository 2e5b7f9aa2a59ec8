=====================
Slice timing views
=====================

The top is built and signed off with the slice's timing views, and the same
views are handed off with the slice. Every view of the slice is written by
``flow/views.tcl``, one corner a session, from the slice's hand-off SPEF
(``build/zcull_slice/final.spef``). That file is written by ``flow/spef.tcl``
with OpenROAD's extractor, the one that sign-off runs, from the DEF that
sign-off reads, with the kit's extraction rules and the via resistances of the
kit's RC script. The hand-off views are copies of the build views. The top's
hand-off SPEF, and the ECO top's, are written by the same script with the
slice's abstract.

``make slice-view-compare`` fails unless the hand-off views equal the build
views and every table point of the build views is within 0.5 ps or 1% of
views written from the SPEF of the slice's last sign-off run
(``SIGNOFF_SLICE``). Points are compared where both views have the same index
values, for slews up to 80 ps and loads up to 11.52 fF.

Causes
======

The figures below were measured on the routed slice of release 1.1, each
cause alone, as the largest difference of any view point (SS / FF). The
reference is sign-off's ``SS.spef`` of the release 1.1 slice; ``FF.spef`` and
``TT.spef`` are the same file.

Via resistances
---------------

The technology LEF gives the cut layers no resistance, and the kit's RC script
sets them in the library's resistance unit, the kilohm: 17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8. The session that wrote
the build views read the libraries first and so had the kit's values. The SPEF
script read no library, and the router took the same numbers as ohms, a
thousandth of the kit's. Its SPEF held 52% less resistance in all, and the views
written from it were up to 17.0 ps away from the build views. This is the
whole of the difference between the build and the hand-off views: a SPEF from
the router with the via resistances kept gives views within 0.2 ps of the
build views, with no point over the tolerance. Sign-off sets the same values by
layer name, and V9 to 6.3 ohm, which no signal net uses.

The extractor
-------------

With the via resistances right, the router's own extraction still finds 9.1%
more capacitance than sign-off's over the slice's 16,718 nets (24.90 pF
against 22.82 pF), with resistance within 1.8%. Its views are up to 14.4 ps
from views written from sign-off's SPEF (clock to output of ``spill_data`` at
SS). None of the router's older extraction versions comes nearer than 6.7% and
11.8 ps. On a later top layout the router's extraction found 8.2% more
capacitance than sign-off's. The router's extraction is therefore no longer used
for the hand-off parasitics.

No effect
---------

The timing option of the router's extraction, which hands the result to the
timer without a list of couplings, moves no point by more than 0.08 ps. Timing
the build views on the in-session extraction rather than on a SPEF written and
read back moves none by more than 0.20 ps. The process corner definition
leaves the SPEF unchanged in both extractors. The merge resistance of 50 ohm
and the coupling threshold of 0.1 fF in sign-off's log are OpenROAD's
defaults, and given to the router they leave its SPEF unchanged. A DEF written
again from the router's database gives the same SPEF as the DEF that sign-off
read. The RC script in the views session changes no point once a SPEF is
read.

==========================================  ===============  ===============  ==============
Cause, measured alone                       SS (ps)          FF (ps)          points over, SS
==========================================  ===============  ===============  ==============
via resistances lost in the SPEF script     16.98            16.71            40,393
router's extraction against sign-off's      14.41            5.90             27,313
same, oldest router extraction version      11.78            5.30             17,431
no via resistances in sign-off's extractor  15.78            15.56            40,240
timing option of the router's extraction    0.08             0.01             0
in-session extraction against SPEF          0.20             0.01             0
corner, merge resistance, coupling, DEF     0                0                0
==========================================  ===============  ===============  ==============

Fix
===

``flow/spef.tcl`` now runs on OpenROAD. It reads the LEF files, the slow
libraries for their units, and the DEF, sources the RC script and extracts with
the kit's rules on one thread, as sign-off does. On the release 1.1 slice its
SPEF equals sign-off's ``SS.spef`` but for the ``*DATE`` line, and on a top
layout it equalled that layout's own sign-off ``SS.spef`` in the same way.
``flow/views.tcl`` no longer extracts in the session and stops on a routed
level without a SPEF. The slice's build views are written from the hand-off
SPEF, and ``make handoff`` copies them.

``make slice-view-compare`` on the release 1.1 slice, with ``SIGNOFF_SLICE``
pointing at its sign-off parasitics:

.. code-block:: text

   slow: build and hand-off view against sign-off's extraction
   points compared 47897, over 0.5 ps and 1%: 0
   rising_edge cell_fall      largest   +0.00 ps (  0.0%) at bin_busy (0, 0.2665): 342.52 then 342.52, 0 points over
   fast: build and hand-off view against sign-off's extraction
   points compared 49479, over 0.5 ps and 1%: 0

The largest differences in ps (SS / FF) and the points over the tolerance,
before and after:

=====================  ============  ================  ==============  =====================
Views                  release 1.1   points over       now             points over
=====================  ============  ================  ==============  =====================
build to hand-off      17.0 / 16.7   40,402 / 45,085   the same files
build to sign-off      14.4 / 5.9    27,320 / 17,046   0.00 / 0.00     0 / 0
hand-off to sign-off   14.7 / 16.6   36,471 / 41,225   0.00 / 0.00     0 / 0
=====================  ============  ================  ==============  =====================

The views written from the new SPEF equal, byte for byte, the views written
from sign-off's SPEF at SS and FF.

Release 1.2
===========

On the slice of release 1.2, after its whole sign-off, ``make slice-view-compare``
again found the build and hand-off views identical and no point over the
tolerance against views written from sign-off's SPEF:

.. code-block:: text

   slow: build and hand-off view against sign-off's extraction
   points compared 48003, over 0.5 ps and 1%: 0
   fast: build and hand-off view against sign-off's extraction
   points compared 49683, over 0.5 ps and 1%: 0

The top of release 1.2 was built and signed off with these views, and its
timing view agreed with flat timing within 2.6 ps at its ports (``make
handoff-model-check``).

Not checked
===========

The comparison on the release 1.1 slice was not followed by a top built with
its views; the top of release 1.2 was. The typical corner was not compared.
The sign-off folder of the release 1.1 slice was overwritten by a later run
during this work, so the comparison above read a SPEF extracted again in the
same way, which had been found equal to the release's ``SS.spef`` but for the
date line before that. Sign-off renames hierarchical names with escaped
slashes before it extracts, and ``flow/spef.tcl`` does not: a layout with such
names would give a SPEF that sign-off's names do not match. Neither the slice
nor the top checked here had any.
