name,figure,value
attn_tile,bench_cycles,50247
attn_tile,cell_area_um2,6795.55
attn_tile,core_area_um2,27616
attn_tile,die_area_um2,29082.6
attn_tile,excepted_endpoints,96
attn_tile,exceptions,22
attn_tile,hold_slack_ns,0.002602
attn_tile,max_delays_ns,19.433
attn_tile,period_ns,0.833
attn_tile,power_mw,56.1296
attn_tile,setup_slack_ns,0.007553
attn_tile,synth_cells,45439
attn_tile,timed_endpoints,26632
attn_tile,wire_length_um,412620
