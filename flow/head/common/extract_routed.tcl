foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 975 "routed extraction: $name is not set"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances as the technology LEF gives them, and sign-off takes them
foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  utl::info FLW 976 "$layer [format %.2f [[[ord::get_db_tech] findLayer $layer] getResistance]] ohm a cut"
}

# engine settings of a tool that offers more than one
if {[info exists ::env(EXTRACT_SETUP)] && $::env(EXTRACT_SETUP) ne ""} {
  source $::env(EXTRACT_SETUP)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
utl::info FLW 977 "wrote $::env(EXTRACT_SPEF) with $::env(EXTRACT_RULES)"
