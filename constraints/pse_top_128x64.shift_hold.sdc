# the standard part's shift mode for the flow's hold repair, with the crossings bounded at 128 MHz
if {[info exists ::env(PSE_CLK_PERIOD)] && $::env(PSE_CLK_PERIOD) != 7.8125} {
  error "the 128 x 64 part runs clk at 7.8125 ns only, not $::env(PSE_CLK_PERIOD) ns"
}
source [file join [file dirname [info script]] pse_top.shift_hold.sdc]
