# spare cells
set spare_types {
  inv   sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  aoi21 sky130_fd_sc_hd__a21oi_2
  oai21 sky130_fd_sc_hd__o21ai_2
  mux2  sky130_fd_sc_hd__mux2_2
  xor2  sky130_fd_sc_hd__xor2_2
  buf   sky130_fd_sc_hd__buf_4
  dff   sky130_fd_sc_hd__dfrtp_2
}
set second_types {inv nand2 aoi21 buf dff}
set tie_master sky130_fd_sc_hd__conb_1
set spare_share 0.02
set spare_range {400 450}
set spare_reach 250.0
set island_places {band "south channel" "north channel" "south gap" "north gap"}
# an island on the band's edge can be seated partly in the rows of a gap between two macros
set place_margin 10.0

# decap capacitance between the rails in fF, from the kit's device models: an AC analysis in
# ngspice at the typical corner and 1.8 V (make decap-capacitance)
set decap_capacitance {
  sky130_fd_sc_hd__decap_12 51.7
  sky130_fd_sc_hd__decap_8  31.7
  sky130_fd_sc_hd__decap_6  21.7
  sky130_fd_sc_hd__decap_4  11.8
  sky130_fd_sc_hd__decap_3  6.8
}
set room_bin 50.0
set room_share 0.5
set clock_ports {clk ring_clk}
# a region may fall this fraction short of its share, because the repair after the decap step
# adds and moves cells and so shifts the shares a little
set region_tolerance 0.02

# spares that an engineering change has put to use, one instance name a line, are left out of
# the tie and load rules
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^spare_i[0-9]+_[a-z0-9]+_[0-9]+$} $line]} {
      error "$::env(SPARES_USED): '$line' is not a spare's name"
    }
    lappend used_spares $line
  }
  close $channel
}

set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : ""}]
set failures 0
set passes 0
set open_items 0

# misses listed in tb/pending as spares-NAME or decap-NAME stay open: printed, and not counted as failures
set pending {}
set pending_file [file join [file dirname [file normalize [info script]]] .. tb pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^${part}-(\\S+)\\s+(.*)\$" $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $channel
}

proc verdict {ok name detail} {
  if {$ok} {
    incr ::passes
    puts [format "PASS %-14s %s" $name $detail]
    if {[dict exists $::pending $name]} {
      incr ::failures
      puts [format "FAIL %-14s listed as pending but met, so its row must go" $name]
    }
  } elseif {[dict exists $::pending $name]} {
    incr ::open_items
    puts [format "OPEN %-14s %s (pending: %s)" $name $detail [dict get $::pending $name]]
  } else {
    incr ::failures
    puts [format "FAIL %-14s %s" $name $detail]
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# a verdict's text with the first ten of its faults and the count of the rest
proc listed {text faults} {
  if {[llength $faults] == 0} {
    return $text
  }
  append text ": " [join [lrange $faults 0 9] {, }]
  if {[llength $faults] > 10} {
    append text " and [expr {[llength $faults] - 10}] more"
  }
  return $text
}

proc cell_centre {inst} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  list [microns [expr {$x + [$master getWidth] / 2.0}]] [microns [expr {$y + [$master getHeight] / 2.0}]]
}

proc read_layout {} {
  foreach file [list $::env(ROUTED_DEF) $::env(ROUTED_NETLIST)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ROUTED_DEF)
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # a component whose master is missing is dropped with a warning only, so the count is compared
  set channel [open $::env(ROUTED_DEF)]
  set declared ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
      break
    }
  }
  close $channel
  set read [llength [$block getInsts]]
  if {$declared eq "" || $declared != $read} {
    error "$::env(ROUTED_DEF) declares '$declared' components, $read were read"
  }
  return $block
}

# input and output signal pins of a master
proc master_pins {name} {
  if {[info exists ::master_pins($name)]} {
    return $::master_pins($name)
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF master $name"
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } else {
      lappend outputs [$mterm getName]
    }
  }
  set ::master_pins($name) [list $inputs $outputs]
}

# cell kinds by master: macro, tap, fill, diode, decap or logic
proc kind {master} {
  set name [$master getName]
  if {[info exists ::kinds($name)]} {
    return $::kinds($name)
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match *__fill_* $name]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diode
  } elseif {[string match *__decap_* $name]} {
    set kind decap
  } else {
    set kind logic
  }
  set ::kinds($name) $kind
}

# macro rows from south to north, each ordered west to east
proc macro_rows {block} {
  set levels [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend levels [[$inst getBBox] yMin] $inst
    }
  }
  set heights [lsort -integer [dict keys $levels]]
  if {[llength $heights] != 2} {
    error "macros stand in [llength $heights] rows, not 2"
  }
  set rows [dict create]
  foreach row {south north} height $heights {
    dict set rows $row [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [dict get $levels $height]]
  }
  return $rows
}

