name,figure,value
kuopio_nr,bench_cycles,152804
kuopio_nr,bench_output_delay_cycles,125
kuopio_nr,bench_pixels_per_kcycle,1000
kuopio_nr,cell_area_um2,16702.8
kuopio_nr,core_area_um2,53255.4
kuopio_nr,die_area_um2,55575.2
kuopio_nr,excepted_endpoints,572
kuopio_nr,exceptions,11
kuopio_nr,hold_slack_ns,0.000807
kuopio_nr,max_delays_ns,10.943
kuopio_nr,period_ns,0.943
kuopio_nr,power_mw,79.2558
kuopio_nr,setup_slack_ns,0.009508
kuopio_nr,synth_cells,108958
kuopio_nr,timed_endpoints,93445
kuopio_nr,wire_length_um,570606
