# filbert-zcull

filbert-zcull is the multisample depth-bounds early-cull unit of one GPU raster pipe. It takes one
4x4-pixel tile packet at 4x MSAA per cycle from the rasterizer, tests the 64 covered samples
against up to four conservative depth planes kept for each tile of the current 512-tile bin, and
sends the trimmed coverage mask to shader launch. A bin engine spills and fills the tile state over
a 256-bit memory stream, and software configures the unit over AXI4-Lite. The top level `zcull`
holds the queues, distributor, merge, bin engine and registers around four copies of the hardened
partition `zcull_slice`, which each own a quarter of the tiles in four register-file macros. The
design is implemented in ASAP7 at 1.2 GHz. Release 1.6 is a full-layer base built from `rtl/`: it
takes in release 1.5's idle bit, reads `ID` 0x5A430003, and carries a revision field in `ID[3:0]`
that a change of any one metal layer from M2 to M7 can alter.

![Routed top level with its four slices](runs/zcull.png)

## Release 1.6, the next base

Release 1.6 is commit `7978c60`. Later commits change documents, pictures, the sign-off record,
one bench case and the flat timing check, and no layout. It replaces the first release of 1.6 at
`dbafa01`, whose handshake ports still completed a transfer at the third edge after their reset pin
fell and whose flat timing check did not judge the parasitics' annotation; the top was laid out
again with both mended. Every figure below comes from its release run (`runs/release.rst`) unless
its row names another: `make THREADS=4 signoff SIGNOFF_FLAGS=--record` from a fresh clone with an
empty build folder, which builds both levels to GDS, runs their whole sign-off and that of the
revision field's named case, the field's six cases, the project's own checks with the metal-only
stage's three cases, and the hand-off with its manifest; then `signoff run --release` at both
levels and for the named case. The run records are `runs/next-base.rst`, `runs/reset-ports.rst`
for the mends and the new top, `runs/flat-boundary.rst` for the flat check's nets across the
slice boundary, mended in commit `610b0de`, and `runs/flat-resistors.rst` for its judgement of the
resistors to every listed pin, added in commit `61765f6`.

