# the grouping by place that the cloning step uses
set clone_procs_only 1
source [file join $::env(PSE_FLOW) common clone_registers.tcl]
set clone_procs_only 0
source $::env(PSE_FLOW)/pse_top/reset_nets.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout $::env(RESET_TREE_FANOUT)
set span [expr {round($::env(RESET_TREE_SPAN) * $dbu)}]

# relay registers whose reset is distributed, one for each pattern
set relays {}
foreach pattern $::env(RESET_TREE_RELAYS) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "[llength $found] registers match the relay pattern $pattern"
  }
  lappend relays {*}$found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a cell on the row nearest a point, on the site grid; detailed placement removes the overlaps.
proc place_at {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] + [$master getHeight] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $row $distance]
    }
  }
  if {$best eq ""} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    utl::error FLW 971 "no row under [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um for [$inst getName]"
  }
  set box [[lindex $best 0] getBBox]
  set site [[[lindex $best 0] getSite] getWidth]
  set left [expr {max([$box xMin], min($x - [$master getWidth] / 2, [$box xMax] - [$master getWidth]))}]
  $inst setOrient [[lindex $best 0] getOrient]
  $inst setLocation [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Each buffer is the smallest whose drive resistance charges its load in 0.1 ns. The load is the pins
# plus the wire, taken as the half perimeter of their box, an eighth longer for each pin, at the
# platform's signal wire capacitance.
set buffer_sizes {}
foreach name $::env(RESET_TREE_BUFFERS) {
  lappend buffer_sizes [list $name [get_property [lindex [get_lib_pins */$name/X] 0] drive_resistance]]
}
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e-6 / 1e-12}]

proc buffer_for {location pins} {
  upvar buffer_sizes buffer_sizes wire_capacitance wire_capacitance
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $location x y
  set xs [concat $x [lmap pin $pins {lindex $pin 1}]]
  set ys [concat $y [lmap pin $pins {lindex $pin 2}]]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load [expr {$length * $wire_capacitance * (1 + [llength $pins] / 8.0)}]
  foreach pin $pins {
    set load [expr {$load + [lindex $pin 3]}]
  }
  foreach size $buffer_sizes {
    if {[lindex $size 1] * $load <= 0.1} {
      return [lindex $size 0]
    }
  }
  return [lindex $buffer_sizes end 0]
}

# Groups the pins top down: a level holds as many buffers as its pins need at the fan-out limit. A
# group is its level, the centroid of its pins and its members, which are groups or, at level 1, pins.
proc plan {pins level} {
  upvar fanout fanout
  set members $pins
  if {$level > 1} {
    set count [expr {int(ceil(double([llength $pins]) / $fanout ** ($level - 1)))}]
    set members [lmap part [bisect $pins $count 1] {plan $part [expr {$level - 1}]}]
  }
  return [list $level [centroid $pins 1] $members]
}

# longest way from a group to one of its members, by level
proc reach {group reach_name} {
  upvar $reach_name longest
  lassign $group level location members
  if {$level == 1} {
    return
  }
  foreach member $members {
    set way [expr {abs([lindex $member 1 0] - [lindex $location 0]) + abs([lindex $member 1 1] - [lindex $location 1])}]
    if {![info exists longest($level)] || $way > $longest($level)} {
      set longest($level) $way
    }
    reach $member longest
  }
}

# a buffer of the tree at a point, driving the given pins; returns its input as a pin
proc add_buffer {name location pins group} {
  upvar buffer_sizes buffer_sizes wire_capacitance wire_capacitance
  set master [buffer_for $location $pins]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_n]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    set iterm [lindex $pin 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  place_at $buffer $location
  lappend ::reset_tree_buffers $buffer
  return [list [$buffer findITerm A] {*}$location [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]]
}

