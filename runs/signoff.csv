name,figure,value
chamoli_pmu,bench_cycles,8842
chamoli_pmu,bench_even_tile_cycles,600
chamoli_pmu,bench_intersect_tile_cycles,621
chamoli_pmu,bench_lopsided_tile_cycles,671
chamoli_pmu,bench_steady_end_ns,7050
chamoli_pmu,bench_steady_start_ns,1317
chamoli_pmu,bench_union_tile_cycles,862
chamoli_pmu,cell_area_um2,7287.64
chamoli_pmu,core_area_um2,121266
chamoli_pmu,die_area_um2,124481
chamoli_pmu,excepted_endpoints,10545
chamoli_pmu,exceptions,21
chamoli_pmu,hold_slack_ns,0.003315
chamoli_pmu,max_delays_ns,6
chamoli_pmu,multicycles,1
chamoli_pmu,period_ns,1
chamoli_pmu,power_mw,261.241
chamoli_pmu,setup_slack_ns,-0.020172
chamoli_pmu,synth_cells,30137
chamoli_pmu,timed_endpoints,79286
chamoli_pmu,wire_length_um,750479
merge_lane,bench_cycles,8842
merge_lane,bench_even_tile_cycles,600
merge_lane,bench_intersect_tile_cycles,621
merge_lane,bench_lopsided_tile_cycles,671
merge_lane,bench_steady_end_ns,7050
merge_lane,bench_steady_start_ns,1317
merge_lane,bench_union_tile_cycles,862
merge_lane,cell_area_um2,4247.68
merge_lane,core_area_um2,20196.5
merge_lane,die_area_um2,20698
merge_lane,excepted_endpoints,0
merge_lane,exceptions,6
merge_lane,hold_slack_ns,0.002332
merge_lane,period_ns,1
merge_lane,power_mw,56.9221
merge_lane,setup_slack_ns,0.00842
merge_lane,synth_cells,20917
merge_lane,timed_endpoints,39769
merge_lane,wire_length_um,363129
