# filbert-zcull

filbert-zcull is the multisample depth-bounds early-cull unit of one GPU raster pipe. It takes one
4x4-pixel tile packet at 4x MSAA per cycle from the rasterizer, tests the 64 covered samples
against up to four conservative depth planes kept for each tile of the current 512-tile bin, and
sends the trimmed coverage mask to shader launch. A bin engine spills and fills the tile state over
a 256-bit memory stream, and software configures the unit over AXI4-Lite. The top level `zcull`
holds the queues, distributor, merge, bin engine and registers around four copies of the hardened
partition `zcull_slice`, which each own a quarter of the tiles in four register-file macros. The
design is implemented in ASAP7 at 1.125 GHz.

![Routed top level with its four slices](runs/zcull.png)

## Targets and results

Release 1.2 is commit `1870b7e` (later commits change documents only). It implements both levels
again from the RTL, which now holds release 1.1's reset fix itself, without the slice's unused
request skid buffer and on smaller outlines (see Changes since release 1.1). Every figure below
comes from its release run (`runs/release.rst`): `make signoff` from a fresh clone with an empty
build folder, then `signoff run --release` at both levels. The run behind each figure is named in
the last column and recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps | +41.7 ps slice, +8.2 ps top | release run, sign-off of each level |
| hold at FF | 0 | +10.1 ps slice, +2.1 ps top | release run, sign-off of each level |
| flat timing over both levels | no negative slack | setup +12.3 ps (SS), hold +2.1 ps (FF), func and shift | `make flat-timing`, release run |
| scan shift 100 MHz | met | shift setup and hold met; all 20 chains shift | release run, `make scan-shift-check` |
| four-state reset | no control output unknown | none unknown, in RTL and on the routed netlists | `make reset-x-check reset-x-netlist-check`, release run |
| core reset of any width | a pulse low at one rising edge resets the unit | 1-, 2- and 3-cycle pulses at rest, in traffic and in a switch pass in RTL and in the gate-level runs of both levels | bench `+test=short_resets`, release run |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload`, release run |
| latency | at most 14 cycles | 11 | bench `+test=latency`, release run |
| bin switch, input to first tile into a slice | at most 1,099 cycles | 1,070 | bench `+test=bin_switch`, release run |
| outline | 1.5:1, at most 29,300 um2 (top), 5,000 um2 (slice) | 205.848 x 137.16 um (1.5008), 28,234.1 um2; slice 79.704 x 61.56 um, 4,906.6 um2 | release run |
| slice starting utilization | 56% | 55.9% | slice floorplan |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.3 ps SS, 0.2 ps FF | `make top-taps`, release run |
| clock insertion | at most 595 ps | 309 ps SS, 186 ps FF | `make top-taps`, release run |
| skew across the hierarchy | at most 100 ps | 83 ps SS, 50 ps FF | `make top-taps`, release run |
| SLVT share | at most 32% of cells | 18.2% slice, 5.8% top, 14.6% whole | `make cell-mix-check`, release run |
| hold buffers | under 10% of cell area | 4.43% slice, 5.64% top, 4.86% whole | `make cell-mix-check`, release run |
| static IR drop, slice | 0.5% | 0.30% VDD, 0.28% VSS | release run, slice sign-off |
| static IR drop, top | 2.5% | 1.96% VDD, 1.68% VSS | release run, top sign-off |
| static IR drop, sum | 3% per rail | 2.26% VDD, 1.95% VSS | release run |
| slice port budgets | 400 ps for the top's side | slice uses at most 331.4 ps of its 463.9 ps (spill data, SS) | `make slice-ports`, release run |
| mutants caught | at least 85% | 29 of 30 slice, 30 of 30 top | release run |
| slice views against sign-off's extraction | 1% or 0.5 ps | build and hand-off views identical; 0 points over against views from sign-off's SPEF | `make slice-view-compare`, release run |
| cells, whole design as placed | about 98,000 estimated | 83,029 (14,709 a slice, 24,193 top), LANES = 64 | `make cell-mix-check`, release run |
| cells per level after synthesis | planned 13,000 slice, 15,400 top (statement of work 22,000 and 10,000) | 12,224 slice (13,010 in release 1.1), 15,403 top | release run |
| power at the workload | estimate | 188.5 mW (37.0 mW a slice, 32.9 mW of it in its macros) | release run, sign-off's power check |

The run records in `runs/` give the causes and fixes behind these figures: `runs/area-recovery.rst`
for this release's scope against release 1.1, `runs/slice-views.rst` for the views,
`runs/eco-stage.rst` for the ECO stage, `runs/top-grid.rst` for the drop, `runs/signoff.rst` for the
whole runs, `runs/slice-budgets.rst` and `runs/handoff.rst`.

## Changes since release 1.1 (commit `e9fa5f0`)

- The core reset fix is in `rtl/` and the bench with its short-reset case in `tb/` (review row R6):
  make builds the released function with no patch. The reset synchronizer's test-mode bypass is now
  an instantiated cell, because synthesis of the new reset logic built it with a redundant term on
  `rst_n` that sign-off's crossing check traced around the two stages. The top is signed off again
  under its level name (`signoff/zcull.toml`).
- The slice's request skid buffer, 511 flip-flops and four clock gates that no sequence at the top's
  ports writes at 64 lanes, is built only below 64 lanes (review rows R2 and R9). The interface
  states when a request may be sent and that a slice drops one that meets a clear, and an assertion
  in the slice reports it (`make request-rule-selftest` shows it firing). Synthesis of a slice fell
  from 13,010 to 12,224 cells and 1,751.6 to 1,570.6 um2.
- Both outlines were derived again from the new synthesis: the slice shrank from 5,216.4 to
  4,906.6 um2 and the die from 30,040.2 to 28,234.1 um2. The spine's utilization setting rose from
  0.55 to 0.58 after a trial at 0.65 failed global routing (`runs/area-recovery.rst`).
- The SPEF of both levels comes from the open extractor with the kit's via resistances, and the
  slice's build views are written from that SPEF and handed off as they are, so the top is built
  and signed off with the views that are handed off (review row R7, `runs/slice-views.rst`).
- The ECO stage takes its change as an input (`make eco ECO_CHANGE=... [ECO_PATCH=...]`) and has
  two test cases in `tests/cases/`: a slowed path that its repair must mend and prove, and the same
  change with an inverter, which must fail the proof (review row R8, `runs/eco-stage.rst`).
- The top holds the nets between its ports and their buffers through repair, which had folded four
  input buffers into logic.

Release 1.1 stays buildable from its release commit: `git checkout e9fa5f0`, then `make signoff`
in a clean checkout, as `runs/release.rst` describes for it.

## Status

Release 1.2 (commit `1870b7e`) is signed off at both levels: the whole sign-off ended SIGNOFF PASS
for the slice (`signoff/zcull_slice.toml`) and the top (`signoff/zcull.toml`) in the release run,
and `signoff run --release` ended SIGNOFF PASS at both levels. The project's own checks pass on the
same layouts, and `make handoff` rebuilt the hand-off views with a manifest that names the commit;
the top's timing view agrees with flat timing within 2.6 ps at SS and FF (`make
handoff-model-check`). No row stands in `signoff/pending`.

Closed since release 1.1: the released function in patches (review row R6), the slice views against
sign-off's extraction (R7), the untested ECO repair (R8) and the skid buffer (R2, R9).

Open:

- The top meets timing with less margin than in release 1.1: setup +8.2 ps at SS (was +50.5 ps)
  and hold +2.1 ps at FF (was +5.6 ps). The worst setup path runs from the memory stream's ready
  input to the bin engine's request data registers.
- Two surviving mutants (slice 6, a macro read enabled during a spill of another word; top 103, a
  merge entry's clock gate held open) change no output by the arguments in `runs/signoff.rst`,
  which no tool has proven.
- The slice's 32-lane form is not built, so its skid buffer, kept for that case, has not been
  simulated; an assertion stops any other value than 64.
- The plan's 70% state-loop budget is exceeded, while the slice meets timing.

The RTL was frozen at commit `36a4819` for releases 1.0 and 1.1. Release 1.2 reopened it for area
recovery and the reset fix (review rows R6 and R9) and implements both levels again. Its RTL is
frozen at the release commit, and a change from there on comes as an ECO: a change script on the
routed top, with an RTL patch that make applies to a copy where the function changes.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for both levels, the slice's flow through global placement with
its checks and an equivalence proof, the early sign-off of both levels, and the project's own checks
with a deliberately faulty input for each. From a fresh clone at commit `1870b7e` it ended with
9 passed, 0 failed, in 13 minutes. The faulty inputs of the checks that need routed layouts (cell mix, scan shift, flat
timing, slice ports, the reset simulation on netlists, the ECO stage) are run by their `-selftest`
targets outside CI, and those of the last two also by `make signoff`.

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
| `make slice-ports` | each slice port group's use of its budget |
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
