# Hold cell listing

# Read the flow's settings
set settings [dict create]
set handle [open $::env(FLOW_SETTINGS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $handle

# Load both corners and the stage
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $settings [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source [dict get $settings SET_RC_TCL]
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $settings RCX_RULES]
  set spef [file rootname $::env(HOLD_OUT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Tell cells, flops and macros apart
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# Walk forward to register and macro pins
proc sinks_of {net depth} {
  set found {}
  if {$depth > 12} {
    return [list deep]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found "macro [$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[is_register $master]} {
      lappend found "[[$iterm getMTerm] getName] [$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  return $found
}

# Walk back to registers, macros and ports
proc sources_of {net depth} {
  set found {}
  if {$depth > 12} {
    return [list deep]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found macro
    } elseif {[is_register $master]} {
      lappend found [expr {[string match *reset_sync* [$inst getName]] ? "reset" : "flop"}]
    } elseif {![string match TIE* [$master getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[sources_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# List every hold cell with its sinks, sources and worst sink slack
# Cells that hold repair inserted are named hold*, and existing buffers
# that it resized are listed too, by their hold cell master.
set out [open $::env(HOLD_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr count
  set head [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [$head getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} {
      break
    }
    set head [[[$driver getInst] findITerm A] getNet]
  }
  set sinks [lsort -unique [sinks_of [[$inst findITerm Y] getNet] 0]]
  set sources [lsort -unique [sources_of $head 0]]
  set worst ""
  set worst_pin ""
  foreach sink $sinks {
    lassign $sink kind pin_name
    if {$pin_name eq ""} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin_name
    }
  }
  puts $out [list [$inst getName] [[$inst getMaster] getName] $sinks $sources $worst $worst_pin]
}
close $out
puts "hold cells: $count listed in $::env(HOLD_OUT)"

# Report the hold cells' power beside the block's
set hold_insts {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_insts [get_cells [string map {\\ {}} [$inst getName]]]
  }
}
set prefix [file rootname $::env(HOLD_OUT)]
foreach corner {slow fast} {
  report_power -corner $corner > ${prefix}_power_$corner.rpt
  report_power -corner $corner -instances $hold_insts > ${prefix}_power_${corner}_hold.rpt
}
puts "hold cells: wrote [file rootname $::env(HOLD_OUT)]_power_*.rpt"
