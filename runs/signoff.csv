name,figure,value
karoo_fde,bench_block_cycles,256
karoo_fde,cell_area_um2,15351.9
karoo_fde,core_area_um2,35669.6
karoo_fde,die_area_um2,36512.8
karoo_fde,excepted_endpoints,276
karoo_fde,exceptions,18
karoo_fde,hold_slack_ns,0.002663
karoo_fde,max_delays_ns,11.111
karoo_fde,period_ns,1.111
karoo_fde,power_mw,55.72
karoo_fde,setup_slack_ns,0.00745
karoo_fde,synth_cells,123000
karoo_fde,timed_endpoints,61120
karoo_fde,wire_length_um,628973
