# targets of the floorplan and of scan
set utilization_range {45.5 46.5}
set aspect_range {1.58 1.62}
set min_readback_channel 50.0
set min_row_gap 59.5
set min_edge_margin 14.0
set macro_grid_pitch 6.9
set macro_grid_offset 0.8
set max_region_density 65.0
set scan_chains 8
set ring_chain 7
set top_signal_layer met4

# release 1.2's outline and macros, which release 2.0 keeps
set released_core {10.12 10.88 2969.76 1857.76}
set released_macros {
  u_capture_lo_ram.u_macro_lo 33.58 1385.16 R0
  u_capture_lo_ram.u_macro_hi 776.94 1385.16 R0
  u_template_ram.u_macro_lo 1519.84 1385.16 R0
  u_template_ram.u_macro_hi 2263.20 1385.16 R0
  u_capture_hi_ram.u_macro_lo 33.58 67.26 MX
  u_capture_hi_ram.u_macro_hi 776.94 67.26 MX
  u_script_ram.u_macro_lo 1519.84 67.26 MX
  u_script_ram.u_macro_hi 2263.20 67.26 MX
}

set failures 0
set passes 0
set open_items 0

# misses listed in tb/pending as floorplan-NAME stay open: printed, and not counted as failures
set pending {}
set pending_file [file join [file dirname [file normalize [info script]]] .. tb pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^floorplan-(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $channel
}

proc verdict {ok name detail} {
  if {$ok} {
    incr ::passes
    puts [format "PASS %-22s %s" $name $detail]
    if {[dict exists $::pending $name]} {
      incr ::failures
      puts [format "FAIL %-22s listed as pending but met, so its row must go" $name]
    }
  } elseif {[dict exists $::pending $name]} {
    incr ::open_items
    puts [format "OPEN %-22s %s (pending: %s)" $name $detail [dict get $::pending $name]]
  } else {
    incr ::failures
    puts [format "FAIL %-22s %s" $name $detail]
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {inst} {
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
  }]
  expr {[lsort $signals] eq {A X}}
}

# port that drives a pin through buffers, inverters and clock gates
proc root_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set next [$driver findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# scan-in pins and scan-out ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        } elseif {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc run_checks {} {
  global utilization_range aspect_range min_readback_channel \
    min_row_gap min_edge_margin macro_grid_pitch macro_grid_offset max_region_density \
    scan_chains ring_chain top_signal_layer released_core released_macros
  set flow_folder [file join [file dirname [file normalize [info script]]] .. flow]
  set settings [file join $flow_folder settings.tcl]
  if {[info exists ::env(FLOW_SETTINGS)]} {
    set settings $::env(FLOW_SETTINGS)
  }
  namespace eval flow [list source $settings]
  source [file join $flow_folder abstract.tcl]

  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set ::dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_x1 [microns [$core xMax]]
  set core_y1 [microns [$core yMax]]
  set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

  # flow settings
  regexp {^(\w+)-(\w+)$} $flow::signal_layers -> low high
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] settings_signal "signal layers $flow::signal_layers"
  regexp {^(\w+)-(\w+)$} $flow::clock_layers -> low high
  verdict [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level}] settings_clock "clock layers $flow::clock_layers"
  verdict [expr {$flow::core_area eq $released_core}] settings_floorplan "core $flow::core_area, release 1.2's $released_core"
  verdict [expr {$flow::placement_density * 100.0 < $max_region_density}] settings_density "placement density $flow::placement_density"

  # utilization and outline
  set macros {}
  set macro_area 0.0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + [area $inst]}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      lappend cells $inst
      set cell_area [expr {$cell_area + [area $inst]}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  lassign [netlist_area $::env(FLOORPLAN_DEF)] netlist_area netlist_cells
  set utilization_pct [expr {100.0 * $netlist_area / $core_area}]
  verdict [expr {$utilization_pct >= [lindex $utilization_range 0] && $utilization_pct <= [lindex $utilization_range 1]}] utilization \
    [format "starting %.2f%%: %d cells of %.0f um2 with the macros, before the scan swap, over a core of %.0f um2, range %s%%" \
      $utilization_pct $netlist_cells $netlist_area $core_area [join $utilization_range " to "]]
  set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] aspect \
    [format "%.3f, %.2f x %.2f um, range %s" $aspect [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [join $aspect_range " to "]]
  puts [format "INFO placed cells %.0f um2, %.1f%% of the core less the macros" $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

  # macro rows
  set rows [dict create]
  foreach inst $macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set heights [lsort -integer [dict keys $rows]]
  set counts [lmap height $heights {llength [dict get $rows $height]}]
  verdict [expr {$counts eq {4 4}}] macro_rows "macros a row from south: $counts"
  if {$counts ne {4 4}} {
    error "the macro checks need two rows of four"
  }
  set ordered [dict create]
  foreach row {south north} height $heights {
    dict set ordered $row [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} [dict get $rows $height]]
  }
  set bounds [dict create]
  foreach row {south north} {
    set box [[lindex [dict get $ordered $row] 0] getBBox]
    dict set bounds $row [list [microns [$box yMin]] [microns [$box yMax]]]
  }

  # orientation and sides
  set wanted {south MX north R0}
  set wrong {}
  foreach row {south north} {
    foreach inst [dict get $ordered $row] {
      if {[$inst getOrient] ne [dict get $wanted $row]} {
        lappend wrong "[plain [$inst getName]] [$inst getOrient]"
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] macro_orientation "north R0, south MX [join $wrong {, }]"
  set capture_east 0.0
  set transmit_west ""
  set misplaced {}
  foreach row {south north} {
    foreach inst [dict get $ordered $row] {
      set name [plain [$inst getName]]
      set box [$inst getBBox]
      if {[string match *capture* $name]} {
        set capture_east [expr {max($capture_east, [microns [$box xMax]])}]
      } else {
        set west [microns [$box xMin]]
        set transmit_west [expr {$transmit_west eq "" ? $west : min($transmit_west, $west)}]
      }
      if {([string match *template* $name] && $row ne "north") || ([string match *script* $name] && $row ne "south")} {
        lappend misplaced $name
      }
    }
  }
  verdict [expr {[llength $misplaced] == 0 && $transmit_west ne "" && $capture_east < $transmit_west}] macro_sides \
    "captures west of templates and script, templates north, script south [join $misplaced {, }]"

  # channels, strips and gaps
  set south_channel [expr {[lindex [dict get $bounds south] 0] - $core_y0}]
  set north_channel [expr {$core_y1 - [lindex [dict get $bounds north] 1]}]
  verdict [expr {min($south_channel, $north_channel) >= $min_readback_channel}] readback_channels \
    [format "%.2f and %.2f um" $south_channel $north_channel]
  set gaps {}
  set margins {}
  foreach row {south north} {
    set edge $core_x0
    foreach inst [dict get $ordered $row] {
      set box [$inst getBBox]
      set space [expr {[microns [$box xMin]] - $edge}]
      if {$edge == $core_x0} {
        lappend margins $space
      } else {
        lappend gaps $space
      }
      set edge [microns [$box xMax]]
    }
    lappend margins [expr {$core_x1 - $edge}]
  }
  verdict [expr {[tcl::mathfunc::min {*}$gaps] >= $min_row_gap}] row_gaps \
    [format "narrowest %.2f um" [tcl::mathfunc::min {*}$gaps]]
  verdict [expr {[tcl::mathfunc::min {*}$margins] >= $min_edge_margin}] edge_margins \
    [format "row ends %s um" [join [lmap margin $margins {format %.2f $margin}] {, }]]

  # routing grid, core and overlaps
  set off_grid {}
  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    set residue [expr {fmod($top - $macro_grid_offset + 100 * $macro_grid_pitch, $macro_grid_pitch)}]
    if {min($residue, $macro_grid_pitch - $residue) > 0.005} {
      lappend off_grid [plain [$inst getName]]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [plain [$inst getName]]
    }
  }
  verdict [expr {[llength $off_grid] == 0}] macro_grid "tops $macro_grid_offset um above a multiple of $macro_grid_pitch um [join $off_grid {, }]"
  verdict [expr {[llength $outside] == 0}] macro_core "inside the core [join $outside {, }]"

  # keep-outs: no row within the flow's keep-out of a macro, so that no cell can be legalized there;
  # global placement still leaves some cells over macros, which are counted
  set keepout [expr {round($flow::macro_halo * $::dbu)}]
  set rows_inside 0
  set cells_over 0
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
        incr rows_inside
      }
    }
    foreach cell $cells {
      set cell_box [$cell getBBox]
      set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
      set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr cells_over
      }
    }
  }
  verdict [expr {$flow::macro_halo > 0 && $rows_inside == 0}] keepouts \
    [format "%d rows within %.1f um of a macro, %d cells (%.1f%%) over a macro or its keep-out before legalization" \
      $rows_inside $flow::macro_halo $cells_over [expr {100.0 * $cells_over / [llength $cells]}]]

  # pin sides
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set south_gaps {}
  set north_gaps {}
  foreach row {south north} {
    set insts [dict get $ordered $row]
    set candidates {}
    for {set i 1} {$i < [llength $insts]} {incr i} {
      set x0 [microns [[[lindex $insts [expr {$i - 1}]] getBBox] xMax]]
      set x1 [microns [[[lindex $insts $i] getBBox] xMin]]
      lappend candidates [list $x0 $x1 [expr {abs(($x0 + $x1) / 2.0 - $centre_x)}]]
    }
    set nearest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 2}]]
    foreach candidate $candidates {
      if {[lindex $candidate 2] <= $nearest + 1.0} {
        lappend ${row}_gaps [lrange $candidate 0 1]
      }
    }
  }
  set band [list [lindex [dict get $bounds south] 1] [lindex [dict get $bounds north] 0]]
  set ring_scan [list "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]"]
  set sides {rx_* left tx_* right trig_* bottom scan_* bottom test_mode bottom clk bottom rst_n bottom ring_* top}
  set wrong {}
  set layer_faults {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
      continue
    }
    set name [$bterm getName]
    incr ports
    set side [expr {$name in $ring_scan ? "top" : ""}]
    foreach {pattern edge} [expr {$side eq "" ? $sides : {}}] {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} {
      lappend wrong "$name unplaced or unassigned"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend layer_faults $name
        }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set on_edge [dict get {left 0 bottom 1 right 2 top 3} $side]
        set edge_value [lindex $die_box $on_edge]
        set box_value [lindex [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $on_edge]
        set ok [expr {$box_value == $edge_value}]
        if {$side in {left right} && ($y < [lindex $band 0] || $y > [lindex $band 1])} {
          set ok 0
        }
        set gaps ""
        if {$side eq "bottom"} {
          set gaps $south_gaps
        } elseif {$side eq "top"} {
          set gaps $north_gaps
        }
        if {$gaps ne ""} {
          set inside 0
          foreach gap $gaps {
            if {$x >= [lindex $gap 0] && $x <= [lindex $gap 1]} {
              set inside 1
            }
          }
          set ok [expr {$ok && $inside}]
        }
        if {!$ok} {
          lappend wrong [format "%s at %.1f %.1f" $name $x $y]
        }
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides "$ports ports [join [lrange $wrong 0 9] {, }]"
  verdict [expr {[llength $layer_faults] == 0}] pin_layers "signal pins up to $top_signal_layer [join [lrange $layer_faults 0 9] {, }]"

  # outline, pins and macros of release 1.2
  set released [read_abstract $flow::released_abstract]
  lassign [dict get $released size] width height
  set outline [format "die %.3f x %.3f um, released %s x %s um" [microns [$die dx]] [microns [$die dy]] $width $height]
  set core_now [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [microns $value]}]
  set same_core [expr {[join $core_now] eq [join [lmap value $released_core {format %.2f $value}]]}]
  verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs([microns [$die dx]] - $width) < 0.0005 && abs([microns [$die dy]] - $height) < 0.0005 && $same_core}] \
    outline_released "$outline, core $core_now"
  set released_pins [dict get $released pins]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $released_pins $name]} {
      lappend moved "$name not released"
      continue
    }
    lassign [dict get $released_pins $name] layer x0 y0 x1 y1
    set wanted [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    set found {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$found ne [list [list $layer {*}$wanted]]} {
      lappend moved "$name at $found"
    }
    dict unset released_pins $name
  }
  foreach name [dict keys $released_pins] {
    lappend moved "$name missing"
  }
  verdict [expr {[llength $moved] == 0}] pins_released "every signal pin as in $flow::released_abstract [join [lrange $moved 0 9] {, }]"
  set by_name [dict create]
  foreach inst $macros {
    dict set by_name [plain [$inst getName]] $inst
  }
  set misplaced {}
  foreach {name x y orientation} $released_macros {
    if {![dict exists $by_name $name]} {
      lappend misplaced "$name missing"
      continue
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] origin_x origin_y
    if {$origin_x != round($x * $::dbu) || $origin_y != round($y * $::dbu) || [$inst getOrient] ne $orientation} {
      lappend misplaced [format "%s at %.2f %.2f %s" $name [microns $origin_x] [microns $origin_y] [$inst getOrient]]
    }
  }
  verdict [expr {[llength $misplaced] == 0 && [llength $macros] == [llength $released_macros] / 4}] macros_released \
    "[llength $macros] macros at release 1.2's locations and orientations [join $misplaced {, }]"

  # signal wires above the top signal layer
  set high_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high_nets [$net getName]
        }
      }
    }
  }
  verdict [expr {[llength $high_nets] == 0}] signal_layers "no signal shape above $top_signal_layer [join [lrange [lsort -unique $high_nets] 0 9] {, }]"

  # density by region, cells over free rows, the open area outside the fences as gaps
  set fenced_cells 0.0
  set fenced_rows 0.0
  set dense {}
  set table {}
  set regions [$block getRegions]
  foreach region $regions {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lassign [region_fill $block $boxes] cells_in rows_in
    set fenced_cells [expr {$fenced_cells + $cells_in}]
    set fenced_rows [expr {$fenced_rows + $rows_in}]
    set density [expr {100.0 * $cells_in / $rows_in}]
    lappend table [format "%s %.1f%%" [$region getName] $density]
    if {$density > $max_region_density} {
      lappend dense [$region getName]
    }
  }
  lassign [region_fill $block [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]] all_cells all_rows
  set density [expr {100.0 * ($all_cells - $fenced_cells) / ($all_rows - $fenced_rows)}]
  lappend table [format "gaps %.1f%%" $density]
  if {$density > $max_region_density} {
    lappend dense gaps
  }
  verdict [expr {[llength $regions] > 0 && [llength $dense] == 0}] region_density "[join $table {, }], limit $max_region_density%"

  # scan chains
  set scan_flops [dict create]
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict set scan_flops $inst 0
    }
  }
  set chain_faults {}
  set stitched 0
  set summary {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set last ""
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend chain_faults "chain $chain splits or ends after $length flops at [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $target"
        }
        break
      }
      if {![dict exists $scan_flops $target] || [dict get $scan_flops $target]} {
        lappend chain_faults "chain $chain meets [plain [$target getName]] twice or off the cells"
        break
      }
      dict set scan_flops $target 1
      lappend clocks [root_port [$target findITerm CLK]]
      set last $target
      incr length
      set net [[$target findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain breaks at [plain [$target getName]]"
        break
      }
    }
    incr stitched $length
    set domains [lsort -unique $clocks]
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    if {$domains ne $expected} {
      lappend chain_faults "chain $chain clocked by [join $domains { and }]"
    }
    if {$last ne ""} {
      set name [plain [$last getName]]
      foreach pattern $flow::synchronizer_patterns {
        if {![string match $pattern $name]} {
          continue
        }
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend chain_faults "chain $chain ends on the synchronizer stage $name"
          }
        }
      }
    }
    lappend summary $length
  }
  set loose [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$loose > 0} {
    lappend chain_faults "$loose scan flops on no chain"
  }
  verdict [expr {[llength $chain_faults] == 0}] scan_chains \
    "$stitched flops in chains of [join $summary {, }] [join [lrange $chain_faults 0 9] {; }]"
  set enable_faults 0
  foreach inst [dict keys $scan_flops] {
    if {[root_port [$inst findITerm SCE]] ne "scan_en"} {
      incr enable_faults
    }
  }
  verdict [expr {$enable_faults == 0}] scan_enable "$enable_faults scan flops off scan_en"
}

