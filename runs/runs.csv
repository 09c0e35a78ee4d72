run,commit,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
001,ad5240b,dae_tile,synthesis,,,,,,,15208 / 18042 / 20408 at GATHER_DEPTH 8 / 12 / 16,001_tile_gather_depth.rst
002,da39fbb,dae_tile,global placement,-46.5,-618.0,31.3,,,,20725,002_tile_first_layout.rst
003,da39fbb,dae_tile,detailed placement,-47.9,-646.8,38.4,,,,21072,002_tile_first_layout.rst
004,da39fbb,dae_tile,final (flow),16.7,0.0,14.0,0,0 router,3901,22259,002_tile_first_layout.rst
005,70a8fc3,dae_tile,sign-off,25.3,0.0,7.3,0,0,3901,22262,003_tile_first_signoff.rst
006,fe0037b,graph_cluster,global placement,-124.6,-1591.4,-4.5,,,,17326,004_cluster_first_layout.rst
007,fe0037b,graph_cluster,detailed placement,50.9,0.0,13.8,,,,17326,004_cluster_first_layout.rst
008,8d5ef34,graph_cluster,final (flow),60.3,0.0,11.2,0 (81 tracks over the adjusted capacity),0 router,,21898,004_cluster_first_layout.rst
009,1c3a322,graph_cluster,mutants,,,,,,,22 of 30 and 16 of 20 caught,005_first_mutants.rst
010,a74728a,dae_tile,sign-off,25.3,0.0,7.3,0,0,3901,22262,003_tile_first_signoff.rst (SIGNOFF PASS; runs/signoff_dae_tile.txt)
011,trial on a74728a,graph_cluster,route with slew repair at 10% margin,12.8,0.0,21.5,,0 router,,34756,006_cluster_slew.rst
012,trial on a74728a,graph_cluster,ECO on extracted wires,-55.3,-446.3,13.5,,0 router,,25320,006_cluster_slew.rst
013,e696a95,graph_cluster,sign-off,49.1,0.0,7.8,0,0,,23539,006_cluster_slew.rst (SIGNOFF OPEN; runs/signoff_graph_cluster.txt)
014,e696a95,both,power ratio,,,,,,,,008_power_ratio.rst
015,d12988d,dae_tile,power ratio with the old virus after clock gating,,,,,,,workload 2.661 mW and virus 2.792 mW (1.049),013_tile_gating.rst
016,d12988d,dae_tile,final (flow),31.0,0.0,12.7,0,0 router,,22201,013_tile_gating.rst
017,d12988d,graph_cluster,route on the gated tile (failed: 16 router violations at tile pins),,,,0,16 router,,,013_tile_gating.rst
018,baa078c,dae_tile,final (flow) with the pin edge kept clear of M6,29.3,0.0,13.4,0,0 router,,22200,013_tile_gating.rst
019,baa078c,graph_cluster,final (flow) on that tile,32.4,0.0,35.2,0,0 router,,26200,013_tile_gating.rst
020,c98b544,graph_cluster,electrical and timing after the scan restitch (old tile),59.7,0.0,8.0,,0,,21874,012_scan_slew.rst
021,a62a827,graph_cluster,mutants,,,,,,,30 of 30 and 19 of 20 caught,009_mutant_tests.rst
022,c0beb40,both,power ratio on the new virus,,,,,,,tile 5.187 / 2.662 mW (1.949); cluster 58.49 / 27.20 mW (2.150),010_power_virus.rst
023,2f5c93c,dae_tile,sign-off with --record,34.6,0.0,6.8,0,0,3902,22203,014_power_integrity.rst (SIGNOFF PASS)
024,6460171,graph_cluster,sign-off with --record,59.3,0.0,8.7,0,0,3832,21509,014_power_integrity.rst (SIGNOFF PASS)
025,1839c00,dae_tile,release sign-off (make signoff SIGNOFF_FLAGS=--release from a clean checkout),34.6,0.0,6.8,0,0,3902,22203,014_power_integrity.rst (SIGNOFF PASS with the release bars; runs/signoff_dae_tile.txt)
026,1839c00,graph_cluster,release sign-off (same run),59.3,0.0,8.7,0,0,3832,21509,014_power_integrity.rst (SIGNOFF PASS with the release bars; runs/signoff_graph_cluster.txt)
027,before a322ad7,graph_cluster_eco,ECO on release 1.0's routed layout (first version from the flag's data input),-102.9,-290.4,3.1,0,0,,21517,016_request_loop_eco.rst (setup missed through the core reset)
028,before a322ad7,graph_cluster_eco,ECO on release 1.0's routed layout (tile pin; originals removed),20.2,0.0,3.1,0,0,,21517,016_request_loop_eco.rst (frozen placement failed on 59 removed cells)
029,a322ad7,graph_cluster_eco,ECO final and sign-off of logic and timing (cells changed in place),58.5,0.0,8.7,0,0,3833,21525,016_request_loop_eco.rst (frozen and equivalence passed)
030,a1c8f34,dae_tile,sign-off with --record (bench of release 1.1),34.6,0.0,6.8,0,0,3902,22203,019_release_1_1.rst (SIGNOFF PASS)
031,a1c8f34,graph_cluster_eco,sign-off with --record,58.5,0.0,8.7,0,0,3833,21525,019_release_1_1.rst (SIGNOFF PASS)
032,1cbb292,dae_tile,release sign-off (make signoff SIGNOFF_FLAGS=--release from a clean checkout),34.6,0.0,6.8,0,0,3902,22203,019_release_1_1.rst (SIGNOFF PASS with the release bars; runs/signoff_dae_tile.txt)
033,1cbb292,graph_cluster_eco,release sign-off (same run),58.5,0.0,8.7,0,0,3833,21525,019_release_1_1.rst (SIGNOFF PASS with the release bars; runs/signoff_graph_cluster_eco.txt)
034,8c418fe,dae_tile,sign-off --only lock/design/bench/mutants/coverage with --record (release 1.1's bench in tb/),,,,,,,,022_release_1_1_1.rst (bench figures equal to the record; mutants 28 of 30 and 18 of 20)
035,8c418fe,graph_cluster_eco,sign-off --only lock/design/bench/mutants/coverage with --record (same bench),,,,,,,,022_release_1_1_1.rst (bench figures equal to the record; mutants 29 of 30 and 19 of 20; survivor 28 caught by config)
036,e260196,dae_tile,release sign-off (make signoff SIGNOFF_FLAGS=--release from a clean checkout),34.6,0.0,6.8,0,0,3902,22203,022_release_1_1_1.rst (SIGNOFF PASS with the release bars; 19 of 19 own checks; runs/signoff_dae_tile.txt)
037,e260196,graph_cluster_eco,release sign-off (same run),58.5,0.0,8.7,0,0,3833,21525,022_release_1_1_1.rst (SIGNOFF PASS with the release bars; runs/signoff_graph_cluster_eco.txt)
038,6b554cd,dae_tile,folded baseline: flow to GDS and sign-off slack (unchanged tile),34.6,0.0,6.8,0,,,22203,023_folded_baseline.rst (workload 2.663 mW; virus 5.401 mW)
039,6b554cd,graph_cluster,folded baseline: cluster laid out again from the RTL and sign-off slack,62.2,0.0,9.7,0,,,24268,023_folded_baseline.rst (workload 27.42 mW; ring-loaded 33.62 mW; virus 61.13 mW; flat timing +29.3 / +6.4 ps)
040,833f9b3,dae_tile,final (flow),39.9,0.0,16.6,,0 router,,22220,024_clock_trees_for_power.rst (power trees; clock network 0.663 mW of 2.306 mW)
041,833f9b3,dae_tile,sign-off --only slack/electrical and --only clocks,48.0,0.0,7.3,,,,22220,024_clock_trees_for_power.rst (both runs PARTIAL with every check run passing; clock slew 32.0 ps at TT; port skew 19.7 ps)
042,f061c07,graph_cluster,final (flow),43.9,0.0,21.7,,0 router,,25862,024_clock_trees_for_power.rst (power trees; hold margin 20 ps ahead of routing)
043,f061c07,graph_cluster,flat timing (own script),39.9,0.0,7.3,,,,,024_clock_trees_for_power.rst (hold at FF; hold at SS +29.0 ps)
044,f061c07,graph_cluster,"sign-off --only slack/electrical/clocks",47.7,0.0,13.3,,,,25862,024_clock_trees_for_power.rst (PARTIAL with every check run passing; clock slew 29.5 ps at TT; port skew 13.2 ps on clk and 15.7 ps on ring_clk)
045,6629c9d,dae_tile,integrated tile (gates; power trees; leakage recovery; route setup margin 20 ps): whole sign-off with --record,44.4,0.0,8.0,0,0,,22189,025_power_recovery.rst (SIGNOFF PASS; workload 1.883 mW; virus 4.786 mW; mutants 28 of 30 and 19 of 20)
046,684f057,graph_cluster,integrated cluster (route setup margin 20 ps; hold margin 12 ps): whole sign-off with --record,62.3,0.0,11.2,0,0,,23603,025_power_recovery.rst (SIGNOFF PASS; workload 20.29 mW; ring-loaded 26.6 mW; virus 55.13 mW; flat timing +35.2 / +8.7 ps)
047,4c3b4d5,dae_tile,release sign-off (make signoff SIGNOFF_FLAGS=--release from a clean checkout),44.4,0.0,8.0,0,0,3887,22189,025_power_recovery.rst (SIGNOFF PASS with the release bars; stopped with 14 of 19 own checks passed and none failed, before the rest ended)
048,4c3b4d5,graph_cluster,release sign-off (same run),62.3,0.0,11.2,0,0,3918,23603,025_power_recovery.rst (SIGNOFF PASS with the release bars; stopped with 14 of 19 own checks passed and none failed, before the rest ended)
049,70359f9,dae_tile,release sign-off (make signoff SIGNOFF_FLAGS=--release from a clean checkout),44.4,0.0,8.0,0,0,3887,22189,025_power_recovery.rst (SIGNOFF PASS with the release bars; 19 of 19 own checks; status 0; make handoff passed; runs/signoff_dae_tile.txt)
050,70359f9,graph_cluster,release sign-off (same run),62.3,0.0,11.2,0,0,3918,23603,025_power_recovery.rst (SIGNOFF PASS with the release bars; runs/signoff_graph_cluster.txt)
051,e260196,graph_cluster_eco,release 1.1.1 rebuilt from a clean checkout: both flows at 4 threads and sign-off --only timing/placement at each level,58.5,0.0,8.7,,,,21525,025_power_recovery.rst (PARTIAL with 9 of 9 checks run passing at each level; tile +34.6 / +6.8 ps and 22203 cells; equal to runs 036 and 037)
052,929639f,dae_tile,trial at 909 ps: flow to GDS at 8 threads (71 s for the last stage); make trial-paths after the tree; sign-off --only timing,40.6,0.0,6.8,0,,3887,22128,026_speed_grade.rst (after the tree +29.1 ps in the flow; sign-off PARTIAL 8 of 8 timing checks passed)
053,929639f,graph_cluster,trial at 909 ps: flow to GDS with the trial tile; make trial-paths after the tree; sign-off --only timing; flat timing,47.9,0.0,10.6,0,,,23969,026_speed_grade.rst (after the tree +7.2 ps on a tile scan output; flat timing +34.7 / +7.2 ps; sign-off PARTIAL 8 of 8 timing checks passed)
054,929639f,dae_tile,whole sign-off of run 052's layout,40.6,0.0,6.8,0,0,3888,22131,026_speed_grade.rst (FAIL on record alone: the period and the figures that follow it had moved; 27 checks passed)
055,9f9ab4e,dae_tile,sign-off --record --only bench timing power routing,40.6,0.0,6.8,,,,,026_speed_grade.rst (renewed the tile's rows of runs/signoff.csv)
056,9f9ab4e,graph_cluster,sign-off --record --only bench timing power routing,47.9,0.0,10.6,,,,,026_speed_grade.rst (renewed the cluster's rows; make power-ratio on the same layouts: 22.66 mW workload and 29.01 mW ring-loaded; tile 2.087 and 2.093 mW)
057,8db2f97,dae_tile,whole sign-off at 909 ps of run 052's layout,40.6,0.0,6.8,0,0,3888,22131,026_speed_grade.rst (SIGNOFF PASS with 28 checks; virus 5.241 mW; IR 0.142%; mutants 28 of 30 and 19 of 20; coverage 100 / 98.2%)
058,8db2f97,graph_cluster,whole sign-off at 909 ps of run 053's layout,47.9,0.0,10.6,0,0,4103,23977,026_speed_grade.rst (SIGNOFF FAIL on record alone: cell area 4102.6 against 3917.5 um2 recorded; 29 checks passed with goals and levels; virus 59.71 mW; IR 0.709%; mutants 28 of 30 and 18 of 20; coverage 100 / 98.7%)
059,70359f9,graph_cluster,release 1.2 rebuilt from a clean checkout: both flows at 4 threads (6.5 min) and sign-off --only timing at each level,62.3,0.0,11.2,,,,23595,026_speed_grade.rst (PARTIAL with 8 of 8 timing checks passed at each level; tile +44.4 / +8.0 ps; period 1.000 ns; netlists and DEF byte for byte those of runs 049 and 050)
060,8db2f97,graph_cluster,CI dry run: .ci/run from a clean clone with an empty HOME at 4 threads,,,,,,,,026_speed_grade.rst (6 of 6 steps passed in about 26 minutes beside run 058)
061,8db2f97,graph_cluster,sign-off --record --only placement,,,,,,4103,,026_speed_grade.rst (renewed the cluster's area rows of runs/signoff.csv; the whole run not made again)
062,8c669c2,both,make own-checks on the layouts of runs 057 and 058 at 4 threads (52 min),,,,,,,,026_speed_grade.rst (17 of 19 passed; both SAIF checks failed on a stop at 1050930 ps against a window end of 1051000 ps; found the locked bench's clk at 910 ps)
063,8c669c2,dae_tile,first release run: make signoff SIGNOFF_FLAGS=--release from a clean clone,40.6,0.0,6.8,0,0,3888,22131,026_speed_grade.rst (SIGNOFF PASS with 28 checks)
064,8c669c2,graph_cluster,first release run (same run),47.9,0.0,10.6,0,0,4103,23977,026_speed_grade.rst (SIGNOFF PASS with 30 checks and record 32 of 32; the run was stopped in its own checks after run 062 showed the SAIF checks failing)
065,e4ae492,graph_cluster,trial of leakage recovery on the spine: route copied from run 058; leakage and final stages at 3 threads; flat timing; power-ratio and power-table at 3 threads,33.5,,,,,,23977,026_speed_grade.rst (2687 cells moved; SLVT 1487 to 460; workload 22.66 to 22.39 mW; not signed off; the stage stays off)
066,8b91421,dae_tile,second release run with the bench clock change,,,,,,,,026_speed_grade.rst (SIGNOFF FAIL on lock alone: tb/graph_cluster_tb.sv is locked; the change was taken back and the run stopped during the cluster's sign-off)
067,19201c2,dae_tile,release run: make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8 from a clean clone beside the locked limits,40.6,0.0,6.8,0,0,3888,22131,026_speed_grade.rst (SIGNOFF PASS with 28 checks; lock 3 of 3; record 31 of 31; runs/signoff_dae_tile.txt)
068,19201c2,graph_cluster,release run (same run),47.9,0.0,10.6,0,0,4103,23977,026_speed_grade.rst (SIGNOFF PASS with 30 checks; record 32 of 32; runs/signoff_graph_cluster.txt)
069,87a7a68,both,CI dry run: .ci/run from a clean clone at 4 threads beside run 068,,,,,,,,026_speed_grade.rst (6 of 6 steps passed in 26 minutes)
070,19201c2,both,make handoff on the build of runs 067 and 068,,,,,,,,026_speed_grade.rst (passed; both levels' functional and capture SDC at clk 0.909 ns and ring_clk 0.800 ns; make ir-pictures from the same build)
071,749a0ae,graph_cluster,make bench-clock: the probe bench at 0.909 ns on every line of tb/runs.f; make bench-clock-old on release 1.3's bench,,,,,,,,027_spine_leakage.rst (12 of 12 runs passed the check; every clk period 909 ps; last window of the directed run 909000 ps; grid within 0.5 ps; the old bench failed at 910 ps with a drift of 44091.5 ps)
072,19201c2,both,release 1.3 rebuilt from a clean clone: both flows to GDS at 4 threads and sign-off --only timing at each level,47.9,0.0,10.6,,,4103,23977,027_spine_leakage.rst (PARTIAL with 8 of 8 timing checks at each level; tile +40.6 / +6.8 ps; netlists DEF and SPEF byte for byte those of runs 067 and 068; signoff lock fails on tb/graph_cluster_tb.sv beside the new lock)
073,dede25b,both,first layouts with the clock gates kept (stage margins 35 ps; working tree); sign-off --only timing,7.7,0.0,11.5,,,,24352,027_spine_leakage.rst (cluster below the +10 ps goal on mem0_rsp_valid through four hold buffers; tile +43.6 / +6.8 ps; tile workload 2.124 mW)
074,dede25b,both,trial with L and SL clock gates barred before the tree (DONT_USE_CELLS; working tree); sign-off --only timing and flat timing; tile power workload,42.1,0.0,11.4,,,,24972,027_spine_leakage.rst (tile +40.7 / +6.3 ps; tile workload 2.232 mW over its goal; taken back)
075,70ebe71,both,stage margins of 20 ps: sign-off --only timing at each level; flat timing; power workload at each level; sign-off --record --only placement,timing at the cluster,21.2,0.0,10.5,,,3998,24534,027_spine_leakage.rst (tile +28.1 / +6.8 ps; flat +15.5 / +7.2 ps; tile 2.122 mW; cluster 22.69 mW against 22.60 mW)
076,70ebe71,dae_tile,trial with SL clock gates barred before the tree (working tree); power workload,,,,,,,,027_spine_leakage.rst (tile workload 2.192 mW; not taken)
077,70ebe71,both,power before each level's leakage stage: power-ratio and power-table of the tile built with LEAKAGE_RECOVERY=0; workload and virus of the cluster built so,,,,,,,,027_spine_leakage.rst (tile 2.142 mW before and 2.122 mW after; cluster 23.38 mW before and 22.69 mW after)
078,c93741a,dae_tile,release run: make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8 from a clean clone beside the locked limits,28.1,0.0,6.8,0,0,3888,22131,027_spine_leakage.rst (SIGNOFF PASS with 28 checks; lock 3 of 3; record 31 of 31; runs/signoff_dae_tile.txt)
079,c93741a,graph_cluster,release run (same run),21.2,0.0,10.5,0,0,3998,24534,027_spine_leakage.rst (SIGNOFF PASS with 30 checks; lock 3 of 3; record 32 of 32; runs/signoff_graph_cluster.txt; the own power check misses 22.60 mW)
080,c7dfe26,both,CI dry run: .ci/run from a clean clone beside the locked copy at 4 threads,,,,,,,,027_spine_leakage.rst (6 of 6 steps in 38 minutes; lock check passed)
081,1f19eb1,both,CI dry run: .ci/run from a clean clone with an empty HOME at 4 threads,,,,,,,,(documents only since 988766e; 6 of 6 steps in about 21 minutes: bench 980 s; white_box 32 s; tile_flow 20 s; cluster_netlist 2 s; early_tile 145 s; early_cluster 79 s)
