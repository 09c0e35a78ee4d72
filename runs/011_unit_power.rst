Power by unit
=============

The power ratios of record 008 say how much more the virus draws, but not
where. ``make power-table`` splits the per-cell power of the two sign-off
power runs into the units of a level and sets the two runs side by side. It
follows the unit-by-unit method of Low-Power Design and Test, Lecture 4:
High-level Power Analysis (section Architectural Power Estimation), where a
processor's power is summed over its units and each unit's power follows from
how often it is accessed in a cycle. Here the access rate of a register group
is the share of cycles in which its clock gate is open.

The tables come from the two runs of record 008 at each level (run 014 of the
run table, the final netlists of commit e696a95 with the old virus). Nothing
was run again in sign-off. You can make the tables again from the out folders
of ``make power-ratio``:

.. code-block:: text

   make power-table LEVEL=dae_tile
   make power-table LEVEL=graph_cluster

Each command writes ``build/checks/power/LEVEL/units.csv`` and
``groups.csv`` (every register group with its gate, the share of cycles its
clock is on, its output toggles per cycle and its power) and prints the table.

How cells are placed
--------------------

A register or a kept instance takes the unit of its module path. Clock
buffers, clock gates and clock inverters go to the clock network, and filler,
tap and decap cells to no unit. A flat cell goes to the unit that holds most
of the registers its output reaches through logic. On a tie, or when the
output reaches only ports or tile pins, the fan-in decides in the same way. An
even tie that the fan-in does not break goes to the first unit of the table.
A clock gate's enable logic counts for the unit that the gate clocks.

.. code-block:: text

   power-table: flat cells placed 15875 by fan-out, 469 by fan-in on a tie, 204 by fan-in, since the fan-out reaches only ports or macro pins, 5 by table order on an even tie, 2 by fan-in among the tied units
   power-table: workload: units add up to 3.8989 mW, sign-off gives 3.8989 mW, 0.000% apart (at most 0.1%): passed
   power-table: virus: units add up to 4.6715 mW, sign-off gives 4.6715 mW, 0.000% apart (at most 0.1%): passed
   power-table: flat cells placed 14312 by fan-out, 3196 by fan-in, since the fan-out reaches only ports or macro pins, 360 as wiring between ports and macros, 46 by fan-in on a tie, 9 by table order on an even tie
   power-table: workload: units add up to 43.1613 mW, sign-off gives 43.1613 mW, 0.000% apart (at most 0.1%): passed
   power-table: virus: units add up to 49.5533 mW, sign-off gives 49.5533 mW, 0.000% apart (at most 0.1%): passed

At the cluster, 360 buffers carry the scan chains between the ports and the
tiles' scan pins and reach no spine register either way. They stand on a line
of their own and draw nothing in either run. The clock network lines match
sign-off's clock group once their leakage is added (1.1233 + 0.0354 =
1.1587 mW at the tile in the workload).

Tile
----

The unit lines and the clock network are dynamic power (internal plus
switching). Leakage of every cell stands on one line.

.. list-table:: ``dae_tile`` (tile 0), power in mW
   :header-rows: 1

   * - Unit
     - Cells
     - Workload
     - Virus
     - Virus/workload
   * - access unit and offset prefetch
     - 3,977
     - 0.3107
     - 0.2923
     - 0.941
   * - response ports (response router)
     - 940
     - 0.5100
     - 0.8058
     - 1.580
   * - lane 0 gather queue
     - 4,861
     - 0.6128
     - 0.9513
     - 1.552
   * - lane 0 execute stage
     - 841
     - 0.0367
     - 0.0450
     - 1.226
   * - lane 1 gather queue
     - 4,548
     - 0.3633
     - 0.3876
     - 1.067
   * - lane 1 execute stage
     - 841
     - 0.0399
     - 0.0496
     - 1.243
   * - update buffer and reduce units
     - 4,637
     - 0.4875
     - 0.5408
     - 1.109
   * - request arbiter
     - 500
     - 0.1329
     - 0.1262
     - 0.950
   * - configuration registers
     - 545
     - 0.1448
     - 0.2412
     - 1.665
   * - reset input register
     - 2
     - 0.0010
     - 0.0010
     - 1.000
   * - clock network
     - 570
     - 1.1233
     - 1.0980
     - 0.977
   * - leakage of every cell
     - 22,262
     - 0.1361
     - 0.1327
     - 0.975
   * - total
     - 22,262
     - 3.8989
     - 4.6715
     - 1.198

The virus adds 0.773 mW, and almost all of it lies on the path of the
response data. The response ports rise by 0.296 mW, the two gather queues
together by 0.363 mW, the configuration registers by 0.096 mW and the update
buffer by 0.053 mW. The access unit, the request arbiter and the clock network
draw less in the virus than in the workload.

