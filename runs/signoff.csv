name,figure,value
icecap_crx,bench_adc_to_tuning_cycles,8
icecap_crx,bench_symbols_per_kcycle,4000
icecap_crx,cell_area_um2,1.11568e+06
icecap_crx,core_area_um2,2.52337e+06
icecap_crx,die_area_um2,2.54827e+06
icecap_crx,excepted_endpoints,244
icecap_crx,exceptions,39
icecap_crx,hold_slack_ns,-0.060324
icecap_crx,max_delays_ns,35.272
icecap_crx,period_ns,7.272
icecap_crx,power_mw,108.406
icecap_crx,setup_slack_ns,-0.40562
icecap_crx,synth_cells,131656
icecap_crx,timed_endpoints,40745
icecap_crx,wire_length_um,3.22341e+06
