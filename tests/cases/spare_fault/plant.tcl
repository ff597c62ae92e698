# deliberate faults for the spare check, in copies of the routed DEF and netlist: the island that
# alone reaches the most logic cells removed, one spare input left open and one spare output loaded
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 250.0

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# islands and the logic cells that only one of them reaches
set islands [dict create]
set logic {}
set diode ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^spare_i([0-9]{2})_} $name -> island]} {
    dict lappend islands $island $inst
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    if {[regexp {^[A-Za-z0-9_]+$} $name]} {
      set diode $inst
    }
  } elseif {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
            && ![regexp {__(fill|decap)_} [$master getName]]} {
    lappend logic $inst
  }
}
if {[dict size $islands] < 3 || $diode eq ""} {
  error "plant: three islands and an antenna diode are needed, [dict size $islands] islands found"
}
set centres [dict create]
dict for {island insts} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $island [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set alone [dict create]
foreach inst $logic {
  lassign [centre $inst] x y
  set within {}
  dict for {island point} $centres {
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} {
      lappend within $island
    }
  }
  if {[llength $within] == 1} {
    dict incr alone [lindex $within 0]
  }
}
if {[dict size $alone] == 0} {
  error "plant: every logic cell is within reach of two islands, so no single island can be missed"
}
set removed [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
set others [lsort [lsearch -all -inline -not -exact [dict keys $islands] $removed]]
set opened [lindex $others 0]
set loaded [lindex $others 1]

# the DEF
foreach inst [dict get $islands $removed] {
  odb::dbInst_destroy $inst
}
set tie_net [$block findNet spare_i${removed}_low]
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
puts "fault island $removed, alone in reach of [dict get $alone $removed] logic cells"

set input [[$block findInst spare_i${opened}_nand2_0] findITerm B]
$input disconnect
puts "fault input spare_i${opened}_nand2_0/B"

set diode_pin [$diode findITerm DIODE]
set diode_name [$diode getName]
$diode_pin disconnect
set load_net [odb::dbNet_create $block spare_fault_load]
$diode_pin connect $load_net
[[$block findInst spare_i${loaded}_inv_0] findITerm Y] connect $load_net
puts "fault output spare_i${loaded}_inv_0/Y"
write_def $::env(FAULT_DEF)

# the netlist, statement by statement
set channel [open $::env(ROUTED_NETLIST)]
set statements [split [read $channel] ";"]
close $channel
set kept {}
set edits 0
foreach statement $statements {
  if {[regexp {^\s*\S+\s+spare_i([0-9]{2})_\S+\s*\(} $statement -> island] && $island eq $removed} {
    incr edits
    continue
  }
  if {[regexp "^\\s*wire\\s+spare_i${removed}_low\\s*\$" $statement]} {
    continue
  }
  if {[regexp "^\\s*\\S+\\s+spare_i${opened}_nand2_0\\s*\\(" $statement]} {
    incr edits [regsub "\\.B\\(\\s*spare_i${opened}_low\\s*\\)" $statement ".B()" statement]
  }
  if {[regexp "^\\s*\\S+\\s+spare_i${loaded}_inv_0\\s*\\(" $statement]} {
    if {![regsub {\.Y\([^)]*\)} $statement ".Y(spare_fault_load)" statement]} {
      regsub {\)\s*$} $statement ",\n    .Y(spare_fault_load))" statement
    }
    incr edits
  }
  if {[regexp "^\\s*\\S+\\s+$diode_name\\s*\\(" $statement]} {
    incr edits [regsub {\.DIODE\([^)]*\)} $statement ".DIODE(spare_fault_load)" statement]
  }
  lappend kept $statement
}
set expected [expr {[llength [dict get $islands $removed]] + 3}]
if {$edits != $expected} {
  error "plant: $edits of $expected netlist edits made"
}
set text [join $kept ";"]
regsub {\n\s*wire } $text "\n wire spare_fault_load;\n wire " text
set channel [open $::env(FAULT_NETLIST) w]
puts -nonewline $channel $text
close $channel
