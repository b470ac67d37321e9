# Port budgets count from the registers' mean clock arrival, which exists only once the tree is built,
# so the project's SDC is read again before the tree's timing repair.
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
