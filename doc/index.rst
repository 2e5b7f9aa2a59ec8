=============
filbert-zcull
=============

filbert-zcull is a multisample depth-bounds early-cull unit for one GPU raster
pipe, built as a top level with four hardened slices in ASAP7 at 1.2 GHz.

* `Specification <specification.html>`_ defines the design: packets, tile
  state, the cull rule, pipeline, bin switch, clocks and resets, scan,
  floorplan, clock tree, power and timing budgets.
* `Interface <interface.html>`_ gives the top and slice ports, the registers
  and the outcome wherever requests meet.
* `Integration notes <integration.html>`_ give the pin map, the clock entry
  and tap report, the reset sequences, the power feed and drops, the slice
  budgets with their measured use, the duties of the rasterizer, the memory
  stream's far side and software, and the hand-off views.
* `Design review <design_review.html>`_ lists the faults found in the plan's
  reviews, the changes made after the first synthesis and the findings on the
  first full pass and on release 1.0, with their fixes and the tests and runs
  that cover them.
