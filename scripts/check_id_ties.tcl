# Each ID bit (16 in the standard part, 32 with the derivative's part field) must come from a tie cell of
# its own that drives one pin alone, so that a metal-only release changes one bit by moving one connection.
foreach name {CHECK_ODB CHECK_LEFS CHECK_ID_BITS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1610 "ID tie check: $name is not set"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_ODB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set found 0
set failed 0
foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match {u_apb_regs.g_id*} [$inst getName]] ? $inst : [continue]}
  }]] {
  incr found
  set master [[$inst getMaster] getName]
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  lassign [$inst getLocation] x y
  set line [format "ID tie %s %s at (%.2f, %.2f): %s" [string map {\\ {}} [$inst getName]] $master \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $loads {, }]]
  if {[llength $loads] != 1 || ![string match sg13g2_tie* $master]} {
    incr failed
    puts "$line (must drive one pin)"
  } else {
    puts $line
  }
}
if {$found != $::env(CHECK_ID_BITS) || $failed > 0} {
  puts "ID TIES FAIL: $found tie cells found, $failed of them wrong"
  exit 1
}
puts "ID TIES PASS: $found tie cells, one pin each"
