# eq_tile functional mode (ps, fF)

# Functional operation holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/eq_tile.sdc

# scan chains
# With scan_en low no flop captures a scan input and the chain ends carry no data.
# The shift mode times these ports.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
