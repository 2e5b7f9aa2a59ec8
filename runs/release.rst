Release 1.6
===========

The release run of release 1.6, commit ``7978c60``, is recorded in the run record Reset ports and
flat annotation, section Release run: ``make THREADS=4 signoff SIGNOFF_FLAGS=--record`` from a
fresh clone with an empty build folder and the lock folder beside the clone, exit status 0 after
201 minutes, then ``signoff run --release`` for the slice, the top and the field's named
case in the same clone, with the record that the first runs wrote committed::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_field: 31 passed; not applicable: antenna, rebuilt, faults

It replaces the first release of 1.6 at commit ``dbafa01`` (run record Next base, section Release
run), whose handshake ports completed a transfer at the third edge after their reset pin fell and
whose flat timing check did not judge the parasitics' annotation. A first release run of
``028b5c4`` built both levels but lost sign-off's bench builds to the out-of-memory killer.

Release 1.5
===========

The release run started from a fresh clone of commit ``cc632df`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel15/build build
    make THREADS=4 signoff

It built release 1.4's slice and top from ``rtl/`` and ran their whole sign-off, the project's own
checks with the metal-only stage's three cases, ``make handoff`` and the hand-off's spare check, as
in release 1.4. It then applied ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, ran
``eco/change.tcl`` through the metal-only stage on release 1.4's routed top (proof EQUIVALENT),
synthesized the revised RTL as the reference of sign-off's equivalence check, ran the revision's
whole sign-off, its own checks, its hand-off and its spare check, and ended with exit status 0 after
96 minutes, with a CI run beside it for the first 22. The routed DEF and GDS of the slice and of
release 1.4's top came out byte for byte equal to release 1.4's release run, and those of the
revision to the working layouts whose whole sign-off is recorded in ``runs/signoff.csv``::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_rev: 31 passed; not applicable: antenna, rebuilt, faults

Then ``signoff run --release`` ran for the slice, release 1.4's top and the revision in the same
clone, each in its own folder::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zcull_rev: 31 passed; not applicable: antenna, rebuilt, faults

The revision's own checks passed on its layout: the floorplan check, the cell mix, the scan shift
over all 20 chains at their new lengths, the four-state reset on its routed netlist and on the
revised RTL, the tap report, flat timing over the revised top and the four slices, the slice's and
the top's port reports, the hold classes, the changed paths in both modes with their selftest, the
mask layers with their selftest, the spare check's selftest, the new bench runs against release 1.4
and the 22 mutants of the new logic with their selftest. The revision's hand-off manifest names
release 1.4's commit and the revision's, and marks 15 of its 24 files equal to release 1.4's
hand-off, which this run rebuilt byte for byte equal to release 1.4's own. A CI run of ``make test``
from another fresh clone of the same commit, with ``HOME`` unset, ended with 11 passed, 0 failed,
in 22 minutes.

================================ ================ ================ ==================================
Figure                            Release 1.4 top  Release 1.5      Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +20.1            +20.1            sign-off, release run
hold slack, FF (ps)               +10.5            +10.5            sign-off, release run
flat timing, SS setup / FF hold   +10.7 / +9.5     +9.3 / +9.5      ``make flat-timing``,
                                                                    ``make revision-checks``
changed paths, SS setup /                          +20.3 / +22.2    ``make revision-changed-paths``
FF hold (ps)
static drop VDD / VSS             2.07% / 1.76%    2.07% / 1.76%    sign-off; sums 2.34% / 2.13%
power at the workload (mW)        197.5            197.5            sign-off
line / branch coverage            99.4% / 99.3%    99.7% / 99.6%    sign-off (671 of 673 lines,
                                                                    269 of 270 branches)
mutants caught, all / control     30 of 30 / 95%   30 of 30 / 95%   sign-off; 22 of 22 by hand in the
                                                                    new logic
bench: packets per kcycle,        1,000, 12,       1,000, 12,       sign-off, bench runs
latency, bin switch (cycles)      1,071            1,071
cells as placed                   24,617           24,617           sign-off; 43 spares in use
frozen against release 1.4                         0 changes        sign-off's frozen check and goals
                                                   in 7 kinds;
                                                   0 cells added,
                                                   removed,
                                                   resized, moved
nets rerouted                                      94               the metal-only stage
masks                                              M1 to M7,        ``make revision-layers``
                                                   V1 to V6
scan chains                       1,788 and 1,789  chain 18 1,789   ``make revision-checks``
tap spread SS / FF (ps)           0.6 / 0.5        0.6 / 0.5        ``make top-taps``
insertion, skew SS (ps)           287, 67          291, 69          ``make top-taps``, tap report
SLVT, hold buffers (top)          5.2%, 3.62%      5.2%, 3.62%      ``make cell-mix-check``
slice port groups, top least      +70.5 ps         +69.2 ps         ``make top-ports``
================================ ================ ================ ==================================

Release 1.4's figures in the first column are those of its own release run; this run gave the same
for the base top. The tap report read the base top at 287.4 ps of insertion and 66.8 ps of skew at
SS, and the revision at 290.5 and 68.6 ps, with the same clock tree (the frozen check holds it). Its
extraction finds the revision's new wires beside the clock nets: the taps arrive 0.5 ps later and the
register interface's registers, among which the revision's wires run, up to 4.1 ps later. Sign-off's
hold and setup at the top did not move.

Release 1.4
===========

The release run started from a fresh clone of commit ``df0aa17`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel14/build build
    make THREADS=4 signoff

