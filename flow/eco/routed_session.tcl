define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $routed_odb
read_sdc $routed_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PSE_FLOW)/common/cut_resistance.tcl

# each corner timed on its own extraction, the SPEF written as folder/stem_corner.spef
proc load_corner_parasitics {folder stem max_rules min_rules} {
  foreach scene {slow fast} rules [list $max_rules $min_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $folder/${stem}_$scene.spef
    read_spef -corner $scene $folder/${stem}_$scene.spef
  }
}
