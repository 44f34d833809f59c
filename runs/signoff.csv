name,figure,value
fold_resolver,bench_dense_pair_cycles,10941
fold_resolver,bench_pair_cycles,10843
fold_resolver,cell_area_um2,477103
fold_resolver,core_area_um2,4.25023e+06
fold_resolver,die_area_um2,4.34243e+06
fold_resolver,excepted_endpoints,6398
fold_resolver,exceptions,12
fold_resolver,hold_slack_ns,0.125593
fold_resolver,max_delays_ns,12.5
fold_resolver,period_ns,12.5
fold_resolver,power_mw,87.3998
fold_resolver,setup_slack_ns,1.43494
fold_resolver,synth_cells,42125
fold_resolver,timed_endpoints,33165
fold_resolver,wire_length_um,2.42339e+06
fold_resolver_100mhz,bench_dense_pair_cycles,10941
fold_resolver_100mhz,bench_pair_cycles,10843
fold_resolver_100mhz,cell_area_um2,482268
fold_resolver_100mhz,core_area_um2,4.25023e+06
fold_resolver_100mhz,die_area_um2,4.34243e+06
fold_resolver_100mhz,excepted_endpoints,6526
fold_resolver_100mhz,exceptions,12
fold_resolver_100mhz,hold_slack_ns,0.130634
fold_resolver_100mhz,max_delays_ns,22.5
fold_resolver_100mhz,period_ns,10
fold_resolver_100mhz,power_mw,102.51
fold_resolver_100mhz,setup_slack_ns,0.502426
fold_resolver_100mhz,synth_cells,42832
fold_resolver_100mhz,timed_endpoints,33549
fold_resolver_100mhz,wire_length_um,2.44887e+06
fold_resolver_100mhz_eco2,bench_dense_pair_cycles,10941
fold_resolver_100mhz_eco2,bench_pair_cycles,10843
fold_resolver_100mhz_eco2,cell_area_um2,480866
fold_resolver_100mhz_eco2,core_area_um2,4.25023e+06
fold_resolver_100mhz_eco2,die_area_um2,4.34243e+06
fold_resolver_100mhz_eco2,excepted_endpoints,6532
fold_resolver_100mhz_eco2,exceptions,12
fold_resolver_100mhz_eco2,hold_slack_ns,0.110391
fold_resolver_100mhz_eco2,max_delays_ns,22.5
fold_resolver_100mhz_eco2,period_ns,10
fold_resolver_100mhz_eco2,power_mw,70.3966
fold_resolver_100mhz_eco2,setup_slack_ns,0.151907
fold_resolver_100mhz_eco2,synth_cells,40838
fold_resolver_100mhz_eco2,timed_endpoints,33099
fold_resolver_100mhz_eco2,wire_length_um,2.52194e+06
fold_resolver_100mhz_lp,bench_dense_pair_cycles,10941
fold_resolver_100mhz_lp,bench_pair_cycles,10843
fold_resolver_100mhz_lp,cell_area_um2,469812
fold_resolver_100mhz_lp,core_area_um2,4.25023e+06
fold_resolver_100mhz_lp,die_area_um2,4.34243e+06
fold_resolver_100mhz_lp,excepted_endpoints,6526
fold_resolver_100mhz_lp,exceptions,12
fold_resolver_100mhz_lp,hold_slack_ns,0.121204
fold_resolver_100mhz_lp,max_delays_ns,22.5
fold_resolver_100mhz_lp,period_ns,10
fold_resolver_100mhz_lp,power_mw,69.3258
fold_resolver_100mhz_lp,setup_slack_ns,0.184465
fold_resolver_100mhz_lp,synth_cells,40744
fold_resolver_100mhz_lp,timed_endpoints,32735
fold_resolver_100mhz_lp,wire_length_um,2.38871e+06
fold_resolver_100mhz_spare,bench_dense_pair_cycles,10941
fold_resolver_100mhz_spare,bench_pair_cycles,10843
fold_resolver_100mhz_spare,cell_area_um2,480866
fold_resolver_100mhz_spare,core_area_um2,4.25023e+06
fold_resolver_100mhz_spare,die_area_um2,4.34243e+06
fold_resolver_100mhz_spare,excepted_endpoints,6526
fold_resolver_100mhz_spare,exceptions,12
fold_resolver_100mhz_spare,hold_slack_ns,0.110838
fold_resolver_100mhz_spare,max_delays_ns,22.5
fold_resolver_100mhz_spare,period_ns,10
fold_resolver_100mhz_spare,power_mw,70.394
fold_resolver_100mhz_spare,setup_slack_ns,0.152252
fold_resolver_100mhz_spare,synth_cells,40744
fold_resolver_100mhz_spare,timed_endpoints,33095
fold_resolver_100mhz_spare,wire_length_um,2.51786e+06
fold_resolver_compact,bench_dense_pair_cycles,10941
fold_resolver_compact,bench_pair_cycles,10843
fold_resolver_compact,cell_area_um2,494287
fold_resolver_compact,core_area_um2,3.26233e+06
fold_resolver_compact,die_area_um2,3.33902e+06
fold_resolver_compact,excepted_endpoints,6502
fold_resolver_compact,exceptions,12
fold_resolver_compact,hold_slack_ns,0.108642
fold_resolver_compact,max_delays_ns,22.5
fold_resolver_compact,period_ns,10
fold_resolver_compact,power_mw,73.7874
fold_resolver_compact,setup_slack_ns,0.056028
fold_resolver_compact,synth_cells,40882
fold_resolver_compact,timed_endpoints,33163
fold_resolver_compact,wire_length_um,2.57452e+06
fold_resolver_eco1,bench_dense_pair_cycles,10941
fold_resolver_eco1,bench_pair_cycles,10843
fold_resolver_eco1,cell_area_um2,481773
fold_resolver_eco1,core_area_um2,4.25023e+06
fold_resolver_eco1,die_area_um2,4.34243e+06
fold_resolver_eco1,excepted_endpoints,6526
fold_resolver_eco1,exceptions,12
fold_resolver_eco1,hold_slack_ns,0.117089
fold_resolver_eco1,max_delays_ns,12.5
fold_resolver_eco1,period_ns,12.5
fold_resolver_eco1,power_mw,87.3152
fold_resolver_eco1,setup_slack_ns,1.35247
fold_resolver_eco1,synth_cells,43048
fold_resolver_eco1,timed_endpoints,33549
fold_resolver_eco1,wire_length_um,2.48372e+06
