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
flat timing, SS setup / FF hold   +26.0 / +5.6 (both levels)        ``make flat-timing``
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
