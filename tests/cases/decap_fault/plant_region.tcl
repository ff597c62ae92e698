# a regional fault for the decap check, in a copy of the routed DEF: every decap of one region
# removed, and at least as much capacitance added in another region by turning scattered fill_8
# cells into decap_8, so that the total still meets the budget
source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set capacitance_of [dict create {*}$decap_cells]

proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2.0 / $::dbu}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2.0 / $::dbu}]
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# decaps of the region; fill and decap area of each 50 um bin of the other, counted by centre
# on the grid that the check uses
set core [$block getCoreArea]
proc bin_of {inst} {
  set bounds [$inst getBBox]
  set column [expr {(([$bounds xMin] + [$bounds xMax]) / 2 - [$::core xMin]) / (50 * $::dbu)}]
  set line [expr {(([$bounds yMin] + [$bounds yMax]) / 2 - [$::core yMin]) / (50 * $::dbu)}]
  return $column,$line
}
proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set decaps {}
set fill {}
set free_area [dict create]
set decap_area [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set decap [dict exists $capacitance_of $master]
  if {$decap && [inside $inst $::env(FAULT_REGION_BOX)]} {
    lappend decaps $inst
  } elseif {($decap || [string match *__fill_* $master]) && [inside $inst $::env(FAULT_TARGET_BOX)]} {
    set bin [bin_of $inst]
    set size [area $inst]
    dict set free_area $bin [expr {([dict exists $free_area $bin] ? [dict get $free_area $bin] : 0.0) + $size}]
    if {$decap} {
      dict set decap_area $bin [expr {([dict exists $decap_area $bin] ? [dict get $decap_area $bin] : 0.0) + $size}]
    } elseif {[string match *__fill_8 $master]} {
      lappend fill $inst
    }
  }
}
set removed 0.0
foreach inst $decaps {
  set removed [expr {$removed + [dict get $capacitance_of [[$inst getMaster] getName]]}]
  odb::dbInst_destroy $inst
}
set larger sky130_fd_sc_hd__decap_8
set needed [expr {int(ceil($removed / [dict get $capacitance_of $larger]))}]
if {[llength $decaps] == 0} {
  error "plant: no decap in the region"
}

# fill cells taken in a scattered order, and only while their bin stays under 40% of its free
# area in decaps, so that the room item still passes
set count [llength $fill]
set order [lsort -integer -index 1 [lmap index [lsearch -all $fill *] {list $index [expr {($index * 7919) % $count}]}]]
set added 0
foreach entry $order {
  if {$added == $needed} {
    break
  }
  set inst [lindex $fill [lindex $entry 0]]
  set bin [bin_of $inst]
  set decap [expr {[dict exists $decap_area $bin] ? [dict get $decap_area $bin] : 0.0}]
  if {$decap + [area $inst] > 0.4 * [dict get $free_area $bin]} {
    continue
  }
  dict set decap_area $bin [expr {$decap + [area $inst]}]
  $inst swapMaster [$db findMaster $larger]
  incr added
}
if {$added < $needed} {
  error "plant: only $added of $needed fill_8 cells of the other region could take a decap_8"
}
puts [format "fault region %s: %d decaps of %.1f pF removed, %d decap_8 of %.1f pF added in %s" \
  $::env(FAULT_REGION) [llength $decaps] [expr {$removed / 1000.0}] $needed \
  [expr {$needed * [dict get $capacitance_of $larger] / 1000.0}] $::env(FAULT_TARGET)]
write_def $::env(FAULT_DEF)
