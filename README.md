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

Release 1.0 is commit `fd4c6e9`. Every figure below comes from its release run (`runs/release.rst`):
`make signoff` from a fresh clone with an empty build folder, whose layouts are byte for byte those
of sign-off run 3. The run behind each figure is named in the last column and recorded under
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps | +26.9 ps slice, +50.5 ps top | release run, sign-off of each level |
| hold at FF | 0 | +7.8 ps slice, +5.6 ps top | release run, sign-off of each level |
| flat timing over both levels | no negative slack | setup +26.0 ps (SS), hold +5.6 ps (FF), func and shift | `make flat-timing`, release run |
| scan shift 100 MHz | met | shift setup and hold met; all 20 chains shift | release run, `make scan-shift-check` |
| four-state reset | no control output unknown | none unknown | `make reset-x-check`, release run |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload`, release run |
| latency | at most 14 cycles | 11 | bench `+test=latency`, release run |
| bin switch, input to first tile into a slice | at most 1,099 cycles | 1,070 (1,059 to the last fill beat) | bench `+test=bin_switch`, release run |
| outline | 1.5:1, at most 30,041 um2 (top), 5,217 um2 (slice) | 212.328 x 141.48 um (1.5008), 30,040.2 um2; slice 81.864 x 63.72 um, 5,216.4 um2 | release run |
| slice starting utilization | 56% | 56.1% | slice floorplan |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.5 ps SS, 0.4 ps FF | `make top-taps`, release run |
| clock insertion | at most 595 ps | 301 ps SS, 184 ps FF | `make top-taps` |
| skew across the hierarchy | at most 100 ps | 71 ps SS, 46 ps FF | `make top-taps` |
| SLVT share | at most 32% of cells | 13.5% slice, 3.8% top, 10.7% whole | `make cell-mix-check` |
| hold buffers | under 10% of cell area | 5.06% slice, 8.79% top, 6.32% whole | `make cell-mix-check` |
| static IR drop, slice | 0.5% | 0.22% VDD, 0.20% VSS | release run, slice sign-off |
| static IR drop, top | 2.5% | 2.18% VDD, 1.88% VSS | release run, top sign-off |
| static IR drop, sum | 3% per rail | 2.39% VDD, 2.08% VSS | release run |
| slice port budgets | 400 ps for the top's side | slice uses at most 352.6 ps of its 463.9 ps (responses, SS) | `make slice-ports`, release run |
| mutants caught | at least 85% | 28 of 30 slice, 29 of 30 top | release run |
| cells, whole design as placed | about 98,000 estimated | 91,012 (16,151 a slice, 26,408 top), LANES = 64 | `make cell-mix-check` |
| cells per level after synthesis | planned 13,000 slice, 15,400 top (statement of work 22,000 and 10,000) | 13,010 slice, 15,323 top | release run |

The run records in `runs/` give the causes and fixes behind these figures: `runs/top-grid.rst` for
the drop, `runs/signoff.rst` for the whole runs, `runs/slice-budgets.rst` and `runs/handoff.rst`.

## Status

Release 1.0 (commit `fd4c6e9`) is signed off at both levels: the whole sign-off ended SIGNOFF PASS
for the slice and for the top in the release run, and `signoff run --release` ended SIGNOFF PASS at
both levels. The project's own row in `signoff/pending`, which the release bars do not judge, stays
open and is listed below. The project's own checks pass on the same layouts, and the hand-off views build
with `make handoff`; the top's timing view agrees with flat timing within 4.5 ps at SS and FF
(`runs/handoff.rst`).

Acceptance items of the statement of work:

| Item | State | Where |
|---|---|---|
| slice and top databases rebuilt by make | met: `make signoff` from a fresh clone rebuilt both, equal to the working layouts | `runs/release.rst` |
| the slice budgets | 400 ps for the top's side of every slice port, with each group's measured use | specification, Timing targets and port budgets; `runs/slice-budgets.rst` |
| the H-tree script with its tap report | `flow/zcull/cts.tcl`, `make top-taps` | integration notes, Clocks |
| flat sign-off passing at both levels | met: SIGNOFF PASS at both levels, flat timing without negative slack | `runs/release.rst` |
| tap-spread and hold-buffer limits | met: 0.5 ps spread, hold buffers 8.79% at the top and 6.32% whole | `runs/release.rst` |

Open (`signoff/pending`): the slice's request skid buffer, 511 flip-flops and four clock gates, which
no sequence at the top's ports writes at 64 lanes (review row R2); two mutants survive in it at
each level. Two other surviving mutants (slice 5, top 104) change no output by the arguments in
`runs/signoff.rst`, which no tool has proven. A core reset must be held for three cycles: with two
the unit stops, as a bench probe showed (integration notes, section Resets). The plan's 70%
state-loop budget is exceeded (76% at placement), while the slice meets timing.

The RTL is frozen as of commit `36a4819`: later work changes the layout, the constraints, the bench
and the documents, and an RTL change from here on comes as an ECO. The outline that 56% starting
utilization gives is 81.864 x 63.72 um (5,216.4 um2) for the slice and 212.328 x 141.48 um
(30,040.2 um2) for the die; both are now goals in the limits.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants at both levels, the slice's flow through global placement with
its checks and an equivalence proof, the early sign-off of both levels, and the project's own
checks with a deliberately faulty input for each. From a fresh clone at commit `adc57df` it ended
with 8 passed, 0 failed, in 12.7 minutes. The faulty inputs of the checks that need routed layouts
(cell mix, scan shift, flat timing, slice ports) are run by their `-selftest` targets outside CI;
all of them, with the floorplan and reset ones, failed their faulty inputs as they should on the
release layouts.

| Command | What it builds |
|---|---|
| `make slice-final slice-gds slice-views` | the routed slice, its GDS, LEF and Liberty for each corner |
| `make top-final top-gds` | the routed top and its GDS |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels from a clean checkout, their whole sign-off, the project's own checks, then the hand-off views |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels, with a manifest, in `build/handoff/` |
| `make handoff-model-check` | the top's timing view against flat timing at its ports |
| `make slice-ports` | each slice port group's use of its budget |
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
