set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set tail_exclude $::env(SCAN_TAIL_EXCLUDE)

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
      set input [$inst findITerm A0]
    } elseif {[string match *dlclkp* $master]} {
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return unresolved
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

# Serpentine through bands of this height keeps each hop short.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop - x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# COLLECT FLOPS BY CLOCK DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set root [expr {$clock eq "NULL" ? "unclocked" : [clock_root $clock]}]
  lassign [centre $inst] x y
  dict lappend domains $root [list $inst $x $y]
}
dict for {root flops} $domains {
  utl::info FLW 20 "domain $root: [llength $flops] scan flops"
}

# SHARE OUT CHAINS
# Each domain gets its own chains where the count allows. Domains that fit
# one chain together are joined, smallest first, through a lockup latch.
set groups {}
dict for {root flops} $domains {
  lappend groups [list [list $root] [llength $flops]]
}
set groups [lsort -integer -index 1 $groups]
proc chains_needed {groups max_length} {
  set total 0
  foreach group $groups {
    incr total [expr {int(ceil([lindex $group 1] / double($max_length)))}]
  }
  return $total
}
while {[chains_needed $groups $max_length] > $chain_count && [llength $groups] > 1} {
  lassign [lindex $groups 0] roots_a count_a
  lassign [lindex $groups 1] roots_b count_b
  if {$count_a + $count_b > $max_length} {
    break
  }
  set groups [lsort -integer -index 1 \
    [concat [list [list [concat $roots_a $roots_b] [expr {$count_a + $count_b}]]] [lrange $groups 2 end]]]
}
set allotment {}
foreach group $groups {
  lappend allotment [expr {int(ceil([lindex $group 1] / double($max_length)))}]
}
set spare [expr {$chain_count - [chains_needed $groups $max_length]}]
if {$spare < 0} {
  utl::error FLW 21 "[chains_needed $groups $max_length] chains of $max_length flops needed, $chain_count available"
}
while {$spare > 0} {
  set longest 0
  set longest_length 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {[llength [lindex $groups $i 0]] > 1} {
      continue
    }
    set length [expr {[lindex $groups $i 1] / double([lindex $allotment $i])}]
    if {$length > $longest_length} {
      set longest $i
      set longest_length $length
    }
  }
  lset allotment $longest [expr {[lindex $allotment $longest] + 1}]
  incr spare -1
}

# ORDER EACH CHAIN
# A domain's chains are vertical strips of equal count, west to east, each
# walked in a serpentine from the south.
set band [expr {30 * $dbu}]
set chains {}
foreach group $groups count $allotment {
  set roots [lindex $group 0]
  if {[llength $roots] > 1} {
    set segments {}
    foreach root $roots {
      lappend segments [list $root [serpentine [dict get $domains $root] $band]]
    }
    lappend chains $segments
    continue
  }
  set root [lindex $roots 0]
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [list [list $root [serpentine [lrange $flops $first $last] $band]]]
  }
}