# Repeaters at even steps on the way from a driver's point to a pin; returns the first one's input.
proc add_repeaters {name from pin count group} {
  upvar buffer_sizes buffer_sizes wire_capacitance wire_capacitance
  lassign $from from_x from_y
  lassign [lrange $pin 1 2] to_x to_y
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set point [list [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]]
    set pin [add_buffer ${name}_$index $point [list $pin] $group]
  }
  return $pin
}

# Builds a group's buffers bottom up. Every arm of a level carries that level's count of repeaters, so
# that each reset pin lies behind the same number of cells. Returns the group's input as a pin.
proc build {prefix group_plan repeaters group} {
  upvar buffer_sizes buffer_sizes wire_capacitance wire_capacitance
  lassign $group_plan level location members
  set pins $members
  if {$level > 1} {
    set pins {}
    set index 0
    foreach member $members {
      set input [build ${prefix}_$index $member $repeaters $group]
      lappend pins [add_repeaters ${prefix}_${index}_arm $location $input [dict get $repeaters $level] $group]
      incr index
    }
  }
  return [add_buffer $prefix $location $pins $group]
}

foreach relay $relays {
  set ::reset_tree_buffers {}

  # The nets were held from the floorplan through global placement (reset_hold.tcl), and the tree below
  # takes them over. Its root net is the one among them that reaches the most reset pins.
  foreach net [reset_nets $relay] {
    $net setDoNotTouch 0
  }
  set candidates [reset_nets $relay]
  set root ""
  set loads {}
  foreach net $candidates {
    set resets [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "RESET_B"} continue
      set iterm
    }]
    if {[llength $resets] > [llength $loads]} {
      set root $net
      set loads $resets
    }
  }
  if {[llength $loads] <= $fanout} {
    utl::error FLW 972 "[$relay getName] reaches [llength $loads] reset pins directly, so its reset has been buffered already or needs no tree"
  }

  # reset pins with their places and capacitance, and the fence that holds most of their registers
  set pins {}
  set groups [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set capacitance [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/RESET_B] 0] capacitance]
    lappend pins [list $iterm {*}[centre $inst] $capacitance]
    dict incr groups [$inst getGroup]
  }
  set group NULL
  set most 0
  dict for {candidate count} $groups {
    if {$count > $most} {
      set group $candidate
      set most $count
    }
  }

  set levels 1
  while {$fanout ** $levels < [llength $pins]} {
    incr levels
  }
  set tree [plan $pins $levels]
  array unset longest
  reach $tree longest
  set repeaters [dict create]
  set arm_repeaters 0
  for {set level 2} {$level <= $levels} {incr level} {
    dict set repeaters $level [expr {$longest($level) / $span}]
    incr arm_repeaters [dict get $repeaters $level]
  }
  set prefix "[string map {. _ $ _ / _} [lindex [split [$relay getName] .] 0]]_tree"
  set top [build $prefix $tree $repeaters $group]

  # Repeaters carry the reset from the multiplexer to the root, one at every span along the way.
  set driver [centre [[$root getFirstOutput] getInst]]
  set distance [expr {abs([lindex $top 1] - [lindex $driver 0]) + abs([lindex $top 2] - [lindex $driver 1])}]
  set trunk [expr {$distance / $span}]
  set group_of_relay [$relay getGroup]
  set top [add_repeaters ${prefix}_trunk $driver $top $trunk [expr {$group_of_relay eq "NULL" ? $group : $group_of_relay}]]
  [lindex $top 0] connect $root

  # The flow's repair would chain the nets again, and the setup repair after placement shrank nearly
  # every buffer to the smallest size, with 0.6 ns edges at the reset pins, so the tree is kept whole.
  foreach buffer $::reset_tree_buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
  }
  utl::info FLW 973 [format "%s: %d reset pins under %d buffers, %d levels with %d repeaters on each way down, %d on %.0f um of trunk" \
    [$relay getName] [llength $pins] [llength $::reset_tree_buffers] $levels $arm_repeaters $trunk [expr {$distance / double($dbu)}]]
}
