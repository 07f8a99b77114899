name,figure,value
exshaw_nlf,bench_cycles,53717
exshaw_nlf,bench_issue_pct,99.9
exshaw_nlf,bench_run_end_ns,50295
exshaw_nlf,bench_run_start_ns,1283
exshaw_nlf,cell_area_um2,7782.98
exshaw_nlf,core_area_um2,22854.3
exshaw_nlf,die_area_um2,23521.6
exshaw_nlf,excepted_endpoints,1752
exshaw_nlf,exceptions,10
exshaw_nlf,hold_slack_ns,0.005046
exshaw_nlf,max_delays_ns,0.941
exshaw_nlf,period_ns,0.941
exshaw_nlf,power_mw,42.7541
exshaw_nlf,setup_slack_ns,0.033183
exshaw_nlf,synth_cells,51672
exshaw_nlf,timed_endpoints,33034
exshaw_nlf,wire_length_um,282282
exshaw_nlf_eco1,bench_cycles,53751
exshaw_nlf_eco1,bench_issue_pct,99.9
exshaw_nlf_eco1,bench_run_end_ns,50295
exshaw_nlf_eco1,bench_run_start_ns,1283
exshaw_nlf_eco1,cell_area_um2,7821.56
exshaw_nlf_eco1,core_area_um2,22854.3
exshaw_nlf_eco1,die_area_um2,23521.6
exshaw_nlf_eco1,excepted_endpoints,1826
exshaw_nlf_eco1,exceptions,10
exshaw_nlf_eco1,hold_slack_ns,0.001572
exshaw_nlf_eco1,max_delays_ns,0.941
exshaw_nlf_eco1,period_ns,0.941
exshaw_nlf_eco1,power_mw,42.6038
exshaw_nlf_eco1,setup_slack_ns,0.036704
exshaw_nlf_eco1,synth_cells,52042
exshaw_nlf_eco1,timed_endpoints,33160
exshaw_nlf_eco1,wire_length_um,287114
