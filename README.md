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

Release 1.3 is commit `6a03e2c` (later commits change documents only). It is the 1.2 GHz speed
grade of the unit: both levels implemented again at a core clock of 833.3 ps and an AXI4-Lite clock of
1,666.6 ps, with every other target of release 1.2 held (see Changes since release 1.2). Every figure
below comes from its release run (`runs/release.rst`): `make THREADS=4 signoff` from a fresh clone
with an empty build folder, then `signoff run --release` at both levels. The run behind each figure
is named in the last column and recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 833.3 ps | +22.6 ps slice, +19.4 ps top | release run, sign-off of each level |
| hold at FF | 0 | +8.1 ps slice, +8.8 ps top | release run, sign-off of each level |
| flat timing over both levels | no negative slack | setup +16.2 ps (SS), hold +9.7 ps (FF), func and shift | `make flat-timing`, release run |
| scan shift 100 MHz | met | shift setup and hold met; all 20 chains shift | release run, `make scan-shift-check` |
| four-state reset | no control output unknown | none unknown, in RTL and on the routed netlists | `make reset-x-check reset-x-netlist-check`, release run |
| core reset of any width | a pulse low at one rising edge resets the unit | 1-, 2- and 3-cycle pulses at rest, in traffic and in a switch pass in RTL and in the gate-level runs of both levels | bench `+test=short_resets`, release run |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload`, release run |
| latency | at most 14 cycles | 12 | bench `+test=latency`, release run |
| bin switch, input to first tile into a slice | at most 1,099 cycles | 1,071 | bench `+test=bin_switch`, release run |
| line and branch coverage | at least 90% (sign-off) | top 99.4% of lines (663 of 667), 99.3% of branches (266 of 268); slice 100% (192 lines, 74 branches) | release run, sign-off's coverage check |
| outline | 1.5:1, at most 29,600 um2 (top), 5,100 um2 (slice) | 205.848 x 137.16 um (1.5008), 28,234.1 um2; slice 78.840 x 61.56 um, 4,853.4 um2 | release run |
| slice starting utilization | 56% | 55.9% | slice floorplan |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.6 ps SS, 0.4 ps FF | `make top-taps`, release run |
| clock insertion | at most 595 ps | 298 ps SS, 183 ps FF | `make top-taps`, release run |
| skew across the hierarchy | at most 100 ps | 80 ps SS, 53 ps FF | `make top-taps`, release run |
| SLVT share | at most 32% of cells | 17.7% slice, 3.6% top, 13.3% whole | `make cell-mix-check`, release run |
| hold buffers | under 10% of cell area | 5.28% slice, 8.77% top, 6.58% whole | `make cell-mix-check`, release run |
| static IR drop, slice | 0.5% | 0.23% VDD, 0.23% VSS | release run, slice sign-off |
| static IR drop, top | 2.5% | 2.07% VDD, 1.76% VSS | release run, top sign-off |
| static IR drop, sum | 3% per rail | 2.30% VDD, 1.99% VSS | release run |
| slice port budgets | by port group (specification, Port budgets) | the slice within its share on every group, least margin +48.8 ps (responses, SS); every group's two uses within 808.3 ps, least margin +45.4 ps (fill, SS) | `make slice-ports top-ports`, release run |
| mutants caught | at least 85% | 29 of 30 slice, 30 of 30 top | release run |
| slice views against sign-off's extraction | 1% or 0.5 ps | build and hand-off views identical; 0 points over against views from sign-off's SPEF | `make slice-view-compare`, release run |
| top view against flat timing | -- | within 3.7 ps at SS and FF | `make handoff-model-check` in the release clone |
| cells, whole design as placed | about 98,000 estimated | 85,795 (14,703 a slice, 26,983 top), LANES = 64 | `make cell-mix-check`, release run |
| cells per level after synthesis | planned 13,000 slice, 15,400 top (statement of work 22,000 and 10,000) | 11,894 slice, 16,435 top | release run |
| power at the workload | estimate | 197.2 mW (38.9 mW a slice, 34.4 mW of it in its macros) | release run, sign-off's power check |

The run records in `runs/` give the causes and fixes behind these figures: `runs/speed-grade.rst`
for this release (where the time went at 833.3 ps, the RTL changes, the port budgets, the margins
and the scope against release 1.2), `runs/slice-views.rst` for the views, `runs/eco-stage.rst` for
the ECO stage, `runs/top-grid.rst` for the drop, `runs/signoff.rst` for the whole runs,
`runs/slice-budgets.rst` and `runs/handoff.rst`.

## Changes since release 1.2 (commit `1870b7e`)

- Clocks at 1.2 GHz: `clk` 833.3 ps and `axi_clk` 1,666.6 ps in mode `func`, shift unchanged. The
  neighbours' delays stay as the statement of work gives them in picoseconds, so each port path
  inside the unit lost 55.6 ps (111.1 ps on AXI4-Lite).
- Path classes at global route: the global route stage reports the worst setup path of each class
  (the slice's state loop, forwarding, macro read and write, each port group; the top's port
  interfaces, the paths to and from the slices, the queues and the AXI4-Lite paths) before and after
  repair, with logic depth and wire share. Release 1.2's RTL at 833.3 ps failed at the top
  (`runs/speed-grade.rst`).
- Memory stream request slice (review row R10): the bin engine's request register is now a port
  register and a skid register, each behind a clock gate. `mem_req_ready` reaches only the gates'
  enables and the valid registers, so it no longer enables the 256-bit request data register, its
  address and the request counters. Requests reach the port at the same edge as before.
- Push register between the merge and the output queue: the merge's round-robin choice and entry
  multiplexers, which fed the output queue's macro write data, end at a register. Latency rose from
  11 to 12 cycles and the bin switch from 1,070 to 1,071 cycles.
- Slice port budgets by port group: each group's budget for the top's side is the top's measured use
  plus 20 ps, and the slice keeps the rest; `make top-ports` measures the top's use on the routed
  top and checks that each group's two uses fit in the period (specification, Port budgets).
- Hold repair at the top keeps 10 ps instead of 5 (review row R11). The worst hold path of release
  1.2 (+2.1 ps) and of the first 1.2 GHz top (-1.5 ps in sign-off) were scan links between registers
  whose clocks differ by 24 to 33 ps at FF (`runs/speed-grade.rst`, section Margins).
- The README and the release record give sign-off's line and branch coverage (review row R12).

Release 1.2 stays buildable from its release commit: `git checkout 1870b7e`, then `make signoff` in
a clean checkout without the lock folder beside it (the lock now holds the 1.2 GHz limits). This was
done in this release's work, with SIGNOFF PASS at both levels and release 1.2's figures
(`runs/speed-grade.rst`, section Release 1.2 rebuilt). Release 1.1 builds from `e9fa5f0` in the same
way (`runs/release.rst`).

## Status

Release 1.3 (commit `6a03e2c`) is signed off at both levels at 1.2 GHz: the whole sign-off ended
SIGNOFF PASS for the slice (`signoff/zcull_slice.toml`) and the top (`signoff/zcull.toml`) in the
release run, and `signoff run --release` ended SIGNOFF PASS at both levels. The project's own checks
pass on the same layouts, and `make handoff` rebuilt the hand-off views with a manifest that names
the commit. No row stands in `signoff/pending`.

Closed since release 1.2: the speed grade itself, the top's thin setup margin on the memory
stream's ready input (review row R10), the top's unexplained hold margin (R11) and the missing
coverage figure (R12).

Open:

- The top's use of its side of six slice port groups exceeds the budget it was derived from by up
  to 61.9 ps (fill inputs), because the top is built against the slices' timing views rather than
  its budgets; each group's two uses still fit in the period, with at least +45.4 ps to spare
  (`make top-ports`).
- The top's hold-buffer share is 8.77% of its cell area, against the limit of 10%, after the hold
  margin rose to 10 ps.
- Two surviving mutants (slice 6, a macro read enabled during a spill of another word; top 103, a
  merge entry's clock gate held open) change no output by the arguments in `runs/signoff.rst`,
  which no tool has proven.
- The slice's 32-lane form is not built, so its skid buffer, kept for that case, has not been
  simulated; an assertion stops any other value than 64.
- The plan's 70% state-loop budget is exceeded, while the slice meets timing; the slice's limit at
  1.2 GHz is the write-back into its macros (+22.6 ps).

The RTL was frozen at commit `36a4819` for releases 1.0 and 1.1. Release 1.2 reopened it for area
recovery and the reset fix, and release 1.3 for the speed grade (review rows R10 and R11). Its RTL is
frozen at the release commit, and a change from there on comes as an ECO: a change script on the
routed top, with an RTL patch that make applies to a copy where the function changes.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for both levels, the slice's flow through global placement with
its checks and an equivalence proof, the early sign-off of both levels, and the project's own checks
with a deliberately faulty input for each. From a fresh clone at commit `6a03e2c` it ended with
9 passed, 0 failed, in 25 minutes, run beside the release run. The faulty inputs of the checks
that need routed layouts (cell mix, scan shift, flat timing, slice and top ports, the reset
simulation on netlists, the ECO stage) are run by their `-selftest` targets outside CI, and those
of the last two also by `make signoff`.

| Command | What it builds |
|---|---|
| `make slice-final slice-gds slice-views` | the routed slice, its GDS, SPEF, LEF and Liberty for each corner |
| `make top-final top-gds` | the routed top and its GDS |
| `make eco ECO_CHANGE=SCRIPT [ECO_PATCH=PATCH]` | a change on the routed top, with its scope report and equivalence proof, in `build/zcull_eco/` |
| `make eco-selftest` | the ECO stage on its two test cases, one to repair and prove, one that must fail |
| `make request-rule-selftest` | the slices' request port assertion on a distributor that sends during a clear |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels from a clean checkout, their whole sign-off, the project's own checks, then the hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, in `build/handoff/` |
| `make handoff-model-check` | the top's timing view against flat timing at its ports |
| `make slice-ports` | each slice port group's use of its share inside the routed slice |
| `make top-ports` | the top's use of its side of each slice port group, beside the slice's, against the period |
| `make slice-global-route top-global-route` | each level through global route, with the worst path of each path class in `reports/global_route_classes.txt` |
| `make slice-view-compare` | the slice's build, hand-off and sign-off-derived timing views compared arc by arc |
| `make area-scope BASE_SLICE_DIR=... BASE_TOP_DIR=...` | cells and cell area by kind against an earlier build |
| `make run-pictures` | the layout pictures under `runs/` |

Stages restart from the one whose inputs changed, judged by content. `build/` may be a link to a
folder elsewhere; every result is rebuilt from committed files.

The project needs the installed `signoff` command, which is its sign-off, together with the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps, OpenROAD, KLayout, Verilator and the ASAP7 kit of the flow scripts installed
under `$FLOW_HOME`.

## Documents

The specification, interface, integration notes and review table are in `doc/`, the run records in
`runs/`.
