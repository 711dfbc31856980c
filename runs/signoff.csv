name,figure,value
xpi_part,bench_symbols_per_kcycle,1000
xpi_part,cell_area_um2,368565
xpi_part,core_area_um2,1.13338e+06
xpi_part,die_area_um2,1.15061e+06
xpi_part,excepted_endpoints,8
xpi_part,exceptions,6
xpi_part,hold_slack_ns,0.036336
xpi_part,max_delays_ns,7.407
xpi_part,period_ns,7.407
xpi_part,power_mw,73.5949
xpi_part,setup_slack_ns,0.029021
xpi_part,synth_cells,18908
xpi_part,timed_endpoints,10210
xpi_part,wire_length_um,1.06388e+06
xpi_top,bench_cycles,61977
xpi_top,bench_exports_per_kcycle,1000
xpi_top,bench_symbols_per_kcycle,4000
xpi_top,cell_area_um2,538430
xpi_top,core_area_um2,7.72589e+06
xpi_top,die_area_um2,7.78258e+06
xpi_top,excepted_endpoints,1128
xpi_top,exceptions,18
xpi_top,hold_slack_ns,0.028222
xpi_top,max_delays_ns,7.407
xpi_top,period_ns,7.407
xpi_top,power_mw,314.152
xpi_top,setup_slack_ns,0.026372
xpi_top,synth_cells,23083
xpi_top,timed_endpoints,13764
xpi_top,wire_length_um,2.76016e+06