# parts of the core in microns: name x0 y0 x1 y1 of the band, the readback channels, the gaps
# between the macros of a row and the row ends
proc core_parts {block} {
  set rows [macro_rows $block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_x1 [microns [$core xMax]]
  set south [[lindex [dict get $rows south] 0] getBBox]
  set north [[lindex [dict get $rows north] 0] getBBox]
  set parts [list \
    [list "south channel" $core_x0 [microns [$core yMin]] $core_x1 [microns [$south yMin]]] \
    [list band $core_x0 [microns [$south yMax]] $core_x1 [microns [$north yMin]]] \
    [list "north channel" $core_x0 [microns [$north yMax]] $core_x1 [microns [$core yMax]]]]
  foreach row {south north} {
    set edge $core_x0
    foreach inst [dict get $rows $row] {
      set box [$inst getBBox]
      set name [expr {$edge == $core_x0 ? "row end" : "$row gap"}]
      lappend parts [list $name $edge [microns [$box yMin]] [microns [$box xMin]] [microns [$box yMax]]]
      set edge [microns [$box xMax]]
    }
    lappend parts [list "row end" $edge [microns [$box yMin]] $core_x1 [microns [$box yMax]]]
  }
  return $parts
}

# the structural netlist as written by the flow: one flat module of named connections
namespace eval netlist {
  variable tokens {}
  variable at 0
}

proc netlist::take {} {
  variable tokens
  variable at
  if {$at >= [llength $tokens]} {
    error "netlist: the file ends early"
  }
  set token [lindex $tokens $at]
  incr at
  return $token
}

proc netlist::peek {} {
  variable tokens
  variable at
  lindex $tokens $at
}

proc netlist::expect {wanted} {
  set token [take]
  if {$token ne $wanted} {
    variable tokens
    variable at
    error "netlist: '$wanted' expected, '$token' found near '[join [lrange $tokens [expr {$at - 6}] $at] { }]'"
  }
}

proc netlist::identifier {} {
  set token [take]
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $token]} {
    error "netlist: name expected, '$token' found"
  }
  return $token
}

# nets of one expression: a name, a bit of a bus, a constant or a concatenation
proc netlist::nets {} {
  if {[peek] eq "\{"} {
    take
    set found [nets]
    while {[peek] eq ","} {
      take
      lappend found {*}[nets]
    }
    expect "\}"
    return $found
  }
  if {[regexp {^[0-9]+'[bBoOdDhH]} [peek]]} {
    take
    return {}
  }
  set name [identifier]
  if {[peek] eq "\["} {
    take
    set index [take]
    expect "\]"
    append name "\[$index\]"
  }
  list $name
}

# declared names, with one entry a bit for buses
proc netlist::declared {} {
  set bits {}
  if {[peek] eq "\["} {
    take
    set high [take]
    expect :
    set low [take]
    expect "\]"
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend bits $bit
    }
  }
  set names {}
  while 1 {
    set name [identifier]
    lappend names $name
    foreach bit $bits {
      lappend names "$name\[$bit\]"
    }
    if {[take] eq ";"} {
      return $names
    }
  }
}

# instances as name -> master, connections as "instance pin" -> nets, the connected pins of each
# instance, and per net its pins; nets on ports or assignments are external
proc read_netlist {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {//[^\n]*} $text {} text
  set netlist::tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $text]
  set netlist::at 0
  set cells [dict create]
  set pins [dict create]
  set nets [dict create]
  set external [dict create]
  set links [dict create]

  netlist::expect module
  netlist::identifier
  netlist::expect (
  while {[netlist::take] ne ")"} {}
  netlist::expect ";"
  while 1 {
    set word [netlist::peek]
    switch -- $word {
      endmodule {
        netlist::take
        break
      }
      input - output - inout {
        netlist::take
        foreach name [netlist::declared] {
          dict set external $name 1
        }
      }
      wire {
        netlist::take
        netlist::declared
      }
      assign {
        netlist::take
        foreach name [netlist::nets] {
          dict set external $name 1
        }
        netlist::expect =
        foreach name [netlist::nets] {
          dict set external $name 1
        }
        netlist::expect ";"
      }
      default {
        set master [netlist::identifier]
        set name [netlist::identifier]
        if {[dict exists $cells $name]} {
          error "netlist: $name appears twice"
        }
        dict set cells $name $master
        netlist::expect (
        while {[netlist::peek] ne ")"} {
          netlist::expect .
          set pin [netlist::identifier]
          netlist::expect (
          set connected {}
          if {[netlist::peek] ne ")"} {
            set connected [netlist::nets]
          }
          netlist::expect )
          dict set pins "$name $pin" $connected
          if {[llength $connected] > 0} {
            dict lappend links $name $pin
          }
          foreach net $connected {
            dict lappend nets $net [list $name $pin $master]
          }
          if {[netlist::peek] eq ","} {
            netlist::take
          }
        }
        netlist::expect )
        netlist::expect ";"
      }
    }
  }
  if {$netlist::at != [llength $netlist::tokens]} {
    error "netlist: text after endmodule"
  }
  if {[dict size $cells] == 0} {
    error "netlist $path holds no cell"
  }
  dict create cells $cells pins $pins nets $nets external $external links $links
}

# the spares' part of the routed DEF in the same form as the netlist
proc def_view {block names} {
  set cells [dict create]
  set pins [dict create]
  set nets [dict create]
  set external [dict create]
  set clocks [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    dict set cells $name $master
    lassign [master_pins $master] inputs outputs
    foreach pin [concat $inputs $outputs] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        dict set pins "$name $pin" {}
        continue
      }
      set net_name [plain [$net getName]]
      dict set pins "$name $pin" [list $net_name]
      if {[dict exists $nets $net_name]} {
        continue
      }
      dict set nets $net_name [lmap iterm [$net getITerms] {
        set other [$iterm getInst]
        list [plain [$other getName]] [[$iterm getMTerm] getName] [[$other getMaster] getName]
      }]
      if {[llength [$net getBTerms]] > 0} {
        dict set external $net_name 1
      }
      if {[$net getSigType] eq "CLOCK"} {
        dict set clocks $net_name 1
      }
    }
  }
  dict create cells $cells pins $pins nets $nets external $external clocks $clocks
}

