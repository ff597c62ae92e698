set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(INPUT_DB)].$corner.spef
}

# response registers, each with the reset net that it leaves
set response_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.response_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    lappend response_flops [list $bit $inst]
  }
}
set response_flops [lsort -integer -index 0 $response_flops]
if {[llength $response_flops] != 32} {
  error "eco: [llength $response_flops] response registers found, 32 expected"
}

# spare islands by the centre of their cells, with the tie cell of each
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_i([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} {
    set box [$inst getBBox]
    dict lappend islands $island [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set centres [dict create]
dict for {island points} $islands {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set centres $island [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The reset pin of each response register moves from the core reset to the high output of the
# nearest island's tie cell, which is open in the released layout, so that a core reset keeps the
# word that the ring node may still take. No cell is added, moved or resized.
global_route -start_incremental
set touched {}
set used_ties {}
foreach entry $response_flops {
  lassign $entry bit inst
  set master [[$inst getMaster] getName]
  if {![string match sky130_fd_sc_hd__sdfrtp_* $master]} {
    error "eco: [$inst getName] is a $master, not a scan flop with reset"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {island centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $island
      set nearest_distance $distance
    }
  }
  set tie [$block findInst spare_i${nearest}_tie_0]
  if {$tie eq "NULL"} {
    error "eco: island $nearest has no tie cell"
  }
  set high [$tie findITerm HI]
  set net_name eco_response_high_i$nearest
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {[$high getNet] ne "NULL"} {
      error "eco: spare_i${nearest}_tie_0/HI is on [[$high getNet] getName], not open"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    $tie setDoNotTouch 0
    $high connect $net
    $tie setDoNotTouch 1
    lappend used_ties spare_i${nearest}_tie_0
    lappend touched $net_name
  }
  set reset [$inst findITerm RESET_B]
  set old [$reset getNet]
  if {$old eq "NULL"} {
    error "eco: [$inst getName]/RESET_B is open"
  }
  lappend touched [$old getName]
  $reset disconnect
  $reset connect $net
  puts [format "eco: response_data\[%d\] %s/RESET_B from %s to %s, %.1f um from the island" \
    $bit [$inst getName] [$old getName] $net_name [microns $nearest_distance]]
}
set touched [lsort -unique $touched]
puts "eco: [llength $response_flops] reset pins moved, [llength $used_ties] tie cells used, [llength $touched] nets touched"

# the touched nets lose their wires and are routed again; no cell moves, so the rest keep theirs
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# checks of the routed change
check_placement
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

# the tie cells of the change, for the spare check
set channel [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $channel [join [lsort $used_ties] "\n"]
close $channel

# wire of each rerouted net
set channel [open $reports/rerouted.txt w]
puts $channel "net pins length_um"
foreach name $touched {
  set net [$block findNet $name]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire getLength]
  }
  puts $channel [format "%s %d %.1f" $name [llength [$net getITerms]] [microns $length]]
}
close $channel

# database, DEF and netlist before any extraction, which drops the router's patches
save_stage
set physical_cells [concat $filler_cells $tap_master [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $::env(RESULTS_DIR)/$::env(STAGE).v

# timing on the extracted wires of each corner
extract_corners $::env(RESULTS_DIR)/$::env(STAGE)
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
foreach name $touched {
  report_net -digits 3 $name
}
report_design_area
