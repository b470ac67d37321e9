# the flow copies this file into its results, so the top's constraints are found from the project root
source [file join $::env(PSE_ROOT) constraints pse_top.sdc]

# The clock gates pass the clock while scan_en is high, so the layout flow times the chains and the
# scan_en tree with the core clock and repairs their hold after the tree and after routing. Sign-off's
# modes set scan_en themselves.
unset_case_analysis [get_ports scan_en]