The rise in the gather queues is in the buffers that carry the registered
response data to the input multiplexers of every entry (534 buffers fed from
``response_flit``, 0.409 mW in the workload and 0.782 mW in the virus), not in
the entries. The entries are
written less often in the virus. Each value store's gate is open in 1.6% of
the cycles in the workload and 1.2% in the virus, the update buffer's lookup
and merge stages in 25% and 19%, and the walker's address registers in 48%
and 34%. So the old virus does less reduce work in tile 0 than the sustained
workload. Read the two gather-queue lines together. The response-data buffer
trees serve both lanes, and the fan-out rule gives the trunk of each tree to
lane 0 (395 of the 534 buffers against 139 in lane 1).

The tile spends most of its register power on flops that are clocked in every
cycle without work. 1,257 of its 5,135 flops are ungated, and they draw
1.333 mW of the 1.590 mW that the flops draw in the workload. 932 of them
change their output less than 0.05 times a cycle and draw 0.919 mW in the
workload and 0.907 mW in the virus, so this part does not move with the
activity at all.

.. list-table:: Register groups of tile 0 (from ``groups.csv``, one lane shown where both match)
   :header-rows: 1

   * - Group
     - Flops
     - Gated
     - Clock on, workload / virus
     - Toggles a cycle, workload / virus
     - mW, workload / virus
   * - ``response_flit``
     - 164
     - no
     - 1.00 / 1.00
     - 0.209 / 0.403
     - 0.228 / 0.282
   * - ``g_lane[0].u_gather_queue.age``
     - 120
     - no
     - 1.00 / 1.00
     - 0.018 / 0.021
     - 0.116 / 0.113
   * - ``g_lane[0].u_gather_queue.update_entry``
     - 48
     - no
     - 1.00 / 1.00
     - 0 / 0
     - 0.046 / 0.046
   * - ``u_update_buffer.vertex``
     - 40
     - no
     - 1.00 / 1.00
     - 0 / 0
     - 0.038 / 0.038
   * - ``u_access_unit.u_offset_prefetch.request_address``
     - 32
     - no
     - 1.00 / 1.00
     - 0 / 0
     - 0.031 / 0.031
   * - ``cfg_data_in``
     - 32
     - no
     - 1.00 / 1.00
     - 0.253 / 0.494
     - 0.042 / 0.052
   * - ``u_weight_base.value`` (one of nine tile registers)
     - 32
     - yes
     - 0 / 0
     - 0 / 0
     - 0.003 / 0.006
   * - ``g_lane[0].u_gather_queue.g_entry[*].value_store``
     - 512
     - yes
     - 0.016 / 0.012
     - 0.004 / 0.006
     - 0.011 / 0.012
   * - ``u_update_buffer.g_entry[*].accumulator_store``
     - 256
     - yes
     - 0.063 / 0.048
     - 0.018 / 0.024
     - 0.037 / 0.040
   * - ``u_update_buffer.g_lookup[*].lookup_store``
     - 64
     - yes
     - 0.250 / 0.192
     - 0.061 / 0.095
     - 0.023 / 0.024

Three kinds stand out:

- Ungated data fields. The gather queue's ``update_entry`` (96 flops in both
  lanes) and the update buffer's ``vertex`` (40) did not change in either
  window and cost 0.130 mW in each run. The port registers ``response_flit``
  take all four channels' flits in every cycle, whether or not the flit is for
  this tile.
- ``cfg_data_in`` takes channel 0's response data in every cycle, though no
  configuration write falls in either window. Its fan-out into the data pins
  of the nine closed tile registers is most of the configuration registers'
  line, which rises from 0.145 to 0.241 mW with the random data of the virus.
- Ungated control state that changes rarely or not at all in the workload's
  window: the queue age matrices (240 flops, 0.018 toggles a cycle,
  0.232 mW), and the offset prefetch's ``lowest``, ``pending`` and
  ``request_address`` (96 flops, 0.092 mW).

The gated groups that the workload leaves idle (``weight_store``,
``slot_store``, ``old_store`` and the access unit's chunk and stage
registers) draw nothing in either run. One gated group is clocked without
work. The walker's gate opens ``u_access_unit.weight_address`` (32 flops) in
48% of the workload's cycles and 34% of the virus's, though the field does
not change in either window (0.015 and 0.010 mW). The nine tile registers
are closed in both runs and still draw 0.029 mW in the workload and 0.057 mW
in the virus through their data pins.

Cluster
-------

.. list-table:: ``graph_cluster``, power in mW
   :header-rows: 1

   * - Unit
     - Cells
     - Workload
     - Virus
     - Virus/workload
   * - request FIFOs ``g_tile[*]``
     - 8,272
     - 1.0440
     - 0.9967
     - 0.955
   * - allocator
     - 5,662
     - 1.2670
     - 1.1330
     - 0.894
   * - response side
     - 2,817
     - 1.4450
     - 2.3700
     - 1.640
   * - dispenser
     - 1,011
     - 0.1334
     - 0.1341
     - 1.005
   * - configuration decoder
     - 513
     - 0.1887
     - 0.2596
     - 1.376
   * - completion unit
     - 469
     - 0.0850
     - 0.0918
     - 1.080
   * - pass-through ``u_pt_west``
     - 1,828
     - 0.0012
     - 1.3061
     - 1,078
   * - pass-through ``u_pt_east``
     - 2,142
     - 0.0012
     - 3.9534
     - 3,258
   * - reset synchronizers and reset registers
     - 46
     - 0.0130
     - 0.0130
     - 1.000
   * - buffers between ports and tile pins
     - 360
     - 0.0000
     - 0.0000
     - n/a
   * - clock network
     - 419
     - 1.3879
     - 1.7287
     - 1.246
   * - leakage of every cell
     - 23,539
     - 0.2233
     - 0.1952
     - 0.874
   * - tiles (8 macros, as sign-off counts them)
     - 8
     - 37.3717
     - 37.3717
     - 1.000
   * - total
     - 23,547
     - 43.1613
     - 49.5533
     - 1.148

