Clock trees built for power
===========================

Release 1.1's trees were built with the builder's stock settings. In the
tile the clock network drew 1.01 mW of the 2.66 mW sustained workload, and
in the spine 1.66 mW of the cluster's 27.2 mW. The clock tree report
(``make clock-tree-report``, and ``make -f flow/graph_cluster/stages.mk
clock-tree-report`` for the cluster, both on the final layout at the slow
corner with extracted parasitics) showed where that power went.

.. code-block:: text

   clock clk from port clk
     tree buffers and inverters: 396 (96 above the clock gates, 300 below them)
     clock gates: 119
     net capacitance: 1218.2 fF above the gates, 3984.6 fF below them, 516 nets
     register sinks: 5135 (4485 behind gates), levels 5 to 6, late insertion 243.3 / 257.2 / 266.4 ps

Of the 1,218 fF that switch in every cycle, 290 fF are the clock pins of
the 650 ungated flops and 521 fF are the clock pins of the 119 gates.
Repair after the tree had upsized 79 gates to the DC family (ICGx4DC to
ICGx8DC), whose CLK pin takes 5.56 fF against 2.06 fF for ICGx1 to ICGx5.
The leaves aimed at the libraries' 33 ps, so most of them were BUFx8
cells driving about 14 flops each. In the spine, the 48 request FIFO gates
were ICGx8DC cells eight levels down the tree, 12 to 32 um from their
registers' centroid.

Changes
-------

Both levels now build their trees in the same three steps, each with its
reason in the level's clock script:

- The DC gates are kept out of the tree and of the repairs after it
  (``set_dont_use``). A gate that needs more drive gets a buffer below it,
  which stops when the gate is closed.
- Each gate is moved to the centroid of the registers that it clocks and
  legalized before the tree is built. In the tile, a gate pulled half way
  to its box's edge towards the clock port came back to 2.5 um from the
  centroid once the tree and repair had run, so the tree is built to the
  place where the gate stays. In the spine the builder had left the gates
  where placement put them.
- The leaves aim at 45 ps at the slow corner. The typical tables give about
  0.64 times the slow slew, so that is about 29 ps against sign-off's
  60 ps clock pin limit at the typical corner.

With these trees, two memory response inputs of the cluster lost 15.6 ps of
hold in detailed routing and the flow ended at -9.7 ps hold at the slow
corner. The cluster's hold margin for repair ahead of routing is now 20 ps
instead of 5.

Results
-------

.. list-table:: Clock trees, final layouts, slow corner
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Cluster clk before
     - Cluster clk after
   * - Tree buffers
     - 396 (51 BUFx12, 289 BUFx8, 56 BUFx4)
     - 313 (34 BUFx12, 249 BUFx8, 30 BUFx4)
     - 589 (41 BUFx12, 356 BUFx8, 192 BUFx4)
     - 494 (43 BUFx12, 329 BUFx8, 122 BUFx4)
   * - Buffers above and below the gates
     - 96 and 300
     - 42 and 271
     - 157 and 432
     - 136 and 358
   * - Net capacitance above and below the gates (fF)
     - 1,218 and 3,985
     - 837 and 3,921
     - 1,480 and 3,792
     - 1,179 and 3,440
   * - DC gates
     - 79 of 119
     - 0
     - 51 of 52
     - 0
   * - Gate to its registers' centroid, mean (um)
     - 3.5
     - 2.3
     - 18.8
     - 1.0
   * - Levels to the registers
     - 5 to 6
     - 4 to 5
     - 10 to 11
     - 9 to 10
   * - Register insertion, least, mean, most (ps)
     - 243.3, 257.2, 266.4
     - 216.2, 239.0, 251.4
     - 451.9, 465.6, 482.8
     - 452.1, 468.7, 485.9
   * - Register skew (ps)
     - 23.1
     - 35.2
     - 31.0
     - 33.8
   * - Tile clock pins, mean insertion (ps)
     -
     -
     - 228.9
     - 236.7

The ring clock went from 39 to 34 buffers and from 8 to 7 levels, with its
mean insertion from 355.3 to 374.2 ps and its skew from 10.2 to 21.5 ps.

