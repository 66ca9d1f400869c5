# Write each met5 strap end at the east and west die edges as a feed point.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {1.0 * $dbu}]

set out [open $::env(POWER_SOURCES_FILE) w]
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      if {[$wire xMin] <= [$die xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$die xMin] + $inset) / double($dbu)}] $y]
      }
      if {[$wire xMax] >= [$die xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {([$die xMax] - $inset) / double($dbu)}] $y]
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 30 "no met5 strap of $net_name reaches the east or west die edge"
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 31 "$net_name: [llength $points] feed points"
}
close $out
