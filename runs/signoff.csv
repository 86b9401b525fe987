name,figure,value
eq_tile,bench_latency_cycles,11
eq_tile,bench_symbols_per_cycle,48
eq_tile,cell_area_um2,3064.53
eq_tile,core_area_um2,4636.79
eq_tile,die_area_um2,4943.64
eq_tile,excepted_endpoints,8
eq_tile,exceptions,4
eq_tile,hold_slack_ns,0.002532
eq_tile,period_ns,0.9033
eq_tile,power_mw,8.92983
eq_tile,setup_slack_ns,0.005008
eq_tile,synth_cells,20555
eq_tile,timed_endpoints,9546
eq_tile,wire_length_um,95785.8
romansh_eq,bench_latency_cycles,11
romansh_eq,bench_symbols_per_cycle,48
romansh_eq,cell_area_um2,2880.45
romansh_eq,core_area_um2,79443.8
romansh_eq,die_area_um2,82287.9
romansh_eq,excepted_endpoints,2570
romansh_eq,exceptions,20
romansh_eq,hold_slack_ns,0.004736
romansh_eq,max_delays_ns,3.61325
romansh_eq,period_ns,0.9033
romansh_eq,power_mw,144.318
romansh_eq,setup_slack_ns,0.007642
romansh_eq,synth_cells,14275
romansh_eq,timed_endpoints,13838
romansh_eq,wire_length_um,406115
