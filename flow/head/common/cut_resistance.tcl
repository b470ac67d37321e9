# The platform's parasitics table gives each cut a tenth of the resistance in the technology LEF, and
# sign-off extracts with the LEF's figures, so the long merge nets read about 0.3 ns faster in the flow
# than at sign-off (runs/18). The cuts get the LEF's resistance back, and the tool's own extraction
# settings (EXTRACTION_SETUP) pick what reads closest to sign-off's on the worst paths.
set cut_layer ""
set cut_ohms {}
set handle [open $::env(TECH_LEF)]
foreach line [split [read $handle] \n] {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set cut_layer [lindex $words 1]
    set cut_type ""
  } elseif {[lindex $words 0] eq "TYPE"} {
    set cut_type [lindex $words 1]
  } elseif {[lindex $words 0] eq "RESISTANCE" && $cut_type eq "CUT" && $cut_layer ne ""} {
    dict set cut_ohms $cut_layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $cut_layer} {
    set cut_layer ""
  }
}
close $handle
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $cut_ohms $layer]} {
    utl::error FLW 960 "no cut resistance for $layer in $::env(TECH_LEF)"
  }
  set ohms [dict get $cut_ohms $layer]
  set_layer_rc -via $layer -resistance [expr {$ohms / [sta::resistance_ui_sta 1.0]}]
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
if {![info exists ::env(EXTRACTION_SETUP)] || ![file readable $::env(EXTRACTION_SETUP)]} {
  utl::error FLW 961 "EXTRACTION_SETUP does not name a readable file"
}
source $::env(EXTRACTION_SETUP)