The virus adds 6.39 mW at the cluster, all of it in the spine. The
pass-through stages go from 0.002 to 5.26 mW, because the ring bus is idle in
the workload with its gates closed and toggles in every ``ring_clk`` cycle in
the virus. The east line holds the 256 output port buffers and the long wires
from the west stage. The clock network gains 0.34 mW, of which 0.30 mW is
on ``ring_clk`` (0.119 to 0.421 mW), where the stages' gates open. The
response side rises from 1.445 to 2.370 mW, and 1,518 buffers that drive each
channel's flit to the eight tiles' pins carry most of it (0.924 to
1.654 mW). The request FIFOs and the allocator draw less in the virus, and
the dispenser and completion unit draw about the same.

The response side's flit registers are gated, but their gates are open in
every cycle of both runs, because each channel carries a response in every
cycle. That is work. The dispenser, the configuration decoder and the
completion unit keep their state on ungated flops that did not change in the
workload's window, such as ``done_count``, ``granted`` and ``tile_chunk_index``
(81 flops), ``chunk_first``, ``chunk_count`` and ``done_addr`` (86 flops) and
the eight tiles' drop counts ``u_completion.drop_in`` (64 flops). The spine's
426 ungated flops that change less than 0.05 times a cycle draw 0.409 mW in
the workload and 0.407 mW in the virus. The dispenser's whole line is this
clocking.

The tiles' line is the same in both runs. Sign-off counts each tile at
4.671 mW, the figure of the tile's own sign-off run, which
``signoff/dae_tile.toml`` takes from the virus (``power_run = "virus"``). The
cluster's ratio of 1.148 in record 008 therefore holds 37.37 of the workload's
43.16 mW at the virus power, and only the spine moves (5.790 to 12.182 mW,
2.10 times). Counted by hand with tile 0's workload figure from the tile-level
run (3.899 mW) for each tile, the workload would be 5.790 + 8 x 3.899 =
36.98 mW and the ratio 49.553 / 36.98 = 1.340. That is not a sign-off figure,
and tile 0 stands for all eight tiles in it, as it does in sign-off. The
script takes the tiles' line from each run's report (``macro_power_mw``), so
it follows whatever figure the power run was given for the tiles.

What this means for the next virus
----------------------------------

At the tile, the old virus raises only the data on the response path. It
opens the gates of the gather-queue entries, the update buffer and the walker
less often than the workload does, so the gated registers that record 008
named are still the place to add power. About 0.9 mW of each tile's power
does not move with either run, because it is the clock of idle ungated flops.

Checks and limits
-----------------

The script stops on a missing file, a line of ``instances.tsv`` that it
cannot read, a netlist whose cells differ from either run, a cell that no rule
places, and a total more than 0.1% from sign-off's. It was seen to fail on
these bad inputs, each made from a copy of the tile's workload run:

.. code-block:: text

   == instances.tsv cut in the middle of a line (head -c 2000000)
   power-table: FAILED: build/checks/power_bad/power/dae_tile/workload/power/instances.tsv:33155: cannot read the line '_28290_	INVx1_ASAP7_75t'
   == instances.tsv cut at a line end (head -n 33154)
   power-table: FAILED: workload: the power lacks 14008 cells of the netlist, _28290_, _28291_, _28292_ first
   == no instances.tsv
   power-table: FAILED: no build/checks/power_bad/power/dae_tile/workload/power/instances.tsv
   == report total raised by 0.2%
   power-table: workload: units add up to 3.8989 mW, sign-off gives 3.9067 mW, 0.200% apart (at most 0.1%): FAILED
   == credit_count registers renamed to u_spare in netlist and both tables
   power-table: no rule places u_spare.credit_count[0]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R, a register outside every unit)

Each ended with exit 1 from the script, and the unchanged copy passed.

The split between units that share buffer trees follows how the trees were
cut. This moves power between the two lanes and between the response ports
and the gather queues, not in or out of the tile. The activity comes from a
run without cell delays, so glitch power is left out, as sign-off notes. The
clock-on shares and toggles of ``groups.csv`` are read from the activity file
that sign-off's power step loaded (``activity/activity.tcl`` in its out
folder). The 5 tile cells and 9 cluster cells placed by table order are
buffers with no power to speak of. No sign-off run was made for this record,
and the virus of the tables is the old one.
