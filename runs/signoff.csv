name,figure,value
outcrop_sch,bench_cycles,2817
outcrop_sch,bench_idle_end_ns,745.7
outcrop_sch,bench_idle_start_ns,107.1
outcrop_sch,bench_shelf_issue_rate,3.933
outcrop_sch,bench_sustained_end_ns,2925.6
outcrop_sch,bench_sustained_issue_rate,4
outcrop_sch,bench_sustained_start_ns,69.8
outcrop_sch,cell_area_um2,8247.8
outcrop_sch,core_area_um2,19428.3
outcrop_sch,die_area_um2,20684.7
outcrop_sch,excepted_endpoints,8
outcrop_sch,exceptions,5
outcrop_sch,hold_slack_ns,0.008303
outcrop_sch,max_delays_ns,1.0667
outcrop_sch,period_ns,1.0667
outcrop_sch,power_mw,83.1153
outcrop_sch,setup_slack_ns,-0.02837
outcrop_sch,synth_cells,58097
outcrop_sch,timed_endpoints,23163
outcrop_sch,wire_length_um,652064
