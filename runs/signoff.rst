Sign-off runs
=============

Run 1
-----

The first whole sign-off of the slice (``signoff run signoff/zcull_slice.toml``) passed every
layout, timing, DRC and LVS check and failed three::

    FAIL  gatesim      0 of 20 items passed, 598 s
            fail synth/test=workload: fails from seed2, ones: BENCH FAIL (1 errors), after:
            ERROR 0 cycle 0: unexpected output on tile 474
    ERROR mutants      0 of 1 items passed, 604 s
            error run: with no mutant on, run test=depth of zcull_tb does not pass on the RTL
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL zcull_slice (not signed off): 25 passed; failed: mutants, gatesim, record

The bench compared outputs from cycle 0, while a netlist started from random or all-ones state
holds junk in its output registers until the core reset takes effect two edges later. The mutant
run used test names that the bench and the design description had renamed while it ran.

The first whole run of the top (16 minutes) passed the same physical and timing checks and
failed five::

    FAIL  structure    5 of 6 items passed
            unread_input 4 unread inputs not listed: axi_araddr[0], axi_araddr[1], ...
    FAIL  gatesim      0 of 18 items passed
            fails from seed1, seed2, seed3: zcull_slice.sv:284: Assertion failed in
            zcull_tb.dut.u_u_slice0: spill or fill with a request in flight
    FAIL  mutants      1 of 2 items passed
            all 80 % (at least 85), 24 of 30 caught
    FAIL  levels       0 of 1 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL zcull (not signed off): 25 passed; failed: mutants, gatesim, structure, levels, record

The slice's RTL assertions are qualified by its own reset register, which a random start leaves
low. Fixes: the bench now judges outputs, memory requests and the design's assertions only once
the first reset has reached every register; the AXI address bits below the word are listed as
unread inputs with their reason; the bench's checks were strengthened until the top's mutants
passed (``--only mutants``: 2 of 2 items, 488 s). With these, ``--only gatesim`` passed at both
levels (18 of 18 items each).

Run 2
-----

Both levels ran whole again on the rebuilt layouts. The slice passed every check but mutants::

    FAIL  mutants      1 of 2 items passed, 483 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
            note: survivor 1 (all): rtl/zcull_pkg.sv:68: 'carry_propagate[i] & carry_generate[i-distance]'
                  stuck at 1 ..., in the logic of u_plane_update.kept_width
            note: survivor 5 (all): rtl/zcull_tile_store.sv:48: 'spill_address[1:0] == w' stuck at 1,
                  in the logic of u_tile_store.g_word[1].u_sram.read_enable
            note: survivor 29 (all): rtl/zcull_slice_request.sv:86: 'skid_write_pointer == e' stuck at 0
    SIGNOFF FAIL zcull_slice (not signed off): 26 passed; failed: mutants

Four survivors sit in the carry logic of the merge widths that a packet hands to the next packet on
the same tile. The bench's merges mostly used narrow ranges, so long carries were rare. A run of
one-sample movers back to back on full tiles, with ranges drawn over the whole depth scale, was
added to ``+test=forward``. Two survivors lie in the slice's skid buffer, which the top never fills
(it sends nothing while a slice is busy), and one turns on a macro's read during a spill of another
word, which changes no output.

A run of the bench and mutants alone after that test was added (``--only lock,design,bench,mutants``)
still caught 23 of 30: the carry survivors were not told apart by the new run either, so the item
stays open in the pending list with each survivor's cause.

