name,figure,value
kauai_dsp,bench_fir128_cycles_per_output,130
kauai_dsp,cell_area_um2,507988
kauai_dsp,core_area_um2,1.81837e+06
kauai_dsp,die_area_um2,1.88749e+06
kauai_dsp,excepted_endpoints,378
kauai_dsp,exceptions,16
kauai_dsp,hold_slack_ns,0.047576
kauai_dsp,max_delays_ns,8
kauai_dsp,period_ns,8.333
kauai_dsp,power_mw,36.0217
kauai_dsp,setup_slack_ns,0.121473
kauai_dsp,synth_cells,24556
kauai_dsp,timed_endpoints,17014
kauai_dsp,wire_length_um,2.3297e+06
