name,figure,value
hexham_hae,bench_banded0_stage2_incidences_per_cycle,0.942
hexham_hae,bench_banded1_stage2_incidences_per_cycle,0.943
hexham_hae,bench_banded_handoff_cycles,46
hexham_hae,bench_banded_stage1_incidences_per_cycle,1.02
hexham_hae,bench_cycles,9967
hexham_hae,bench_handoff_cycles,11
hexham_hae,bench_inorder_one_id_stage1_incidences_per_cycle,1.02
hexham_hae,bench_inorder_one_id_stage2_incidences_per_cycle,0.984
hexham_hae,bench_inorder_stage1_incidences_per_cycle,1.022
hexham_hae,bench_inorder_stage2_incidences_per_cycle,1.006
hexham_hae,bench_lowdegree_stage2_incidences_per_cycle,1
hexham_hae,bench_overlap_stage1_incidences_per_cycle,1.022
hexham_hae,bench_overlap_stage2_incidences_per_cycle,1.003
hexham_hae,bench_short_lists_stage2_incidences_per_cycle,1.009
hexham_hae,bench_stage1_incidences_per_cycle,1.022
hexham_hae,bench_stage1_spread_ids1_after,0.984
hexham_hae,bench_stage1_spread_ids1_overlap,0.984
hexham_hae,bench_stage1_spread_ids2_after,1.016
hexham_hae,bench_stage1_spread_ids2_overlap,1.016
hexham_hae,bench_stage1_spread_ids3_after,1.019
hexham_hae,bench_stage1_spread_ids3_overlap,1.011
hexham_hae,bench_stage1_spread_ids4_after,1.02
hexham_hae,bench_stage1_spread_ids4_overlap,1.02
hexham_hae,bench_stage2_incidences_per_cycle,1.013
hexham_hae,bench_stage2_spread_ids1_after,1
hexham_hae,bench_stage2_spread_ids1_overlap,1
hexham_hae,bench_stage2_spread_ids2_after,1.024
hexham_hae,bench_stage2_spread_ids2_overlap,1.024
hexham_hae,bench_stage2_spread_ids3_after,1.027
hexham_hae,bench_stage2_spread_ids3_overlap,1.027
hexham_hae,bench_stage2_spread_ids4_after,1.028
hexham_hae,bench_stage2_spread_ids4_overlap,1.008
hexham_hae,bench_three_id_lists_stage2_incidences_per_cycle,1.008
hexham_hae,bench_uniform_stage1_incidences_per_cycle,0.755
hexham_hae,bench_uniform_stage2_incidences_per_cycle,0.762
hexham_hae,cell_area_um2,21089.4
hexham_hae,core_area_um2,33577.1
hexham_hae,die_area_um2,35370.5
hexham_hae,excepted_endpoints,0
hexham_hae,exceptions,3
hexham_hae,hold_slack_ns,0.001775
hexham_hae,period_ns,0.952
hexham_hae,power_mw,160.166
hexham_hae,setup_slack_ns,0.142364
hexham_hae,synth_cells,112118
hexham_hae,timed_endpoints,109944
hexham_hae,wire_length_um,1.08776e+06
hexham_hae_1200,bench_banded0_stage2_incidences_per_cycle,0.942
hexham_hae_1200,bench_banded1_stage2_incidences_per_cycle,0.943
hexham_hae_1200,bench_banded_handoff_cycles,46
hexham_hae_1200,bench_banded_stage1_incidences_per_cycle,1.02
hexham_hae_1200,bench_cycles,9967
hexham_hae_1200,bench_handoff_cycles,11
hexham_hae_1200,bench_inorder_one_id_stage1_incidences_per_cycle,1.02
hexham_hae_1200,bench_inorder_one_id_stage2_incidences_per_cycle,0.984
hexham_hae_1200,bench_inorder_stage1_incidences_per_cycle,1.022
hexham_hae_1200,bench_inorder_stage2_incidences_per_cycle,1.006
hexham_hae_1200,bench_lowdegree_stage2_incidences_per_cycle,1
hexham_hae_1200,bench_overlap_stage1_incidences_per_cycle,1.022
hexham_hae_1200,bench_overlap_stage2_incidences_per_cycle,1.003
hexham_hae_1200,bench_short_lists_stage2_incidences_per_cycle,1.009
hexham_hae_1200,bench_stage1_incidences_per_cycle,1.022
hexham_hae_1200,bench_stage1_spread_ids1_after,0.984
hexham_hae_1200,bench_stage1_spread_ids1_overlap,0.984
hexham_hae_1200,bench_stage1_spread_ids2_after,1.016
hexham_hae_1200,bench_stage1_spread_ids2_overlap,1.016
hexham_hae_1200,bench_stage1_spread_ids3_after,1.019
hexham_hae_1200,bench_stage1_spread_ids3_overlap,1.011
hexham_hae_1200,bench_stage1_spread_ids4_after,1.02
hexham_hae_1200,bench_stage1_spread_ids4_overlap,1.02
hexham_hae_1200,bench_stage2_incidences_per_cycle,1.013
hexham_hae_1200,bench_stage2_spread_ids1_after,1
hexham_hae_1200,bench_stage2_spread_ids1_overlap,1
hexham_hae_1200,bench_stage2_spread_ids2_after,1.024
hexham_hae_1200,bench_stage2_spread_ids2_overlap,1.024
hexham_hae_1200,bench_stage2_spread_ids3_after,1.027
hexham_hae_1200,bench_stage2_spread_ids3_overlap,1.027
hexham_hae_1200,bench_stage2_spread_ids4_after,1.028
hexham_hae_1200,bench_stage2_spread_ids4_overlap,1.008
hexham_hae_1200,bench_three_id_lists_stage2_incidences_per_cycle,1.008
hexham_hae_1200,bench_uniform_stage1_incidences_per_cycle,0.755
hexham_hae_1200,bench_uniform_stage2_incidences_per_cycle,0.762
hexham_hae_1200,cell_area_um2,21089.4
hexham_hae_1200,core_area_um2,33577.1
hexham_hae_1200,die_area_um2,35370.5
hexham_hae_1200,excepted_endpoints,0
hexham_hae_1200,exceptions,3
hexham_hae_1200,hold_slack_ns,0.001775
hexham_hae_1200,period_ns,0.833
hexham_hae_1200,power_mw,177.996
hexham_hae_1200,setup_slack_ns,0.023364
hexham_hae_1200,synth_cells,112118
hexham_hae_1200,timed_endpoints,109944
hexham_hae_1200,wire_length_um,1.08776e+06
