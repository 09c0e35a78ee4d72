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
