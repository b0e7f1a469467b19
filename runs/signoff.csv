name,figure,value
pansharp,bench_output_pixels_per_cycle,1
pansharp,cell_area_um2,1.14871e+06
pansharp,core_area_um2,4.14602e+06
pansharp,die_area_um2,4.23734e+06
pansharp,excepted_endpoints,18588
pansharp,exceptions,14
pansharp,hold_slack_ns,0.037784
pansharp,max_delays_ns,60
pansharp,period_ns,8
pansharp,power_mw,58.6457
pansharp,setup_slack_ns,0.541256
pansharp,synth_cells,57110
pansharp,timed_endpoints,46550
pansharp,wire_length_um,3.89435e+06
pansharp-eco,bench_output_pixels_per_cycle,1
pansharp-eco,cell_area_um2,1.14207e+06
pansharp-eco,core_area_um2,4.14602e+06
pansharp-eco,die_area_um2,4.23734e+06
pansharp-eco,excepted_endpoints,887
pansharp-eco,exceptions,15
pansharp-eco,hold_slack_ns,0.074845
pansharp-eco,max_delays_ns,60.875
pansharp-eco,period_ns,8.7
pansharp-eco,power_mw,65.365
pansharp-eco,setup_slack_ns,0.707532
pansharp-eco,synth_cells,56734
pansharp-eco,timed_endpoints,39031
pansharp-eco,wire_length_um,3.87266e+06
