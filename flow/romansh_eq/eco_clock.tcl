# clock balance on the routed extraction
# A clock buffer with its short net adds about 24 ps at SS (23.6 ps on average over the 229 that
# the route stage added in run top_third_route).
source flow/romansh_eq/route_balance.tcl
# insert_buffer legalizes each buffer with the detailed placer, which must have run in this
# session first (it stops on SIGFPE otherwise).
detailed_placement
balance_report "routed" slow
balance_report "routed" fast
balance_clock 24.0
