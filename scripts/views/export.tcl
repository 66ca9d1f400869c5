read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# NETLISTS
# The netlist without supplies leaves out fill, tap and decap cells, which
# have no signal pins, as the flow's own final netlist does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)

# MET5 USE
# The abstract's met5 obstruction is dropped later, which is right only while
# met5 carries the supply straps alone and every strap is a supply pin.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] eq "met5"} {
      utl::error FLW 80 "signal net [$net getName] is routed on met5"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin_boxes {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met5"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] ni $pin_boxes} {
        utl::error FLW 81 "a met5 strap of $net_name at y [$wire yMin] is no pin shape"
      }
      incr straps
    }
  }
  if {!$straps} {
    utl::error FLW 82 "$net_name has no met5 straps"
  }
  utl::info FLW 83 "$net_name: $straps met5 straps, each a pin shape"
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
