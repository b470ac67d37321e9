# Every flop of the kit has a reset pin, and each has a scan twin with the same pins plus SCD and SCE.
# The twin takes the flop's name, so the layout's registers still pair with the netlist's.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan enable net $::env(SCAN_ENABLE) not found"
}

# nets held from repair are let go while their flops are swapped, and held again afterwards
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach net $held_nets {
  $net setDoNotTouch 0
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
utl::info FLW 902 "$swapped flops swapped for scan flops"
