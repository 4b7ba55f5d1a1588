# ECO layout picture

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
set block [ord::get_db_block]

# Mark the new and rewired cells
# Highlights and display controls need the GUI, so this script runs in it,
# drawn off screen. Supply, fill and routing are hidden so that the new
# cells and rewired spares (magenta) stand out over the released
# placement. Released cells that a metal-only ECO rewires get another
# colour, and the nets it touched are drawn.
set marked 0
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
  lassign [split $line] kind name
  if {$kind in {added rewired}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $kind cell $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_inst $name [expr {$kind eq "rewired" && ![string match spare_* $name] ? 1 : 3}]
    incr marked
  } elseif {$kind eq "touched"} {
    if {[$block findNet $name] eq "NULL"} {
      error "eco: touched net $name is not in $::env(PICTURE_DEF)"
    }
    gui::highlight_net $name 3
  }
}
close $handle
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit

# Save the whole die
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
puts "eco: drew $::env(PICTURE_FILE) with $marked new or rewired cells marked"
exit
