name,figure,value
ec_part,bench_cabac_bins_per_kcycle,987
ec_part,bench_coding_end_ns,48193
ec_part,bench_coding_start_ns,28557
ec_part,bench_cycles,51725
ec_part,bench_vlc_engines,3
ec_part,bench_vlc_pairs_per_kcycle,2938
ec_part,cell_area_um2,7819.49
ec_part,core_area_um2,18259.1
ec_part,die_area_um2,19470.3
ec_part,excepted_endpoints,12
ec_part,exceptions,8
ec_part,hold_slack_ns,0.00734
ec_part,max_delays_ns,1.176
ec_part,period_ns,1.176
ec_part,power_mw,40.679
ec_part,setup_slack_ns,0.064001
ec_part,synth_cells,47260
ec_part,timed_endpoints,66242
ec_part,vlc_pairs_per_engine_kcycle,979.333
ec_part,wire_length_um,345479
ec_top,bench_cabac_bins_per_kcycle,987
ec_top,bench_coding_end_ns,48193
ec_top,bench_coding_start_ns,28557
ec_top,bench_cycles,51725
ec_top,bench_vlc_engines,3
ec_top,bench_vlc_pairs_per_kcycle,2938
ec_top,cell_area_um2,3164.05
ec_top,core_area_um2,158524
ec_top,die_area_um2,162729
ec_top,excepted_endpoints,5098
ec_top,exceptions,19
ec_top,hold_slack_ns,0.004969
ec_top,max_delays_ns,11.176
ec_top,period_ns,1.176
ec_top,power_mw,186.654
ec_top,setup_slack_ns,0.013222
ec_top,synth_cells,14503
ec_top,timed_endpoints,36612
ec_top,wire_length_um,311055
