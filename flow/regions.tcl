set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SOUTHWEST CORNER
# The time base flops are the whole TBCLK tree, which must stay within
# 3.0 ns at ss. Left free, the placer spread them over 2 mm toward the event
# unit and the tree came out at 3.4 ns, so they are held in the southwest
# corner beside the tb_clk pin. The clock multiplexers and reset
# synchronizers join them, because legalization keeps other cells out of a
# region and would push the multiplexers away from their ports.
set side [expr {200 * $dbu}]
set region [odb::dbRegion_create $block southwest]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $side}] [expr {[$core yMin] + $side}]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(tbase|clocks)\.} [$inst getName]]} {
    $region addInst $inst
    incr count
  }
}
utl::info FLW 60 "$count time base and clock cells held in the southwest corner"

# GATED REGISTERS
# Each clock gate's flops are drawn together, so that the gate can drive
# them with one leaf. Spread over the channel logic they needed two buffer
# levels behind every gate, and the whole CORE_CLK tree was balanced to
# those branches (about 1.1 ns from gate input to the last flop at ss).
set gated 0
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    [[$inst findITerm GCLK] getNet] setWeight 5
    incr gated
  }
}
utl::info FLW 61 "$gated gated clock nets weighted for placement"
