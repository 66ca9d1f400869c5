set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]

# Pins stand on tracks: met2 at 0.46 um from 0.23, met3 at 0.68 um from 0.34.
proc on_track {value pitch} {
  return [expr {floor($value / $pitch) * $pitch + $pitch / 2.0}]
}

proc port_bits {pattern} {
  upvar block block
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

set placed {}

proc south_pins {names x pitch} {
  upvar placed placed
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list [on_track $x 0.46] 0] \
      -pin_size {0.28 2.0} -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc side_pins {names x y pitch} {
  upvar placed placed
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list $x [on_track $y 0.68]] \
      -pin_size {2.0 0.3} -force_to_die_boundary
    lappend placed $name
    set y [expr {$y + $pitch}]
  }
  return $y
}

# CLOCKS AND RESETS
set y [expr {$core_ly + 20.0}]
foreach group {{core_clk hclk tb_clk scan_clk} {core_rst_n hresetn tb_rst_n}} {
  set y [side_pins $group 0 $y 8.16]
  set y [expr {$y + 8.16}]
}

# TEST
set x [expr {$core_lx + 20.0}]
set x [south_pins {scan_mode scan_en} $x 6.44]
set x [south_pins [concat [port_bits scan_in] [port_bits scan_out]] $x 6.44]

# AHB-LITE AND REQUEST LINES
set x [expr {$x + 40.0}]
set ahb {}
foreach port {hsel hready htrans hwrite hsize haddr hwdata hrdata hreadyout hresp} {
  lappend ahb {*}[port_bits $port]
}
set x [south_pins $ahb $x 7.36]
set x [expr {$x + 20.0}]
set x [south_pins [concat [port_bits irq] [port_bits dma_req]] $x 7.36]

# CHANNEL PINS
# Channel k takes three neighbouring tracks, in rising channel order from
# the south end of the east edge.
set channel_pins {}
foreach ch_in [port_bits ch_in] ch_out [port_bits ch_out] ch_oe [port_bits ch_oe] {
  lappend channel_pins $ch_in $ch_out $ch_oe
}
side_pins $channel_pins $die_ux [expr {$core_ly + 6.0}] 6.12

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 2 "pins without a place: [lrange $missing 0 9]"
}