# every input on its island's tie net, which only the island's tie drives and only its spares load
proc tie_faults {view islands} {
  set faults {}
  set cells [dict get $view cells]
  set pins [dict get $view pins]
  set nets [dict get $view nets]
  dict for {island members} $islands {
    set tie spare_i${island}_tie_0
    set tie_net spare_i${island}_low
    if {![dict exists $cells $tie]} {
      lappend faults "$tie missing"
    } elseif {[lsearch -exact [concat [dict get $pins "$tie LO"] [dict get $pins "$tie HI"]] $tie_net] < 0} {
      lappend faults "$tie drives no $tie_net"
    }
    if {![dict exists $nets $tie_net]} {
      lappend faults "$tie_net missing"
      continue
    }
    foreach connection [dict get $nets $tie_net] {
      lassign $connection name pin master
      if {$name eq $tie && $pin in {LO HI}} {
        continue
      }
      if {$name ni $members || $pin ni [lindex [master_pins $master] 0]} {
        lappend faults "$tie_net also on $name/$pin"
      }
    }
    if {[dict exists $view external $tie_net]} {
      lappend faults "$tie_net reaches a port or an assignment"
    }
    foreach name $members {
      if {$name in $::used_spares} {
        continue
      }
      foreach pin [lindex [master_pins [dict get $cells $name]] 0] {
        set connected [dict get $pins "$name $pin"]
        if {$connected eq ""} {
          lappend faults "$name/$pin open"
        } elseif {$connected ne [list $tie_net]} {
          lappend faults "$name/$pin on [join $connected { }]"
        }
      }
    }
  }
  return $faults
}

# an output is open or drives a net with nothing else on it
proc load_faults {view islands} {
  set faults {}
  dict for {island members} $islands {
    foreach name $members {
      if {$name in $::used_spares} {
        continue
      }
      foreach pin [lindex [master_pins [dict get $view cells $name]] 1] {
        foreach net [dict get $view pins "$name $pin"] {
          set others [lsearch -all -inline -not -exact [dict get $view nets $net] \
            [list $name $pin [dict get $view cells $name]]]
          set loads [lmap other $others {join [lrange $other 0 1] /}]
          if {[dict exists $view external $net]} {
            lappend loads "a port or an assignment"
          }
          if {[llength $loads] > 0} {
            lappend faults "$name/$pin drives $net into [join [lrange $loads 0 2] { and }]"
          }
        }
      }
    }
  }
  return $faults
}

