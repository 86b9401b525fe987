# Hand-off constraints of one level and mode, with the port budgets resolved on the routed layout

set corners {slow fast}
set ::clock_tree_built 1
source flow/scripts/setup.tcl

set source $::env(HANDOFF_SOURCE)
set mode $::env(HANDOFF_MODE)

read_db $source/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $source/6_final.spef
}

# The mode's constraints measure the mean clock arrival at the registers and name the register
# nearest to it, at both corners, as the reference pin of every port delay. The written file
# keeps that pin and needs no helper.
read_sdc constraints/$top.$mode.sdc
write_sdc -digits 4 $::env(HANDOFF_OUTPUT)/$top.$mode.sdc
