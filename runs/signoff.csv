name,figure,value
tcon_pixel,bench_line_in_cycles,540
tcon_pixel,bench_line_out_cycles,405
tcon_pixel,cell_area_um2,4355.09
tcon_pixel,core_area_um2,31894.4
tcon_pixel,die_area_um2,33837.4
tcon_pixel,excepted_endpoints,2070
tcon_pixel,exceptions,17
tcon_pixel,hold_slack_ns,0.004552
tcon_pixel,max_delays_ns,4.941
tcon_pixel,period_ns,0.941
tcon_pixel,power_mw,130.893
tcon_pixel,setup_slack_ns,0.0194
tcon_pixel,synth_cells,24934
tcon_pixel,timed_endpoints,25490
tcon_pixel,wire_length_um,308829
tcon_pixel-pol_inv,bench_line_in_cycles,540
tcon_pixel-pol_inv,bench_line_out_cycles,405
tcon_pixel-pol_inv,cell_area_um2,4378.77
tcon_pixel-pol_inv,core_area_um2,31894.4
tcon_pixel-pol_inv,die_area_um2,33837.4
tcon_pixel-pol_inv,excepted_endpoints,2084
tcon_pixel-pol_inv,exceptions,17
tcon_pixel-pol_inv,hold_slack_ns,0.004585
tcon_pixel-pol_inv,max_delays_ns,4.941
tcon_pixel-pol_inv,period_ns,0.941
tcon_pixel-pol_inv,power_mw,130.908
tcon_pixel-pol_inv,setup_slack_ns,0.018161
tcon_pixel-pol_inv,synth_cells,25307
tcon_pixel-pol_inv,timed_endpoints,25576
tcon_pixel-pol_inv,wire_length_um,310898
tcon_pixel-spares,bench_line_in_cycles,540
tcon_pixel-spares,bench_line_out_cycles,405
tcon_pixel-spares,cell_area_um2,4432.68
tcon_pixel-spares,core_area_um2,31894.4
tcon_pixel-spares,die_area_um2,33837.4
tcon_pixel-spares,excepted_endpoints,2084
tcon_pixel-spares,exceptions,17
tcon_pixel-spares,hold_slack_ns,0.004749
tcon_pixel-spares,max_delays_ns,4.941
tcon_pixel-spares,period_ns,0.941
tcon_pixel-spares,power_mw,130.91
tcon_pixel-spares,setup_slack_ns,0.007575
tcon_pixel-spares,synth_cells,25307
tcon_pixel-spares,timed_endpoints,25576
tcon_pixel-spares,wire_length_um,311526
