name,figure,value
icecap_crx,bench_adc_to_tuning_cycles,8
icecap_crx,bench_symbols_per_kcycle,4000
icecap_crx,cell_area_um2,1.12874e+06
icecap_crx,core_area_um2,2.52458e+06
icecap_crx,die_area_um2,2.54948e+06
icecap_crx,excepted_endpoints,242
icecap_crx,exceptions,39
icecap_crx,hold_slack_ns,0.051265
icecap_crx,max_delays_ns,35.272
icecap_crx,period_ns,7.272
icecap_crx,power_mw,108.35
icecap_crx,setup_slack_ns,0.06556
icecap_crx,synth_cells,131661
icecap_crx,timed_endpoints,40743
icecap_crx,wire_length_um,3.11738e+06
icecap_crx-1.1,bench_adc_to_tuning_cycles,8
icecap_crx-1.1,bench_symbols_per_kcycle,4000
icecap_crx-1.1,cell_area_um2,1.13138e+06
icecap_crx-1.1,core_area_um2,2.52458e+06
icecap_crx-1.1,die_area_um2,2.54948e+06
icecap_crx-1.1,excepted_endpoints,242
icecap_crx-1.1,exceptions,39
icecap_crx-1.1,hold_slack_ns,0.051022
icecap_crx-1.1,max_delays_ns,35.272
icecap_crx-1.1,period_ns,7.272
icecap_crx-1.1,power_mw,108.481
icecap_crx-1.1,setup_slack_ns,0.064014
icecap_crx-1.1,synth_cells,131522
icecap_crx-1.1,timed_endpoints,40743
icecap_crx-1.1,wire_length_um,3.14161e+06
