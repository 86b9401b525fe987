# eq_tile functional mode (ps, fF)

# Functional operation holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

source constraints/eq_tile.sdc
