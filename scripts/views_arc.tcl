set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set port $::env(ARC_PORT)

# the driver cell of the constraints and the macro named by the derates, on both sides
read_liberty $::env(ARC_CELL_LIB)
read_liberty $::env(ARC_SRAM_LIB)

# time of the data at the port after the rising edge at the clock port
proc arrival {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {[llength $ends] == 0} {
    error "no $side path to $port"
  }
  set points [get_property [lindex $ends 0] points]
  return [get_property [lindex $points end] arrival]
}

proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.4f $value]
  }
  return none
}

if {$::env(ARC_SIDE) eq "flat"} {

  # the block itself, with the hand-off constraints as they stand
  read_verilog $views/pxe.v
  link_design pxe
  read_sdc $views/pxe_func.sdc
  read_spef $views/pxe_$corner.spef
  report_parasitic_annotation

  # clock arrival at each reference register, late for the -max delays and early for -min
  set file [open $views/pxe_func.sdc]
  set names [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]]
  close $file
  foreach {match name} $names {
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set pin [get_pins $name]
    puts [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  # nets of the netlist against the nets of the parasitics; a net with one terminal has no
  # wire, so extraction leaves it out
  set nets {}
  foreach net [get_nets *] {
    set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    dict set nets [get_full_name $net] $terminals
  }
  set names {}
  set annotated {}
  set file [open $views/pxe_$corner.spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names *$index $name
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set annotated [string map {\\ {}} $name] 1
    }
  }
  close $file
  set missing {}
  set dangling 0
  dict for {name terminals} $nets {
    if {[dict exists $annotated $name]} {
      continue
    } elseif {$terminals >= 2} {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  set unknown [lmap name [dict keys $annotated] {
    if {[dict exists $nets $name]} continue
    set name
  }]
  puts [list spef [dict size $nets] [dict size $annotated] $dangling $missing $unknown]

} else {

  # the model under a top that carries the block's ports
  read_liberty $views/pxe_$corner.lib
  set netlist [open $views/pxe.v]
  set ports {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  set top [file join $::env(ARC_WORK) pxe_top_$corner.v]
  set file [open $top w]
  puts $file "module pxe_top ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  pxe u_block ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
  puts $file endmodule
  close $file
  read_verilog $top
  link_design pxe_top

  # every port of the netlist on the model, in the same direction, and the clocks marked
  set missing {}
  foreach bit [get_ports *] {
    set pin [get_pins -quiet u_block/[get_name $bit]]
    if {$pin eq "" || [get_property $pin direction] ne [get_property $bit direction]} {
      lappend missing [get_name $bit]
    }
  }
  foreach clock {clk ring_clk} {
    set pin [get_lib_pins -quiet pxe_$corner/pxe/$clock]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      lappend missing "$clock as clock"
    }
  }
  puts "ports [llength [get_ports *]] missing [llength $missing] [lsort $missing]"

  # the hand-off constraints with the delays moved by each reference register's arrival
  read_sdc $::env(ARC_SDC)

}

puts "arc $::env(ARC_SIDE) $corner $port max [arrival $port max] min [arrival $port min]"
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
foreach bit [get_ports *] {
  if {[get_full_name $bit] in $sources} {
    continue
  }
  puts [list slack [get_full_name $bit] [slack_text [get_property $bit slack_max]] [slack_text [get_property $bit slack_min]]]
}
