name,figure,value
madoc_pal,bench_superblock_cycles,13685
madoc_pal,cell_area_um2,20010.1
madoc_pal,core_area_um2,49827.5
madoc_pal,die_area_um2,51814.6
madoc_pal,excepted_endpoints,3328
madoc_pal,exceptions,13
madoc_pal,hold_slack_ns,-0.001365
madoc_pal,max_delays_ns,24.422
madoc_pal,period_ns,1.111
madoc_pal,power_mw,44.3701
madoc_pal,setup_slack_ns,-0.026533
madoc_pal,synth_cells,127344
madoc_pal,timed_endpoints,95238
madoc_pal,wire_length_um,742055
