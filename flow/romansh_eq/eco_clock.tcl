# clock balance on the routed extraction
source flow/romansh_eq/route_balance.tcl
# insert_buffer legalizes each buffer with the detailed placer, which must have run in this
# session first (it stops on SIGFPE otherwise).
detailed_placement
balance_report "routed" slow
balance_report "routed" fast
balance_clock $eco_balance_step
