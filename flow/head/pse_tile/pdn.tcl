add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5

# Metal1 and Metal5 both run east to west, so straps at a usual pitch would miss most rails. Every
# rail gets its own Metal5 strap, 1.36 um wide to stay under the 1.4 um at which vias need two cuts.
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal5 -width 1.36 -followpins

# Without split cuts the two parallel layers get one via array along the whole rail, which closes
# Metal2 to Metal4 over it. Split cuts leave single via stacks on the track grid at a fixed pitch.
set rail_via_pitch $::env(TILE_RAIL_VIA_PITCH)
add_pdn_connect -grid tile_grid -layers {Metal1 Metal5} \
  -split_cuts [list Metal2 $rail_via_pitch Metal3 $rail_via_pitch Metal4 $rail_via_pitch]

pdngen

# Joining straps
# The rail straps of one net meet nowhere inside the tile, so upright Metal4 straps join them. Written
# as special wires after the grid builder, because the builder drops the rail stacks once Metal4 is in
# its grid. Each pair sits midway between two columns of rail stacks, clear of their Metal4 landings.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set cut_via [$tech findVia Via4_XX]
set join_pitch [expr {round($::env(TILE_JOIN_PITCH) * $dbu)}]
set join_width [expr {round($::env(TILE_JOIN_WIDTH) * $dbu)}]
set join_gap [expr {round(2.0 * $dbu)}]
set cut_pitch [expr {round(0.48 * $dbu)}]

proc net_boxes {net layer via_boxes} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] == $via_boxes && ($via_boxes || [$box getTechLayer] eq $layer)} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# first column of rail stacks, from VDD's vias
set first_column {}
foreach box [net_boxes [$block findNet VDD] $metal4 1] {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$first_column eq {} || $x < $first_column} {
    set first_column $x
  }
}
if {$first_column eq {}} {
  utl::error FLW 930 "no rail stacks found for the joining straps"
}
set stack_pitch [expr {round($::env(TILE_RAIL_VIA_PITCH) * $dbu)}]

set core [$block getCoreArea]
set first_centre [expr {$first_column + $stack_pitch / 2}]
set strap_count 0
set via_count 0
for {set centre $first_centre} {$centre + $join_gap + $join_width < [$core xMax]} {incr centre $join_pitch} {
  foreach net_name {VDD VSS} side {-1 1} {
    set net [$block findNet $net_name]
    set x_centre [expr {$centre + $side * ($join_gap + $join_width) / 2}]
    set x_low [expr {$x_centre - $join_width / 2}]
    set x_high [expr {$x_low + $join_width}]
    set rails [net_boxes $net $metal5 0]
    set y_low [$core yMax]
    set y_high [$core yMin]
    foreach rail $rails {
      set y_low [expr {min($y_low, [$rail yMin])}]
      set y_high [expr {max($y_high, [$rail yMax])}]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal4 $x_low $y_low $x_high $y_high STRIPE
    incr strap_count
    foreach rail $rails {
      if {[$rail xMin] > $x_low || [$rail xMax] < $x_high} {
        continue
      }
      set y_centre [expr {([$rail yMin] + [$rail yMax]) / 2}]
      foreach dx [list [expr {-$cut_pitch / 2}] [expr {$cut_pitch / 2}]] {
        foreach dy [list [expr {-$cut_pitch}] 0 $cut_pitch] {
          odb::dbSBox_create $swire $cut_via [expr {$x_centre + $dx}] [expr {$y_centre + $dy}] STRIPE
          incr via_count
        }
      }
    }
  }
}
utl::info FLW 931 "joining straps: $strap_count Metal4 straps, $via_count Via4 cuts to the rail straps"
