read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(REPORT_DEF)
# the constraints take the SRAM derates of this corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

sta::find_timing_cmd 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock arrival of a pin in ns, midway between its early and late value
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times [$path arrival]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e9}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

# registers whose data pins an input port reaches through buffers and inverters
proc input_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {D SCD} && [$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        } elseif {[single_input $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# register that drives an output port through buffers and inverters
proc output_register {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![single_input $inst]} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# port registers of each clock
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [input_registers $net]
  } else {
    set registers [output_register $net]
  }
  foreach inst $registers {
    dict set port_registers [string map {\\ {}} [$inst getName]] [$bterm getName]
  }
}

# gates, macro clock pins and registers that a clock reaches through its tree, as {kind pin}
proc tree_sinks {clock} {
  set found {}
  set drivers [get_property $clock sources]
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      if {[$driver is_top_level_port]} {
        set net [get_nets [get_full_name $driver]]
      } else {
        set net [get_nets -of_objects $driver]
      }
      # the antenna repair's load gates hang on clock nets with their outputs open
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        # antenna diodes load the tree but are no sinks
        if {[llength $outputs] == 0} {
          continue
        }
        set clocked {}
        foreach output $outputs {
          if {[sta::is_clock $output]} {
            lappend clocked $output
          }
        }
        if {[llength $clocked] > 0} {
          if {[llength [get_pins -of_objects $inst -filter "direction == input"]] > 1} {
            lappend found gate $load
          }
          lappend next {*}$clocked
        } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          lappend found macro $load
        } else {
          lappend found register $load
        }
      }
    }
    set drivers $next
  }
  return $found
}

set extremes {}
puts "clock report at the $corner corner, wires $wires, times in ns"
puts [format "%-9s %9s %7s %7s %7s %7s %6s %7s %6s %9s %9s %6s %9s" \
  clock registers mean min max skew gates gate_mean macros macro_min macro_max ports port_max]
foreach clock [all_clocks] {
  set registers {}
  set gates {}
  set macros {}
  foreach {kind pin} [tree_sinks $clock] {
    set time [arrival $pin]
    switch $kind {
      gate { lappend gates $time }
      macro { lappend macros $time }
      register { lappend registers [list [get_full_name [$pin instance]] $time] }
    }
  }
  if {[llength $registers] == 0} {
    error "clock [get_name $clock] reaches no register"
  }
  set times [lmap item $registers {lindex $item 1}]
  set centre [mean $times]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread 0.0
  set ports 0
  foreach item $registers {
    lassign $item name time
    if {[dict exists $port_registers $name]} {
      incr ports
      set spread [expr {max($spread, abs($time - $centre))}]
    }
  }
  set gate_mean [expr {[llength $gates] ? [format %.3f [mean $gates]] : "-"}]
  set macro_low [expr {[llength $macros] ? [format %.3f [tcl::mathfunc::min {*}$macros]] : "-"}]
  set macro_high [expr {[llength $macros] ? [format %.3f [tcl::mathfunc::max {*}$macros]] : "-"}]
  puts [format "%-9s %9d %7.3f %7.3f %7.3f %7.3f %6d %7s %6d %9s %9s %6d %9.3f" \
    [get_name $clock] [llength $registers] $centre $low $high [expr {$high - $low}] \
    [llength $gates] $gate_mean [llength $macros] $macro_low $macro_high $ports $spread]
  set ordered [lsort -real -index 1 $registers]
  lappend extremes [format "%s: earliest %s at %.3f, latest %s at %.3f" [get_name $clock] \
    {*}[lindex $ordered 0] {*}[lindex $ordered end]]
}
foreach line $extremes {
  puts $line
}
puts "mean and skew are over the registers, gates gives the mean arrival at the clock gates,"
puts "and port_max is the largest distance of a port register from the registers' mean"

# placed cells with scan flops, no taps, fill, diodes or decaps, over the core less the macros;
# the starting utilization of the floorplan counts the synthesized netlist with the macros instead
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match *__decap_* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
puts [format "placed cells %.1f %%: %.0f um2 over %.0f um2 of core less macros, decap cells %.1f %% more" \
  [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area [expr {100.0 * $decap_area / $free_area}]]
