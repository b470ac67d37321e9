# OpenROAD's extraction of the routed layout, each corner with its own scaled rules, read back into the
# session. The routed repair and the area recovery both time their changes on it, so that they read the
# paths as sign-off does (make correlation). The DEF and SPEF files go to the folder given, each log
# beside them, and the SPEF of each corner is returned.
proc routed_extract {folder stem} {
  set def $folder/$stem.def
  write_def $def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
  set spefs [dict create]
  foreach scene {slow fast} rules [list $::env(ROUTED_MAX_RULES) $::env(ROUTED_MIN_RULES)] {
    set spef $folder/${stem}_$scene.spef
    set log $folder/${stem}_$scene.extract.log
    file delete $spef
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef EXTRACT_SETUP= \
        {*}$::env(ROUTED_EXTRACT_EXE) -threads $threads -exit $::env(ROUTED_EXTRACT_TCL) >$log 2>@1} message] \
        || ![file exists $spef]} {
      utl::error FLW 1401 "routed extraction of $stem for $scene stopped, see $log"
    }
    read_spef -corner $scene $spef
    dict set spefs $scene $spef
  }
  return $spefs
}