# cells of the floorplan's DEF, the netlist as it entered, and their area
proc netlist_area {def} {
  set channel [open $def]
  set inside 0
  set area 0.0
  set cells 0
  set missing {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        lappend missing $master_name
        continue
      }
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  close $channel
  if {$cells == 0 || [llength $missing] > 0} {
    error "floorplan DEF $def: $cells cells read, masters not found: [lsort -unique $missing]"
  }
  list $area $cells
}

# free row area and cell area inside boxes given in database units
proc region_fill {block boxes} {
  set rows 0.0
  set taken 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
      set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
      if {$width > 0 && $height > 0} {
        set rows [expr {$rows + [microns $width] * [microns $height]}]
      }
    }
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || [[$inst getMaster] isBlock]} {
        continue
      }
      set type [[$inst getMaster] getType]
      if {$type eq "CORE_WELLTAP"} {
        set rows [expr {$rows - [area $inst]}]
      } elseif {$type ni {CORE_SPACER CORE_ANTENNACELL}} {
        set taken [expr {$taken + [area $inst]}]
      }
    }
  }
  list $taken $rows
}

if {[catch {run_checks} message]} {
  verdict 0 run "the check could not run: $message"
}
if {$open_items > 0} {
  puts "$open_items open, listed in tb/pending"
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