The top passed everything but the drop, the levels check (the slice's run said FAIL) and the
record::

    FAIL  ir           0 of 2 items passed, 796 s
            fail drop/VDD: 2.5979 % (at most 2), 18.2 mV at u_slice3 (158.403, 42.143)
            fail drop/VSS: 2.5456 % (at most 2), 17.8 mV at u_slice0 (53.762, 105.292)
    FAIL  levels       0 of 1 items passed
            fail zcull_slice: build/zcull_slice/signoff/report.json says FAIL
    SIGNOFF FAIL zcull (not signed off): 27 passed; failed: ir, levels, record

In this run each slice drew its own 37.3 mW, and the whole design 189.1 mW. The worst drop lies
inside the slices, at the end of the path from the M9 feed points through the top's via stacks
into the slices' M5 straps. The top's grid alone had dropped 1.45% in run 1. The item stays open
with its figure.

======================== ============ ============ ============ ============
Figure                    Slice run 1  Top run 1    Slice run 2  Top run 2
======================== ============ ============ ============ ============
setup slack, SS (ps)      +26.9        +27.3        +26.9        +21.3
hold slack, FF (ps)       +7.8         +6.9         +7.8         +7.2
cell area (um2)           2,157.8      4,209.0      2,157.8      4,270.2
static drop (%)           0.22         1.45         0.22         2.60
power (mW)                37.3         40.0         37.3         189.1
======================== ============ ============ ============ ============

The top's power in run 1 left out the slices; in run 2 it holds the whole design.

After run 2
-----------

The bench's generators moved into a class of their own, with merges built to land within a few steps
of a tie. ``--only lock,design,bench,coverage,mutants`` then passed at both levels (slice mutants 27
of 30 over all modules and the control check passing; top 27 of 30 and 18 of 20), so the slice's
mutant row left the pending list. The whole runs and the gate-level runs have not been repeated with
this bench.

Run 3
-----

Both levels ran whole with ``--record`` after the top's grid change (run record Top power grid for
the 2.5% share), the new bin-switch measure and the hand-off work, at commit ``12bc01d``. The
slice's layout was that of run 2; the top was placed and routed again from its floorplan.

The slice passed (11 minutes)::

    PASS  mutants      2 of 2 items passed, 672 s
    SIGNOFF PASS zcull_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top passed every check of the design; it failed only on the three pending rows that the run
