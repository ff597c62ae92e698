set views $::env(VIEWS_DIR)
set port $::env(ARC_PORT)
set work $::env(CHECK_WORK)
# a model that counts the clock port's driver twice is late by that driver's delay, about
# 0.25 ns at the slow corner, so this limit catches it and leaves room for table lookup
set tolerance 0.02
# a port's slack also holds its driver's delay, which the model sees into a pin load and the
# flat block into the routed net, so slacks get more room than the clock-to-output arc
set slack_tolerance 0.05
set ::env(ARC_WORK) $work
file mkdir $work

set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# one session of the timer, which fails on an error or a constraint that matches nothing
proc session {script log} {
  if {[catch {exec $::env(STA) -no_init -exit $script > $log 2>@1}]} {
    fail "session failed, see $log"
    return ""
  }
  set text [read_text $log]
  foreach line [split $text \n] {
    if {[regexp {^Error|not found|does nothing|no valid objects} $line]} {
      fail "$log: $line"
    }
  }
  return $text
}

foreach name [list pxe.v pxe.lef pxe_func.sdc pxe_shift.sdc] {
  if {![file isfile [file join $views $name]] || [file size [file join $views $name]] == 0} {
    fail "$name is missing or empty"
  }
}

# each model against the flat block at its corner
set script [file join [file dirname [info script]] views_arc.tcl]
set arcs {}
set table {}
foreach {corner role cell_lib} $::env(VIEWS_CORNERS) {
  foreach name [list pxe_$corner.lib pxe_$corner.spef] {
    if {![file isfile [file join $views $name]] || [file size [file join $views $name]] == 0} {
      fail "$name is missing or empty"
    }
  }
  set ::env(VIEWS_CORNER) $corner
  set ::env(ARC_CELL_LIB) $cell_lib

  set ::env(ARC_SIDE) flat
  set text [session $script [file join $work flat_$corner.log]]
  set references {}
  set flat {}
  foreach line [split $text \n] {
    if {[lindex $line 0] eq "reference"} {
      dict set references [lindex $line 1] [lrange $line 2 3]
    } elseif {[lindex $line 0] eq "slack"} {
      dict set flat [lindex $line 1] [lrange $line 2 3]
    } elseif {[lindex $line 0] eq "spef"} {
      lassign $line - nets annotated dangling missing unknown
      puts "pxe_$corner.spef: $annotated nets, netlist $nets nets of which $dangling have one terminal"
      if {[llength $missing] > 0} {
        fail "pxe_$corner.spef: [llength $missing] nets of the netlist have no D_NET, such as [join [lrange $missing 0 4] {, }]"
      }
      if {[llength $unknown] > 0} {
        fail "pxe_$corner.spef: [llength $unknown] D_NETs name no net of the netlist, such as [join [lrange $unknown 0 4] {, }]"
      }
    }
  }
  if {![regexp {arc flat \S+ \S+ max (\S+) min (\S+)} $text -> late early]} {
    fail "no arc at $corner in the flat session"
  } else {
    dict set arcs $corner flat [list $late $early]
  }
  if {[dict size $flat] == 0} {
    fail "no port slacks at $corner in the flat session"
    continue
  }

  # the model has no registers inside, so the reference register's arrival at this
  # corner moves each delay that counts from it, later at inputs and earlier at outputs,
  # and exceptions on inner cells go
  set constraints {}
  set unbounded {}
  foreach line [split [read_text [file join $views pxe_func.sdc]] \n] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from \[get_ports \{?([^\]\}]*)\}?\]} $line -> names]} {
      lappend unbounded {*}$names
    }
    if {[regexp {^(set_(input|output)_delay .*) -reference_pin \[get_pins \{([^\}]*)\}\] (-max|-min) (\S+) (.*)$} $line -> head direction name side delay tail]} {
      lassign [dict get $references $name] late early
      set shift [expr {$side eq "-max" ? $late : $early}]
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
      set line "$head $side [format %.4f [expr {$delay + $shift}]] $tail"
    } elseif {[regexp {get_cells|get_pins} $line]} {
      continue
    }
    lappend constraints $line
  }
  set ::env(ARC_SDC) [file join $work model_$corner.sdc]
  set file [open $::env(ARC_SDC) w]
  puts $file [join $constraints \n]
  close $file

  set ::env(ARC_SIDE) model
  set text [session $script [file join $work model_$corner.log]]
  if {![regexp {ports (\d+) missing (\d+) ?([^\n]*)} $text -> count absent names]} {
    fail "no port check at $corner in the model session"
  } elseif {$absent > 0 || $count == 0} {
    fail "$corner model: $absent of $count ports missing or wrong: $names"
  }
  if {![regexp {arc model \S+ \S+ max (\S+) min (\S+)} $text -> late early]} {
    fail "no arc at $corner in the model session"
  } else {
    dict set arcs $corner model [list $late $early]
  }

  # slack of each port, setup and hold
  set model {}
  foreach line [split $text \n] {
    if {[lindex $line 0] eq "slack"} {
      dict set model [lindex $line 1] [lrange $line 2 3]
    }
  }
  # a bound that ignores clock latency has no counterpart in the model, whose arcs hold the
  # insertion delay, so those ports keep only their hold comparison
  if {[llength $unbounded] > 0} {
    puts "$corner: setup not compared at [lsort -unique $unbounded], bound by set_max_delay -ignore_clock_latency"
  }
  set worst {max {0 -} min {0 -}}
  set compared 0
  dict for {name slacks} $flat {
    if {![dict exists $model $name]} {
      fail "$corner: port $name has no slack in the model session"
      continue
    }
    foreach side {max min} flat_slack $slacks model_slack [dict get $model $name] {
      if {$side eq "max" && $name in $unbounded} {
        continue
      }
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        if {$flat_slack ne $model_slack} {
          fail "$corner $side: $name is timed on one side only (flat $flat_slack, model $model_slack)"
        }
        continue
      }
      incr compared
      set diff [expr {$model_slack - $flat_slack}]
      if {abs($diff) > abs([lindex [dict get $worst $side] 0])} {
        dict set worst $side [list $diff $name $flat_slack $model_slack]
      }
      if {abs($diff) > $slack_tolerance} {
        fail "$corner $side: slack at $name is [format %.4f $model_slack] ns on the model and $flat_slack ns flat"
      }
    }
  }
  dict for {side entry} $worst {
    lappend table [list $corner $side $compared {*}$entry]
  }
}

