namespace eval scan_walk {}

proc scan_walk::is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc scan_walk::is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# the input of a buffer, inverter or delay cell, or empty for any other cell
proc scan_walk::through_input {inst} {
  if {[$inst isBlock] || [is_scan_flop $inst] || [is_clock_gate $inst]} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc scan_walk::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_walk::bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walks a chain back from its scan output to the port or block pin that starts it. Returns a dict:
# start (port or block pin by name), flops (scan input first), head (net on the first flop's SCD) and
# tail (the pin or port that takes the last flop's output on the way out).
proc scan_walk::walk {bterm} {
  set net [$bterm getNet]
  set consumer $bterm
  set flops {}
  set tail ""
  set head ""
  set seen [dict create]
  # The tail must lead to the scan output alone: a cell on the way whose output also feeds other
  # loads serves the function, and moving its input would take those loads along.
  set exclusive 1
  set exclusive_consumer $bterm
  while {1} {
    if {$net ne "NULL" && [llength $flops] == 0 && $exclusive} {
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 1} {
        set exclusive_consumer $consumer
      } else {
        set exclusive 0
        set exclusive_consumer $consumer
      }
    }
    if {$net eq "NULL"} {
      return -code error "[$bterm getName]: [expr {[llength $flops] ? {a scan input} : {the port}}] is unconnected"
    }
    if {[dict exists $seen [$net getName]]} {
      return -code error "[$bterm getName]: loop through [$net getName]"
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [dict create start [$port getName] flops [lreverse $flops] head $head tail $tail]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -code error "[$bterm getName]: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin ne "Q"} {
        return -code error "[$bterm getName]: [$inst getName] joins the chain from $pin"
      }
      if {$tail eq ""} {
        set tail $exclusive_consumer
      }
      lappend flops $inst
      set consumer [$inst findITerm SCD]
      set net [$consumer getNet]
      set head $net
    } elseif {[$inst isBlock] && [string match {scan_out\[*\]} $pin]} {
      return [dict create start "[$inst getName]/$pin" flops [lreverse $flops] head $head tail $tail]
    } else {
      set input [through_input $inst]
      if {$input eq ""} {
        return -code error "[$bterm getName]: chain runs into [$inst getName]/$pin ([[$inst getMaster] getName])"
      }
      set consumer $input
      set net [$input getNet]
    }
  }
}

# every chain of the block by number
proc scan_walk::chains {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend ports [list $chain $bterm]
    }
  }
  if {[llength $ports] == 0} {
    return -code error "no scan_out ports in [$block getName]"
  }
  set chains [dict create]
  foreach port [lsort -integer -index 0 $ports] {
    dict set chains [lindex $port 0] [walk [lindex $port 1]]
  }
  return $chains
}

# Clock port, nearest clock gate and leaf net of a flop, found up its clock pin through tree cells.
proc scan_walk::clock_branch {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return -code error "[$inst getName] has no clock"
  }
  set gate ""
  set net $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate [$leaf getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      if {$gate eq ""} {
        set gate [$cell getName]
      }
      set input [$cell findITerm CLK]
    } else {
      set input [through_input $cell]
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gate [$leaf getName]]
}

# Removes buffers and delay cells left driving nothing, such as hold buffers of a link that moved.
proc scan_walk::drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set dropped 0
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [through_input $inst]
    if {$input eq ""} {
      return 0
    }
    if {[$input getNet] ne "NULL"} {
      lappend inputs [$input getNet]
    }
    odb::dbInst_destroy $inst
    incr dropped
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    incr dropped [drop_dangling $input]
  }
  return $dropped
}

# chain table as the stitch writes it: one line a flop, chain number and instance
proc scan_walk::read_table {path} {
  if {![file readable $path]} {
    return -code error "scan chain table $path not found"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set table [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 2 || ![string is integer -strict [lindex $fields 0]]} {
      return -code error "$path:$number: cannot parse '$line'"
    }
    dict lappend table [lindex $fields 0] [lindex $fields 1]
  }
  if {[dict size $table] == 0} {
    return -code error "$path holds no chain"
  }
  return $table
}

# the flop whose D a synchronizer's first stage drives, through buffers if repair added any
proc scan_walk::second_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[is_scan_flop $cell] && [[$load getMTerm] getName] eq "D"} {
          return $cell
        }
        set input [through_input $cell]
        if {$input ne ""} {
          foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

proc scan_walk::is_first_stage {name} {
  return [string match {*sync*.stage1*} $name]
}

# Walks every chain and compares it, flop by flop, with a table of chain number to instance names
# (scan input first). Returns the problems found, none when all agree.
proc scan_walk::compare {block table} {
  if {[catch {chains $block} chains]} {
    return [list $chains]
  }
  set problems {}
  dict for {chain walked} $chains {
    set names [lmap inst [dict get $walked flops] {$inst getName}]
    set listed [expr {[dict exists $table $chain] ? [dict get $table $chain] : {}}]
    if {$names ne $listed} {
      set position 0
      while {$position < min([llength $names], [llength $listed])
          && [lindex $names $position] eq [lindex $listed $position]} {
        incr position
      }
      lappend problems [format "chain %s from %s: %d flops walked to scan_out, %d in the table, first difference at flop %d (%s walked, %s listed)" \
        $chain [dict get $walked start] [llength $names] [llength $listed] [expr {$position + 1}] \
        [expr {$position < [llength $names] ? [lindex $names $position] : "none"}] \
        [expr {$position < [llength $listed] ? [lindex $listed $position] : "none"}]]
    }
    set flops [dict get $walked flops]
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set inst [lindex $flops $index]
      if {![is_first_stage [$inst getName]]} {
        continue
      }
      set follower [expr {$index + 1 < [llength $flops] ? [lindex $flops [expr {$index + 1}]] : ""}]
      if {$follower eq "" || $follower ne [second_stage $inst]} {
        lappend problems "chain $chain: first stage [$inst getName] is not followed by its second stage"
      }
    }
  }
  dict for {chain listed} $table {
    if {![dict exists $chains $chain]} {
      lappend problems "chain $chain of the table has no scan_out port"
    }
  }
  return $problems
}
