# filbert-zcull

filbert-zcull is the multisample depth-bounds early-cull unit of one GPU raster pipe. It takes one
4x4-pixel tile packet at 4x MSAA per cycle from the rasterizer, tests the 64 covered samples
against up to four conservative depth planes kept for each tile of the current 512-tile bin, and
sends the trimmed coverage mask to shader launch. A bin engine spills and fills the tile state over
a 256-bit memory stream, and software configures the unit over AXI4-Lite. The top level `zcull`
holds the queues, distributor, merge, bin engine and registers around four copies of the hardened
partition `zcull_slice`, which each own a quarter of the tiles in four register-file macros. The
design is implemented in ASAP7 at 1.2 GHz.

![Routed top level with its four slices](runs/zcull.png)

## Targets and results

Release 1.4 is commit `df0aa17` (later commits change documents only). It is release 1.3's 1.2 GHz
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

Release 1.3 stays buildable from its release commit: `git checkout 6a03e2c`, then
`make THREADS=4 signoff` in a clean checkout with the lock folder beside it (the limits are
unchanged). This was done during this release's work, with SIGNOFF PASS at both levels
(`make THREADS=4 signoff` from a fresh clone of `6a03e2c`, exit 0 after 74 minutes, slice 29 and top
30 checks passed, setup +22.6 and +19.4 ps, hold +8.1 and +8.8 ps, 197.21 mW, both levels' DEF and
GDS byte-identical to release 1.3's release run). Releases 1.2 (`1870b7e`) and 1.1 (`e9fa5f0`)
build in the same way without the lock folder beside them (`runs/release.rst`).

## Status

Release 1.4 (commit `df0aa17`) is signed off at both levels: the whole sign-off ended SIGNOFF PASS
for the slice (`signoff/zcull_slice.toml`) and the top (`signoff/zcull.toml`) in the release run,
and `signoff run --release` ended SIGNOFF PASS at both levels. The project's own checks pass on the
same layouts, the metal-only stage's three cases behave as stated inside `make signoff`, and
`make handoff` rebuilt the hand-off views with a manifest that names the commit. No row stands in
`signoff/pending`.

Closed since release 1.3: the spare pool and the metal-only stage, the interface text of the memory
stream (review row R13), the top's use of its slice port budgets (R14) and the unexplained hold
buffers (R15).

Open:

- A metal-only stage for the slice is not part of this release. The slice's spares are placed for a
  later change of the slice master, which would need its own stage and a new slice abstract.
- The largest class of the top's hold buffers is now the memory response inputs (968 buffers for
  256 endpoints), whose registers sit behind the latest clock branch while the inputs have a
  minimum delay of 0; neither is changed in this release. The growth of the slice-output and
  queue-input classes was not traced.
- Two surviving mutants (slice 6, a macro read enabled during a spill of another word; top 103, a
  merge entry's clock gate held open) change no output by the arguments in `runs/signoff.rst`,
  which no tool has proven.
- The slice's 32-lane form is not built, so its skid buffer, kept for that case, has not been
  simulated; an assertion stops any other value than 64.
- The plan's 70% state-loop budget is exceeded, while the slice meets timing; the slice's limit at
  1.2 GHz is the write-back into its macros.

The RTL of releases 1.3 and 1.4 is the same. A change from here on comes as an ECO: a change script
on the routed top with an RTL patch, and in the metal-only mode a change on the spares alone.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for both levels, the slice's flow through global placement and the
spare stage with its checks and an equivalence proof, the early sign-off of both levels, and the
project's own checks with a deliberately faulty input for each. From a fresh clone at commit
`df0aa17` it ended with 10 passed, 0 failed, in 21 minutes, beside the release run. The faulty inputs of the checks that need routed layouts (cell mix,
scan shift, flat timing, slice and top ports, the spare check, the reset simulation on netlists, the
ECO stage and its metal-only mode) are run by their `-selftest` targets outside CI, and those of the
last four also by `make signoff`.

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
| `make top-hold-classes` | the routed top's hold buffers by the class of path that each one pads |
| `make request-rule-selftest` | the slices' request port assertion on a distributor that sends during a clear |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels from a clean checkout, their whole sign-off, the project's own checks, then the hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, DEF, SPEF and SDC per mode of both levels, with a manifest, in `build/handoff/` |
| `make handoff-model-check` | the top's timing view against flat timing at its ports |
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
