set views $::env(VIEWS_DIR)
set source_sdc [file normalize $::env(SDC_SOURCE)]
set constraints [file dirname $source_sdc]

# every corner in one session, so that each reference register is the one nearest the
# mean clock arrival at all of them
set corners {}
foreach {corner role cell_lib} $::env(VIEWS_CORNERS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner role cell_lib} $::env(VIEWS_CORNERS) {
  read_liberty -corner $corner $cell_lib
  read_liberty -corner $corner $::env(SRAM_LIB)
}
read_verilog $views/pxe.v
link_design pxe
foreach corner $corners {
  read_spef -corner $corner $views/pxe_$corner.spef
}

# without a sign-off corner the derates take the factors that bound every corner
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::clock_tree_built $::env(VIEWS_ROUTED)

# commands called from the constraint files are recorded with their values, and object
# queries with their patterns, so that the file can be written back without Tcl
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers current_design}
set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_clock_gating_check
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive
  set_input_transition set_load set_fanout_load set_max_transition set_max_capacitance
  set_min_capacitance set_max_fanout set_timing_derate set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_data_check set_ideal_network set_ideal_latency set_ideal_transition set_sense
  set_min_pulse_width set_max_time_borrow set_operating_conditions set_wire_load_model
  set_wire_load_mode set_units}
set recorded {}
set texts {}

# file and line of the constraint file that called the wrapper, or nothing
proc caller_line {} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
    return {}
  }
  set file [file normalize [dict get $frame file]]
  if {[file dirname $file] ne $::constraints} {
    return {}
  }
  return [list $file [dict get $frame line]]
}

# names go in braces, where brackets and dollar signs stay literal
proc braced {words} {
  if {[llength $words] == 1 && [regexp {^[-\w.*/]+$} [lindex $words 0]]} {
    return [lindex $words 0]
  }
  return "{[join $words]}"
}

proc render {word} {
  if {[dict exists $::texts $word]} {
    return [dict get $::texts $word]
  }
  if {[llength $word] == 0} {
    return "{}"
  }
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} {
    set queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}
    foreach object $word {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> other] || $other ne $kind || ![dict exists $queries $kind]} {
        error "no query writes the objects $word"
      }
    }
    return "\[[dict get $queries $kind] [braced [lmap object $word {get_full_name $object}]]\]"
  }
  if {[string is double -strict $word] || [regexp {^-?[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc rendered {name words} {
  set text $name
  foreach word $words {
    append text " " [render $word]
  }
  return $text
}

# the timer's own messages read the words of each frame as a list, so the wrappers call
# through eval and never with an expanded argument
foreach name [concat $queries $commands] {
  rename $name ::original_$name
}
foreach name $queries {
  proc $name args [string map [list @NAME@ $name] {
    set result [eval [linsert $args 0 ::original_@NAME@]]
    if {[llength [caller_line]] > 0 && $result ne "" && ![dict exists $::texts $result]} {
      dict set ::texts $result "\[[rendered @NAME@ $args]\]"
    }
    return $result
  }]
}
foreach name $commands {
  proc $name args [string map [list @NAME@ $name] {
    set where [caller_line]
    if {[llength $where] > 0} {
      lappend ::recorded [list {*}$where [rendered @NAME@ $args]]
    }
    eval [linsert $args 0 ::original_@NAME@]
  }]
}

if {[catch {source $source_sdc} message]} {
  puts "Error: $::errorInfo"
  exit 1
}

# the comment lines between a command and the blank line above it go with the command,
# once, so that labels and the reasons of exceptions are kept
set lines {}
set written {}
proc comments_above {file line} {
  global lines written
  if {![dict exists $lines $file]} {
    set channel [open $file]
    dict set lines $file [split [read $channel] \n]
    close $channel
  }
  set text [dict get $lines $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set content [string trim [lindex $text $index]]
    if {$content eq ""} {
      break
    }
    if {[string index $content 0] eq "#" && ![dict exists $written $file:$index]} {
      dict set written $file:$index 1
      set block [linsert $block 0 $content]
    }
  }
  return $block
}

set output [open $::env(SDC_OUT).part w]
puts $output "# made by make views, scripts/flat_sdc.tcl from constraints/[file tail $source_sdc] on the hand-off netlist and parasitics"
set previous {}
foreach entry $recorded {
  lassign $entry file line text
  set block [comments_above $file $line]
  if {[llength $block] > 0 || $file ne $previous} {
    puts $output ""
  }
  foreach comment $block {
    puts $output $comment
  }
  puts $output $text
  set previous $file
}
close $output
file rename -force $::env(SDC_OUT).part $::env(SDC_OUT)
puts "wrote $::env(SDC_OUT): [llength $recorded] commands"
