# ============================================================================
# check_eco_wires.tcl : a repair stage that only swaps masters moved no wire
# ============================================================================

# The slice's repair stage, without its reroute round, changes nothing but
# the threshold flavour of cells (the flavours share outline and pins) and
# removes cells that drive nothing. Every stored wire of its database must
# therefore equal the routed database's, opcode by opcode. A difference is
# a wire that the session damaged; a net that lost or gained a wire counts
# as one too. Nets of the routed database that the stage removed are
# counted and left out.
#
# CHECK_REF: the routed database; CHECK_DB: the repair stage's database.

foreach name {CHECK_REF CHECK_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name is not set or not readable"
    exit 1
  }
}

set ref_db [odb::dbDatabase_create]
odb::read_db $ref_db $::env(CHECK_REF)
read_db $::env(CHECK_DB)
set ref_block [[$ref_db getChip] getBlock]
set block     [ord::get_db_block]

proc same_wire {wire ref_wire} {
  set count [$wire length]
  if {[$ref_wire length] != $count} {
    return 0
  }
  for {set i 0} {$i < $count} {incr i} {
    if {[$wire getOpcode $i] != [$ref_wire getOpcode $i] || [$wire getData $i] != [$ref_wire getData $i]} {
      return 0
    }
  }
  return 1
}

set compared 0
set removed  0
set differ   0
foreach ref_net [$ref_block getNets] {
  set ref_wire [$ref_net getWire]
  set net [$block findNet [$ref_net getName]]
  if {$net eq "NULL"} {
    incr removed
    continue
  }
  set wire [$net getWire]
  if {$ref_wire eq "NULL" && $wire eq "NULL"} continue
  incr compared
  if {$ref_wire eq "NULL" || $wire eq "NULL" || ![same_wire $wire $ref_wire]} {
    incr differ
    if {$differ <= 20} {
      puts "MISS wire differs: [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$ref_block findNet [$net getName]] eq "NULL" && [$net getWire] ne "NULL"} {
    incr differ
    puts "MISS wire on a net that the routed database lacks: [$net getName]"
  }
}

if {$compared == 0} {
  puts "FAIL no routed net was compared"
  exit 1
}
if {$differ} {
  puts "check_eco_wires FAIL: $differ of $compared wires differ from the routed database ($removed nets removed)"
  exit 1
}
puts "check_eco_wires PASS: $compared wires equal the routed database ($removed nets removed)"