It synthesized, laid out and streamed the slice and the top from ``rtl/``, with the spare stage at
both levels, ran the whole sign-off of the slice and then of the top, the project's own checks with
the metal-only stage's three cases, ``make handoff`` and the hand-off's spare check, and ended with
exit status 0 after 75 minutes, with a CI run beside it for part of the time. The routed DEF
and GDS files of both levels came out byte for byte equal to the working layouts whose whole sign-off
runs are recorded in ``runs/signoff.csv``. The hand-off manifest names the commit with no local
changes::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    commit df0aa17493470f565b87b07bb0cc628a4293070a

Then ``signoff run --release`` ran at each level in the same clone, each run in its own folder, with
the release bars and nothing allowed open::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run, from commit ``07f25a5``, ended with exit status 2 after 80 minutes: both
sign-offs passed, with the same layouts, but the project's floorplan check failed both levels
because its chain rule counted the spare flip-flops (13 in the slice, 29 at the top) as scan flops
on no chain. The spares stay out of the chains by plan, so the check now leaves them out of that rule.
Nothing in the layouts changed.

The project's own checks passed on the same layouts: the floorplan checks of both levels, flat
timing, the tap report, the cell mix, the scan shift over all 20 chains, the four-state reset
simulation on the RTL and on the routed netlists with its faulty netlist, the request port
assertion's selftest, the slice's and the top's port reports, the slice view comparison, the ECO
stage's selftest, the metal-only stage's three cases, the spare check of both levels with its
faulty DEF, the top's hold buffers by class, and the spare check of the hand-off. A CI run of
``make test`` from another fresh clone of the same commit ended with 10 passed, 0 failed, in 21
minutes, beside the release run. ``make handoff-model-check``, run in the release clone after the release run, found
the top's timing view within 4.0 ps of flat timing on every port group at SS and FF.

================================ ================ ================ ==================================
Figure                            Slice            Top              Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +31.9            +20.1            sign-off, release run
hold slack, FF (ps)               +9.4             +10.5            sign-off, release run
flat timing, SS setup / FF hold   +10.7 / +9.5     both levels      ``make flat-timing``
static drop VDD / VSS             0.27% / 0.37%    2.07% / 1.76%    sign-off; sums 2.34% / 2.13%
power at the workload (mW)        38.9             197.5            sign-off
line / branch coverage            100% / 100%      99.4% / 99.3%    sign-off (663 of 667 lines,
                                                                    266 of 268 branches at the top)
cells as placed                   14,622           24,617           sign-off; 83,105 in all, spares
                                                                    included
