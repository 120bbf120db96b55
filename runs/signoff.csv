name,figure,value
eme_tile,bench_frame_cycles,4222
eme_tile,cell_area_um2,11853.5
eme_tile,core_area_um2,20698.9
eme_tile,die_area_um2,21289.1
eme_tile,excepted_endpoints,2418
eme_tile,exceptions,18
eme_tile,hold_slack_ns,0.0019
eme_tile,max_delays_ns,1.08
eme_tile,period_ns,1
eme_tile,power_mw,25.3497
eme_tile,setup_slack_ns,0.001606
eme_tile,synth_cells,71144
eme_tile,timed_endpoints,52048
eme_tile,wire_length_um,391674
eme_top,bench_frame_cycles,4222
eme_top,cell_area_um2,7166.24
eme_top,core_area_um2,247617
eme_top,die_area_um2,250262
eme_top,excepted_endpoints,1318
eme_top,exceptions,22
eme_top,hold_slack_ns,0.005024
eme_top,max_delays_ns,1
eme_top,multicycles,19
eme_top,period_ns,1
eme_top,power_mw,321.564
eme_top,setup_slack_ns,0.004699
eme_top,synth_cells,26464
eme_top,timed_endpoints,51434
eme_top,wire_length_um,1.00209e+06
