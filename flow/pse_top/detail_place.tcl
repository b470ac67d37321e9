source $::env(PSE_FLOW)/pse_top/unfence.tcl
source $::env(PSE_FLOW)/common/place_repair.tcl
