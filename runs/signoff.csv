name,figure,value
dwelltrack,bench_cycles,10252
dwelltrack,bench_full_end_ns,125990
dwelltrack,bench_full_start_ns,71590
dwelltrack,bench_idle_end_ns,64790
dwelltrack,bench_idle_start_ns,37590
dwelltrack,bench_samples_per_cycle,4
dwelltrack,cell_area_um2,489566
dwelltrack,core_area_um2,4.93803e+06
dwelltrack,die_area_um2,5.03442e+06
dwelltrack,excepted_endpoints,3306
dwelltrack,exceptions,20
dwelltrack,hold_slack_ns,0.122896
dwelltrack,max_delays_ns,52.5
dwelltrack,period_ns,12.5
dwelltrack,power_mw,68.0819
dwelltrack,setup_slack_ns,0.339312
dwelltrack,synth_cells,36033
dwelltrack,timed_endpoints,31647
dwelltrack,wire_length_um,2.26264e+06
dwelltrack_100,bench_cycles,10301
dwelltrack_100,bench_full_end_ns,100872
dwelltrack_100,bench_full_start_ns,57352
dwelltrack_100,bench_idle_end_ns,51912
dwelltrack_100,bench_idle_start_ns,30152
dwelltrack_100,bench_samples_per_cycle,4
dwelltrack_100,cell_area_um2,516965
dwelltrack_100,core_area_um2,4.93803e+06
dwelltrack_100,die_area_um2,5.03442e+06
dwelltrack_100,excepted_endpoints,3344
dwelltrack_100,exceptions,20
dwelltrack_100,hold_slack_ns,0.110554
dwelltrack_100,max_delays_ns,50
dwelltrack_100,period_ns,10
dwelltrack_100,power_mw,86.6579
dwelltrack_100,setup_slack_ns,0.009632
dwelltrack_100,synth_cells,39166
dwelltrack_100,timed_endpoints,31766
dwelltrack_100,wire_length_um,2.33086e+06
dwelltrack_compact,bench_cycles,10252
dwelltrack_compact,bench_full_end_ns,125990
dwelltrack_compact,bench_full_start_ns,71590
dwelltrack_compact,bench_idle_end_ns,64790
dwelltrack_compact,bench_idle_start_ns,37590
dwelltrack_compact,bench_samples_per_cycle,4
dwelltrack_compact,cell_area_um2,513495
dwelltrack_compact,core_area_um2,3.67047e+06
dwelltrack_compact,die_area_um2,3.75471e+06
dwelltrack_compact,excepted_endpoints,3310
dwelltrack_compact,exceptions,20
dwelltrack_compact,hold_slack_ns,0.142879
dwelltrack_compact,max_delays_ns,52.5
dwelltrack_compact,period_ns,12.5
dwelltrack_compact,power_mw,70.6054
dwelltrack_compact,setup_slack_ns,0.348754
dwelltrack_compact,synth_cells,36033
dwelltrack_compact,timed_endpoints,31649
dwelltrack_compact,wire_length_um,2.36598e+06
dwelltrack_drill_a,bench_cycles,10252
dwelltrack_drill_a,bench_full_end_ns,125990
dwelltrack_drill_a,bench_full_start_ns,71590
dwelltrack_drill_a,bench_idle_end_ns,64790
dwelltrack_drill_a,bench_idle_start_ns,37590
dwelltrack_drill_a,bench_samples_per_cycle,4
dwelltrack_drill_a,cell_area_um2,436952
dwelltrack_drill_a,core_area_um2,3.67047e+06
dwelltrack_drill_a,die_area_um2,3.75471e+06
dwelltrack_drill_a,excepted_endpoints,2814
dwelltrack_drill_a,exceptions,20
dwelltrack_drill_a,hold_slack_ns,0.054855
dwelltrack_drill_a,max_delays_ns,52.5
dwelltrack_drill_a,period_ns,12.5
dwelltrack_drill_a,power_mw,94.747
dwelltrack_drill_a,setup_slack_ns,0.481617
dwelltrack_drill_a,synth_cells,27726
dwelltrack_drill_a,timed_endpoints,27499
dwelltrack_drill_a,wire_length_um,1.92946e+06
dwelltrack_drill_b,bench_cycles,10252
dwelltrack_drill_b,bench_full_end_ns,125990
dwelltrack_drill_b,bench_full_start_ns,71590
dwelltrack_drill_b,bench_idle_end_ns,64790
dwelltrack_drill_b,bench_idle_start_ns,37590
dwelltrack_drill_b,bench_samples_per_cycle,4
dwelltrack_drill_b,cell_area_um2,436952
dwelltrack_drill_b,core_area_um2,3.67047e+06
dwelltrack_drill_b,die_area_um2,3.75471e+06
dwelltrack_drill_b,excepted_endpoints,2814
dwelltrack_drill_b,exceptions,20
dwelltrack_drill_b,hold_slack_ns,0.054864
dwelltrack_drill_b,max_delays_ns,52.5
dwelltrack_drill_b,period_ns,12.5
dwelltrack_drill_b,power_mw,94.7508
dwelltrack_drill_b,setup_slack_ns,0.481359
dwelltrack_drill_b,synth_cells,27726
dwelltrack_drill_b,timed_endpoints,27501
dwelltrack_drill_b,wire_length_um,1.92966e+06
dwelltrack_plan1024,bench_cycles,10252
dwelltrack_plan1024,bench_full_end_ns,125990
dwelltrack_plan1024,bench_full_start_ns,71590
dwelltrack_plan1024,bench_idle_end_ns,64790
dwelltrack_plan1024,bench_idle_start_ns,37590
dwelltrack_plan1024,bench_samples_per_cycle,4
dwelltrack_plan1024,cell_area_um2,499414
dwelltrack_plan1024,core_area_um2,6.24638e+06
dwelltrack_plan1024,die_area_um2,6.35813e+06
dwelltrack_plan1024,excepted_endpoints,3658
dwelltrack_plan1024,exceptions,20
dwelltrack_plan1024,hold_slack_ns,0.111032
dwelltrack_plan1024,max_delays_ns,52.5
dwelltrack_plan1024,period_ns,12.5
dwelltrack_plan1024,power_mw,75.0232
dwelltrack_plan1024,setup_slack_ns,0.353968
dwelltrack_plan1024,synth_cells,35384
dwelltrack_plan1024,timed_endpoints,32134
dwelltrack_plan1024,wire_length_um,2.54537e+06
dwelltrack_revision_1,bench_cycles,10252
dwelltrack_revision_1,bench_full_end_ns,125990
dwelltrack_revision_1,bench_full_start_ns,71590
dwelltrack_revision_1,bench_idle_end_ns,64790
dwelltrack_revision_1,bench_idle_start_ns,37590
dwelltrack_revision_1,bench_samples_per_cycle,4
dwelltrack_revision_1,cell_area_um2,436952
dwelltrack_revision_1,core_area_um2,3.67047e+06
dwelltrack_revision_1,die_area_um2,3.75471e+06
dwelltrack_revision_1,excepted_endpoints,2838
dwelltrack_revision_1,exceptions,20
dwelltrack_revision_1,hold_slack_ns,0.055018
dwelltrack_revision_1,max_delays_ns,52.5
dwelltrack_revision_1,period_ns,12.5
dwelltrack_revision_1,power_mw,94.77
dwelltrack_revision_1,setup_slack_ns,0.481609
dwelltrack_revision_1,synth_cells,27742
dwelltrack_revision_1,timed_endpoints,27547
dwelltrack_revision_1,wire_length_um,1.94349e+06
