run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),record
synth_qd2,6803c34,synth,,,,,,13370,queue_depth.rst
synth_qd3,6803c34,synth,,,,,,13486,queue_depth.rst
synth_qd4,6803c34,synth,,,,,,13692,queue_depth.rst
synth_qd5,6803c34,synth,,,,,,13784,queue_depth.rst
synth_qd6,6803c34,synth,,,,,,13912,queue_depth.rst
place_grid_a,6803c34,place,40.7,0,-7.6,,,,floorplan_drop.rst
place_grid_b,6803c34,place,63.9,0,-7.6,,,,floorplan_drop.rst
place_grid_c,b1c7ae7,place,72.4,0,-7.6,,,,floorplan_drop.rst
place_ci,62cfb85,place,60.8,0,-7.3,,,15334,place_timing.rst
drop_e,211d490,place,65.7,0,-7.4,,,,floorplan_drop.rst
groute_share_a,b024db5,groute,,,,1556,,,backend_first.rst
groute_share_b,b024db5,groute,,,,33,,,backend_first.rst
groute_share_d,b024db5,groute,,,,0,,,backend_first.rst
route_pin_tracks,b024db5,route,45.9,0,3.5,0,673,15828,backend_first.rst
route_pin_blocked,b024db5,route,46.0,0,3.8,0,0,15828,backend_first.rst
signoff_a,3b31166,signoff,137.8,0,-0.6,0,0,15828,backend_first.rst
eco_b,43c8351,eco,118.3,0,2.9,0,0,15710,backend_first.rst
signoff_b,43c8351,signoff,126.9,0,2.3,0,0,15710,backend_first.rst
route_c,04c487b,groute,128.4,0,-4.0,0,0,15647,backend_first.rst
signoff_c,04c487b,signoff,134.5,0,1.7,0,0,15648,backend_first.rst
signoff_d,deeeae6,signoff,134.0,0,0.8,0,0,15497,signoff_runs.rst
signoff_e,2257d7a,signoff,136.0,0,2.4,0,0,15502,signoff_runs.rst
synth_flat,e247eca,synth,,,,,,14094,unit_cells.rst
synth_units,e247eca,synth,,,,,,14284,unit_cells.rst
floorplan_derived,7c1baf9,floorplan,,,,,,14263,flow_checks.rst
place_fixed_outline,3ed0e49,place,92.5,0,-7.5,,,,flow_checks.rst
route_blocked,300c7b7,final,133.1,0,3.3,0,0,15646,macro_tracks.rst
route_on_track,bba223a,route,132.7,0,1.0,0,660,15644,macro_tracks.rst
route_east,0b95dee,groute,97.3,0,3.3,9,,,macro_tracks.rst
route_west,bba223a,final,148.0,0,3.2,0,0,15674,macro_tracks.rst
signoff_west_partial,bba223a,signoff,154.1,0,2.7,,,,macro_tracks.rst
scan_base_8t,bf5fa29,final,129.8,0,3.1,0,0,15653,scan_reorder.rst
scan_before,7c1baf9,final,99.7,0,3.1,0,0,15660,scan_reorder.rst
scan_after,c9db11f,final,109.9,0,5.3,0,0,15536,scan_reorder.rst
clean_rebuild,bf5fa29,signoff,136.0,0,2.4,0,0,15502,clean_rebuild.rst
views_test,8210866,signoff partial,108.8,0,2.4,0,0,15510,views.rst
ir_origin_10_4.5,4f96c0d,signoff,,,,,,,bump_origins.rst
ir_origin_14_7.5,4f96c0d,signoff,,,,,,,bump_origins.rst
ir_origin_25_22.5,4f96c0d,signoff,,,,,,,bump_origins.rst
signoff_layout,4f96c0d,signoff,168.2,0,4.6,0,0,15387,closure_run.rst
signoff_f,f9f8b60,signoff,168.2,0,4.6,0,0,15387,closure_run.rst
signoff_g_release,1545953,signoff,168.2,0,4.6,0,0,15387,release.rst
grid_fine_route,scratch,route,119.0,0,-2.3,0,0,,bump_origins.rst
grid_fine_drc,scratch,signoff partial,,,,,,,bump_origins.rst
grid_eleventh_place,scratch,place,80.6,0,-7.6,,,,bump_origins.rst
compare_extraction_f,4f96c0d,final,162.3,0,5.97,,,,closure_run.rst
drop_f_as_run,f9f8b60,drop estimate,,,,,,,sram_power.rst
drop_f_estimate,f9f8b60,drop estimate,,,,,,,sram_power.rst
drop_f_as_run_25_22.5,f9f8b60,drop estimate,,,,,,,sram_power.rst
drop_f_estimate_25_22.5,f9f8b60,drop estimate,,,,,,,sram_power.rst
skew_bite,22e27f5,signoff partial,168.2,0,-15.4,,,15387,skew_eco.rst
skew_eco,78126db,final,162.3,0,5.3,0,0,,skew_eco.rst
signoff_h_skew,78126db,signoff,168.2,0,3.9,0,0,15391,skew_eco.rst
signoff_i_release_1_0,a008df8,signoff,168.2,0,4.6,0,0,15387,release_1_1.rst
signoff_i_release_skew,a008df8,signoff,168.2,0,3.9,0,0,15391,release_1_1.rst
drc_draws_30,78126db,signoff partial,,,,,0,,drc_windows.rst
window_before_1_1,0f65206,signoff partial,,,,,,15391,clock_gating.rst
flow_1_2,99f5bf4,final,66.1,0,5.1,0,0,15474,clock_gating.rst
signoff_j,f4f3406,signoff,79.1,0,4.9,0,0,15474,clock_gating.rst
grid_south,b2477c4,signoff partial,,,,,,15474,clock_gating.rst
signoff_k_release,b7263d3,signoff,79.1,0,4.9,0,0,15474,release_1_2.rst
drop_map_grid_south,cc607e3,diagnostic,,,,,,,clock_gating.rst
ir_origin_worst,cc607e3,signoff partial,,,,,,,clock_gating.rst
bench_rtl_1_2,644a79a,signoff partial,,,,,,,clock_gating.rst
mutants_1_2,644a79a,signoff partial,,,,,,,clock_gating.rst
drop_map_j,67340cf,diagnostic,,,,,,,clock_gating.rst
macro_clocks_1_1_1_2,99f5bf4,diagnostic,,,,,,,clock_gating.rst
ci_cc607e3,cc607e3,place,,,,,,,release_1_2.rst
grid_edges_flow,5ec7a33,final,66.1,0,5.1,0,0,,grid_edges.rst
grid_edges_power_ir,5ec7a33,signoff partial,,,,,,,grid_edges.rst
latency_taps_first,1554822,final,36.6,0,5.3,0,0,,grid_edges.rst
route_targets_1_3,833c831,global route,,,,1,,,grid_edges.rst
route_margin_region,833c831,global route,,,,19,,,grid_edges.rst
flow_1_3,86701bc,final,66.3,0,5.1,0,0,,grid_edges.rst
signoff_l_first,2ee9123,signoff fail,,,-0.4,0,0,,grid_edges.rst
power_ir_1_3,2ee9123,signoff partial,,,,,,,grid_edges.rst
flow_1_3_port_hold,21b0bf0,final,66.3,0,5.9,0,0,,grid_edges.rst
signoff_l,eb4f7fe,signoff,72.2,0,5.1,0,0,15458,grid_edges.rst
drop_map_1_3,7369bc6,diagnostic,,,,,,,grid_edges.rst
ir_origin_1_3_worst,7369bc6,signoff partial,,,,,,,grid_edges.rst
signoff_m_release,23dab27,signoff,72.2,0,5.1,0,0,15458,release_1_3.rst
drc_draws_1_3,eb4f7fe,signoff partial,,,,,0,,grid_edges.rst
ci_183d3e4,183d3e4,place,,,,,,,grid_edges.rst
signoff_n_release,23dab27,signoff,72.2,0,5.1,0,0,15458,release_1_3.rst
signoff_o,b09073d,signoff,133.6,0,5.5,0,0,15496,wider_mesh.rst
signoff_p,87a1004,signoff,72.2,0,5.2,0,0,15458,wider_mesh.rst
signoff_q_release,06353fb,signoff,72.2,0,5.2,0,0,15458,release_1_3.rst
ci_954915a,954915a,place,,,,,,,release_1_3.rst
drop_map_1_3_q,06353fb,diagnostic,,,,,,,wider_mesh.rst
ir_origin_1_3_q,06353fb,signoff partial,,,,,,,wider_mesh.rst
drc_draws_1_3_q,06353fb,signoff partial,,,,,0,,wider_mesh.rst
drc_seeds_1_3_q,06353fb,signoff partial,,,,,,,wider_mesh.rst
signoff_r_release,06353fb,signoff,72.2,0,5.2,0,0,15458,wider_mesh.rst
drop_map_1_3_r,4561042,diagnostic,,,,,,,wider_mesh.rst
ir_origin_1_3_r,06353fb,signoff partial,,,,,,,wider_mesh.rst
drc_seeds_1_3_r,06353fb,signoff partial,,,,,,,wider_mesh.rst
drc_draw_1_3_r334,06353fb,signoff partial,,,,,0,,wider_mesh.rst
synth_qd2_repaired,0664688,synth,,,,,,13494,queue_depth.rst
synth_qd4_repaired,0664688,synth,,,,,,13859,queue_depth.rst
synth_qd6_repaired,0664688,synth,,,,,,14243,queue_depth.rst
bench_depths_179a3e0,179a3e0,simulation,,,,,,,queue_depth.rst
signoff_r13_rebuild,06353fb,signoff,,,,,,,release_1_4.rst
signoff_s,0664688,signoff,152.3,0,4.6,0,0,15665,release_1_4.rst
signoff_t_release,179a3e0,signoff,152.3,0,4.6,0,0,15665,release_1_4.rst
ir_origin_1_4_t,179a3e0,signoff partial,,,,,,,release_1_4.rst
drc_draws_1_4_t,179a3e0,signoff partial,,,,,0,,release_1_4.rst
drc_seeds_1_4_t,179a3e0,signoff partial,,,,,,,release_1_4.rst
drop_map_1_4_t,179a3e0,diagnostic,,,,,,,release_1_4.rst
bist_restart_probe,9f23e7f,RTL simulation,,,,,,,bist_restart.rst
latency_queue_probe,985c42c,RTL simulation,,,,,,,verification.rst
signoff_u,985c42c,signoff,152.3,0,4.6,0,0,15665,verification.rst
latency_queue_probe_2,9de75d6,RTL simulation,,,,,,,verification.rst
signoff_v,1a66527,signoff,152.3,0,4.6,0,0,15665,verification.rst
