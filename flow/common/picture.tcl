foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drawn without the GUI, which writes no image offscreen here, so supplies are hidden by option.
set box [[ord::get_db_block] getBBox]
set longest [expr {max([$box getDX], [$box getDY]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longest / 1400.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
