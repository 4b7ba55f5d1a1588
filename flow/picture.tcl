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

# Mark the spare cells
# The session cannot colour chosen cells either, so each spare group gets
# a box on the pad layer, which is drawn last and in magenta, over every
# wire of the block.
set block [ord::get_db_block]
set marks [odb::dbNet_create $block spare_marks]
$marks setSpecial
$marks setSigType ANALOG
set mark_wire [odb::dbSWire_create $marks ROUTED]
set pad_layer [[[ord::get_db] getTech] findLayer Pad]
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] left bottom right top
      set corners [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set groups $group $corners
  }
}
dict for {group corners} $groups {
  lassign $corners left bottom right top
  odb::dbSBox_create $mark_wire $pad_layer [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}] NONE
}
puts "picture: [dict size $groups] spare groups marked"

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_FILE)
