# The flow's detailed placement reads the platform's parasitics table again, so the cuts get their
# resistance back before registers are judged by placed timing.
source $::env(PSE_FLOW)/common/cut_resistance.tcl
source $::env(PSE_FLOW)/common/clone_timing.tcl