| Target | Limit | Release 1.6 | Run |
|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS, whole, then `--release` | slice PASS, 28 checks; top PASS, 29 checks; `--release` PASS, 29 and 30 checks with the record | release run, `signoff/zcull_slice.toml`, `signoff/zcull.toml` |
| revision field, named case M4, whole | SIGNOFF PASS with its own configuration and `[frozen]` | PASS, 30 checks, frozen against the base's routed top with 0 cells added, removed, resized or moved; `--release` PASS, 31 checks | release run, `signoff/zcull_field.toml` |
| revision field, six single-layer swaps | proof EQUIVALENT, frozen, one mask changed, DRC and LVS | M2 to M7, one case each (bits 0, 1, 2, 3, 0, 1): every proof EQUIVALENT, each case's own layer the only mask changed, sign-off's frozen, DRC, LVS and routing pass | release run (`make signoff`, which runs them as `make field-checks` does) |
| ladders | no other net across a ladder's area on M2 to M7 | 0 of 25,548 other nets; four areas of 0.90 to 0.98 by 1.04 to 1.34 um; the check fails on a net drawn across | `make field-ladder-check field-ladder-check-selftest` |
| `ID` and idle bit | 0x5A430003; `STATUS[6]` as the interface gives it | runs `+test=revision` and `+test=idle` pass on the RTL, the synthesized and the routed netlist of both levels; the named case's bench reads 0x5A430007 on its routed netlist | release run, sign-off's bench and gate-level runs |
| handshake ports in reset | no port accepts a transfer while the logic behind it is in reset | every handshake output low from the edge at which its domain enters reset; `+test=reset_ports` (each reset alone with every port mid-handshake, and in `test_mode`) passes on the RTL and the synthesized and routed netlists, and fails with 21 errors on the RTL of `dbafa01` | release run, sign-off's bench and gate-level runs |
| idle terms that the ports cannot see | the implication asserted in every cycle of every run | held at every `clk` edge of all 12 runs at RTL; fires on a queue whose reads never reach its head | `make idle-assert-check idle-assert-selftest` |
| core clock, setup at SS | 833.3 ps | +31.9 ps slice, +34.5 ps top (`dbafa01`: +6.2; release 1.5: +20.1) | release run, sign-off of each level |
| hold at FF | 0 | +9.4 ps slice, +6.3 ps top (`dbafa01`: +5.4; release 1.5: +10.5) | release run, sign-off of each level |
| flat timing over the top and four slices | no negative slack, every loaded net with parasitics | setup +25.1 ps (SS), hold +6.3 ps (FF), func and shift; every net with a wire in its level's SPEF with exactly its pins, and joined to all of them by its resistors (25,524 top, 1,459 of them at a slice pin, and 14,910 in each slice); every driver with a load annotated, loads counted across the hierarchy; 1,710 drivers without loads, all spare or unused outputs; fails on a slice SPEF whose names match nothing, on a top SPEF that leaves out or misnames the slice outputs' nets, and on SPEFs with no resistor to the slice inputs, at the top (731 nets, or 253 for `u_slice0` alone) or in the slice (253 nets) | `make flat-timing flat-timing-selftest` in `make signoff` from a fresh clone of `61765f6`, same layouts byte for byte (run record Flat timing: resistors to every listed pin) |
| minimum input delays | derived, stated as the sender's requirement | 0 on every input, the specification's limit; a kit register's 21 ps stated as margin not counted on | interface description and integration notes, Minimum input delays |
| memory response hold class | fixed at its cause, 10 ps margin kept | open: 1,000 buffers (`dbafa01`: 830; release 1.5: 968); response inputs' setup at SS +37.7 / +95.4 ps least / mean (`dbafa01`: +52.8 / +105.7; release 1.5: +25.5 / +75.0) | `make top-hold-classes`; `signoff/pending` |
| hold buffers | under 10% of cell area | top 1,807 (3.38%; `dbafa01`: 1,529, 2.99%; release 1.5: 1,807, 3.62%), slice 3.33%, whole 3.34% | `make top-hold-classes cell-mix-check` |
| scan shift 100 MHz | every new register on a chain | all 20 chains shift; the top's four of 1,788 and 1,789 flip-flops | `make scan-shift-check`, release run |
| four-state reset | no control output unknown | none, in RTL and on the routed netlists | `make reset-x-check reset-x-netlist-check` |
| throughput, latency, bin switch | 1,000 packets per 1,000 cycles, 14, 1,099 | 1,000, 12, 1,071 | release run, sign-off's bench |
| line and branch coverage | at least 90% | top 99.7% of lines (671 of 673), 99.6% of branches (269 of 270); slice 100% | release run, sign-off |
| mutants caught | at least 85% | top 30 of 30 (control 18 of 20), slice 29 of 30 (control 20 of 20) | release run, sign-off |
| tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | 0.3 / 0.3 ps, 293.7 / 175.0 ps, 76.4 / 48.5 ps (SS / FF) | `make top-taps` |
| SLVT share | at most 32% | 21.4% slice, 9.4% top, 17.8% whole | `make cell-mix-check` |
| static IR drop | 0.5% slice, 2.5% top, 3% summed | slice 0.27% / 0.37%, top 2.07% / 1.76%, sums 2.34% / 2.13% (VDD / VSS) | sign-off of each level |
| slice port budgets | each level within its side | top least +69.6 ps (spill data), slice least +50.1 ps (responses, SS) | `make slice-ports top-ports` |
| spare cells | a full pool at each level, placed by plan | slice 273 in 13 groups (1.76%, within 19.9 um), top 588 in 28 groups (1.66%, within 23.5 um); every pin found in each level's DEF, netlist, stream and hand-off | the spare stage; `make spares-check handoff-spares-check` |
| metal-only stage | its three cases on the new top | (a) a `STATUS` bit on spares EQUIVALENT with frozen and timing passing, (b) a new cell refused, (c) a wrong connection NOT-EQUIVALENT | `make metal-eco-selftest` |
| ECO stage | its two cases | a slowed path repaired from -88.6 to +23.1 ps and proven; the inverted one refused | `make eco-selftest` |
| outline | 1.5:1, at most 29,600 um2 (top), 5,100 um2 (slice) | unchanged: 205.848 x 137.16 um, 28,234.1 um2; slice 78.840 x 61.56 um, 4,853.4 um2 | release run |
| cells | about 98,000 estimated | 83,101 as placed (14,622 a slice, 24,613 top) | `make cell-mix-check` |
| area and power | against `dbafa01` and release 1.5 | top cell area 4,321.0 um2 (4,298.8; 4,296.6), wire 344,924 um (330,673; 329,642); 197.7 mW at the workload (197.4; 197.5) | release run, sign-off |
| slice views | 1% or 0.5 ps | 0 points over (47,914 SS, 49,966 FF) | `make slice-view-compare` |
| hand-off | GDS, LEF, Liberty, netlist, DEF, SPEF, SDC with a manifest | 24 files in `build/handoff/`, manifest naming the commit | `make handoff`, release run |

