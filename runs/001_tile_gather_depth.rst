Tile size against the gather-queue depth
========================================

The first synthesis of ``dae_tile`` was run at the three depths that the plan
allows, at SS with RVT and LVT cells and a 1,000 ps clock, to choose
``GATHER_DEPTH``.

.. list-table::
   :header-rows: 1

   * - ``GATHER_DEPTH``
     - Cells
     - Flops
     - Clock gates
     - Slack at 1,000 ps
   * - 8
     - 15,208
     - 3,750
     - 78
     - +3 ps
   * - 12
     - 18,042
     - 4,404
     - 94
     - +7 ps
   * - 16
     - 20,408
     - 5,096
     - 110
     - +15 ps

Every depth lies below the estimate of 27,400 cells. The plan sets the depth
whose count lies nearest the estimate, so ``GATHER_DEPTH`` is 16. No logic was
added to reach the estimate. The worst path at depth 12 ran from the lane's
registered oldest-entry pick through the 12:1 select, the 32-bit add and the
saturation into the lane register, 21 cells deep.

The flow's own synthesis (all three Vt flavours, registers kept by name) gave
19,728 cells at depth 16, with 5,135 flops and 110 clock gates.

Not checked here: placement and wire delays, which run 002 covers.
