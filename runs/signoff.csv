name,figure,value
if_detector,bench_output_cycles,64
if_detector,cell_area_um2,952858
if_detector,core_area_um2,7.02662e+06
if_detector,die_area_um2,7.14522e+06
if_detector,excepted_endpoints,2394
if_detector,exceptions,12
if_detector,hold_slack_ns,0.061815
if_detector,max_delays_ns,52.5
if_detector,period_ns,12.5
if_detector,power_mw,183.546
if_detector,setup_slack_ns,0.405111
if_detector,synth_cells,73497
if_detector,timed_endpoints,58114
if_detector,wire_length_um,3.90437e+06
if_detector_eco,bench_output_cycles,64
if_detector_eco,cell_area_um2,982303
if_detector_eco,core_area_um2,7.02662e+06
if_detector_eco,die_area_um2,7.14522e+06
if_detector_eco,excepted_endpoints,2394
if_detector_eco,exceptions,12
if_detector_eco,hold_slack_ns,0.057299
if_detector_eco,max_delays_ns,52.5
if_detector_eco,period_ns,12.5
if_detector_eco,power_mw,185.81
if_detector_eco,setup_slack_ns,0.338934
if_detector_eco,synth_cells,75490
if_detector_eco,timed_endpoints,58114
if_detector_eco,wire_length_um,3.95654e+06
