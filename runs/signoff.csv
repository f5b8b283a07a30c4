name,figure,value
pscch,bench_deadline_cycles,57408
pscch,cell_area_um2,10135.9
pscch,core_area_um2,34422.8
pscch,die_area_um2,36078.2
pscch,excepted_endpoints,830
pscch,exceptions,9
pscch,hold_slack_ns,0.018526
pscch,max_delays_ns,1.176
pscch,period_ns,1.176
pscch,power_mw,49.2653
pscch,setup_slack_ns,0.031261
pscch,synth_cells,59543
pscch,timed_endpoints,62081
pscch,wire_length_um,415828
pscch_1ghz,bench_deadline_cycles,57408
pscch_1ghz,cell_area_um2,10162.1
pscch_1ghz,core_area_um2,34422.8
pscch_1ghz,die_area_um2,36078.2
pscch_1ghz,excepted_endpoints,830
pscch_1ghz,exceptions,9
pscch_1ghz,hold_slack_ns,0.015962
pscch_1ghz,max_delays_ns,1
pscch_1ghz,period_ns,1
pscch_1ghz,power_mw,57.7806
pscch_1ghz,setup_slack_ns,0.030642
pscch_1ghz,synth_cells,59079
pscch_1ghz,timed_endpoints,61853
pscch_1ghz,wire_length_um,415932
pscch_eco1,bench_deadline_cycles,57408
pscch_eco1,cell_area_um2,10142.9
pscch_eco1,core_area_um2,34422.8
pscch_eco1,die_area_um2,36078.2
pscch_eco1,excepted_endpoints,830
pscch_eco1,exceptions,9
pscch_eco1,hold_slack_ns,0.01855
pscch_eco1,max_delays_ns,1.176
pscch_eco1,period_ns,1.176
pscch_eco1,power_mw,49.2658
pscch_eco1,setup_slack_ns,0.031261
pscch_eco1,synth_cells,59693
pscch_eco1,timed_endpoints,62081
pscch_eco1,wire_length_um,417890
pscch_eco2,bench_deadline_cycles,57408
pscch_eco2,cell_area_um2,10324.3
pscch_eco2,core_area_um2,34422.8
pscch_eco2,die_area_um2,36078.2
pscch_eco2,excepted_endpoints,832
pscch_eco2,exceptions,9
pscch_eco2,hold_slack_ns,0.018039
pscch_eco2,max_delays_ns,1.176
pscch_eco2,period_ns,1.176
pscch_eco2,power_mw,30.4435
pscch_eco2,setup_slack_ns,0.034156
pscch_eco2,synth_cells,59165
pscch_eco2,timed_endpoints,62387
pscch_eco2,wire_length_um,418564
pscch_fixes,bench_deadline_cycles,57408
pscch_fixes,cell_area_um2,10430.2
pscch_fixes,core_area_um2,34422.8
pscch_fixes,die_area_um2,36078.2
pscch_fixes,excepted_endpoints,832
pscch_fixes,exceptions,9
pscch_fixes,hold_slack_ns,0.018589
pscch_fixes,max_delays_ns,1.176
pscch_fixes,period_ns,1.176
pscch_fixes,power_mw,30.8506
pscch_fixes,setup_slack_ns,0.034002
pscch_fixes,synth_cells,59468
pscch_fixes,timed_endpoints,62766
pscch_fixes,wire_length_um,423799
pscch_lowpower,bench_deadline_cycles,57408
pscch_lowpower,cell_area_um2,10227.3
pscch_lowpower,core_area_um2,34422.8
pscch_lowpower,die_area_um2,36078.2
pscch_lowpower,excepted_endpoints,830
pscch_lowpower,exceptions,9
pscch_lowpower,hold_slack_ns,0.018443
pscch_lowpower,max_delays_ns,1.176
pscch_lowpower,period_ns,1.176
pscch_lowpower,power_mw,30.0629
pscch_lowpower,setup_slack_ns,0.032701
pscch_lowpower,synth_cells,59333
pscch_lowpower,timed_endpoints,61975
pscch_lowpower,wire_length_um,417644
pscch_spares,bench_deadline_cycles,57408
pscch_spares,cell_area_um2,10324.3
pscch_spares,core_area_um2,34422.8
pscch_spares,die_area_um2,36078.2
pscch_spares,excepted_endpoints,830
pscch_spares,exceptions,9
pscch_spares,hold_slack_ns,0.017924
pscch_spares,max_delays_ns,1.176
pscch_spares,period_ns,1.176
pscch_spares,power_mw,30.4426
pscch_spares,setup_slack_ns,0.034156
pscch_spares,synth_cells,59333
pscch_spares,timed_endpoints,62383
pscch_spares,wire_length_um,417406
