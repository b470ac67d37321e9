source [file join [file dirname [info script]] pse_top_128x64.sdc]
# scan shift is off outside test, so the scan data pins carry no functional path
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the reset relays and lets the SRAMs run, as in use
set_case_analysis 0 [get_ports test_mode]