.. list-table:: Timing and power
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tile flow setup and hold (ps)
     - +29.3, +13.4
     - +39.9, +16.6
   * - Tile sign-off setup at SS and hold at FF (ps)
     - +34.6, +6.8 (release 1.1.1)
     - +48.0, +7.3
   * - Cluster flow setup and hold (ps)
     - +56.8, +22.8
     - +43.9, +21.7
   * - Flat timing setup, hold at FF (ps)
     - +29.3, +6.4 (release 1.1.1)
     - +39.9, +7.3
   * - Cluster cells, as the unit power table counts them
     - 24,276
     - 25,878
   * - Tile sustained workload (mW)
     - 2.663
     - 2.306
   * - Tile clock network, workload (mW)
     - 1.013
     - 0.663
   * - Tile virus (mW), and over the workload
     - 5.401, 2.029
     - 5.052, 2.191
   * - Tile ring-loaded workload (mW)
     - 2.666
     - 2.309
   * - Cluster sustained workload (mW)
     - 27.42
     - 24.11
   * - Spine clock network, workload (mW)
     - 1.684
     - 1.348
   * - Cluster virus (mW), and over the workload
     - 61.13, 2.229
     - 57.55, 2.386
   * - Cluster ring-loaded workload (mW)
     - 33.06 (release 1.1)
     - 30.19

The tile's power comes from ``make power-ratio LEVEL=dae_tile`` and ``make
power-table LEVEL=dae_tile`` on the tile of commit 833f9b3. The clock
network's share fell by 0.350 mW, and the tile's workload by 0.357 mW.

.. code-block:: text

   power-ratio: dae_tile: virus 5.052 mW over workload 2.306 mW is 2.191 (at least 1.3): passed
   power-table: workload: clock network 0.6634 mW dynamic and 0.0210 mW leakage, sign-off's clock group 0.6835 mW

The tile's sign-off run (``signoff run signoff/dae_tile.toml --only
slack,electrical``) passed both checks, with setup 0.048 ns at SS in every
mode, hold 0.0073 ns at FF (a scan path, ``u_weight_base.value[14]`` to
``u_access_unit.weight_address[14]/SI``), hold 0.0116 ns at SS, and no pin
over its slew or capacitance limit.

Sign-off's clock check on the same tile (``--only clocks``) passed too. The
leaves' 45 ps aim gives 32.0 ps at the typical corner.

.. code-block:: text

   slew/func/TT pass 31.972 ps (at most 60), u_addend.value[29]$_SDFF_PP0_/CLK; 0 of 5135 pins over
   port_skew/func/SS/clk pass 0.019689 ns (at most 0.05), u_request_arbiter.req_flit[58]$_DFF_P_/CLK at 0.1984, mean 0.2181; 0 of 332 port registers over

The cluster's power comes from ``make power-ratio LEVEL=graph_cluster`` and
``make power-table LEVEL=graph_cluster`` on the cluster of commit f061c07,
with the tile above. The "before" column of both power tables is the unit
table of the baseline builds of the commit before these changes, whose
cluster workload reads 27.42 mW (27.19 mW in release 1.1). The eight tiles
account for 2.85 mW of the cluster's 3.31 mW, the spine's clock network for
0.34 mW.

.. code-block:: text

   power-ratio: graph_cluster: virus 57.55 mW over workload 24.11 mW is 2.386 (at least 1.3): passed
   power-ratio: graph_cluster: virus 57.55 mW over workload_ring 30.19 mW is 1.906 (reported, not held to 1.3)
   power-table: workload: clock network 1.3482 mW dynamic and 0.0192 mW leakage, sign-off's clock group 1.3674 mW

The 20 ps hold margin costs 1,602 cells in the cluster. Most of them are
hold buffers in the request FIFOs, whose unit rose from 0.941 to 1.004 mW,
and the cluster's leakage fell from 0.219 to 0.212 mW.

Flat timing across both levels (``make cluster-flat-timing``) gives setup
+39.9 ps at SS and hold +7.3 ps at FF in the func and capture modes.

The cluster's sign-off run (``signoff run signoff/graph_cluster.toml
--only slack,electrical,clocks``) passed all three checks, with the tiles
timed by their views. Setup is 0.0477 ns at SS (``pt_in_data[123]`` into the
west pass-through stage), hold 0.0133 ns at FF (``mem3_rsp_flit[5]`` into
response channel 3), clock slew 29.5 ps at the typical corner, and port skew
13.2 ps on clk and 15.7 ps on ring_clk.

Open points
-----------

- The spine's registers still sit at 469 ps, eight to nine levels below
  the root, because they follow the tiles' own insertion delay. Most of the
  136 buffers above the spine's gates are there for that delay. A tile tree
  with less insertion would shorten them, but that was not tried.
- The tile's register skew grew from 23.1 to 35.2 ps and the cluster's from
  31.0 to 33.8 ps. Both trees stay within the builder's 30 ps bound on the
  tree's own skew, and sign-off's port skew passes in the tile (19.7 ps
  against 50 ps).
- The tile's hold at FF in sign-off is +7.3 ps against a goal of +5 ps, on a
  scan path.
