name,figure,value
basenji_lme,bench_cycles_per_tile,256
basenji_lme,cell_area_um2,2914.45
basenji_lme,core_area_um2,59798.5
basenji_lme,die_area_um2,60141.1
basenji_lme,excepted_endpoints,1002
basenji_lme,exceptions,16
basenji_lme,hold_slack_ns,0.007418
basenji_lme,max_delays_ns,11
basenji_lme,period_ns,1
basenji_lme,power_mw,243.112
basenji_lme,setup_slack_ns,0.020937
basenji_lme,synth_cells,10402
basenji_lme,timed_endpoints,21230
basenji_lme,wire_length_um,368452
lme_fitter,bench_cycles_per_tile,256
lme_fitter,cell_area_um2,6290.42
lme_fitter,core_area_um2,12425
lme_fitter,die_area_um2,12487.7
lme_fitter,excepted_endpoints,0
lme_fitter,exceptions,4
lme_fitter,hold_slack_ns,0.005728
lme_fitter,period_ns,1
lme_fitter,power_mw,14.1045
lme_fitter,setup_slack_ns,0.027297
lme_fitter,synth_cells,44539
lme_fitter,timed_endpoints,21196
lme_fitter,wire_length_um,240565
lme_lane,bench_cycles_per_tile,256
lme_lane,cell_area_um2,1868.37
lme_lane,core_area_um2,8903.01
lme_lane,die_area_um2,8947.98
lme_lane,excepted_endpoints,0
lme_lane,exceptions,4
lme_lane,hold_slack_ns,0.005278
lme_lane,period_ns,1
lme_lane,power_mw,55.8594
lme_lane,setup_slack_ns,0.059595
lme_lane,synth_cells,11418
lme_lane,timed_endpoints,9672
lme_lane,wire_length_um,102962
