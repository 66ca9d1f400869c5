# CHANNEL OUTPUT STRIP
# At ss a buf_16 has about 0.22 ns of its own delay, so against the wire's
# r*c/2 the best repeater spacing is 1.7 mm on met1 and met2 and 3.6 mm on
# met3 and met4. A buf_16 beside the register, one more every 1.5 mm and
# the port buffer (buf_8) at the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {1500 * $dbu}]

# Row of the way east, clear of the macros by 60 um more than the keep-out.
# Along a keep-out's edge it runs over the SRAM pin rows, where the global
# router detoured a 1.2 mm segment to 2.3 mm.
proc clear_row {x_from x_to y} {
  set low [expr {min($x_from, $x_to)}]
  set high [expr {max($x_from, $x_to)}]
  set margin [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set blocking ""
    foreach box $::macro_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x_max > $low && $x_min < $high && $y > $y_min - $margin && $y < $y_max + $margin} {
        set blocking $box
      }
    }
    if {$blocking eq ""} {
      break
    }
    lassign $blocking x_min y_min x_max y_max
    set y [expr {$y - $y_min < $y_max - $y ? $y_min - $margin : $y_max + $margin}]
  }
  return $y
}

# Point at a distance along a path of corners
proc point_along {corners distance} {
  lassign [lindex $corners 0] x y
  foreach corner [lrange $corners 1 end] {
    lassign $corner next_x next_y
    set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {$x + $share * ($next_x - $x)}] [expr {$y + $share * ($next_y - $y)}]]
    }
    set distance [expr {$distance - $length}]
    lassign $corner x y
  }
  return [list $x $y]
}

set kept_cells {}
set kept_nets {}
set ports 0
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ch_(out|oe)\[[0-9]+\]$} [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set port_buffer [[$port_net getFirstOutput] getInst]
  set register [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
  if {![[$register getMaster] isSequential]} {
    utl::error FLW 77 "[$bterm getName] is not driven from a register through one buffer"
  }

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [clear_spot $pin_x $pin_y] port_x port_y
  $port_buffer setLocation $port_x $port_y
  $port_buffer setPlacementStatus PLACED
  sized $port_buffer 8

  # Driver at the register, repeaters evenly along the way
  lassign [$register getLocation] register_x register_y
  set row [clear_row $register_x $port_x $register_y]
  set way [list [list $register_x $register_y] [list $register_x $row] [list $port_x $row] [list $port_x $port_y]]
  set distance [expr {abs($row - $register_y) + abs($port_x - $register_x) + abs($port_y - $row)}]
  set segments [expr {max(1, int(ceil(double($distance) / $spacing)))}]
  set load [$port_buffer findITerm A]
  set name strip_[regsub -all {[^a-z0-9]+} [$bterm getName] _]
  set name [string trimright $name _]
  for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
    lassign [point_along $way [expr {double($step) / $segments * $distance}]] x y
    set buffer [place_cell buf_16 ${name}_$step $x $y]
    set net [odb::dbNet_create $block ${name}_${step}_out]
    set driven [$load getNet]
    $load disconnect
    $load connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $driven
    set load [$buffer findITerm A]
    lappend kept_cells $buffer
    lappend kept_nets $net
    incr repeaters
  }
  lappend kept_cells $port_buffer
  lappend kept_nets $port_net
  incr ports
}

keep_cells $kept_cells
keep_nets $kept_nets
utl::info FLW 78 "channel strip: $ports ports, $repeaters buffers"
