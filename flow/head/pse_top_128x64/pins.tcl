set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spreads the ports evenly over the tracks of one edge between two points along it (um),
# in list order: south to north on the sides, west to east on the south edge.
proc place_edge {ports edge from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [expr {$edge eq "south" ? "Metal2" : "Metal3"}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach track [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    utl::error FLW 930 "$count pins need more than the [llength $tracks] tracks of $edge $from-$to"
  }
  set step [expr {[llength $tracks] / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 931 "no port $port"
    }
    set track [expr {[lindex $tracks [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
      south { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# east: drive lines in slot order over the middle third, trigger and group fields at the centre
set lower {}
set upper {}
for {set slot 0} {$slot < 32} {incr slot} {
  set bits [concat [list "drv_slot_valid\[$slot\]"] \
    [bus drv_slot_time [expr {14 * $slot}] [expr {14 * $slot + 13}]] \
    [bus drv_slot_src [expr {5 * $slot}] [expr {5 * $slot + 4}]]]
  if {$slot < 16} {
    lappend lower {*}$bits
  } else {
    lappend upper {*}$bits
  }
}
set group_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {drv_group\[*}]]
set centre [concat {drv_valid drv_first drv_last} [bus drv_group 0 [expr {$group_bits - 1}]] laser_trig]
place_edge [concat $lower $centre $upper] east [expr {$die_height / 3}] [expr {2 * $die_height / 3}]

# west: loader stream below, APB above
set loader [concat ld_valid [bus ld_data 0 63] ld_ready]
set apb [concat {pclk presetn apb_psel apb_penable apb_pwrite} [bus apb_paddr 0 11] \
  [bus apb_pwdata 0 31] [bus apb_prdata 0 31] {apb_pready apb_pslverr}]
place_edge $loader west [expr {0.2 * $die_height}] [expr {0.45 * $die_height}]
place_edge $apb west [expr {0.55 * $die_height}] [expr {0.8 * $die_height}]

# south: clock in the middle, chains beside it
set south [concat [bus scan_in 0 19] {rst_n scan_en clk test_mode} [bus scan_out 0 19]]
place_edge $south south [expr {0.4 * $die_width}] [expr {0.6 * $die_width}]
