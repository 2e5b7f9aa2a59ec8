# filbert-zcull

filbert-zcull is the multisample depth-bounds early-cull unit of one GPU raster pipe. It takes one
4x4-pixel tile packet at 4x MSAA per cycle from the rasterizer, tests the 64 covered samples
against up to four conservative depth planes kept for each tile of the current 512-tile bin, and
sends the trimmed coverage mask to shader launch. A bin engine spills and fills the tile state over
a 256-bit memory stream, and software configures the unit over AXI4-Lite. The top level `zcull`
holds the queues, distributor, merge, bin engine and registers around four copies of the hardened
partition `zcull_slice`, which each own a quarter of the tiles in four register-file macros. The
design is implemented in ASAP7 at 1.2 GHz. Release 1.5 is a metal revision of release 1.4: the same
base layers, with an idle bit and a new identification made on spare cells in the top's metal layers.

![Routed top level with its four slices](runs/zcull.png)

## Release 1.5, the metal revision

Release 1.5 is commit `cc632df` (later commits change documents only). It is a metal revision of
release 1.4 (commit `df0aa17`): `STATUS[6]` reads idle and `ID` reads 0x5A430002, both built on
43 spare cells by a change script that the top's metal-only stage runs on release 1.4's routed top.
The slice master and every base layer of the top are release 1.4's; only the top's M1 to M7 and V1
to V6 change. `rtl/` and `tb/` are release 1.4's, and the revision's RTL and bench are the patches
in `eco/` applied to copies (interface description and specification, each in its section Metal
revision of release 1.5; run record `runs/metal-revision.rst`).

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

Release 1.5 (commit `cc632df`) is signed off: in the release run the whole sign-off ended SIGNOFF
PASS for the slice (`signoff/zcull_slice.toml`), release 1.4's top (`signoff/zcull.toml`) and the
revision (`signoff/zcull_rev.toml`), and `signoff run --release` ended SIGNOFF PASS for all three. The
project's own checks pass on both tops, the metal-only stage's three cases behave as stated, and both
hand-offs were rebuilt with manifests. No row stands in `signoff/pending`.

Closed in release 1.5: the idle bit and the new `ID` on spares with a whole sign-off (review rows R16
to R18).

Open:

- The memory response inputs keep 968 hold buffers (review row R19). A minimum input delay of 0
  against registers clocked 27.5 ps later on average, mostly from the derate on the clock insertion
  and only 4.1 ps from their branch, makes the flow pad each bit with 3 to 5 buffers, about 26 ps
  more than the routed top needs. The next base would take a minimum input delay from the far side's
  real clock-to-output (at 42.5 ps no bit needs a buffer). It is not changed in a metal revision.
- Two terms of the idle condition, the input queue's read in flight and its stored count, cannot be
  seen at the ports: whenever they hold, the queue's head or the distributor's count already holds a
  packet. Mutants that drop them are left out of `make revision-mutants`; this is argued from the
  RTL, not proven by a tool. None of sign-off's 50 drawn mutants lies in the new lines.
- The bench's reference model cannot tell from the ports when a response is dropped in traffic, so
  7 idle reads of `+test=idle` are not judged by it; directed cases in an otherwise idle unit cover
  the drop edges. For a commit written during a core reset the interface gives no exact edge, and
  the bench holds only the rule that `STATUS[6]` is 0 whenever `STATUS[0]` is 1.
  `make revision-bench-check` has no faulty case of its own beyond release 1.4, which it must fail.
- A metal-only stage for the slice master is not part of the project; the slice's spares are unused.
- Two surviving mutants (slice 6, top 103) change no output by the arguments in `runs/signoff.rst`,
  which no tool has proven. The slice's 32-lane form is not built, and the plan's 70% state-loop
  budget is exceeded while the slice meets timing.
- The growth of the slice-output and queue-input hold classes since release 1.3 was not traced.

No locked limit misstates the requirements.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for both levels, the slice's flow through global placement and the
spare stage with its checks and an equivalence proof, the early sign-off of both levels, and the
project's own checks with a deliberately faulty input for each. It also runs the revision's bench on its sources and its new runs against release 1.4. From a fresh
clone at commit `cc632df`, with `HOME` unset, it ended with 11 passed, 0 failed, in 22 minutes, beside
the release run. The faulty inputs of the checks that need routed layouts (cell mix,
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
| `make signoff` | both levels of release 1.4 from a clean checkout, their whole sign-off, the project's own checks and the hand-off, then the revision, its whole sign-off, its own checks and its hand-off |
| `make revision` | the revision: the patches of `eco/` applied to copies, `eco/change.tcl` run by the metal-only stage on release 1.4's routed top, with its proof, in `build/zcull_rev/` |
| `make revision-signoff` | the revision's whole sign-off against release 1.4's routed top |
| `make revision-checks` | the project's own checks on the revised top (floorplan, cell mix, scan shift, four-state reset, taps, flat timing, port budgets, hold classes, changed paths, mask layers, spares, the new bench runs against release 1.4, the mutants of the new logic) |
| `make revision-handoff revision-spares-check` | the revision's hand-off with a manifest against release 1.4's, and the spare check on it |
| `make revision-picture` | the picture of the revision's changed nets and used spares |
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