puts [format "%-14s %-4s %6s %-18s %9s %9s %9s" corner path slacks "worst port" flat_ns model_ns diff_ns]
foreach row $table {
  lassign $row corner side compared diff name flat_slack model_slack
  if {$name eq "-"} {
    set flat_slack 0
    set model_slack 0
  }
  puts [format "%-14s %-4s %6d %-18s %9.4f %9.4f %9.4f" $corner $side $compared $name $flat_slack $model_slack $diff]
}

# ports of the netlist against the pins of the abstract, which adds the supplies
set bits {VPWR VGND}
set file [open [file join $views pxe.v]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> high low name]} {
    if {$high eq ""} {
      lappend bits $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $file
set pins [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read_text [file join $views pxe.lef]]] {set name}]
set unmatched {}
foreach name [lsort -unique [concat $bits $pins]] {
  if {($name in $bits) != ($name in $pins)} {
    lappend unmatched $name
  }
}
puts "abstract: [llength $pins] pins, netlist [llength $bits] ports with the supplies"
if {[llength $unmatched] > 0 || [llength $pins] == 0} {
  fail "abstract and netlist differ in [llength $unmatched] ports: [lrange $unmatched 0 9]"
}

# clock-to-output at one port, each model against the flat block and falling from the
# slow view to the fast one
dict for {corner sides} $arcs {
  if {![dict exists $sides flat] || ![dict exists $sides model]} {
    continue
  }
  foreach side {max min} flat [dict get $sides flat] model [dict get $sides model] {
    set diff [expr {$model - $flat}]
    puts [format "clock to %s, %s at %s: flat %.4f ns, model %.4f ns" $port $side $corner $flat $model]
    if {abs($diff) > $tolerance} {
      fail "$corner $side: model differs from flat timing by [format %.4f $diff] ns at $port"
    }
  }
}
set corners [dict keys $arcs]
set slow [lindex $corners 0]
set fast [lindex $corners end]
if {[llength $corners] >= 2 && [dict exists $arcs $slow model] && [dict exists $arcs $fast model]} {
  foreach side {max min} slow_time [dict get $arcs $slow model] fast_time [dict get $arcs $fast model] {
    if {$fast_time >= $slow_time} {
      fail "$fast view's $side clock-to-output $fast_time ns is not below $slow view's $slow_time ns"
    }
  }
} elseif {[llength $::env(VIEWS_CORNERS)] >= 6} {
  fail "no slow and fast model to compare"
}

# each mode's flat constraints, read alone, against the project's constraints read with the
# routed design: the timer writes both back in its own form, and the two must be equal
if {[info exists ::env(SDC_MODES)]} {
  if {![info exists ::env(SDC_CORNERS)]} {
    set ::env(SDC_CORNERS) $::env(VIEWS_CORNERS)
  }
  set script [file join [file dirname [info script]] views_sdc.tcl]
  foreach mode $::env(SDC_MODES) {
    set ::env(SDC_MODE) $mode
    foreach side {source flat} {
      set ::env(SDC_SIDE) $side
      set ::env(SDC_OUT) [file join $work ${side}_$mode.sdc]
      file delete $::env(SDC_OUT)
      session $script [file join $work ${side}_$mode.log]
    }
    set written {}
    foreach side {source flat} {
      set path [file join $work ${side}_$mode.sdc]
      if {![file exists $path]} {
        fail "$mode: no constraints written back by the $side session"
        continue
      }
      dict set written $side [lsearch -all -inline -not -regexp [split [read_text $path] \n] {^#|^\s*$}]
    }
    if {[dict size $written] == 2} {
      set source_lines [dict get $written source]
      set flat_lines [dict get $written flat]
      set differ [expr {[llength $source_lines] != [llength $flat_lines]}]
      foreach source_line $source_lines flat_line $flat_lines {
        if {$source_line ne $flat_line} {
          fail "pxe_$mode.sdc differs from the project's constraints:\n    project: $source_line\n    flat:    $flat_line"
          break
        }
      }
      puts "pxe_$mode.sdc: [llength $flat_lines] lines as the timer writes it back, against [llength $source_lines] from the project's constraints"
      if {$differ} {
        fail "pxe_$mode.sdc gives [llength $flat_lines] lines and the project's constraints [llength $source_lines]"
      }
    }
  }
}

if {[llength $failures] > 0} {
  puts "views check failed:\n  [join $failures "\n  "]"
  exit 1
}
puts "views check passed"
