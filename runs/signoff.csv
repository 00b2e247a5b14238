name,figure,value
denc,bench_cycles,15599
denc,bench_job_cycles,5136
denc,bench_latency_cycles,5254
denc,cell_area_um2,6638.48
denc,core_area_um2,48073.8
denc,die_area_um2,50041.5
denc,excepted_endpoints,0
denc,exceptions,2
denc,hold_slack_ns,0.01645
denc,period_ns,1.25
denc,power_mw,72.9979
denc,setup_slack_ns,0.096335
denc,synth_cells,39467
denc,timed_endpoints,38234
denc,wire_length_um,437188
denc_900,bench_cycles,15599
denc_900,bench_job_cycles,5136
denc_900,bench_latency_cycles,5254
denc_900,cell_area_um2,6645.72
denc_900,core_area_um2,48073.8
denc_900,die_area_um2,50041.5
denc_900,excepted_endpoints,0
denc_900,exceptions,2
denc_900,hold_slack_ns,0.011254
denc_900,period_ns,1.111
denc_900,power_mw,82.048
denc_900,setup_slack_ns,0.129431
denc_900,synth_cells,39061
denc_900,timed_endpoints,38234
denc_900,wire_length_um,438317
denc_900_eco,bench_cycles,15599
denc_900_eco,bench_job_cycles,5136
denc_900_eco,bench_latency_cycles,5254
denc_900_eco,cell_area_um2,6645.72
denc_900_eco,core_area_um2,48073.8
denc_900_eco,die_area_um2,50041.5
denc_900_eco,excepted_endpoints,0
denc_900_eco,exceptions,2
denc_900_eco,hold_slack_ns,0.011254
denc_900_eco,period_ns,1.111
denc_900_eco,power_mw,82.048
denc_900_eco,setup_slack_ns,0.129857
denc_900_eco,synth_cells,39075
denc_900_eco,timed_endpoints,38234
denc_900_eco,wire_length_um,438389
denc_900_revb,bench_cycles,15599
denc_900_revb,bench_job_cycles,5136
denc_900_revb,bench_latency_cycles,5254
denc_900_revb,cell_area_um2,6643.54
denc_900_revb,core_area_um2,43191.9
denc_900_revb,die_area_um2,45037.3
denc_900_revb,excepted_endpoints,0
denc_900_revb,exceptions,2
denc_900_revb,hold_slack_ns,0.011512
denc_900_revb,period_ns,1.111
denc_900_revb,power_mw,81.7116
denc_900_revb,setup_slack_ns,0.085873
denc_900_revb,synth_cells,39061
denc_900_revb,timed_endpoints,38234
denc_900_revb,wire_length_um,453306
denc_900_revb_eco,bench_cycles,15599
denc_900_revb_eco,bench_job_cycles,5136
denc_900_revb_eco,bench_latency_cycles,5254
denc_900_revb_eco,cell_area_um2,6643.54
denc_900_revb_eco,core_area_um2,43191.9
denc_900_revb_eco,die_area_um2,45037.3
denc_900_revb_eco,excepted_endpoints,0
denc_900_revb_eco,exceptions,2
denc_900_revb_eco,hold_slack_ns,0.011512
denc_900_revb_eco,period_ns,1.111
denc_900_revb_eco,power_mw,81.7116
denc_900_revb_eco,setup_slack_ns,0.085873
denc_900_revb_eco,synth_cells,39075
denc_900_revb_eco,timed_endpoints,38234
denc_900_revb_eco,wire_length_um,453380
denc_900_revc,bench_cycles,15599
denc_900_revc,bench_job_cycles,5136
denc_900_revc,bench_latency_cycles,5254
denc_900_revc,cell_area_um2,6592.64
denc_900_revc,core_area_um2,34795
denc_900_revc,die_area_um2,36494
denc_900_revc,excepted_endpoints,0
denc_900_revc,exceptions,2
denc_900_revc,hold_slack_ns,0.010829
denc_900_revc,period_ns,1.111
denc_900_revc,power_mw,81.8055
denc_900_revc,setup_slack_ns,0.071353
denc_900_revc,synth_cells,39075
denc_900_revc,timed_endpoints,38234
denc_900_revc,wire_length_um,430321
denc_900_revc_lp,bench_cycles,15599
denc_900_revc_lp,bench_job_cycles,5136
denc_900_revc_lp,bench_latency_cycles,5254
denc_900_revc_lp,cell_area_um2,6528.28
denc_900_revc_lp,core_area_um2,34795
denc_900_revc_lp,die_area_um2,36494
denc_900_revc_lp,excepted_endpoints,0
denc_900_revc_lp,exceptions,2
denc_900_revc_lp,hold_slack_ns,0.01177
denc_900_revc_lp,period_ns,1.111
denc_900_revc_lp,power_mw,60.5551
denc_900_revc_lp,setup_slack_ns,0.134185
denc_900_revc_lp,synth_cells,39197
denc_900_revc_lp,timed_endpoints,38262
denc_900_revc_lp,wire_length_um,436664
denc_900_revd,bench_cycles,15599
denc_900_revd,bench_job_cycles,5136
denc_900_revd,bench_latency_cycles,5254
denc_900_revd,cell_area_um2,7146.4
denc_900_revd,core_area_um2,36871.6
denc_900_revd,die_area_um2,38597.6
denc_900_revd,excepted_endpoints,0
denc_900_revd,exceptions,2
denc_900_revd,hold_slack_ns,0.010569
denc_900_revd,period_ns,1.111
denc_900_revd,power_mw,65.5752
denc_900_revd,setup_slack_ns,0.051096
denc_900_revd,synth_cells,43189
denc_900_revd,timed_endpoints,39968
denc_900_revd,wire_length_um,512105
denc_eco,bench_cycles,15599
denc_eco,bench_job_cycles,5136
denc_eco,bench_latency_cycles,5254
denc_eco,cell_area_um2,6638.8
denc_eco,core_area_um2,48073.8
denc_eco,die_area_um2,50041.5
denc_eco,excepted_endpoints,0
denc_eco,exceptions,2
denc_eco,hold_slack_ns,0.01645
denc_eco,period_ns,1.25
denc_eco,power_mw,72.9533
denc_eco,setup_slack_ns,0.096433
denc_eco,synth_cells,39124
denc_eco,timed_endpoints,38234
denc_eco,wire_length_um,437619
denc_revb,bench_cycles,15599
denc_revb,bench_job_cycles,5136
denc_revb,bench_latency_cycles,5254
denc_revb,cell_area_um2,6694.41
denc_revb,core_area_um2,43191.9
denc_revb,die_area_um2,45037.3
denc_revb,excepted_endpoints,0
denc_revb,exceptions,2
denc_revb,hold_slack_ns,0.017898
denc_revb,period_ns,1.25
denc_revb,power_mw,72.9826
denc_revb,setup_slack_ns,0.081379
denc_revb,synth_cells,39467
denc_revb,timed_endpoints,38234
denc_revb,wire_length_um,451139
denc_revb_eco,bench_cycles,15599
denc_revb_eco,bench_job_cycles,5136
denc_revb_eco,bench_latency_cycles,5254
denc_revb_eco,cell_area_um2,6694.65
denc_revb_eco,core_area_um2,43191.9
denc_revb_eco,die_area_um2,45037.3
denc_revb_eco,excepted_endpoints,0
denc_revb_eco,exceptions,2
denc_revb_eco,hold_slack_ns,0.017898
denc_revb_eco,period_ns,1.25
denc_revb_eco,power_mw,72.9364
denc_revb_eco,setup_slack_ns,0.081379
denc_revb_eco,synth_cells,39124
denc_revb_eco,timed_endpoints,38234
denc_revb_eco,wire_length_um,451435
