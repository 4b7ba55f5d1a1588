# Layout picture

# Read the libraries named in the flow's settings
set settings [open $::env(FLOW_SETTINGS)]
set lefs {}
while {[gets $settings line] >= 0} {
  if {[regexp {^(TECH_LEF|SC_LEF|ADDITIONAL_LEFS): (.*)$} $line -> name value]} {
    if {$name eq "TECH_LEF"} {
      set lefs [concat [list $value] $lefs]
    } else {
      set lefs [concat $lefs $value]
    }
  }
}
close $settings
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave out the supply wires
# Display controls need the GUI, so the grid is taken out of this session
# instead. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_FILE)
