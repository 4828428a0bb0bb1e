name,figure,value
mbd,bench_ingress_words_per_kcycle,1000
mbd,bench_s6_words_per_kcycle_during_eb_reset,496
mbd,cell_area_um2,775032
mbd,core_area_um2,3.99839e+06
mbd,die_area_um2,4.08655e+06
mbd,excepted_endpoints,1106
mbd,exceptions,36
mbd,hold_slack_ns,0.072975
mbd,max_delays_ns,2
mbd,period_ns,8.138
mbd,power_mw,85.775
mbd,setup_slack_ns,0.321722
mbd,synth_cells,31520
mbd,timed_endpoints,28738
mbd,wire_length_um,3.23821e+06
mbd_compact,bench_ingress_words_per_kcycle,1000
mbd_compact,bench_s6_words_per_kcycle_during_eb_reset,496
mbd_compact,cell_area_um2,767215
mbd_compact,core_area_um2,3.39168e+06
mbd_compact,die_area_um2,3.47298e+06
mbd_compact,excepted_endpoints,1082
mbd_compact,exceptions,36
mbd_compact,hold_slack_ns,0.095901
mbd_compact,max_delays_ns,2
mbd_compact,period_ns,8.138
mbd_compact,power_mw,85.7821
mbd_compact,setup_slack_ns,0.383478
mbd_compact,synth_cells,31079
mbd_compact,timed_endpoints,28478
mbd_compact,wire_length_um,3.08902e+06
mbd_compact_lp,bench_ingress_words_per_kcycle,1000
mbd_compact_lp,bench_s6_words_per_kcycle_during_eb_reset,496
mbd_compact_lp,cell_area_um2,768841
mbd_compact_lp,core_area_um2,3.39168e+06
mbd_compact_lp,die_area_um2,3.47298e+06
mbd_compact_lp,excepted_endpoints,866
mbd_compact_lp,exceptions,36
mbd_compact_lp,hold_slack_ns,0.054837
mbd_compact_lp,max_delays_ns,2
mbd_compact_lp,period_ns,8.138
mbd_compact_lp,power_mw,66.9608
mbd_compact_lp,setup_slack_ns,0.28632
mbd_compact_lp,synth_cells,26845
mbd_compact_lp,timed_endpoints,30634
mbd_compact_lp,wire_length_um,3.33772e+06
mbd_eco1,bench_ingress_words_per_kcycle,1000
mbd_eco1,bench_s6_words_per_kcycle_during_eb_reset,496
mbd_eco1,cell_area_um2,749567
mbd_eco1,core_area_um2,3.99839e+06
mbd_eco1,die_area_um2,4.08655e+06
mbd_eco1,excepted_endpoints,1082
mbd_eco1,exceptions,36
mbd_eco1,hold_slack_ns,0.062905
mbd_eco1,max_delays_ns,2
mbd_eco1,period_ns,8.138
mbd_eco1,power_mw,85.5245
mbd_eco1,setup_slack_ns,0.264178
mbd_eco1,synth_cells,31175
mbd_eco1,timed_endpoints,28478
mbd_eco1,wire_length_um,3.13381e+06
mbd_eco2,bench_ingress_words_per_kcycle,1000
mbd_eco2,bench_s6_words_per_kcycle_during_eb_reset,496
mbd_eco2,cell_area_um2,770871
mbd_eco2,core_area_um2,3.99839e+06
mbd_eco2,die_area_um2,4.08655e+06
mbd_eco2,excepted_endpoints,1082
mbd_eco2,exceptions,36
mbd_eco2,hold_slack_ns,0.062891
mbd_eco2,max_delays_ns,2
mbd_eco2,period_ns,8.138
mbd_eco2,power_mw,85.5287
mbd_eco2,setup_slack_ns,0.26425
mbd_eco2,synth_cells,31175
mbd_eco2,timed_endpoints,28478
mbd_eco2,wire_length_um,3.14804e+06
mbd_eco3,bench_ingress_words_per_kcycle,1000
mbd_eco3,bench_s6_words_per_kcycle_during_eb_reset,496
mbd_eco3,cell_area_um2,770871
mbd_eco3,core_area_um2,3.99839e+06
mbd_eco3,die_area_um2,4.08655e+06
mbd_eco3,excepted_endpoints,1082
mbd_eco3,exceptions,36
mbd_eco3,hold_slack_ns,0.06289
mbd_eco3,max_delays_ns,2
mbd_eco3,period_ns,8.138
mbd_eco3,power_mw,85.5292
mbd_eco3,setup_slack_ns,0.264251
mbd_eco3,synth_cells,31079
mbd_eco3,timed_endpoints,28478
mbd_eco3,wire_length_um,3.14919e+06
