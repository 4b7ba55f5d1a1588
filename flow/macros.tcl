# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the macros by master
set tag_arrays {}
set wide_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_32x46 { lappend tag_arrays $inst }
    fakeram7_128x64 { lappend wide_banks $inst }
  }
}
puts "macros: [llength $tag_arrays] fakeram_32x46, [llength $wide_banks] fakeram7_128x64"
if {[llength $tag_arrays] != 4 || [llength $wide_banks] != 20} {
  error "expected 4 fakeram_32x46 and 20 fakeram7_128x64 instances"
}

# Number a macro by its name
# The RTL names the wrappers after tag ways, metadata banks and slot banks,
# so the first number after the word is the way or bank.
proc macro_number {inst word} {
  if {[regexp -nocase "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> number]} {
    return [scan $number %d]
  }
  return -1
}

proc numbered {insts word count} {
  set result [dict create]
  foreach inst $insts {
    set number [macro_number $inst $word]
    if {$number < 0 || $number >= $count || [dict exists $result $number]} {
      return {}
    }
    dict set result $number $inst
  }
  if {[dict size $result] != $count} {
    return {}
  }
  return $result
}

proc by_name_order {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set result [dict create]
  set number 0
  foreach pair [lsort -dictionary -index 0 $pairs] {
    dict set result $number [lindex $pair 1]
    incr number
  }
  return $result
}

# Number the tag arrays
set tags [numbered $tag_arrays tag 4]
if {$tags eq {}} {
  puts "macros: tag arrays not numbered by name, taking name order"
  set tags [by_name_order $tag_arrays]
}

# Split metadata from slot banks
# Names decide first. Without them, bit 63 of a metadata word is always
# written as zero, so a bank whose wd_in[63] is tied is a metadata bank.
set meta_insts {}
set slot_insts {}
foreach inst $wide_banks {
  set name [string tolower [$inst getName]]
  if {[string match *meta* $name]} {
    lappend meta_insts $inst
  } elseif {[string match *slot* $name]} {
    lappend slot_insts $inst
  }
}
set metas [numbered $meta_insts meta 4]
set slots [numbered $slot_insts slot 16]
if {$metas eq {} || $slots eq {}} {
  puts "macros: banks not numbered by name, splitting by tied wd_in\[63\]"
  set meta_insts {}
  set slot_insts {}
  foreach inst $wide_banks {
    set tied 0
    set net [[$inst findITerm "wd_in\[63\]"] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend meta_insts $inst
    } else {
      lappend slot_insts $inst
    }
  }
  if {[llength $meta_insts] != 4} {
    error "found [llength $meta_insts] banks with a tied wd_in\[63\], not 4"
  }
  set metas [by_name_order $meta_insts]
  set slots [by_name_order $slot_insts]
}

# Place one macro on the grid and fix it
proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double([$core xMin]) / $dbu + $x}] [expr {double([$core yMin]) / $dbu + $y}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-48s %-3s at %9.3f %9.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Place the slot banks
# Lane j of a packet comes from slot j or slot j + 8. Both banks of a lane
# face the same channel in the same row, and lane j leaves on the east edge
# at the height of row j / 2 + 1.
dict for {bank inst} $slots {
  set lane [expr {$bank % 8}]
  set row [expr {$lane / 2 + 1}]
  set column [expr {$lane % 2 == 0 ? 1 : 3}]
  if {$bank >= 8} {
    incr column
  }
  set orientation [expr {$column % 2 == 1 ? "MY" : "R0"}]
  put_macro $inst $column_x($column) $row_y($row) $orientation
}

# Place the metadata banks
# Two facing columns in rows 1 and 3, pins toward the channel between them.
dict for {bank inst} $metas {
  set side [expr {$bank % 2 == 0 ? "left" : "right"}]
  set row [expr {$bank < 2 ? 1 : 3}]
  set orientation [expr {$side eq "left" ? "MY" : "R0"}]
  put_macro $inst $meta_x($side) $row_y($row) $orientation
}

# Place the tag arrays
dict for {way inst} $tags {
  set orientation [expr {$way < 2 ? "MY" : "R0"}]
  put_macro $inst $tag_x($way) $tag_y $orientation
}
