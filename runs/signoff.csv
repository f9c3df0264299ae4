name,figure,value
hexham_hae,bench_banded0_stage2_incidences_per_cycle,0.835
hexham_hae,bench_banded1_stage2_incidences_per_cycle,0.854
hexham_hae,bench_banded_handoff_cycles,46
hexham_hae,bench_banded_stage1_incidences_per_cycle,1.007
hexham_hae,bench_cycles,9255
hexham_hae,bench_handoff_cycles,11
hexham_hae,bench_inorder_stage1_incidences_per_cycle,1.022
hexham_hae,bench_inorder_stage2_incidences_per_cycle,1.003
hexham_hae,bench_lowdegree_stage2_incidences_per_cycle,0.814
hexham_hae,bench_overlap_stage1_incidences_per_cycle,1.022
hexham_hae,bench_overlap_stage2_incidences_per_cycle,1.003
hexham_hae,bench_short_lists_stage2_incidences_per_cycle,0.991
hexham_hae,bench_stage1_incidences_per_cycle,1.022
hexham_hae,bench_stage2_incidences_per_cycle,1.013
hexham_hae,bench_uniform_stage1_incidences_per_cycle,0.802
hexham_hae,bench_uniform_stage2_incidences_per_cycle,0.757
hexham_hae,cell_area_um2,18190.6
hexham_hae,core_area_um2,33577.1
hexham_hae,die_area_um2,35370.5
hexham_hae,excepted_endpoints,0
hexham_hae,exceptions,3
hexham_hae,hold_slack_ns,0.009664
hexham_hae,period_ns,0.952
hexham_hae,power_mw,170.919
hexham_hae,setup_slack_ns,0.036522
hexham_hae,synth_cells,102979
hexham_hae,timed_endpoints,91046
hexham_hae,wire_length_um,900465