spares with their ties            286 in 13        638 in 29        ``make spares-check``
                                  groups           groups
cells after synthesis             12,000           16,427           sign-off
cell area (um2)                   1,892.7          4,296.6          sign-off
die area (um2)                    4,853.4          28,234.1         sign-off; goals 5,100 and 29,600
mutants caught, all / control     29 of 30 / 100%  30 of 30 / 95%   sign-off
bench: packets per kcycle,        1,000, 12,       1,000, 12,       sign-off, bench runs
latency, bin switch (cycles)      1,071            1,071
tap spread SS / FF (ps)           0.6 / 0.5                         ``make top-taps``
insertion, skew SS (ps)           287, 67                           ``make top-taps``
SLVT, hold buffers                21.4%, 3.33%     5.2%, 3.62%      ``make cell-mix-check``; whole
                                                                    16.6%, 3.43%
slice views against sign-off      0 points over                     ``make slice-view-compare``
top view against flat timing                       within 4.0 ps    ``make handoff-model-check``
slice port groups                 least +50.1 ps   least +70.5 ps   ``make slice-ports top-ports``,
                                  within share     within budget    both on the responses
metal-only change, case (a)                        0 cells added,   ``make metal-eco-selftest``
                                                   removed,
                                                   resized or
                                                   moved; 17 nets
                                                   rerouted
================================ ================ ================ ==================================

Release 1.3 was built once more in this release's work, from a fresh clone checked out at
``6a03e2c`` with the lock folder beside it. ``make THREADS=4 signoff`` ended with exit status 0
after 74 minutes, with SIGNOFF PASS for the slice (29 passed) and the top (30 passed), its sign-off
figures equal to those of its release run, and the DEF and GDS files of both levels byte for byte
equal to them.

Still open after release 1.4: no metal-only stage for the slice master, the memory response inputs
as the largest class of the top's hold buffers, the two survivors that change no output by argument
only, the unbuilt 32-lane slice, and the plan's state-loop budget.


Release 1.3
===========

