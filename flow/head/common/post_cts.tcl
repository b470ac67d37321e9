# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the project's SDC is read again before the tree's timing repair.
set ::clock_tree_built 1
source $::env(PSE_FLOW)/common/clock_tree_trim.tcl
source $::env(PSE_FLOW)/common/clock_balance.tcl
source $::env(PSE_FLOW)/common/scan_reorder.tcl
read_sdc $::env(PSE_SDC)
estimate_parasitics -placement
source $::env(PSE_FLOW)/common/tree_repair.tcl
detailed_placement
check_placement -verbose
