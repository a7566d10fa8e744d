name,figure,value
merge_lane,bench_cycles,8842
merge_lane,bench_even_tile_cycles,600
merge_lane,bench_intersect_tile_cycles,621
merge_lane,bench_lopsided_tile_cycles,671
merge_lane,bench_steady_end_ns,7050
merge_lane,bench_steady_start_ns,1317
merge_lane,bench_union_tile_cycles,862
merge_lane,cell_area_um2,4132.61
merge_lane,core_area_um2,20196.5
merge_lane,die_area_um2,20698
merge_lane,excepted_endpoints,0
merge_lane,exceptions,7
merge_lane,hold_slack_ns,0.007768
merge_lane,period_ns,1
merge_lane,power_mw,56.8204
merge_lane,setup_slack_ns,0.005474
merge_lane,synth_cells,20917
merge_lane,timed_endpoints,34771
merge_lane,wire_length_um,352989