![The revision field's four ladders, M1 to M7, from the release layout](runs/zcull_field.png)

## Release 1.5, the metal revision

Release 1.5 is commit `cc632df`. It is a metal revision of
release 1.4 (commit `df0aa17`): `STATUS[6]` reads idle and `ID` reads 0x5A430002, both built on
43 spare cells by a change script that the top's metal-only stage runs on release 1.4's routed top.
The slice master and every base layer of the top are release 1.4's; only the top's M1 to M7 and V1
to V6 change. At that commit `rtl/` and `tb/` are release 1.4's, and the revision's RTL and bench are the
patches in `eco/` applied to copies (interface description and specification, each in its section
Metal revision of release 1.5; run record `runs/metal-revision.rst`). The revision's targets and
patches left the tip with release 1.6, whose `rtl/` carries the function; release 1.5 is built from
its own commit (section Changes in release 1.6), where the `make revision*` targets named in the
table below are defined.

Every figure below comes from the release run (`runs/release.rst`): `make THREADS=4 signoff` from a
fresh clone with an empty build folder, which builds release 1.4's slice and top with their
sign-off, the revision with its whole sign-off, the project's own checks on both tops and both
hand-offs, then `signoff run --release` for the slice, the base top and the revision. Release 1.4's
own figures, which the slice and the base top keep, are in the next section.

| Target | Limit | Release 1.5 | Run |
|---|---|---|---|
| sign-off of the revision, whole | SIGNOFF PASS | PASS, 31 checks (bench on RTL and netlist, coverage, mutants, equivalence, crossings, timing in both modes at SS and FF, electrical, placement, routing, grid, drop, DRC, LVS, levels, frozen, goals, record); `--release` PASS | release run, `signoff/zcull_rev.toml` |
| frozen against release 1.4's routed top | ports, pins, pin order, outline, placement, base layers, clock tree kept; no cell added, removed, resized or moved | 0 changes in each; 0 cells added, removed, resized, moved; 94 nets rerouted, no other net's wiring changed | release run, sign-off's frozen check and goals; the metal-only stage |
| masks | metal and via layers only | M1 to M7 and V1 to V6 differ (13 masks); every base layer, V0, V7, V8, M8, M9 same | `make revision-layers` |
| core clock, setup at SS | 833.3 ps | +20.1 ps (release 1.4: +20.1) | release run, revision sign-off |
| hold at FF | 0 | +10.5 ps (release 1.4: +10.5) | release run, revision sign-off |
| changed paths | no negative slack, with spares alone | func: setup +20.3 ps SS, hold +22.2 ps FF; shift: hold +22.2 ps FF; no delay cell needed | `make revision-changed-paths` |
| flat timing over the revised top and four slices | no negative slack | setup +9.3 ps (SS), hold +9.5 ps (FF), func and shift | `make revision-checks` |
| idle bit and ID | interface description, every edge | new runs `+test=idle` and `+test=revision` pass on the revised RTL and routed netlist; release 1.4 fails them (`ID reads 5a430001`, `idle bit reads 0 at rest`) | `make revision-bench-check`, sign-off's bench and gate-level runs |
| bench on the revised design | every run passes | 12 runs on the RTL, the synthesized and the routed netlist (from three random starts and all ones), `+test=short_resets` included | release run, revision sign-off |
| throughput, latency, bin switch | 1,000 packets per 1,000 cycles, 14, 1,099 | 1,000, 12, 1,071 | release run, revision sign-off |
| line and branch coverage | at least 90% | 99.7% of lines (671 of 673), 99.6% of branches (269 of 270) | release run, revision sign-off |
| mutants caught | at least 85% | 30 of 30 (control 19 of 20); the new lines: 22 hand-written mutants, 22 caught | revision sign-off; `make revision-mutants` |
| scan | every new register on a chain | the idle register on the chain of `scan_in[18]`, 1,788 to 1,789 flip-flops; all 20 chains shift | `make revision-checks` (scan shift on the revised netlist) |
| four-state reset | no control output unknown | none, on the revised RTL and routed netlist | `make revision-checks` |
| spares used | from the pool alone | 43 of 609 in 9 of 29 groups (24 idle register, 2 `STATUS` read, 17 `ID`); 566 left | the metal-only stage; `make revision-spares-check` |
| tap spread, insertion, skew | 10 ps, 595 ps, 100 ps | 0.6 / 0.5 ps, 291 / 175 ps, 69 / 40 ps (SS / FF) | `make revision-checks` (`top-taps`) |
| SLVT share, hold buffers | 32%, under 10% | 5.2% and 3.62% top, 16.6% and 3.43% whole | `make revision-checks` (`cell-mix-check`) |
| static IR drop | 2.5% top, 3% summed | top 2.07% VDD, 1.76% VSS; sums 2.34% / 2.13% | release run, revision sign-off |
| slice port budgets | each level within its side | top least +69.2 ps, slice least +50.1 ps (responses, SS) | `make revision-checks` (`top-ports`) |
| power at the workload | estimate | 197.5 mW (release 1.4: 197.5) | release run, revision sign-off |
| hand-off | files with a manifest against release 1.4 | `build/handoff_rev/`: 9 of 24 files differ (the top's GDS, netlist, DEF and its SPEF and timing view for each corner); the top's abstract, both constraint files and all 12 slice files equal release 1.4's | `make revision-handoff`, release run |

![The revision's changed nets (blue) and the groups of spares that they use (red)](runs/zcull_revision.png)

## Release 1.4, the base

Release 1.4 is commit `df0aa17`, whose layouts release 1.5 keeps in every base layer. It is release 1.3's 1.2 GHz
unit made ready for a metal-only revision: both levels carry a pool of spare cells, and the top's
ECO stage has a metal-only mode (see Changes since release 1.3). The function, the clocks and every
target of release 1.3 are kept. Every figure below comes from its release run (`runs/release.rst`):
`make THREADS=4 signoff` from a fresh clone with an empty build folder, then `signoff run --release`
at both levels. The run behind each figure is named in the last column and recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 833.3 ps | +31.9 ps slice, +20.1 ps top | release run, sign-off of each level |
| hold at FF | 0 | +9.4 ps slice, +10.5 ps top | release run, sign-off of each level |
| flat timing over both levels | no negative slack | setup +10.7 ps (SS), hold +9.5 ps (FF), func and shift | `make flat-timing`, release run |
| scan shift 100 MHz | met | shift setup and hold met; all 20 chains shift | release run, `make scan-shift-check` |
| four-state reset | no control output unknown | none unknown, in RTL and on the routed netlists | `make reset-x-check reset-x-netlist-check`, release run |
| core reset of any width | a pulse low at one rising edge resets the unit | 1-, 2- and 3-cycle pulses at rest, in traffic and in a switch pass in RTL and in the gate-level runs of both levels | bench `+test=short_resets`, release run |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload`, release run |
| latency | at most 14 cycles | 12 | bench `+test=latency`, release run |
| bin switch, input to first tile into a slice | at most 1,099 cycles | 1,071 | bench `+test=bin_switch`, release run |
| line and branch coverage | at least 90% (sign-off) | top 99.4% of lines (663 of 667), 99.3% of branches (266 of 268); slice 100% (192 lines, 74 branches) | release run, sign-off's coverage check |
| outline | 1.5:1, at most 29,600 um2 (top), 5,100 um2 (slice) | 205.848 x 137.16 um (1.5008), 28,234.1 um2; slice 78.840 x 61.56 um, 4,853.4 um2 | release run |
| slice starting utilization | 56% | 56.1% from synthesis; as placed 62.6% without the spares, 63.3% with them | slice floorplan; `make area-scope` |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.6 ps SS, 0.5 ps FF | `make top-taps`, release run |
| clock insertion | at most 595 ps | 287 ps SS, 175 ps FF | `make top-taps`, release run |
| skew across the hierarchy | at most 100 ps | 67 ps SS, 40 ps FF | `make top-taps`, release run |
| SLVT share | at most 32% of cells | 21.4% slice, 5.2% top, 16.6% whole (spares counted) | `make cell-mix-check`, release run |
| hold buffers | under 10% of cell area | 3.33% slice, 3.62% top, 3.43% whole | `make cell-mix-check`, release run |
| static IR drop, slice | 0.5% | 0.27% VDD, 0.37% VSS | release run, slice sign-off |
| static IR drop, top | 2.5% | 2.07% VDD, 1.76% VSS | release run, top sign-off |
| static IR drop, sum | 3% per rail | 2.34% VDD, 2.13% VSS | release run |
| slice port budgets | by port group (specification, Port budgets) | each level within its own side of every group: the top by at least +70.5 ps, the slice by at least +50.1 ps (both on the responses, SS) | `make slice-ports top-ports`, release run |
| mutants caught | at least 85% | 29 of 30 slice, 30 of 30 top | release run |
| slice views against sign-off's extraction | 1% or 0.5 ps | build and hand-off views identical; 0 points over against views from sign-off's SPEF (47,914 SS, 49,966 FF) | `make slice-view-compare`, release run |
| top view against flat timing | -- | within 4.0 ps at SS and FF (rasterizer input hold at SS, shader input setup at FF) | `make handoff-model-check` in the release clone |
| spare cells | a pool at each level, every pin present in the final layouts and the hand-off | slice 273 spares in 13 groups (1.76% of cell area, every logic cell within 19.9 um); top 609 in 29 groups (1.72%, within 24.0 um); all found by name with every pin in each level's DEF, netlist and stream and in the hand-off | `make spares-check handoff-spares-check`, release run |
| metal-only ECO | a change on spares alone, frozen base layers | case (a), a STATUS bit on 7 spares: EQUIVALENT to the patched RTL, sign-off's frozen check 0 cells added, removed, resized or moved, 17 nets rerouted, no other net changed, changed paths +121.7 ps setup (SS) and +29.5 ps hold (FF); (b) a new cell refused before routing; (c) a wrong connection NOT-EQUIVALENT, no layout | `make metal-eco-selftest`, release run |
| cells, whole design as placed | about 98,000 estimated | 83,105 (14,622 a slice, 24,617 top, spares included), LANES = 64 | `make cell-mix-check`, release run |
| cells per level after synthesis | planned 13,000 slice, 15,400 top (statement of work 22,000 and 10,000) | 12,000 slice, 16,427 top | release run |
| power at the workload | estimate | 197.5 mW (38.9 mW a slice, 34.4 mW of it in its macros), the spares' leakage included | release run, sign-off's power check |

The run records in `runs/` give the causes and fixes behind these figures: `runs/spare-cells.rst`
for this release (the spare pool, the metal-only stage and its cases, the port budgets, the hold
buffers and the scope against release 1.3), `runs/speed-grade.rst` for the 1.2 GHz grade,
`runs/slice-views.rst` for the views, `runs/eco-stage.rst` for the ECO stage, `runs/top-grid.rst`
for the drop, `runs/signoff.rst` for the whole runs, `runs/slice-budgets.rst` and `runs/handoff.rst`.

![Spare cells of the top, in red](runs/zcull_spares.png)

## Changes in release 1.6 (full-layer base after `cc632df`)

Since the first release of 1.6 at `dbafa01` (run record Reset ports and flat annotation):

- Function: each handshake output (`ras_ready`, `shd_valid`, `mem_req_valid`, `mem_rsp_ready`
  and the AXI readies and valids) is its register ANDed with the domain's synchronized reset, so
  it is low from the edge at which the domain enters reset and no transfer completes at the third
  edge after the pin falls. The edges of leaving reset are unchanged. The bench's
  `+test=reset_ports` asserts each reset alone with every port mid-handshake, and the in-reset
  monitors of every run judge each reset from that edge.
- Flat timing (`checks/flat_timing.tcl`) and the flat view of `checks/model_ports.tcl` fail on any
  driver with a load that the parasitics leave unannotated, with its loads counted on the flat net,
  and on any net with a wire that its level's SPEF leaves out, gives other pins, or does not join
  to all of its pins and ports by resistors. They propagate the clocks after the constraints.
  `make flat-timing-selftest` adds a slice SPEF whose names match nothing, top SPEFs that leave out
  or misname the nets of the slices' outputs, and top and slice SPEFs with no resistor to the slice
  inputs.
- The routed hold stage also repairs slew on the routed extraction, and blocks the rows under the
  field's ladders while it places its buffers.
- `make signoff` runs the other field cases after the whole runs, two at a time, and the top and
  the named case with fewer checks at once, since sign-off's bench builds take about 6 GB each.
- Documents: the gaps and false statements of the interface description, the specification and
  the integration notes that a reader had to guess at (edges of switches, commits and counters,
  the input queue's threshold, the short switches' times, the held identity during a switch, the
  end of a switch, the power-up order of the resets, and others).

Since release 1.5:

- Function: `STATUS[6]`, idle, moved from release 1.5's patch into `rtl/` with the same edges;
  `ID` reads 0x5A430003. The revision's targets (`make revision*`) and `eco/` left the tip.
- Revision field (specification, Revision field): `ID[3:0]` comes from four tie pairs with a buffer
  each in `rtl/zcull_revision_field.sv`, which synthesis keeps. The floorplan fixes the twelve cells
  beside the register interface and draws each bit's ladder, both constants on M2 to M7, closed to
  other nets by obstructions and placement blockages. A swap stage (`make field`) flips a bit on a
  copy of the routed top by redrawing one layer's tracks; six cases (M2 to M7) run in `make
  signoff`, and the named case M4 has its own sign-off configuration with `[frozen]`.
- The idle condition's two unobservable terms are kept, and the implication behind them is a bench
  assertion at RTL (`make idle-assert-check`, with its selftest), answering review row R21.
- Hold repair (review rows R19, R22): hold is repaired once, at global route, with the reset ports
  in the same call, and a routed hold stage (`10_hold`) repairs what routing leaves on the routed
  extraction with a margin of 5 ps. The top's hold buffers fell from 1,807 to 1,529. The memory
  response class stays open (section Status).
- Minimum input delays: 0 on every input, stated with their derivation in the interface description
  and the integration notes and beside each line of the constraints.
- `make top-hold-classes` also reports the memory response inputs' setup and hold, bit by bit.
- The ECO stage's slowed-path case inserts two delay cells, since one no longer made the chosen
  path miss on the new top (run record Next base, section Attempts).
- `make signoff` runs the sign-off of both levels and of the named field case side by side with the
  field cases and the own checks, at fixed thread counts.
- Pictures (review row R20): every picture of release 1.6 under `runs/` is drawn from the release
  run's layouts; release 1.5's revision picture was drawn again from its release layout.

Release 1.5 stays buildable from its release commit: `git checkout cc632df`, then
`make THREADS=4 signoff` in a clean checkout with the lock folder beside it. It builds release
1.4's slice and top, then the revision on them, as in its release run (`runs/release.rst`).
Release 1.4 builds the same way from `df0aa17`, and the first release of 1.6 from `dbafa01`. Release 1.5 was built so from a fresh clone of
`cc632df` after release 1.6's release run: exit 0 after 50 minutes, SIGNOFF PASS for release 1.4's
slice and top and for the revision (run record Next base, section Release 1.5 rebuilt). In release
1.6's release run the slice's DEF and GDS equal those of a build of `df0aa17` byte for byte.

## Changes in release 1.5 (metal revision of `df0aa17`)

- `STATUS[6]`, idle: a core register loaded every `clk` edge with 1 when the core is out of reset,
  the input register, the input queue and the distributor's count of packets in flight hold nothing,
  `shd_valid` is low and no commit is pending. Software can poll it before it reads the counters or
  changes the configuration. The interface description gives each edge at which a read shows it.
- `ID` reads 0x5A430002, so that software can tell the revision from release 1.4.
- Built on spares by `eco/change.tcl`: registers by name, the `STATUS` load term and the core's
  reset by query, gates planned from the nearest free spares of a fitting kind. The idle register is
  stitched into the nearest scan link of its clock leaf, so full scan is kept, and its reset is in
  its data path.
- The revision has its own sign-off configuration (`signoff/zcull_rev.toml`) with the same limits, a
  `[frozen]` table against release 1.4's routed top and goals of no cell added, removed, resized or
  moved, and its own targets (`make revision revision-signoff revision-checks revision-handoff`).
- Review rows R16 to R19 (`doc/design_review.rst`): the metal-only stage's result is now signed off
  whole; a used spare flip-flop joins a chain; the `ID` took spares and a decode, and the
  specification gives a revision field of tie cells for the next base; the memory response hold
  buffers are measured and stay open (`runs/memory-response-hold.rst`).

## Changes since release 1.3 (commit `6a03e2c`)

- Spare cells (specification, Spare cells): a stage after scan stitching places groups of 21 spares
  (inverters and buffers of two strengths, a delay cell, NAND2, NOR2, AOI and OAI 21 and 22, XOR2,
  XNOR2, an AO22 as the 2:1 multiplexer, the design's scan flip-flop, tie-high and tie-low) with a
  tie cell of their own, spread over each level's placed logic so that every logic cell lies within
  20 um (slice) or 24 um (top) of a group. Inputs are tied low, outputs open, the flip-flop on the
  clock tree and out of scan, the rest dont-touch. The inverters, buffers, NAND2 and NOR2 are SLVT,
  since a metal-only change cannot swap a threshold. The hand-off now carries each level's DEF, and
  the stream carries instance names.
- Metal-only ECO stage at the top: `make metal-eco` takes a change script that may only reconnect pins of
  spares and placed cells and tie nets, refuses any added, removed, resized, moved or turned
  instance and any change to fill or taps before routing, routes the changed nets alone with every
  other net held, times every path through a changed net at SS and FF with no repair, proves the
  netlist against the patched RTL, and is judged by sign-off's frozen check against the base's
  routed layout. Its three cases run in `make signoff`.
- Memory stream text (review row R13): the interface description and the specification describe
  the request slice as the RTL builds it (port register and skid register, `mem_req_ready` into the
  clock-gate enables, the valid bits and the taken-write count).
- Slice port budgets (review row R14): derived again from both levels' uses at release 1.3, with
  what they leave split evenly. The top's layout flow times every slice pin against the slice's
  full share, so repair holds the top to its side, and `make top-ports` fails a group whose top use
  passes its budget.
- Top hold buffers (review row R15): `make top-hold-classes` counts them by the class of path that
  each pads. In release 1.3, 3,297 of 4,911 padded scan links between flip-flops behind different
  clock gates. The top's chains are now stitched again by clock gate and leaf right after the tree,
  with the same ports and lengths: 1,807 hold buffers (3.62% of cell area) with the hold margin of
  10 ps kept.

- The ECO stage's slowed-path case now slows a register before shader launch. On this release's top
  its earlier query chose registers deep in the bin engine, where the proof of the inverted case
  found no difference at a port and left it undecided (`runs/spare-cells.rst`).

Release 1.4 stays buildable from its release commit: `git checkout df0aa17`, then
`make THREADS=4 signoff` in a clean checkout with the lock folder beside it. That is also the first
half of release 1.5's `make signoff`, whose release run rebuilt release 1.4's layouts byte for byte
(`runs/release.rst`).

Release 1.3 stays buildable from its release commit: `git checkout 6a03e2c`, then
`make THREADS=4 signoff` in a clean checkout with the lock folder beside it (the limits are
unchanged). This was done during this release's work, with SIGNOFF PASS at both levels
(`make THREADS=4 signoff` from a fresh clone of `6a03e2c`, exit 0 after 74 minutes, slice 29 and top
30 checks passed, setup +22.6 and +19.4 ps, hold +8.1 and +8.8 ps, 197.21 mW, both levels' DEF and
GDS byte-identical to release 1.3's release run). Releases 1.2 (`1870b7e`) and 1.1 (`e9fa5f0`)
build in the same way without the lock folder beside them (`runs/release.rst`).

## Status

Release 1.6 (commit `7978c60`) is signed off: in its release run the whole sign-off ended SIGNOFF
PASS for the slice (`signoff/zcull_slice.toml`), the top (`signoff/zcull.toml`) and the revision
field's named case (`signoff/zcull_field.toml`), each recorded with `--record`, and `signoff run
--release` then ended SIGNOFF PASS for all three. The project's own checks pass, the six field cases
pass their proof, mask, frozen, DRC, LVS and routing checks, the metal-only stage's three cases
behave as stated, and the hand-off was built with its manifest. It replaces the first release of
1.6 at `dbafa01`, whose layout of the top is not kept.

Closed in release 1.6: the idle bit and `ID` in `rtl/`; the revision field (review row R18); the
idle terms asserted (R21); the over-padding of hold repair traced and fixed at its cause (R22); the
pictures drawn from the release layouts (R20); the handshake ports' transfer at the third edge of a
reset, and flat timing without a judgement of its parasitics' annotation (run record Reset ports
and flat annotation) or of the nets from the slices' outputs (run record Flat timing across the
slice boundary); the documents' gaps and false statements on edges, thresholds and switch
times.

After the release commit, the bench's `+test=review2` also writes with data ahead of the address
(commit `b48183b`), which catches the top's control mutant 106 that survived the release run. A
sign-off run of its design, bench, coverage and mutant checks on that bench passed: 30 of 30
mutants, 19 of 20 in control logic, coverage unchanged. Its gate-level runs and the rest of
sign-off were not run on it.

After the release commit, the flat timing check was mended (commit `610b0de`). It took the loads
of a driver inside a slice from the slice's own net, so a driver whose net leaves the slice by an
output port had no load and was not judged, and it passed with every net from the slices' outputs
left out of the top's parasitics. It now counts loads on the flat net and matches each level's
nets against that level's own SPEF. On the release layouts every loaded driver and every net with a
wire has its parasitics, and the flat slack is unchanged. `make THREADS=4 signoff` from a fresh
clone of `610b0de` rebuilt both levels' DEF and GDS byte for byte, ended SIGNOFF PASS for the
slice (29 checks), the top (30) and the named field case (31), and passed every own check and
field case; CI from a fresh clone of the same commit ended with 12 passed, 0 failed.

The flat check then judged the resistors (commit `61765f6`). It matched each net's listed pins but
left it to the timer's annotation report whether the net's resistors reach them, and that report
judges only the nets that reach the slice read last: with the resistors to `u_slice0`'s 253
inputs taken out of the top's parasitics, it found 2 of those nets. The check now fails any net
whose resistors do not join all of its listed pins and ports, whatever the read order; on the
release layouts every net is joined and the flat slack is unchanged. `make THREADS=4 signoff` from a
fresh clone of `61765f6` rebuilt both levels' DEF and GDS byte for byte, ended SIGNOFF PASS for the
slice (29 checks), the top (30) and the named field case (31), and passed every own check and field
case; CI from a fresh clone of the same commit ended with 12 passed, 0 failed.

Open:

- The flat check judges that each level's nets were extracted, listed with their pins and joined
  to all of them by resistors, not the values of the resistors and capacitances. Why the timer's
  annotation report judges only the nets of the slice read last was not traced.
- The memory response class (review row R19; `signoff/pending`, a row of the project's own that
  sign-off does not judge): 1,000 hold buffers, against 830 in the first layout of release 1.6 and
  968 in release 1.5; the rise with the new layout was not traced. Its cause is the minimum
  input delay of 0 against the response registers' late clock. A designed minimum delay of 21 ps
  (a kit register's clock-to-output) removes most of it but is above the specification's port limit
  of 0, which sign-off's sdc check holds; the earlier taps that the skew limit allows took little
  from the class and added buffers elsewhere (run records Input hold and Next base).
- The top's hold is +6.3 ps at FF, near the routed hold stage's margin of 5 ps, and its hold
  buffers rose from 1,529 to 1,807 with the new layout.
- The documents' new figures on the edges of switches, commits and counters, `ras_ready` after a
  core reset, the short switches' times and the input queue's threshold were taken from an analysis
  of the design and were not measured by a new bench run.
- The bench's far sides see a reset two edges late by the bench's choice, and in `test_mode` the
  bench judges the ports only while the pin is low, not how the top leaves reset there.
- Only six of the 24 combinations of field bit and layer were built and checked, one for each layer.
- On a working build before the field's keep-out grew, the clock tree's arm buffer of `clock_east`
  was placed over a group of spares; no check guards against its return.
- The bench's reference model cannot tell from the ports when a response is dropped in traffic, so
  7 idle reads of `+test=idle` are not judged by it; directed cases in an otherwise idle unit cover
  the drop edges. For a commit written during a core reset the interface gives no exact edge, and
  the bench holds only the rule that `STATUS[6]` is 0 whenever `STATUS[0]` is 1.
- The held-packet assertion names RTL signals and runs at RTL only; sign-off's gate-level runs do
  not carry it.
- A metal-only stage for the slice master is not part of the project; the slice's spares are unused.
- Two surviving mutants of the release run (slice 6, top 102, a merge entry's clock gate held open)
  change no output by the arguments in `runs/signoff.rst`, which no tool has proven. The slice's 32-lane form is not built, and the plan's 70% state-loop
  budget is exceeded while the slice meets timing.
- The growth of the slice-output and queue-input hold classes since release 1.3 was not traced.

No locked limit misstates the statement of work. The specification's port limits, which cap every
input's minimum delay at 0, keep the memory response class open.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for both levels, the slice's flow through global placement and the
spare stage with its checks and an equivalence proof, the early sign-off of both levels, the
held-packet assertion over every bench run at RTL, and the project's own checks with a deliberately
faulty input for each. From a fresh clone at commit `7978c60`, with `HOME` unset, it ended with 12
passed, 0 failed, in 21 minutes beside the release run's sign-off (run record Reset ports and flat
annotation). The faulty inputs of the checks that need routed layouts (cell
mix, scan shift, flat timing, slice and top ports, the spare check, the reset simulation on
netlists, the ECO stage and its metal-only mode, the ladder check, the field's swap proof and its
layer compare) are run by their `-selftest` targets outside CI, and those of the last seven also by
`make signoff`.

| Command | What it builds |
|---|---|
| `make slice-final slice-gds slice-views` | the routed slice, its GDS, SPEF, LEF and Liberty for each corner |
| `make top-final top-gds` | the routed top and its GDS |
| `make eco ECO_CHANGE=SCRIPT [ECO_PATCH=PATCH]` | a change on the routed top, with its scope report and equivalence proof, in `build/zcull_eco/` |
| `make eco-selftest` | the ECO stage on its two test cases, one to repair and prove, one that must fail |
| `make metal-eco METAL_CHANGE=SCRIPT METAL_PATCH=PATCH` | a metal-only change on the spares of the routed top, refused before routing if it adds, removes, resizes or moves a cell, with its proof, in `build/zcull_metal/` |
| `make metal-eco-signoff` | sign-off's frozen and timing checks on the metal-only change, with its own `--out` |
| `make metal-eco-selftest` | the metal-only stage on its three cases: a status bit on spares that must pass, a new cell that must be refused, a wrong connection that must fail its proof |
| `make spares-check handoff-spares-check` | every spare by name, place and pin in each level's DEF, netlist and stream, and in the hand-off |
| `make top-hold-classes` | the routed top's hold buffers by the class of path that each one pads, and the memory response inputs' setup and hold |
| `make request-rule-selftest` | the slices' request port assertion on a distributor that sends during a clear |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels from a clean checkout to GDS, their whole sign-off, the named field case's whole sign-off, the six field cases, the project's own checks with the metal-only stage's cases, and the hand-off; `SIGNOFF_FLAGS=--record` or `--release` is passed to the three whole runs |
| `make field` | the six field cases (M2 to M7, one bit each), each a copy of the routed top with one ladder layer redrawn, in `build/zcull_field/` |
| `make field-checks` | every field case's proof, layer compare and sign-off's frozen, DRC, LVS and routing checks, the named case's whole sign-off, and the case table |
| `make field-signoff` | the named case (M4) signed off whole against the base's routed top |
| `make field-ladder-check field-ladder-check-selftest` | no other net on M2 to M7 in any ladder's area, and the same check on a net drawn across bit 2's ladder, which must fail |
| `make field-swap-selftest field-layers-selftest` | the named case refuted against the unswapped RTL; the layer compare on a stream with active area added and on a missing stream |
| `make field-picture` | the picture of the four ladders from the routed top's stream |
| `make idle-assert-check idle-assert-selftest` | every bench run at RTL with the held-packet assertion; the assertion on a queue whose reads never reach its head, which must fire |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, DEF, SPEF and SDC per mode of both levels, with a manifest, in `build/handoff/` |
| `make handoff-model-check` | the top's timing view against flat timing at its ports, failing on unannotated drivers |
| `make flat-timing flat-timing-selftest` | flat timing of the top with four slices at SS and FF in both modes, failing on a negative slack, an unannotated driver with a load, or a net that its level's SPEF leaves out, gives other pins or does not join to every pin by resistors; the same on a 300 ps uncertainty, a slice SPEF whose names match nothing, top SPEFs that leave out or misname the slice outputs' nets, and SPEFs with no resistor to the slice inputs, which must fail |
| `make slice-ports` | each slice port group's use of its share inside the routed slice |
| `make top-ports` | the top's use of its side of each slice port group, beside the slice's, against its budget and the period |
| `make slice-global-route top-global-route` | each level through global route, with the worst path of each path class in `reports/global_route_classes.txt` |
| `make slice-view-compare` | the slice's build, hand-off and sign-off-derived timing views compared arc by arc |
| `make area-scope BASE_SLICE_DIR=... BASE_TOP_DIR=...` | cells and cell area by kind against an earlier build |
| `make run-pictures` | the layout pictures under `runs/`, with the spares of each level |

Stages restart from the one whose inputs changed, judged by content. `build/` may be a link to a
folder elsewhere; every result is rebuilt from committed files.

The project needs the installed `signoff` command, which is its sign-off, together with the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps, OpenROAD, KLayout, Verilator and the ASAP7 kit of the flow scripts installed
under `$FLOW_HOME`.

## Documents

The specification, interface, integration notes and review table are in `doc/`, the run records in
`runs/`.
