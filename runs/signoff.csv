name,figure,value
madoc_pal,bench_superblock_cycles,13685
madoc_pal,cell_area_um2,19258.8
madoc_pal,core_area_um2,52823.9
madoc_pal,die_area_um2,54869.2
madoc_pal,excepted_endpoints,2818
madoc_pal,exceptions,15
madoc_pal,hold_slack_ns,0.005863
madoc_pal,max_delays_ns,24.422
madoc_pal,period_ns,1.111
madoc_pal,power_mw,45.781
madoc_pal,setup_slack_ns,0.006586
madoc_pal,synth_cells,127171
madoc_pal,timed_endpoints,95805
madoc_pal,wire_length_um,756903
