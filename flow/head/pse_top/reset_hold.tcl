# The floorplan's timing repair and placement would build their own buffer and inverter trees on the
# relays' wide reset nets, which the reset tree (reset_tree.tcl) builds by place after global placement.
# The nets behind the test-mode multiplexer are held until then; the relay's own output stays free for
# the scan chain.
source $::env(PSE_FLOW)/pse_top/reset_nets.tcl
set block [ord::get_db_block]
set held 0
foreach pattern $::env(RESET_TREE_RELAYS) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      foreach net [lrange [reset_nets $inst] 1 end] {
        $net setDoNotTouch 1
        incr held
      }
    }
  }
}
if {$held == 0} {
  utl::error FLW 978 "no reset net of a relay matching $::env(RESET_TREE_RELAYS) to hold"
}
utl::info FLW 979 "$held reset nets held until the reset tree is built"