# a flop's clock pin on a clock net: marked as clock, or shared with a clock tree cell or another flop's clock
proc clock_faults {view islands} {
  set faults {}
  set flops 0
  set used 0
  dict for {island members} $islands {
    foreach name $members {
      if {![string match *_dff_* $name]} {
        continue
      }
      incr flops
      foreach net [dict get $view pins "$name CLK"] {
        set clock [expr {[dict exists $view clocks $net] || $net in {clk ring_clk}}]
        foreach connection [dict get $view nets $net] {
          lassign $connection other pin master
          if {$other ni $members && $other ne "spare_i${island}_tie_0" && ($pin in {CLK GCLK GATE} || [regexp {__(clk|s?dlclkp)} $master])} {
            set clock 1
          }
        }
        # a flop that a change uses must be on a clock, and every other one off it
        if {$name in $::used_spares} {
          incr used
          if {!$clock} {
            lappend faults "$name/CLK of a used flop on $net, no clock"
          }
        } elseif {$clock} {
          lappend faults "$name/CLK on clock net $net"
        }
      }
    }
  }
  list $flops $used $faults
}

proc check_spares {} {
  global spare_types second_types tie_master spare_share spare_range spare_reach island_places place_margin
  set block [read_layout]
  set core [$block getCoreArea]

  # names
  set islands [dict create]
  set ties [dict create]
  set indices [dict create]
  set name_faults {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_i([0-9]{2})_tie_0$} $name -> island]} {
      dict lappend ties $island $inst
      if {$master ne $tie_master} {
        lappend name_faults "$name is $master"
      }
    } elseif {[regexp {^spare_i([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> island type index] && [dict exists $spare_types $type]} {
      dict lappend islands $island $inst
      dict lappend indices "$island $type" $index
      if {$master ne [dict get $spare_types $type]} {
        lappend name_faults "$name is $master"
      }
    } else {
      lappend name_faults "$name unnamed type"
    }
  }
  dict for {key found} $indices {
    set found [lsort -integer $found]
    if {$found ne [lsearch -all $found *]} {
      lappend name_faults "spare_i[lindex $key 0]_[lindex $key 1] numbered [join $found {, }]"
    }
  }
  foreach island [dict keys $ties] {
    if {![dict exists $islands $island]} {
      lappend name_faults "spare_i${island}_tie_0 without spares"
    }
  }
  set spare_count [tcl::mathop::+ 0 {*}[lmap cells [dict values $islands] {llength $cells}]]
  if {$spare_count == 0} {
    error "no spare cell named spare_iNN_TYPE_K in $::env(ROUTED_DEF)"
  }
  verdict [expr {[llength $name_faults] == 0}] names \
    [listed "$spare_count spares and [dict size $ties] tie cells in [dict size $islands] islands" $name_faults]

  # islands
  set parts [core_parts $block]
  set mix [dict create]
  set complete {}
  set island_faults {}
  set place_faults {}
  set table {}
  foreach island [lsort [dict keys $islands]] {
    set insts [dict get $islands $island]
    set held [dict create]
    foreach inst $insts {
      regexp {^spare_i[0-9]{2}_([a-z0-9]+)_} [$inst getName] -> type
      dict incr held $type
      dict incr mix $type
    }
    set missing {}
    set seconds {}
    foreach type [dict keys $spare_types] {
      set count [expr {[dict exists $held $type] ? [dict get $held $type] : 0}]
      if {$count == 0} {
        lappend missing $type
      } elseif {$count == 2 && $type in $second_types} {
        lappend seconds $type
      } elseif {$count > 1} {
        lappend island_faults "i$island holds $count $type"
      }
    }
    if {[llength $missing] > 0} {
      lappend island_faults "i$island lacks [join $missing {, }]"
    } else {
      lappend complete $island
    }
    set tie_count [expr {[dict exists $ties $island] ? [llength [dict get $ties $island]] : 0}]
    if {$tie_count != 1} {
      lappend island_faults "i$island has $tie_count tie cells"
    }

    set members [concat $insts [expr {[dict exists $ties $island] ? [dict get $ties $island] : {}}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [cell_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend place_faults "[$inst getName] [$inst getPlacementStatus]"
      }
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    dict set centres $island [list $centre_x $centre_y]
    set spread 0.0
    foreach inst $members {
      lassign [cell_centre $inst] x y
      set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    set where outside
    foreach part $parts {
      lassign $part part_name x0 y0 x1 y1
      if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
        set where $part_name
        break
      }
    }
    set allowed 0
    foreach part $parts {
      lassign $part part_name x0 y0 x1 y1
      if {$part_name in $island_places && $centre_x >= $x0 && $centre_x <= $x1
          && $centre_y >= $y0 - $place_margin && $centre_y <= $y1 + $place_margin} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend place_faults [format "i%s in the %s at %.1f %.1f" $island $where $centre_x $centre_y]
    }
    lappend table [format "i%-6s %9.1f %9.1f  %-13s %d/9  %-22s %5d %7.1f" $island $centre_x $centre_y $where \
      [expr {9 - [llength $missing]}] [join $seconds ,] [llength $insts] $spread]
  }
  puts [format "%-7s %9s %9s  %-13s %-4s  %-22s %5s %7s" island "x (um)" "y (um)" place types "second cells" spares "spread"]
  foreach line $table {
    puts $line
  }
  puts "mix: [join [lmap type [dict keys $spare_types] {format "%s %d" $type [expr {[dict exists $mix $type] ? [dict get $mix $type] : 0}]}] {, }], tie [tcl::mathop::+ 0 {*}[lmap list [dict values $ties] {llength $list}]]"
  verdict [expr {[llength $island_faults] == 0}] islands \
    [listed "[llength $complete] of [dict size $islands] islands hold every type, with one tie each" $island_faults]
  verdict [expr {[llength $place_faults] == 0}] places [listed "island centres in the [join $island_places {, }]" $place_faults]

  # count against the synthesized cells, which include the macros
  set synthesized ""
  if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set synthesized $::env(SYNTH_CELLS)
  } else {
    set channel [open $::env(SYNTH_RESULTS)]
    foreach line [split [read $channel] "\n"] {
      regexp {^cells\s+([0-9]+)\s*$} $line -> synthesized
    }
    close $channel
    if {$synthesized eq ""} {
      error "no cell count in $::env(SYNTH_RESULTS)"
    }
    set macros [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]
    set synthesized [expr {$synthesized - $macros}]
  }
  set target [expr {round($spare_share * $synthesized)}]
  lassign $spare_range low high
  verdict [expr {$spare_count >= $low && $spare_count <= $high && $target >= $low && $target <= $high}] count \
    [format "%d spares, %.2f%% of %d synthesized cells, target %d, range %d to %d" \
      $spare_count [expr {100.0 * $spare_count / $synthesized}] $synthesized $target $low $high]

  # reach of the complete islands
  set worst -1.0
  set worst_cell ""
  set logic 0
  set points [lmap island $complete {dict get $centres $island}]
  foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] ne "logic" || [string match spare_* [$inst getName]]} {
      continue
    }
    incr logic
    lassign [cell_centre $inst] x y
    set nearest ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      set worst_cell [plain [$inst getName]]
      break
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [plain [$inst getName]]
    }
  }
  if {$logic == 0} {
    error "no logic cell in $::env(ROUTED_DEF)"
  }
  if {$worst < 0} {
    verdict 0 reach "no island holds every type"
  } else {
    verdict [expr {$worst <= $spare_reach}] reach \
      [format "worst %.1f um from a complete island, %s, over %d logic cells, limit %.0f um" $worst $worst_cell $logic $spare_reach]
  }

  # connections in the routed DEF
  set members [dict create]
  dict for {island insts} $islands {
    dict set members $island [lmap inst $insts {plain [$inst getName]}]
  }
  set names [concat {*}[dict values $members] [lmap inst [concat {*}[dict values $ties]] {plain [$inst getName]}]]
  set view [def_view $block $names]
  set faults [tie_faults $view $members]
  verdict [expr {[llength $faults] == 0}] tied [listed "every spare input on its island's tie net" $faults]
  set faults [load_faults $view $members]
  verdict [expr {[llength $faults] == 0}] open [listed "no spare output with a load" $faults]
  lassign [clock_faults $view $members] flops used faults
  verdict [expr {$flops > 0 && [llength $faults] == 0}] clock \
    [listed "$flops spare flops, none clocked but the $used used by a change" $faults]

  # the same in the routed netlist
  if {[catch {read_netlist $::env(ROUTED_NETLIST)} netlist]} {
    verdict 0 netlist "the netlist could not be read: $netlist"
    return
  }
  set netlist_names [lsearch -all -inline -glob [dict keys [dict get $netlist cells]] spare_*]
  set differences {}
  foreach name $names {
    if {![dict exists $netlist cells $name]} {
      lappend differences "$name missing"
    } elseif {[dict get $netlist cells $name] ne [dict get $view cells $name]} {
      lappend differences "$name is [dict get $netlist cells $name]"
    }
  }
  foreach name $netlist_names {
    if {$name ni $names} {
      lappend differences "$name not in the DEF"
    }
  }
  verdict [expr {[llength $differences] == 0}] netlist [listed "[llength $netlist_names] spare and tie cells, as in the DEF" $differences]

  # spares of both files; pins the netlist leaves out are open
  set shared [dict create]
  dict for {island island_names} $members {
    dict set shared $island [lmap name $island_names {
      if {![dict exists $netlist cells $name]} continue
      set name
    }]
  }
  foreach name $netlist_names {
    foreach pin [concat {*}[master_pins [dict get $netlist cells $name]]] {
      if {![dict exists $netlist pins "$name $pin"]} {
        dict set netlist pins "$name $pin" {}
      }
    }
  }
  set faults [tie_faults $netlist $shared]
  verdict [expr {[llength $faults] == 0}] netlist_tied [listed "every spare input on its island's tie net" $faults]
  set faults [load_faults $netlist $shared]
  verdict [expr {[llength $faults] == 0}] netlist_open [listed "no spare output with a load" $faults]
  dict set netlist clocks {}
  lassign [clock_faults $netlist $shared] flops used faults
  verdict [expr {$flops > 0 && [llength $faults] == 0}] netlist_clock \
    [listed "$flops spare flops, none clocked but the $used used by a change" $faults]
}

