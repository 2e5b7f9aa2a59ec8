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

Layout and timing figures come from the layouts built at commit `bdcccc0`, bench figures from the
bench of that commit; the run behind each is named in the last column and recorded under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS | 888.9 ps | +26.9 ps slice, +21.3 ps top | sign-off run 2 of each level |
| hold at FF | 0 | +7.8 ps slice, +7.2 ps top | sign-off run 2 of each level |
| flat timing over both levels | no negative slack | setup +18.7 ps (SS), hold +7.2 ps (FF), func and shift | `make flat-timing` on run 2's layouts |
| scan shift 100 MHz | met | shift mode setup and hold met; all 20 chains shift | top sign-off run 2, `make scan-shift-check` |
| throughput | at least 1,000 packets per 1,000 cycles | 1,000 | bench `+test=workload` |
| latency | at most 14 cycles | 11 | bench `+test=latency` |
| bin switch | at most 1,099 cycles | 1,059 | bench `+test=bin_switch` |
| outline | 1.5:1 | 212.328 x 141.48 um (1.5008) | top layout |
| slice starting utilization | 56% | 56.1% | slice floorplan |
| channels between slices | at most 10 um | 8.04 um | `make own-checks` |
| tap arrival spread | at most 10 ps | 0.5 ps SS, 0.3 ps FF | `make top-taps` |
| clock insertion | at most 595 ps | 310 ps SS, 183 ps FF | `make top-taps` |
| skew across the hierarchy | at most 100 ps | 79 ps SS, 47 ps FF | `make top-taps` |
| SLVT share | at most 32% of cells | 13.5% slice, 4.2% top, 10.8% whole | `make cell-mix-check` |
| hold buffers | under 10% of cell area | 5.06% slice, 9.27% top, 6.46% whole | `make cell-mix-check` |
| static IR drop, slice | 1.0% | 0.22% | slice sign-off run 2 |
| static IR drop, top | 2.0% | **2.60% VDD, 2.55% VSS: not met** | top sign-off run 2 |

## Status

Closed: the specification and interface, the reference model and self-checking testbench, the RTL of
both levels, constraints for the func and shift modes, and both levels taken through synthesis,
scan, floorplan, grid, placement, clock tree, routing, GDS and a whole sign-off run. The project's
own checks (floorplan and scan targets, four-state reset, scan shift through all twenty chains,
flat timing, SLVT and hold-buffer shares, the tap report) run and pass on the routed layouts. Each
part of `make signoff` has run on these layouts; the target has not yet been run end to end from a
clean checkout.

Open: the items in `signoff/pending`, each with its figure and cause. The top's static drop is 2.60%
against its 2.0% share once the slices draw their own power, and the locked limits plan twice the
statement of work's cell counts. The slice's mutant score was 76.7% in its last whole run; with the
reworked bench (merges built to land near ties) the bench, coverage and mutant checks pass at both
levels, 27 of 30 caught at each, but no whole run has been made with that bench yet, and its
gate-level runs are not yet repeated. The design is not
signed off at either level.

The RTL is frozen as of commit `36a4819`: later work changes the layout, the constraints, the bench
and the documents, and an RTL change from here on comes as an ECO. The outline that 56% starting
utilization gives is 81.864 x 63.72 um (5,216.4 um2) for the slice and 212.328 x 141.48 um
(30,040.2 um2) for the die, as measured by sign-off run 2 of each level.

## Building and testing

The test command is `make test`, which CI runs through `.ci/run`. It runs sign-off's checks of the
sources, the bench and its mutants at both levels, the slice's flow through global placement with
its checks and an equivalence proof, the early sign-off of both levels, and the project's own
checks with a deliberately faulty input for each. From a fresh clone at commit `bd41fa8` it ended
with 8 passed, 0 failed, in 14 minutes.

| Command | What it builds |
|---|---|
| `make slice-final slice-gds slice-views` | the routed slice, its GDS, LEF and Liberty for each corner |
| `make top-final top-gds` | the routed top and its GDS |
| `make top-taps` | the tap report of the H-tree |
| `make signoff` | both levels from a clean checkout, their whole sign-off, then the project's own checks |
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
