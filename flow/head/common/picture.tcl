foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drawn without the GUI, which writes no image offscreen here, so supplies are hidden by option.
set box [[ord::get_db_block] getBBox]
set longest [expr {max([$box getDX], [$box getDY]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  lassign $::env(PICTURE_AREA) x0 y0 x1 y1
  set area [list -area $::env(PICTURE_AREA)]
  set longest [expr {max($x1 - $x0, $y1 - $y0)}]
}
save_image {*}$area -resolution [expr {$longest / 1400.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
