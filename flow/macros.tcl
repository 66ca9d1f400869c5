set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set edge_space 40.0     ;# west and north channels for macro pins
# Lower-row dout1 pins face north, so their nets and those of the upper row
# come down the column channels. At 80 um the western channel overflowed
# the global router by about 5 vertical tracks per gcell.
set column_gap 120.0
set row_gap 100.0
set halo 20.0

# Every macro's top edge sits this far above a multiple of 6.9 um. Offsets of
# 2.5 and 3.6 um are known to overflow the global router at SRAM pin rows.
set grid_pitch 6.9
set grid_offset 1.5

proc macro_bank {inst unit} {
  if {![regexp "${unit}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> index]} {
    return [$inst getName]
  }
  return [format %04d $index]
}

proc top_edge_below {limit} {
  upvar grid_pitch pitch grid_offset offset
  return [expr {floor(($limit - $offset) / $pitch) * $pitch + $offset}]
}

# place_macro moves a macro to align its pins with tracks, which shifts the
# top edge off the 6.9 um grid. Set the location exactly instead.
proc put_macro {inst x y} {
  upvar dbu dbu
  $inst setOrient R0
  $inst setLocation [expr {round($x * 200) * $dbu / 200}] [expr {round($y * 200) * $dbu / 200}]
  $inst setPlacementStatus FIRM
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# FIND MACROS
set code_banks {}
set param_banks {}
set register_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {[string match u_code* $name]} {
      lappend code_banks [list [macro_bank $inst u_code] $inst]
    } elseif {[string match u_pram* $name]} {
      lappend param_banks [list [macro_bank $inst u_pram] $inst]
    }
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [string match u_regs* $name]} {
    lappend register_banks [list $name $inst]
  }
}
if {[llength $code_banks] != 4 || [llength $param_banks] != 2 || [llength $register_banks] != 2} {
  utl::error FLW 1 "expected 4 code, 2 parameter and 2 register SRAMs, found\
    [llength $code_banks], [llength $param_banks] and [llength $register_banks]"
}
set code_banks [lmap item [lsort -index 0 $code_banks] {lindex $item 1}]
set param_banks [lmap item [lsort -index 0 $param_banks] {lindex $item 1}]
set register_banks [lmap item [lsort -index 0 $register_banks] {lindex $item 1}]

# SRAM ROWS
set upper_row [list [lindex $code_banks 3] {*}$param_banks]
set lower_row [lrange $code_banks 0 2]

set master [[lindex $upper_row 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set upper_top [top_edge_below [expr {$core_uy - $edge_space}]]
set upper_y [expr {$upper_top - $sram_height}]
set lower_top [top_edge_below [expr {$upper_y - $row_gap}]]
set lower_y [expr {$lower_top - $sram_height}]

foreach row [list $lower_row $upper_row] y [list $lower_y $upper_y] {
  set x [snap [expr {$core_lx + $edge_space}] 0.46]
  foreach inst $row {
    put_macro $inst $x $y
    set x [snap [expr {$x + $sram_width + $column_gap}] 0.46]
  }
}

# REGISTER BANKS
# Both face their read ports (east and north) to the decode and operand
# stages between them, and their write ports (west and south) to write-back.
set master [[lindex $register_banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set bank_top [top_edge_below [expr {$core_ly + 160.0 + $bank_height}]]
set bank_y [expr {$bank_top - $bank_height}]
set bank_x [snap [expr {$core_lx + 0.32 * ($core_ux - $core_lx)}] 0.46]

# The decode and operand logic gathers in the channel between the banks. At
# 200 um the channel overflowed the global router.
set bank_gap 300.0
foreach inst $register_banks {
  put_macro $inst $bank_x $bank_y
  set bank_x [snap [expr {$bank_x + $bank_width + $bank_gap}] 0.46]
}

# CHANNEL BLOCKAGES
# Cover the SRAM rows, their channels and the free area east of them with a
# soft blockage, from the lower row's halo to the north edge. The placer
# otherwise fills the channels with logic and the router overflows at their
# mouths, and the event unit drifts north out of the logic band. Repair
# buffers may still go there.
set blockage [odb::dbBlockage_create $block \
  [expr {round($core_lx * $dbu)}] [expr {round(($lower_y - $halo) * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
$blockage setSoft
