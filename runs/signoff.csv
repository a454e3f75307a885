name,figure,value
seguidilla_attn,bench_array_width,16
seguidilla_attn,bench_cube_cycles,27648
seguidilla_attn,bench_handoff_cycles,13
seguidilla_attn,cell_area_um2,10742.7
seguidilla_attn,cell_power_mw,36.2686
seguidilla_attn,core_area_um2,55164
seguidilla_attn,cube_cycles_at_width_32,13824
seguidilla_attn,die_area_um2,57165
seguidilla_attn,excepted_endpoints,240
seguidilla_attn,exceptions,16
seguidilla_attn,hold_slack_ns,0.00442
seguidilla_attn,max_delays_ns,5.889
seguidilla_attn,period_ns,0.889
seguidilla_attn,power_mw,68.0301
seguidilla_attn,setup_slack_ns,0.047212
seguidilla_attn,synth_cells,70376
seguidilla_attn,timed_endpoints,56476
seguidilla_attn,wire_length_um,567215
