# Setup repair after the tree runs only where an endpoint misses. With every endpoint met it still
# resized and rebuffered cells across the whole netlist (1,382 cells and 263 buffers in the 1.2 tile,
# most on paths with over 1 ns to spare). Hold is repaired in any case.
set tree_setup_margin [expr {[info exists ::env(TREE_SETUP_MARGIN)] ? $::env(TREE_SETUP_MARGIN) : 0}]
set tree_worst [worst_slack -max]
utl::info FLW 1310 [format "after the tree: setup WNS %.3f ns against a margin of %.3f ns" $tree_worst $tree_setup_margin]
if {$tree_worst < $tree_setup_margin} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
