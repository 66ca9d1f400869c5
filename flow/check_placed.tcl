read_db $::env(CHECK_ODB)

# PLACEMENT LEGALITY
# Macros and standard cells alike; an overlap or an off-row cell stops here.
check_placement -verbose

# SUPPLIES
# Every supply shape and pin of each net must be joined to the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

puts "check_placed: placement legal, VDD and VSS connected"
