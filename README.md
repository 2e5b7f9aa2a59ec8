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

Release 1.1 is commit `e9fa5f0`. It is release 1.0 with one functional fix, made as an ECO on the
routed top of release 1.0: a core reset of any width that the synchronizer catches now resets the
whole unit (see Changes since release 1.0). Every figure below comes from its release run
(`runs/release.rst`): `make signoff` from a fresh clone with an empty build folder, then
`signoff run --release` at both levels. The run behind each figure is named in the last column and
recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps | +26.9 ps slice, +50.5 ps top | release run, sign-off of each level |
| hold at FF | 0 | +7.8 ps slice, +5.6 ps top | release run, sign-off of each level |
| flat timing over both levels | no negative slack | setup +26.0 ps (SS), hold +5.6 ps (FF), func and shift | `make flat-timing`, release run |
| scan shift 100 MHz | met | shift setup and hold met; all 20 chains shift | release run, `make scan-shift-check` |
| four-state reset | no control output unknown | none unknown | `make reset-x-check`, release run |
| core reset of any width | a pulse low at one rising edge resets the unit | 1-, 2- and 3-cycle pulses at rest, in traffic and in a switch pass in RTL and on both netlists; 1 and 2 cycles fail on release 1.0 | bench `+test=short_resets`, release run; `make eco-base-bench` |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload`, release run |
| latency | at most 14 cycles | 11 | bench `+test=latency`, release run |
| bin switch, input to first tile into a slice | at most 1,099 cycles | 1,070 (1,059 to the last fill beat) | bench `+test=bin_switch`, release run |
| outline | 1.5:1, at most 30,041 um2 (top), 5,217 um2 (slice) | 212.328 x 141.48 um (1.5008), 30,040.2 um2; slice 81.864 x 63.72 um, 5,216.4 um2 | release run |
| slice starting utilization | 56% | 56.1% | slice floorplan |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.5 ps SS, 0.4 ps FF | `make top-taps`, release run |
| clock insertion | at most 595 ps | 301 ps SS, 184 ps FF | `make top-taps`, release run |
| skew across the hierarchy | at most 100 ps | 71 ps SS, 46 ps FF | `make top-taps`, release run |
| SLVT share | at most 32% of cells | 13.5% slice, 3.8% top, 10.7% whole | `make cell-mix-check`, release run |
| hold buffers | under 10% of cell area | 5.06% slice, 8.79% top, 6.32% whole | `make cell-mix-check`, release run |
| static IR drop, slice | 0.5% | 0.22% VDD, 0.20% VSS | release run, slice sign-off |
| static IR drop, top | 2.5% | 2.18% VDD, 1.88% VSS | release run, top sign-off |
| static IR drop, sum | 3% per rail | 2.39% VDD, 2.08% VSS | release run |
| slice port budgets | 400 ps for the top's side | slice uses at most 352.6 ps of its 463.9 ps (responses, SS) | `make slice-ports`, release run |
| mutants caught | at least 85% | 28 of 30 slice, 29 of 30 top | release run |
| ECO scope against release 1.0 | nothing beyond the changed logic | 4 cells added; none removed, resized or moved; 13 nets rerouted | sign-off's frozen check, release run |
| cells, whole design as placed | about 98,000 estimated | 91,016 (16,151 a slice, 26,412 top), LANES = 64 | `make cell-mix-check`, release run |
| cells per level after synthesis | planned 13,000 slice, 15,400 top (statement of work 22,000 and 10,000) | 13,010 slice, 15,282 top (15,323 in release 1.0) | release run |

The run records in `runs/` give the causes and fixes behind these figures: `runs/eco-reset.rst` for
the ECO, `runs/top-grid.rst` for the drop, `runs/signoff.rst` for the whole runs,
`runs/slice-budgets.rst`, `runs/slice-views.rst` and `runs/handoff.rst`.

## Changes since release 1.0 (commit `fd4c6e9`)

- A core reset shorter than three cycles stopped the unit: the top left reset two cycles before the
  slices, took responses that they had registered before their reset, and its in-flight counts
  wrapped. The top now holds its reset until the slices' port registers leave theirs, so top and
  slices leave reset at the same edge. The fix is an RTL patch (`eco/core_reset/rtl.patch`) on the
  frozen RTL and a scripted ECO on the routed top (`make eco`), which adds four cells and moves
  none; the slice is unchanged. The bench gained `+test=short_resets` (`eco/core_reset/tb.patch`).
  The specification, interface and integration notes now say that a pulse low at one rising edge
  resets the whole core (review row R4).
- The flow has an ECO stage (`flow/zcull/eco.tcl`, review row R5): a change script, found and
  connected by query, is placed, clocked, stitched into scan, routed incrementally, repaired only on
  the changed nets if needed, and proved equal to the patched RTL, or the stage fails.
- GDS streams carry no time stamps, so a rebuilt stream equals the one that sign-off judged.
- The slice's build views, its hand-off views and views written from sign-off's own extraction were
  compared arc by arc (`make slice-view-compare`, `runs/slice-views.rst`).

## Status

Release 1.1 (commit `e9fa5f0`) is signed off at both levels: the whole sign-off ended SIGNOFF PASS
for the slice (`signoff/zcull_slice.toml`) and for the ECO's top (`signoff/zcull_eco.toml`) in the
release run, and `signoff run --release` ended SIGNOFF PASS at both levels. The project's own checks
pass on the same layouts, and `make handoff` rebuilt the hand-off views with a manifest that names
the commit; the top's timing view agrees with flat timing within 4.5 ps at SS and FF (`make
handoff-model-check` on the same layouts). The top of release 1.0
(`signoff/zcull.toml`) is the ECO's routed start; the release run rebuilds it but does not sign it
off again.

Closed since release 1.0: the short core reset (review row R4) and the missing ECO stage (R5).

Open:

- `signoff/pending` keeps the project's own row for the slice's request skid buffer, 511 flip-flops
  and four clock gates that no sequence at the top's ports writes at 64 lanes (review row R2); the
  release bars do not judge it. Mutants survive there at both levels.
- Two surviving mutants (slice 5, top 104) change no output by the arguments in `runs/signoff.rst`,
  which no tool has proven.
- The slice's build views, with which the top is built and signed off, and its hand-off views differ
  from views written from sign-off's own extraction by more than the rebuilt tolerance, by up to
  14.4 ps at the ports at SS (`runs/slice-views.rst`); flat timing is the check at that boundary.
- The plan's 70% state-loop budget is exceeded (76% at placement), while the slice meets timing.

The RTL is frozen as of commit `36a4819`. A change from there on comes as an ECO: a patch in `eco/`
that make applies to a copy of `rtl/` and `tb/`, and a change script on the routed database.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants for the slice and for the ECO's top, the slice's flow through
global placement with its checks and an equivalence proof, the early sign-off of both levels, and
the project's own checks with a deliberately faulty input for each. From a fresh clone at commit
`e9fa5f0` it ended with 8 passed, 0 failed, in 12 minutes. The faulty inputs of the checks that need
routed layouts (cell mix, scan shift, flat timing, slice ports, the reset simulation on netlists,
the ECO stage) are run by their `-selftest` targets outside CI, and those of the last two also by
`make signoff`.

| Command | What it builds |
|---|---|
| `make slice-final slice-gds slice-views` | the routed slice, its GDS, LEF and Liberty for each corner |
| `make top-final top-gds` | the routed top of release 1.0, rebuilt from the committed RTL, which the ECO starts from |
| `make eco` | the ECO on that routed top, with its scope report and equivalence proof, in `build/zcull_eco/` |
| `make eco-final eco-gds` | the routed top of release 1.1 and its GDS |
| `make eco-selftest` | the ECO stage on a change that is not the patched RTL, which must fail |
| `make eco-base-bench` | the short-reset bench case on the RTL of release 1.0, which must fail |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels and the ECO from a clean checkout, their whole sign-off, the project's own checks, then the hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, in `build/handoff/` |
| `make handoff-model-check` | the top's timing view against flat timing at its ports |
| `make slice-ports` | each slice port group's use of its budget |
| `make slice-view-compare` | the slice's timing views compared arc by arc |
| `make run-pictures` | the layout pictures under `runs/` |

The ECO's base is made by the flow's own stages from the committed, frozen RTL in `rtl/`, which is
release 1.0's. The ECO's RTL and bench are `rtl/` and `tb/` with the patches of `eco/core_reset/`
applied to a copy in `build/zcull_eco/src/`, which synthesis, the bench and sign-off of the ECO's
top read. Stages restart from the one whose inputs changed, judged by content. `build/` may be a
link to a folder elsewhere; every result is rebuilt from committed files.

The project needs the installed `signoff` command, which is its sign-off, together with the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps, OpenROAD, KLayout, Verilator and the ASAP7 kit of the flow scripts installed
under `$FLOW_HOME`.

## Documents

The specification, interface, integration notes and review table are in `doc/`, the run records in
`runs/`.
