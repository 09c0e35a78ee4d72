Slew misses of the cluster after the synchronizer change
========================================================

After the reset synchronizers' test bypass became an AND-OR cell, the top was
built again and sign-off's electrical check failed on two pins:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 2 pins over; worst u_spine.u_dispenser.tile_chunk_valid[3]$_SDFF_PP0_/SI
           0.3254 ns (at most 0.32), _12153_/A 0.3254 ns (at most 0.32)

Both pins sit on one long scan net of the spine. The flow's repair had
judged it on the global-route estimate, and extraction after detailed routing
put it 2% over the limit.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells of the top
     - Buffers
     - Final WNS (ps, flow, SS)
     - SLVT
   * - No repair after routing (kept)
     - 23,531
     - 11,728
     - +42.7
     - 3.8%
   * - Slew repair on the routed estimate, 10% margin
     - 34,756
     - 22,955
     - +12.8
     - 13.8%
   * - The same, 4% margin
     - 38,109
     - 26,298
     - +23.3
     - 20.7%
   * - ECO on the routed database: repair on the extracted wires, incremental routing
     - 25,320
     - 13,517
     - -55.3
     - 4.8%

The margin runs rebuffered thousands of long nets to fix two pins, and the
ECO's detailed placement moved enough cells that 4,102 nets were routed
again and setup was lost. Neither was taken. The two pins stay in the pending
list with their figure. The next attempt is a targeted one: a buffer on that
one net by an ECO script that leaves every other cell in place.
