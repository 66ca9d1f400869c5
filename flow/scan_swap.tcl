set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# SWAP FLOPS
# Every flop gets its scan twin (dfrtp to sdfrtp, edfxtp to sedfxtp and so
# on) under its own name. SCD stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library base]} {
    continue
  }
  set twin [$db findMaster ${library}s${base}]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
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

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}

utl::info FLW 10 "swapped $swapped flops to scan flops"
if {[llength $kept]} {
  utl::warn FLW 11 "[llength $kept] flops have no scan twin and stay off the chains: [lrange $kept 0 4]"
}
