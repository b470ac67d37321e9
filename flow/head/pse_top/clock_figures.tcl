# Clock arrivals are taken midway between early and late at one corner, as the port budgets take them.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
      || [regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 970 "no clock arrival at [get_full_name $pin] in $scene"
}

proc clock_spread {pins scene} {
  set times [lmap pin $pins { clock_arrival $pin $scene }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $worst]
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_registers {ports direction} {
  if {$direction eq "in"} {
    set ends [get_fanout -flat -endpoints_only -from [get_ports $ports]]
  } else {
    set ends [get_fanin -flat -startpoints_only -to [get_ports $ports]]
  }
  set cells {}
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      lappend cells [get_property $pin instance]
    }
  }
  return [clock_pins_of $cells]
}

# Tile insertion delay from its Liberty's clock-tree path at the clk pin's slew.
proc tile_insertion {view slew} {
  set text [read [set file [open $view]]]
  close $file
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $text -> index
  set at [string first {timing_type : max_clock_tree_path;} $text]
  regexp {values\("([^"]+)"\)} [string range $text $at end] -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc report_clock_figures {stage} {
  set early [clock_pins_of [get_cells $::env(RESET_SYNC_CELLS)]]
  set registers [lmap pin [clock_pins_of [get_cells -of_objects [all_registers -rise_clock clk -edge_triggered -clock_pins]]] {
    expr {$pin in $early ? [continue] : $pin}
  }]
  set groups [list \
    registers $registers \
    reset_sync $early \
    pclk_registers [clock_pins_of [get_cells -of_objects [all_registers -rise_clock pclk -edge_triggered -clock_pins]]] \
    drv [port_registers drv_* out] \
    laser_trig [port_registers laser_trig in] \
    rst_n [port_registers rst_n in] \
    ld [port_registers {ld_valid ld_data* ld_ready} in] \
    ld_ready [port_registers ld_ready out] \
    apb [port_registers {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} in] \
    apb_out [port_registers {apb_prdata* apb_pready apb_pslverr} out]]
  foreach scene {slow fast} {
    foreach {name pins} $groups {
      if {[llength $pins] == 0} {
        continue
      }
      lassign [clock_spread $pins $scene] mean low high worst
      utl::info FLW 971 [format "%s %s %-10s %5d pins  mean %.3f  min %.3f  max %.3f  off mean %.3f ns" \
        $stage $scene $name [llength $pins] $mean $low $high $worst]
    }
    set mean [lindex [clock_spread $registers $scene] 0]

    # SRAM clocks against their own read registers
    foreach macro [get_cells -hierarchical -filter "is_memory == 1" *] {
      set clock_pin [get_pins [get_full_name $macro]/A_CLK]
      if {[[sta::sta_to_db_pin $clock_pin] getNet] eq "NULL"} {
        continue
      }
      set reads {}
    foreach pin [get_fanout -flat -endpoints_only -from [get_pins -of_objects $macro -filter "direction == output"]] {
      if {![get_property $pin is_port]} {
        lappend reads [get_property $pin instance]
      }
    }
    set reads [clock_pins_of $reads]
      set advance [expr {[lindex [clock_spread $reads $scene] 0] - [clock_arrival $clock_pin $scene]}]
      utl::info FLW 972 [format "%s %s %-22s A_CLK %.3f, %.3f ns ahead of %d read registers" $stage $scene \
        [get_full_name $macro] [clock_arrival $clock_pin $scene] $advance [llength $reads]]
    }

    # tile clk pins against the register mean less the tile's own insertion delay
    foreach tile [get_cells u_tile*] {
      set pin [get_pins [get_full_name $tile]/clk]
      set slew [get_property $pin [expr {$scene eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
      set insertion [tile_insertion $::env(TILE_VIEWS)/pse_tile_$scene.lib $slew]
      set arrival [clock_arrival $pin $scene]
      utl::info FLW 973 [format "%s %s %s/clk %.3f, insertion %.3f, reaches registers %.3f against mean %.3f (%+.3f ns)" \
        $stage $scene [get_full_name $tile] $arrival $insertion [expr {$arrival + $insertion}] $mean \
        [expr {$arrival + $insertion - $mean}]]
    }
  }
}
