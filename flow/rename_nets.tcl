# ==============================================================================
# rename_nets.tcl  Nets renamed apart from instances
# ==============================================================================

# A net that shares an instance's name breaks the netlist (Yosys and the
# simulators refuse it) and the SPEF, whose nodes then read as that
# instance's pins. Such nets get a suffix before the final stage writes them.
read_db $::env(EVL_ROUTE_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set index 0
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    incr index
    set new_name ${name}_net$index
  }
  $net rename $new_name
  incr renamed
}

puts "rename_nets: $renamed nets renamed apart from instances"
if {$renamed > 0} {
  write_db $::env(EVL_ROUTE_DB)
}