# add a box of one row to the bin line of its centre, split between the bin columns it covers,
# or whole to the bin of its centre
proc add_to_bins {bins_name box grid {whole 0}} {
  upvar $bins_name bins
  lassign $box x0 y0 x1 y1
  lassign $grid origin_x origin_y size columns lines
  set line [expr {min($lines - 1, max(0, int(floor((($y0 + $y1) / 2.0 - $origin_y) / $size))))}]
  if {$whole} {
    set column [expr {min($columns - 1, max(0, int(floor((($x0 + $x1) / 2.0 - $origin_x) / $size))))}]
    set key $column,$line
    if {![info exists bins($key)]} {
      set bins($key) 0.0
    }
    set bins($key) [expr {$bins($key) + ($x1 - $x0) * ($y1 - $y0)}]
    return
  }
  set first_column [expr {max(0, int(floor(($x0 - $origin_x) / $size)))}]
  set last_column [expr {min($columns - 1, int(floor(($x1 - $origin_x) / $size)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left [expr {max($x0, $origin_x + $column * $size)}]
    set right [expr {min($x1, $origin_x + ($column + 1) * $size)}]
    if {$right > $left} {
      set key $column,$line
      if {![info exists bins($key)]} {
        set bins($key) 0.0
      }
      set bins($key) [expr {$bins($key) + ($right - $left) * ($y1 - $y0)}]
    }
  }
}

# the region of a point: the first box that holds it, else the rest of the core
proc region_of {regions x y} {
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

proc check_decap {} {
  global decap_capacitance room_bin room_share clock_ports region_tolerance
  set block [read_layout]
  set core [$block getCoreArea]
  set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
  set settings [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
  if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
  }
  namespace eval flow [list source $settings]
  if {![info exists flow::decap_budget] || ![string is double -strict $flow::decap_budget] || $flow::decap_budget <= 0} {
    error "no decap_budget in $settings"
  }
  set budget $flow::decap_budget
  if {![info exists flow::decap_clock_share] || ![string is double -strict $flow::decap_clock_share]} {
    error "no decap_clock_share in $settings"
  }

  # fence boxes as the placement stage anchors them; the rest of the core is a region of its own
  set rows [macro_rows $block]
  set band_y0 [microns [[[lindex [dict get $rows south] 0] getBBox] yMax]]
  set band_y1 [microns [[[lindex [dict get $rows north] 0] getBBox] yMin]]
  set anchors [dict create west [lindex $core_box 0] east [lindex $core_box 2] \
    centre [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2.0}] \
    south $band_y0 north $band_y1 middle [expr {($band_y0 + $band_y1) / 2.0}]]
  set column 0
  foreach inst [dict get $rows north] {
    dict set anchors col$column [microns [[$inst getBBox] xMin]]
    incr column
  }
  set regions {}
  foreach {name edges} $flow::region_boxes {
    set box {}
    foreach place [lmap index {0 2 1 3} {lindex $edges $index}] {
      if {![regexp {^([a-z]+[0-9]*)([-+][0-9.]+)?$} $place -> anchor offset] || ![dict exists $anchors $anchor]} {
        error "cannot read the region edge $place of $name"
      }
      lappend box [expr {[dict get $anchors $anchor] + ($offset eq "" ? 0.0 : $offset)}]
    }
    lappend regions $name $box
  }
  foreach {name box} $regions {
    puts [format "box %s %.3f %.3f %.3f %.3f" $name {*}$box]
  }

  # clock drivers, traced from the clock ports through buffers, inverters and clock gates
  set nets {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on the clock port $port"
    }
    lappend nets [$bterm getNet]
  }
  set drivers [dict create]
  set clock_pins 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $drivers [$inst getName]]} {
          continue
        }
        set inputs 0
        set output ""
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set output $pin
          }
        }
        if {[[$inst getMaster] isBlock] || $output eq "" || ($inputs != 1 && [$inst findITerm GCLK] eq "NULL")} {
          continue
        }
        set loads 0
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && [kind [[$load getInst] getMaster]] ne "diode"} {
            incr loads
          }
        }
        dict set drivers [$inst getName] [list $loads [region_of $regions {*}[cell_centre $inst]]]
        incr clock_pins $loads
        lappend next [$output getNet]
      }
    }
    set nets $next
  }
  if {$clock_pins == 0} {
    error "no clock pin is reached from [join $clock_ports {, }]"
  }

  # shares in fF: the clock share by the clock pins of the drivers in a region, the logic share
  # by the region's area of logic cells, which are the standard cells but clock drivers, spares
  # and physical cells
  set clock_budget [expr {1000.0 * $budget * $flow::decap_clock_share}]
  set logic_budget [expr {1000.0 * $budget - $clock_budget}]
  set names [concat [dict keys $regions] rest]
  foreach name $names {
    dict set clock_part $name 0.0
    dict set logic_area $name 0.0
  }
  dict for {name driver} $drivers {
    lassign $driver loads where
    dict set clock_part $where [expr {[dict get $clock_part $where] + $clock_budget * $loads / $clock_pins}]
  }
  set logic_total 0.0
  foreach inst [$block getInsts] {
    if {[kind [$inst getMaster]] ne "logic" || [string match spare_* [$inst getName]]
        || [dict exists $drivers [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set where [region_of $regions {*}[cell_centre $inst]]
    dict set logic_area $where [expr {[dict get $logic_area $where] + $area}]
    set logic_total [expr {$logic_total + $area}]
  }
  foreach name $names {
    dict set logic_part $name [expr {$logic_budget * [dict get $logic_area $name] / $logic_total}]
    dict set share $name [expr {[dict get $clock_part $name] + [dict get $logic_part $name]}]
  }

  # decaps by region
  set macros {}
  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [kind $master] {
      macro {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [plain [$inst getName]]]
      }
      decap {
        lappend decaps $inst
      }
    }
  }
  if {[llength $decaps] == 0} {
    error "no decap cell in $::env(ROUTED_DEF)"
  }
  set counts [dict create]
  set unknown {}
  foreach inst $decaps {
    set master [[$inst getMaster] getName]
    if {![dict exists $decap_capacitance $master]} {
      lappend unknown $master
      continue
    }
    set where [region_of $regions {*}[cell_centre $inst]]
    dict incr counts "$where $master"
    dict incr counts "total $master"
  }

  # capacitance summed in tenths of a femtofarad, so that the total compares exactly
  set masters [dict keys $decap_capacitance]
  set header [format "%-10s %9s %9s %9s %7s %10s %10s" region clock_pF logic_pF share_pF decaps um2 pF]
  foreach master $masters {
    append header [format " %9s" [string map {sky130_fd_sc_hd__ {}} $master]]
  }
  puts $header
  foreach name [concat $names total] {
    set cells 0
    set area 0.0
    set tenths 0
    set columns ""
    foreach master $masters {
      set count [expr {[dict exists $counts "$name $master"] ? [dict get $counts "$name $master"] : 0}]
      set size [[ord::get_db] findMaster $master]
      incr cells $count
      set area [expr {$area + $count * [microns [$size getWidth]] * [microns [$size getHeight]]}]
      incr tenths [expr {$count * round(10 * [dict get $decap_capacitance $master])}]
      append columns [format " %9d" $count]
    }
    if {$name eq "total"} {
      set parts [list [expr {$clock_budget / 1000.0}] [expr {$logic_budget / 1000.0}] $budget]
    } else {
      set parts [list [expr {[dict get $clock_part $name] / 1000.0}] [expr {[dict get $logic_part $name] / 1000.0}] \
        [expr {[dict get $share $name] / 1000.0}]]
      dict set placed $name [expr {$tenths / 10.0}]
    }
    puts [format "%-10s %9.1f %9.1f %9.1f %7d %10.0f %10.3f%s" $name {*}$parts $cells $area [expr {$tenths / 10000.0}] $columns]
  }
  set total $tenths
  verdict [expr {[llength $unknown] == 0 && $total >= round($budget * 10000)}] budget \
    [listed [format "%.4f pF placed, budget %s pF" [expr {$total / 10000.0}] $budget] \
      [lmap master [lsort -unique $unknown] {format "no capacitance for %s" $master}]]

  # each region against its share; a region may hold more, from a neighbour that was short
  foreach name $names {
    set needed [expr {(1.0 - $region_tolerance) * [dict get $share $name]}]
    verdict [expr {[dict get $placed $name] >= $needed}] $name \
      [format "%.1f pF placed, share %.1f pF (clock %.1f, logic %.1f), at least %.1f pF" \
        [expr {[dict get $placed $name] / 1000.0}] [expr {[dict get $share $name] / 1000.0}] \
        [expr {[dict get $clock_part $name] / 1000.0}] [expr {[dict get $logic_part $name] / 1000.0}] [expr {$needed / 1000.0}]]
  }

  # legal row sites inside the core, clear of the macros
  set row_index [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend row_index $y [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  set faults {}
  foreach inst $decaps {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name [$inst getPlacementStatus]"
      continue
    }
    set on_site 0
    if {[dict exists $row_index $y]} {
      foreach row [dict get $row_index $y] {
        lassign $row x0 x1 step row_orient
        set flipped [dict get {R0 MY MX R180} $row_orient]
        if {$x >= $x0 && [$box xMax] <= $x1 && ($x - $x0) % $step == 0 && $orient in [list $row_orient $flipped]} {
          set on_site 1
        }
      }
    }
    if {!$on_site} {
      lappend faults [format "%s off a row site at %.3f %.3f %s" $name [microns $x] [microns $y] $orient]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1 macro_name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name over $macro_name"
      }
    }
  }
  verdict [expr {[llength $faults] == 0}] rows [listed "[llength $decaps] decaps on row sites inside the core, clear of the macros" $faults]

  # room for repair buffers: decaps against the row area that other cells leave free, by bin;
  # a decap counts whole in the bin of its centre, as the placement counts it
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set columns [expr {int(ceil(($core_x1 - $core_x0) / $room_bin))}]
  set lines [expr {int(ceil(($core_y1 - $core_y0) / $room_bin))}]
  set grid [list $core_x0 $core_y0 $room_bin $columns $lines]
  array set row_bins {}
  array set used_bins {}
  array set decap_bins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_to_bins row_bins [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] $grid
  }
  foreach inst [$block getInsts] {
    set kind [kind [$inst getMaster]]
    if {$kind in {fill macro}} {
      continue
    }
    set box [$inst getBBox]
    set microns_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {$kind eq "decap"} {
      add_to_bins decap_bins $microns_box $grid 1
    } else {
      add_to_bins used_bins $microns_box $grid
    }
  }
  # the placement counts whole sites on either side of a bin edge, so one site a row is allowed
  set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
  set worst -1.0
  set worst_bin ""
  set crowded 0
  foreach key [array names decap_bins] {
    set row_area [expr {[info exists row_bins($key)] ? $row_bins($key) : 0.0}]
    set free [expr {$row_area - ([info exists used_bins($key)] ? $used_bins($key) : 0.0)}]
    set share [expr {$free > 0 ? $decap_bins($key) / $free : 1e9}]
    if {$decap_bins($key) > $room_share * $free + $row_area * $site_width / $room_bin} {
      incr crowded
    }
    if {$share > $worst} {
      set worst $share
      lassign [split $key ,] column line
      set worst_bin [format "%.0f %.0f, %.0f of %.0f um2 free" \
        [expr {$core_x0 + $column * $room_bin}] [expr {$core_y0 + $line * $room_bin}] $decap_bins($key) $free]
    }
  }
  verdict [expr {$crowded == 0}] room \
    [format "%d of %d bins of %.0f um with decaps over %.0f%% of the free row area and a site a row, worst %.1f%% at %s" \
      $crowded [expr {$columns * $lines}] $room_bin [expr {100 * $room_share}] [expr {100 * $worst}] $worst_bin]

  # supply pins only in the routed netlist
  if {[catch {read_netlist $::env(ROUTED_NETLIST)} netlist]} {
    verdict 0 netlist "the netlist could not be read: $netlist"
    return
  }
  set count 0
  set connected {}
  dict for {name master} [dict get $netlist cells] {
    if {![string match *__decap_* $master]} {
      continue
    }
    incr count
    if {[dict exists $netlist links $name]} {
      foreach pin [dict get $netlist links $name] {
        lappend connected "$name/$pin on [join [dict get $netlist pins "$name $pin"] { }]"
      }
    }
  }
  if {[llength $connected] == 0} {
    verdict 1 netlist "$count decap cells in the netlist, none connected"
  } else {
    verdict 0 netlist [listed "decap cells connected in the netlist" $connected]
  }
}

if {$part ni {spares decap}} {
  verdict 0 run "CHECK_PART must be spares or decap, not '$part'"
} elseif {[catch {check_$part} message]} {
  verdict 0 run "the check could not run: $message"
}
if {$open_items > 0} {
  puts "$open_items open, listed in tb/pending"
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
