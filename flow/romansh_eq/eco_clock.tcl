# clock balance on the routed extraction
# A clock buffer with its short net adds about 25 ps at SS.
source flow/romansh_eq/route_balance.tcl
# insert_buffer legalizes each buffer with the detailed placer, which must have run in this
# session first (it stops on SIGFPE otherwise).
detailed_placement
balance_report "routed" slow
balance_report "routed" fast
balance_clock 25.0
