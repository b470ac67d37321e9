# Metal2 carries most pin access, so it gives up the most; with no Metal5 for signals, Metal3 stays light.
set metal2_adjustment [expr {[info exists ::env(METAL2_ADJUSTMENT)] ? $::env(METAL2_ADJUSTMENT) : 0.65}]
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 [expr {$::env(MAX_ROUTING_LAYER) eq "Metal4" ? 0.15 : 0.5}]
set_global_routing_layer_adjustment Metal4 [expr {[info exists ::env(METAL4_ADJUSTMENT)] ? $::env(METAL4_ADJUSTMENT) : 0.15}]
if {$::env(MAX_ROUTING_LAYER) ne "Metal4"} {
  set_global_routing_layer_adjustment Metal5 0.15
}
source $::env(PSE_FLOW)/common/grt_margin.tcl
