# The 128 x 64 part has the standard part's ports, clocks and budgets at 128 MHz, and no other grade.
if {[info exists ::env(PSE_CLK_PERIOD)] && $::env(PSE_CLK_PERIOD) != 7.8125} {
  error "the 128 x 64 part runs clk at 7.8125 ns only, not $::env(PSE_CLK_PERIOD) ns"
}
source [file join [file dirname [info script]] pse_top.sdc]
