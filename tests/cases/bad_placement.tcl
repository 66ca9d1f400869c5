read_db $::env(CHECK_ODB)

# Moves the first SRAM onto the second and writes the result, so that the
# placed checks can be seen to fail.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[string match "sky130_sram_*" [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set target [lindex [[lindex $macros 1] getLocation] 0]
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation $target [lindex [[lindex $macros 1] getLocation] 1]
write_db $::env(BAD_ODB)
