# Released database contents

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

# List the masters with their signal pins
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend pins "[$mterm getName]:[string tolower [$mterm getIoType]]"
      }
    }
    puts $out [join [list master [$master getName] [$master getType] [$master isSequential] {*}$pins] "\t"]
  }
}

# List the instances, fill aside
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    puts $out [join [list inst [$inst getName] [$master getName]] "\t"]
    incr count
  }
}

# List the ports
foreach bterm [$block getBTerms] {
  puts $out [join [list port [$bterm getName] [string tolower [$bterm getIoType]]] "\t"]
}
close $out
puts "eco: listed $count instances and [llength [$block getBTerms]] ports of $::env(ECO_BASE_ODB)"