The release run started from a fresh clone of commit ``6a03e2c`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel13/build build
    make THREADS=4 signoff

It synthesized, laid out and streamed the slice and the top from ``rtl/`` at 833.3 ps, ran the whole
sign-off of the slice and then of the top, the project's own checks and ``make handoff``, and ended
with exit status 0 after 65 minutes, with a CI run and the slice's release run beside it for part of
the time. The routed DEF and GDS files of both levels came out byte for byte equal to the working
layouts whose whole sign-off runs are recorded in ``runs/signoff.csv``. The hand-off manifest names
the commit with no local changes::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    commit 6a03e2c92ecec4746c74c251919619fd1c8e29b8

Then ``signoff run --release`` ran at each level in the same clone, each run in its own folder, with
the release bars and nothing allowed open::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on the same layouts: the floorplan checks of both levels, flat
timing, the tap report, the cell mix, the scan shift over all 20 chains, the four-state reset
simulation on the RTL and on the routed netlists with its faulty netlist, the request port
assertion's selftest, the slice's and the top's port reports, the slice view comparison (0 points
over the tolerance among 47,165 at SS and 49,197 at FF) and the ECO stage's selftest, whose slowed
path (``u_distributor.outstanding[6]``, +50.4 ps before the change) fell to -23.8 ps, was repaired
by one resized cell to +17.5 ps and proved, and whose inverted case ended ``NOT-EQUIVALENT``. A CI
run of ``make test`` from another fresh clone of the same commit ended with 9 passed, 0 failed, in
25 minutes, beside the release run. ``make handoff-model-check``, run in the release clone after the
release run, found the top's timing view within 3.7 ps of flat timing on every port group at SS and
FF.

================================ ================ ================ ==================================
Figure                            Slice            Top              Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +22.6            +19.4            sign-off, release run
hold slack, FF (ps)               +8.1             +8.8             sign-off, release run
flat timing, SS setup / FF hold   +16.2 / +9.7     both levels      ``make flat-timing``
static drop VDD / VSS             0.23% / 0.23%    2.07% / 1.76%    sign-off; sums 2.30% / 1.99%
power at the workload (mW)        38.9             197.2            sign-off
line / branch coverage            100% / 100%      99.4% / 99.3%    sign-off (663 of 667 lines,
                                                                    266 of 268 branches at the top)
cells as placed                   14,703           26,983           sign-off; 85,795 in all
cells after synthesis             11,894           16,435           sign-off
cell area (um2)                   1,887.9          4,457.0          sign-off
die area (um2)                    4,853.4          28,234.1         sign-off; goals 5,100 and 29,600
mutants caught, all / control     29 of 30 / 100%  30 of 30 / 95%   sign-off
bench: packets per kcycle,        1,000, 12,       1,000, 12,       sign-off, bench runs
latency, bin switch (cycles)      1,071            1,071
tap spread SS / FF (ps)           0.6 / 0.4                         ``make top-taps``
insertion, skew SS (ps)           298, 80                           ``make top-taps``
SLVT, hold buffers                17.7%, 5.28%     3.6%, 8.77%      ``make cell-mix-check``; whole
                                                                    13.3%, 6.58%
slice views against sign-off      0 points over                     ``make slice-view-compare``
top view against flat timing                       within 3.7 ps    ``make handoff-model-check``
slice port groups                 least +48.8 ps   two uses, least  ``make slice-ports top-ports``
                                  (responses)      +45.4 ps (fill)
================================ ================ ================ ==================================

Release 1.2 was built once more in this release's work, from a fresh clone checked out at
``1870b7e`` with no lock folder beside it, since the lock now holds the 1.2 GHz limits.
``make THREADS=4 signoff`` ended with exit status 0, with SIGNOFF PASS for the slice (28 passed) and
the top (29 passed), and its sign-off figures equal those of its release run (run record Speed
grade, section Release 1.2 rebuilt).

Still open after release 1.3: the top's use of six slice port groups over the budgets it was derived
from (each group's two uses fit in the period), the top's hold-buffer share of 8.77% against 10%,
the two survivors that change no output by argument only, the unbuilt 32-lane slice, and the plan's
state-loop budget.


Release 1.2
===========

The release run started from a fresh clone of commit ``1870b7e`` with an empty build folder and the
lock folder beside the clone::

    git clone ... && ln -s /var/cache/zcull-rel12b/build build
    make THREADS=4 signoff

It synthesized, laid out and streamed the slice and the top from ``rtl/``, with no patch, ran the
whole sign-off of the slice and then of the top, the project's own checks and ``make handoff``, and
ended with exit status 0 after 30 minutes. The routed DEF files of both levels came out byte for
byte equal to the working layouts of commit 1ebf4be, whose whole sign-off runs are recorded in
``runs/signoff.csv``. The hand-off manifest names the commit with no local changes::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    commit 1870b7e7fc57c27ea36c7c852df14ef450d79e31

Then ``signoff run --release`` ran at each level in the same clone, each run in its own folder, with
the release bars and nothing allowed open::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run, from commit ``940adb7``, ended with exit status 2: both sign-offs passed, but
the project's floorplan check failed eleven slice ports that lay above 76% of the slice's height.
The port span (two M4 tracks a port with 15% to spare, 47.9 um) reaches 77.7% of the smaller
slice, so the specification and the check now hold the ports within four fifths of the height.
Nothing in the layouts changed.

The project's own checks passed on the same layouts: the floorplan checks of both levels, flat
timing, the tap report, the cell mix, the scan shift over all 20 chains, the four-state reset
simulation on the RTL and on the routed netlists with its faulty netlist, the request port
assertion's selftest, the slice ports, the slice view comparison and the ECO stage's selftest, whose
slowed path was repaired from -39.3 to +9.5 ps and proved, and whose inverted case ended
``NOT-EQUIVALENT``. A CI run of ``make test`` from another fresh clone of the same commit ended
with 9 passed, 0 failed, in 13 minutes, beside the release run.

================================ ================ ================ ==================================
Figure                            Slice            Top              Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +41.7            +8.2             sign-off, release run
hold slack, FF (ps)               +10.1            +2.1             sign-off, release run
flat timing, SS setup / FF hold   +12.3 / +2.1     both levels      ``make flat-timing``
static drop VDD / VSS             0.30% / 0.28%    1.96% / 1.68%    sign-off; sums 2.26% / 1.95%
power at the workload (mW)        37.0             188.5            sign-off
cells as placed                   14,709           24,193           sign-off; 83,029 in all
cells after synthesis             12,224           15,403           sign-off
cell area (um2)                   1,891.2          4,144.9          sign-off
die area (um2)                    4,906.6          28,234.1         sign-off; goals 5,000 and 29,300
mutants caught, all / control     29 of 30 / 100%  30 of 30 / 95%   sign-off
bench: packets per kcycle,        1,000, 11,       1,000, 11,       sign-off, bench runs
latency, bin switch (cycles)      1,070            1,070
tap spread SS / FF (ps)           0.3 / 0.2                         ``make top-taps``
insertion, skew SS (ps)           309, 83                           ``make top-taps``
SLVT, hold buffers                18.2%, 4.43%     5.8%, 5.64%      ``make cell-mix-check``; whole
                                                                    14.6%, 4.86%
slice views against sign-off      0 points over                     ``make slice-view-compare``
top view against flat timing                       within 2.6 ps    ``make handoff-model-check``
================================ ================ ================ ==================================

Release 1.1 was rebuilt once more after this run, from a fresh clone checked out at ``e9fa5f0``
with no lock folder beside it, as in its own release run. ``make THREADS=4 signoff`` ended with
exit status 0 after 23 minutes, with SIGNOFF PASS for the slice (28 passed) and for the ECO's top
(30 passed), and its routed DEF files of both levels equal those of its release run byte for byte.

Still open after release 1.2: the top's thin margins (setup +8.2 ps at SS, hold +2.1 ps at FF),
the two survivors that change no output by argument only, the unbuilt 32-lane slice, and the
plan's state-loop budget.


Release 1.1
===========

The release run started from a fresh clone of commit ``e9fa5f0`` with an empty build folder::

    git clone ... && ln -s /var/cache/zcull-rel11/build build
    make THREADS=4 signoff

It synthesized, laid out and streamed the slice, rebuilt the routed top of release 1.0 from the
committed RTL, applied the core reset ECO to it (``make eco``, with its proof), streamed the ECO's
top, ran the whole sign-off of the slice and then of the ECO's top, the project's own checks and
``make handoff``, and ended with exit status 0 after 27 minutes. The clone had no lock folder beside
it, so the lock check was not applicable in these two runs. The routed DEF files of the slice, of the
rebuilt top of release 1.0 and of the ECO's top came out byte for byte equal to the working layouts,
and the rebuilt top equals release 1.0's. The hand-off manifest names the commit with no local
changes::

    SIGNOFF PASS zcull_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    commit e9fa5f0ec9642906e3f1aa9a06714ad33774d04b

Then ``signoff run --release`` ran at each level in the same clone, with the lock folder beside it
and each run in its own folder, with the release bars and nothing allowed open::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on the same layouts: flat timing, the tap report, the cell mix, the
scan shift over all 20 chains (the ECO's flop lengthens chain 18 to 1,687 flops), the four-state
reset simulation on the patched RTL and on the routed netlists, the slice ports, the floorplan checks
and the ECO stage's selftest, whose bad change ended ``NOT-EQUIVALENT``. A CI run of ``make test``
from another fresh clone of the same commit ended with 8 passed, 0 failed, in 12 minutes, beside the
release run.

================================ ================ ================ ==================================
Figure                            Slice            Top              Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +26.9            +50.5            sign-off, release run
hold slack, FF (ps)               +7.8             +5.6             sign-off, release run
flat timing, SS setup / FF hold   +26.0 / +5.6     both levels      ``make flat-timing``
static drop VDD / VSS             0.22% / 0.20%    2.18% / 1.88%    sign-off; sums 2.39% / 2.08%
power at the workload (mW)        37.3             189.7            sign-off
cells as placed                   16,151           26,412           sign-off; 91,016 in all
cells after synthesis             13,010           15,282           sign-off
cell area (um2)                   2,157.8          4,382.1          sign-off
die area (um2)                    5,216.4          30,040.2         sign-off
mutants caught, all / control     28 of 30 / 95%   29 of 30 / 90%   sign-off
line / branch coverage            94.8% / 95.2%    97.8% / 97.5%    sign-off
bench: packets per kcycle,        1,000, 11,       1,000, 11,       sign-off, bench runs
latency, bin switch (cycles)      1,070            1,070
ECO against release 1.0                           4 added, 0       sign-off's frozen check
                                                  removed, resized
                                                  or moved; 13
                                                  nets rerouted
tap spread SS / FF (ps)           0.5 / 0.4                         ``make top-taps``
insertion, skew SS (ps)           301, 71                           ``make top-taps``
SLVT, hold buffers                13.5%, 5.06%     3.8%, 8.79%      ``make cell-mix-check``; whole
                                                                    10.7%, 6.32%
================================ ================ ================ ==================================

Still open after release 1.1: the slice's skid buffer (row ``skid-buffer`` in ``signoff/pending``)
with the same surviving mutants, the two survivors that change no output by argument only, and the
difference between the slice's timing views and sign-off's own extraction (run record Slice timing
views).


Release 1.0
===========

The release run started from a fresh clone of commit ``fd4c6e9`` with an empty build folder::

    git clone ... && ln -s /var/cache/zcull-rel build
    make THREADS=4 signoff

It synthesized, laid out and streamed both levels, ran the whole sign-off of the slice and then of
the top, the project's own checks and ``make handoff``, and ended with exit status 0 after 29.9
minutes (a CI run of ``make test`` shared the machine for its first 13 minutes). Both routed DEF
files came out byte for byte equal to the layouts of sign-off run 3, so every layout figure of run 3
stands. The hand-off manifest names the commit with no local changes::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    commit fd4c6e9626ed039161dea4464dd20f59695229ef

Then ``signoff run --release`` ran at each level in the same clone, each into its own folder, with
the release bars and nothing allowed open::

    SIGNOFF PASS zcull_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS zcull: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars judge the command's own checks. The project's own row ``skid-buffer`` in
``signoff/pending`` is not one of them, so it stays listed beside a passing release.

================================ ================ ================ ==================================
Figure                            Slice            Top              Source
================================ ================ ================ ==================================
setup slack, SS (ps)              +26.9            +50.5            sign-off, release run
hold slack, FF (ps)               +7.8             +5.6             sign-off, release run
flat timing, SS setup / FF hold   +26.0 / +5.6     both levels      ``make flat-timing``
static drop VDD / VSS             0.22% / 0.20%    2.18% / 1.88%    sign-off; sums 2.39% / 2.08%
power at the workload (mW)        37.3             189.7            sign-off
cells as placed                   16,151           26,408           sign-off; 91,012 in all
cells after synthesis             13,010           15,323           sign-off
cell area (um2)                   2,157.8          4,381.5          sign-off
die area (um2)                    5,216.4          30,040.2         sign-off
mutants caught, all / control     28 of 30 / 95%   29 of 30 / 90%   sign-off
line / branch coverage            94.8% / 95.2%    97.8% / 97.5%    sign-off
bench: packets per kcycle,        1,000, 11,       1,000, 11,       sign-off, bench runs
latency, bin switch (cycles)      1,070            1,070
tap spread SS / FF (ps)           0.5 / 0.4                         ``make top-taps``
insertion, skew SS (ps)           301, 71                           ``make top-taps``
SLVT, hold buffers                13.5%, 5.06%     3.8%, 8.79%      ``make cell-mix-check``; whole
                                                                    10.7%, 6.32%
================================ ================ ================ ==================================

Still open after the release: the slice's skid buffer, which the top's ports never write (row
``skid-buffer`` in ``signoff/pending``), with two surviving mutants at each level in it, and the two
survivors that change no output by argument only (run record Sign-off runs, section After run 3).
