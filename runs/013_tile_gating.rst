Clock gating of the tile's idle registers
=========================================

The unit power table of record 011 showed 932 ungated flops in the tile that
rarely change but take a clock pin's power in every cycle, 0.92 mW of the
tile's 3.90 mW workload. The largest data groups among them were the port
registers of the four response channels, which follow the spine's broadcast
buses and so load the other tiles' flits in every cycle, the gather queues'
age bits and update-buffer indices, which change only with a reservation,
and the update buffer's vertex fields, which change only with an allocation.

.. code-block:: text

   response ports   response_flit[*]                        164 flops  0.2275 mW  ungated
   lane 0 queue     g_lane[0].u_gather_queue.age[*]         120 flops  0.1159 mW  ungated
   lane 1 queue     g_lane[1].u_gather_queue.age[*]         120 flops  0.1158 mW  ungated
   lane 0 queue     g_lane[0].u_gather_queue.update_entry    48 flops  0.0459 mW  ungated
   update buffer    u_update_buffer.vertex[*][*]             40 flops  0.0383 mW  ungated
   configuration    cfg_data_in[*]                           32 flops  0.0419 mW  ungated

These groups now sit behind clock gates: each response port register loads
only with its channel's valid, the chunk index and the configuration address
and data only with their valid, the age bits and update-buffer indices of a
lane only with a reservation, and the vertex fields only with an allocation.
Every enable includes the reset, as the other gates do. The change adds nine
clock gates to the tile (110 to 119) and no flop. The bench passes in both
simulators (``make sim``, 22 of 22) and the placed netlist is proved equal to
the RTL (``make equiv``).

Both power runs were repeated on the new tile with the bench of record 008
(``make power-ratio LEVEL=dae_tile``, then ``make power-table``):

.. list-table:: ``dae_tile`` (tile 0), power in mW, old virus
   :header-rows: 1

   * - Unit
     - Workload before
     - Workload after
     - Virus before
     - Virus after
   * - response ports
     - 0.510
     - 0.124
     - 0.806
     - 0.211
   * - lane 0 gather queue
     - 0.613
     - 0.196
     - 0.951
     - 0.234
   * - lane 1 gather queue
     - 0.363
     - 0.197
     - 0.388
     - 0.218
   * - update buffer and reduce units
     - 0.487
     - 0.446
     - 0.541
     - 0.464
   * - configuration registers
     - 0.145
     - 0.015
     - 0.241
     - 0.022
   * - clock network
     - 1.123
     - 1.012
     - 1.098
     - 0.983
   * - total
     - 3.899
     - 2.661
     - 4.671
     - 2.792

The workload draws 32% less. The old virus draws 40% less, because most of
what it added over the workload was the port registers following filler
flits for other tiles, so its ratio fell from 1.198 to 1.049. That virus
measured the waste and not the tile at its limit. The new virus of record
010 drives real gathers into tile 0 at one a cycle, and its figures on the
final netlists stand in the README.

Layout
------

The new tile routed with one wire of its own on M6 within 0.064 um of the
pin edge, over the M5 scan pins at 74.16 and 74.54 um. The cluster's router
then left 16 violations, two at the same place on every tile (M5 spacing on
the bottom row, M6 shorts on the top row). The tile's routing stage now keeps
its own M6 wiring 1 um clear of the pin edge and opens the band again before
the abstract is written. The cluster then routed with no violation.

The spine's grid also failed its connectivity check on eight pieces of the M6
straps in the bands over the tiles' pin edges, which the grid generator had
cut beside the new tile's wiring and which met no via, since the M7 straps
are open there. The floorplan now removes such floating pieces.

.. list-table:: Flow figures at SS, before and after
   :header-rows: 1

   * - Figure
     - Before (e696a95)
     - After
   * - tile cells after synthesis
     - 19,728
     - 19,858
   * - tile setup WNS, final stage
     - +16.7 ps
     - +29.3 ps
   * - tile hold, final stage
     - +14.0 ps
     - +13.4 ps
   * - tile placed cells
     - 22,259
     - 22,200

A whole sign-off of the new tile (``signoff run signoff/dae_tile.toml -j 5``
into its own folder, before the new virus and bench) passed every check but
``record``, whose power and wire length figures had moved from the values in
``runs/signoff.csv``. It gave setup +34.6 ps at SS and hold +6.8 ps, against
+25.3 and +7.3 ps before, and an IR drop of 0.098% at the old virus's power.
The figures are recorded again on the final bench.