# Keep synchronizer first stages and reset synchronizers off a chain's end,
# where the shift would sample them one edge late.
proc excluded {inst patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
for {set c 0} {$c < [llength $chains]} {incr c} {
  set segment [lindex $chains $c end]
  lassign $segment root flops
  for {set j [expr {[llength $flops] - 1}]} {$j >= 0} {incr j -1} {
    if {![excluded [lindex $flops $j 0] $tail_exclude]} {
      break
    }
  }
  if {$j < 0} {
    utl::error FLW 22 "chain $c holds only synchronizer flops"
  }
  set flops [concat [lreplace $flops $j $j] [list [lindex $flops $j]]]
  lset chains $c end [list $root $flops]
}

# STITCH
set scan_mode_net [port_net $block scan_mode]
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
set chain_index 0

# Number the chains west to east by their first flop, as the scan pins run.
set by_head {}
foreach segments $chains {
  lappend by_head [list [lindex $segments 0 1 0 1] $segments]
}
foreach item [lsort -real -index 0 $by_head] {
  set segments [lindex $item 1]
  set scan_in scan_in\[$chain_index\]
  set scan_out scan_out\[$chain_index\]
  # Each scan port gets its own buffer, as every other port has one.
  set in_net [port_net $block $scan_in]
  set in_buffer [odb::dbInst_create $block $port_buffer_master scan_in_buf_$chain_index]
  [$in_buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block scan_in_${chain_index}_buffered]
  [$in_buffer findITerm X] connect $previous_net
  $in_buffer setDoNotTouch 1
  set pin [lindex [[lindex [$in_net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  place_near $in_buffer [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  set previous_inst NULL
  set length 0
  set lines {}
  foreach segment $segments {
    lassign $segment root flops
    if {$previous_inst ne "NULL"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain_index]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${chain_index}_q]
      [$latch findITerm Q] connect $previous_net
      lassign [centre $previous_inst] x y
      place_near $latch $x $y
      lappend lines "lockup [$latch getName]"
    }
    foreach flop $flops {
      set inst [lindex $flop 0]
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $block $inst Q]
      set previous_inst $inst
      lappend lines "flop [$inst getName] $root"
      incr length
    }
  }

  # scan_out is the tail gated by scan_mode, so it stays low in use.
  set out_net [port_net $block $scan_out]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match *conb* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain_index]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  set gated_net [odb::dbNet_create $block scan_out_${chain_index}_gated]
  [$gate findITerm X] connect $gated_net
  set out_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buf_$chain_index]
  [$out_buffer findITerm A] connect $gated_net
  [$out_buffer findITerm X] connect $out_net
  $out_buffer setDoNotTouch 1
  set pin [lindex [[lindex [$out_net getBTerms] 0] getBPins] 0]
  set box [$pin getBBox]
  place_near $gate [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  place_near $out_buffer [expr {max([$box xMin], [[$block getCoreArea] xMin])}] \
    [expr {max([$box yMin], [[$block getCoreArea] yMin])}]

  puts $chain_file "chain $chain_index $scan_in $scan_out $length"
  foreach line $lines {
    puts $chain_file "  $line"
  }
  utl::info FLW 23 "chain $chain_index: $length flops, [llength $segments] domain(s)"
  incr chain_index
}
close $chain_file

# SCAN ENABLE TREE
# Leaves of at most 24 pins per 200 um tile, then one branch buffer per
# 800 um tile, then a root buffer at the port.
proc buffer_level {block master sinks tile fanout prefix} {
  upvar dbu dbu
  set bins [dict create]
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    set key [expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}]
    dict lappend bins $key [list $iterm $x $y]
  }
  set drivers {}
  set index 0
  dict for {key members} $bins {
    set members [lsort -real -index 2 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set chunk [lrange $members $first [expr {$first + $fanout - 1}]]
      set net [odb::dbNet_create $block ${prefix}_$index]
      set buffer [odb::dbInst_create $block $master ${prefix}_buf_$index]
      set sx 0
      set sy 0
      foreach member $chunk {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      [$buffer findITerm X] connect $net
      place_near $buffer [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]
      lappend drivers [$buffer findITerm A]
      incr index
    }
  }
  return $drivers
}

# Take every test enable pin, of flops and clock gates alike, off the
# buffers and inverter pairs that synthesis or the placer gave scan_en, and
# remove those cells.
set scan_en_net [port_net $block scan_en]
set loads [$scan_en_net getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match *__buf_* [[$port_buffer getMaster] getName]]} {
    set scan_en_net [[$port_buffer findITerm X] getNet]
  }
}
# A cell with input A alone and output X (buffer) or Y (inverter)
proc repeater_output {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  foreach output {X Y} {
    if {[lsort $pins] eq [lsort [list A $output]]} {
      return [$inst findITerm $output]
    }
  }
  return NULL
}

set sinks {}
set old_cells {}
set pending [list [list $scan_en_net 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne "NULL"} {
      set inverting [expr {[[$output getMTerm] getName] eq "Y"}]
      lappend pending [list [$output getNet] [expr {$inverted ^ $inverting}]]
      lappend old_cells $inst
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
      lappend sinks $iterm
    } else {
      utl::error FLW 25 "scan_en reaches [$inst getName] ([$iterm getName]) other than as a test enable"
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set leaves [buffer_level $block [$db findMaster sky130_fd_sc_hd__buf_4] $sinks 200 24 scan_en_leaf]
set branches [buffer_level $block [$db findMaster sky130_fd_sc_hd__buf_8] $leaves 800 16 scan_en_branch]
set root [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_16] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_net]
[$root findITerm X] connect $root_net
foreach iterm $branches {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $scan_en_net
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [$pin getBBox]
place_near $root [$box xMin] [expr {[[$block getCoreArea] yMin] + 10 * $dbu}]
# Keep the leaves as built: repair would otherwise fold them into one net.
foreach iterm $leaves {
  [$iterm getInst] setDoNotTouch 1
}
utl::info FLW 24 "scan_en tree: [llength $sinks] pins, [llength $leaves] leaves, [llength $branches] branches"

global_connect
