name,figure,value
madoc_pal,bench_superblock_cycles,13685
madoc_pal,cell_area_um2,20024.3
madoc_pal,core_area_um2,49675.1
madoc_pal,die_area_um2,51659.1
madoc_pal,excepted_endpoints,3582
madoc_pal,exceptions,13
madoc_pal,hold_slack_ns,-0.019002
madoc_pal,max_delays_ns,24.422
madoc_pal,period_ns,1.111
madoc_pal,power_mw,45.4418
madoc_pal,setup_slack_ns,-0.008637
madoc_pal,synth_cells,126908
madoc_pal,timed_endpoints,95764
madoc_pal,wire_length_um,743984
