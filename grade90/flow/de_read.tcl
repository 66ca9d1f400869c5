# DE READ INTO THE BANK ADDRESSES
# The placer keeps the addr1 multiplexers with the instruction multiplexer
# under code bank 1, so code bank 2 reaches bank B over 3 mm where 0.9 mm
# would do. Each address bit gets multiplexers of its own where every
# bank's route to the pin is shortest.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_code_output {iterm} {
  return [expr {[[$iterm getInst] isBlock] && [string match u_code* [[$iterm getInst] getName]]}]
}

# Code store pins on the inputs of inst
proc code_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [is_code_output $driver]} {
        lappend found [list $iterm $driver]
      }
    }
  }
  return $found
}

# A copy of the gate when its output has other loads, which keep the original
proc own_gate {inst iterm name} {
  set net [$iterm getNet]
  set block [ord::get_db_block]
  if {[llength [$net getITerms]] == 2} {
    return $inst
  }
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
  }
  set own_net [odb::dbNet_create $block ${name}_out]
  [$copy getFirstOutput] connect $own_net
  $iterm disconnect
  $iterm connect $own_net
  return $copy
}

# On each axis inside every source's span to the target, near the sources
proc gate_spot {sources target} {
  set spot {}
  foreach axis {0 1} {
    set low -1e12
    set high 1e12
    set sum 0.0
    foreach source $sources {
      set a [lindex $source $axis]
      set b [lindex $target $axis]
      set low [expr {max($low, min($a, $b))}]
      set high [expr {min($high, max($a, $b))}]
      set sum [expr {$sum + $a}]
    }
    set mean [expr {$sum / [llength $sources]}]
    if {$low <= $high} {
      lappend spot [expr {min(max($mean, $low), $high)}]
    } else {
      lappend spot [expr {($low + $high) / 2.0}]
    }
  }
  return $spot
}

set kept_cells {}
set kept_nets {}
set address_bits 0
foreach bank {a b} {
  set macro [$block findInst u_regs.u_bank_$bank.u_macro]
  foreach iterm [$macro getITerms] {
    if {![string match addr1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      continue
    }
    set mux [$driver getInst]
    set first [code_inputs $mux]
    if {![llength $first]} {
      continue
    }
    regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] -> bit
    set name de_read_bank_${bank}_addr1_$bit
    set mux [own_gate $mux $iterm $name]

    # a22o of banks 0 and 1
    set before ""
    foreach input [$mux getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set source [[$input getNet] getFirstOutput]
      if {$source ne "NULL" && ![[$source getInst] isBlock] && [llength [code_inputs [$source getInst]]] == 2} {
        set before [own_gate [$source getInst] $input ${name}_pair]
      }
    }

    # AO gates drive through about 3 kOhm at ss even at size 4, so they stay
    # on short wires and buffers take the long ones: a buf_16 to the pin and
    # the buffers at the code store pins.
    set target [pin_location $iterm]
    set sources {}
    foreach pair [code_inputs $mux] {
      lappend sources [pin_location [lindex $pair 1]]
    }
    lassign [clear_spot {*}[gate_spot $sources $target]] x y
    foreach gate [concat [list $mux] $before] {
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      sized $gate 2
      lappend kept_cells $gate
      lappend kept_nets [output_net $gate]
    }
    set driver [place_cell buf_16 ${name}_drive $x $y]
    set address_net [odb::dbNet_create $block ${name}_address]
    $iterm disconnect
    $iterm connect $address_net
    [$driver findITerm A] connect [output_net $mux]
    [$driver findITerm X] connect $address_net
    lappend kept_cells $driver
    lappend kept_nets $address_net
    utl::info FLW 75 [format "%s at (%.0f, %.0f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr address_bits
  }
}

# CODE STORE PINS
# A dout0 pin drives 28 fF at most.
set reach [expr {60 * $dbu}]
set pin_buffers 0
foreach cell $kept_cells {
  foreach pair [code_inputs $cell] {
    set pin [lindex $pair 1]
    set net [$pin getNet]
    if {[lsearch -exact $kept_nets $net] >= 0} {
      continue
    }
    lassign [pin_location $pin] pin_x pin_y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [pin_location $load] load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} {
        lappend far $load
      }
    }
    lappend kept_nets $net
    if {![llength $far]} {
      continue
    }
    set buffer [place_cell buf_12 de_read_pin_$pin_buffers $pin_x $pin_y]
    set far_net [odb::dbNet_create $block de_read_pin_${pin_buffers}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    foreach load $far {
      $load disconnect
      $load connect $far_net
    }
    lappend kept_cells $buffer
    lappend kept_nets $far_net
    incr pin_buffers
  }
}

keep_cells $kept_cells
keep_nets $kept_nets
utl::info FLW 76 "$address_bits bank address bits with own multiplexers, $pin_buffers code store pin buffers"