made stale (14.5 minutes)::

    FAIL  ir           2 of 3 items passed, 595 s
            fail pending/*: nothing fails under the pending row zcull:ir: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row zcull:levels: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row zcull:record: remove the row
    SIGNOFF FAIL zcull (not signed off): 27 passed; failed: ir, levels, record

The drop items themselves passed::

    drop/VDD: 2.1783 % (at most 2.5), 15.2 mV at u_slice3 (158.403, 42.143)
    drop/VSS: 1.8796 % (at most 2.5), 13.2 mV at u_slice0 (53.762, 105.292)

The three rows were removed. Mutants survive at both levels, all but the skid buffer's outside the
bench's reach so far: at the slice 1 (a carry of the kept width), 5 (a macro read enabled during a
spill of another word), 29 and 101 (skid buffer); at the top 16 and 24 (carries of the union and
primitive widths), 104 (a merge entry's clock-gate enable held on), 10 and 91 (skid buffer).

After run 3
-----------

A directed case added to ``+test=forward`` builds, in every slice, merges that turn on a reversed
range's negative width (the specification allows zmin above zmax) and on long carries in the union
and primitive widths. ``--only lock,design,bench,coverage,mutants`` and ``--only gatesim`` then
passed at both levels: the slice caught 28 of 30 mutants (19 of 20 in its control logic), the top 29
of 30 (18 of 20).

Two survivors change no output, by the following arguments. They are not proven by a tool.

* Slice 5 turns on macro 1's read during a spill read of another word. Only that macro's output
  register changes, and it is overwritten before anything samples it: the spill takes word 1 only
  right after a read of word 1, and the pipeline's read registers load only on the cycle after a
  read that enabled every macro. With ``test_mode`` high the clock gates are open and the slice's
  ``rsp_mask`` differs while ``rsp_valid`` is low, which the top does not take.
* Top 104 holds open the clock gate of merge entry 1 of slice 1, so the entry reloads every cycle.
  At 64 lanes every slice has a fixed latency and the distributor sends at most one request a
  cycle, so at most one merge entry is pending and it is taken in the cycle after it is written;
  the extra loads come after it has been read. This rests on the skid buffer being unreachable
  (review row R2).

The skid buffer's survivors (slice 29 and 101, top 10 and 91) stand in ``signoff/pending``.

Release 1.2
-----------

The whole runs of release 1.2 (commit 1ebf4be's layouts, recorded with ``--record``) ended SIGNOFF
PASS at both levels, the slice with 28 checks passed and the top with 29. The skid buffer is not
built at 64 lanes, so its survivors and the ``skid-buffer`` row are gone, and ``signoff/pending`` is
empty. The first top run failed two checks on the layout. ``electrical`` found four ports
(``ras_data[64]``, ``[65]``, ``[67]``, ``[85]``) on logic, because timing repair had folded their
input buffers into the gates behind them; the top now holds the nets between its ports and their
buffers. ``crossings`` found ``rst_n`` reaching 440 registers around the synchronizer, through a
redundant term that synthesis gave the test-mode bypass; the bypass is now an instantiated cell. A
later run failed ``grid`` on 11,239 fillers that were on no supply net, because the first form of
the port fix held the supply nets too.

.. code-block:: text

    zcull_slice mutants all: 96.667 % (at least 85), 29 of 30 caught
    zcull_slice mutants control: 100 % (at least 70), 20 of 20 caught
    zcull mutants all: 100 % (at least 85), 30 of 30 caught
    zcull mutants control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PASS zcull_slice: 28 passed
    SIGNOFF PASS zcull: 29 passed

The two survivors are those argued above, drawn under other numbers: slice 6 turns on macro 1's
read during a spill of another word, and top 103 holds open the clock gate of merge entry 1 of
slice 1. The argument for the second no longer rests on a review finding, since at 64 lanes the
slice has no skid buffer that could bunch responses. Neither is proven by a tool.

Release 1.4
-----------

The whole runs of release 1.4's build, with the spares, the new slice port budgets and the top's
re-stitched chains, recorded with ``--record``, ended SIGNOFF PASS at both levels, the slice with 28
checks passed and the top with 29. Sign-off's structure, equivalence and RTL checks needed no entry
for the spares. A first top run from another output folder failed only ``levels`` (the slice's own
run was not in its folder) and ``record`` (the figures of release 1.3).

.. code-block:: text

    zcull_slice setup/func/SS 0.031881 ns, u_tile_store.g_word[1].u_sram.u_macro/rdata_out[17] to
        u_plane_update.read_width[49]$_DFF_P_/D
    zcull_slice hold/func/FF 0.009437 ns, spill_data[55]$_DFFE_PP_/QN to
        u_plane_update.update_mask[51]$_DFF_P_/SI
    zcull setup/func/SS 0.020136 ns, u_bin_engine.write_address[5]$_DFFE_PP_/QN to
        u_bin_engine.write_address[31]$_DFFE_PP_/D
    zcull hold/func/FF 0.010536 ns, shd_data[56]$_DFFE_PP_/QN to shd_data[48]$_DFFE_PP_/SI
    zcull_slice mutants all: 96.667 % (at least 85), 29 of 30 caught
    zcull mutants all: 100 % (at least 85), 30 of 30 caught
    zcull mutants control: 95 % (at least 70), 19 of 20 caught
    zcull coverage lines: 99.4 % (at least 90), 663 of 667 covered
    zcull coverage branches: 99.254 % (at least 90), 266 of 268 covered
    zcull_slice coverage lines: 100 % (at least 90), 192 of 192 covered
    SIGNOFF PASS zcull_slice: 28 passed
    SIGNOFF PASS zcull: 29 passed

The survivors are again slice 6 and top 103, and the uncovered lines of the top are those of release
1.3. The metal-only change of the stage's selftest is judged apart, by ``--only frozen,timing`` on
``signoff/zcull_metal.toml`` (run record Spare cells and metal-only ECO).


Release 1.3
-----------

The whole runs of the 1.2 GHz build (the layouts of commit ``e3cff79``, recorded with ``--record``)
ended SIGNOFF PASS at both levels, the slice with 28 checks passed and the top with 29. A run of the
top's timing checks alone on the layout before it (hold margin 5 ps) had failed hold by 1.5 ps at FF
and 0.9 ps at TT, in both modes, on a scan link from the core to the register interface (run record
Speed grade, section Margins)::

    FAIL  slack        32 of 36 items passed, 341 s
            fail hold/func/FF: -0.001541 ns (at least 0), u_bin_engine.bin_clear_hi[5]$_SDFFE_PP1P_/QN
                to u_registers.clear_hi[4]$_SDFFE_PP1P_/SI; 1 of 15644 endpoints miss

The recorded runs:

.. code-block:: text

    zcull_slice setup/func/SS 0.022639 ns, u_plane_update.read_state[82]$_DFF_P_/QN to
        u_tile_store.g_word[3].u_sram.u_macro/wdata_in[11]
    zcull_slice hold/func/FF 0.008131 ns, req_zmax[9] to u_request.port_packet[30]$_DFF_P_/D
    zcull setup/func/SS 0.019367 ns, mem_req_ready to u_bin_engine.write_counted$_SDFF_PP0_/D
    zcull hold/func/FF 0.008784 ns, ras_data[71] to in_data[71]$_DFFE_PP_/D
    zcull_slice mutants all: 96.667 % (at least 85), 29 of 30 caught
    zcull mutants all: 100 % (at least 85), 30 of 30 caught
    zcull mutants control: 95 % (at least 70), 19 of 20 caught
    zcull coverage lines: 99.4 % (at least 90), 663 of 667 covered
    zcull coverage branches: 99.254 % (at least 90), 266 of 268 covered
    zcull_slice coverage lines: 100 % (at least 90), 192 of 192 covered
    SIGNOFF PASS zcull_slice: 28 passed
    SIGNOFF PASS zcull: 29 passed

The survivors are the two of release 1.2, slice 6 and top 103, under the same numbers. The four
uncovered lines of the top lie in the register file's commit handshake (``rtl/zcull_registers.sv``,
lines 162 to 169): a commit written while an earlier one still waits for its acknowledge, and one
written while the acknowledge is still high, are kept for later, and no bench case writes commits
that close together.


Release 1.5, the metal revision
-------------------------------

The revision is signed off whole by ``signoff/zcull_rev.toml``: the same locked limits as the top,
the revised RTL and bench from ``build/zcull_rev/src/``, synthesis of the revised RTL as the
reference of the equivalence check, and a ``[frozen]`` table against release 1.4's routed top with
goals of no cell added, removed, resized or moved. A first run without the bench's patch
(``--only logic,timing,layout,decks,project``) failed the electrical check on three pins of the
``ID`` load (slew 337.3 ps against 320 at SS) and power and drop, whose workload read the new
``ID`` with the locked bench; the change was mended (run record Metal revision). The whole run
on the mended layout, recorded with ``--record``, passed 30 checks:

.. code-block:: text

    zcull_rev setup/func/SS 0.020109 ns, u_bin_engine.write_address[5]$_DFFE_PP_/QN to
        u_bin_engine.write_address[31]$_DFFE_PP_/D
    zcull_rev hold/func/FF 0.010536 ns, shd_data[56]$_DFFE_PP_/QN to shd_data[48]$_DFFE_PP_/SI
    frozen ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes each
    goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); 94 nets rerouted
    zcull_rev mutants all: 100 % (at least 85), 30 of 30 caught
    zcull_rev mutants control: 95 % (at least 70), 19 of 20 caught
    zcull_rev coverage lines: 99.703 % (at least 90), 671 of 673 covered
    zcull_rev coverage branches: 99.63 % (at least 90), 269 of 270 covered
    SIGNOFF PASS zcull_rev: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst paths are release 1.4's own. The survivor is top 103 again. None of the 50 drawn mutants
lies in the revision's new lines, so ``make revision-mutants`` adds 22 mutants of them by hand, and
the new runs catch all 22. Two more, which drop the input queue's read and stored-count terms from
the idle condition, are left out of that list: whenever those terms hold, the queue's head or the
distributor's count already holds a packet, so no port can show them. This is argued from the
queue's RTL and not proven by a tool.
