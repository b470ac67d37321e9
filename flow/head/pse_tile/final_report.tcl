# slack by corner on the extracted wires
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_tns -max
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
check_antennas
