# ------------------------------------------------------------------
# check_layout.tcl   routed-layout checks run in CI
# ------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/check_layout.tcl
#   with LEFS (technology first), DEF, REPORTS, PENDING and TIE_DISTANCE in the
#   environment, and SPARE_PREFIX where it is not spare_. Fails on an
#   unrouted net, an illegal macro, an unconnected supply pin, a flip-flop
#   tie load beyond TIE_DISTANCE, a tie shared by spare and design cells,
#   global route overflow, a router or antenna violation, or negative
#   slack, unless signoff/pending lists the item.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block    [ord::get_db_block]
set failures {}

proc pending_lists {key} {
  if {![file exists $::env(PENDING)]} {
    return 0
  }
  set channel [open $::env(PENDING)]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq $key} {
      return 1
    }
  }
  return 0
}

proc miss {key message} {
  if {[pending_lists $key]} {
    puts "listed in signoff/pending: $message"
  } else {
    lappend ::failures $message
  }
}

# Unrouted signal nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "unrouted net: [$net getName]"
    }
  }
}
if {$unrouted > 0} {
  miss czt_engine-unrouted "$unrouted signal nets have no wires"
}

# Macros
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    miss czt_engine-macros "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss czt_engine-macros "macro [$inst getName] lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    miss czt_engine-macros "macro [$inst getName] has orientation [$inst getOrient]"
  }
}
if {$macros != 12} {
  miss czt_engine-macros "$macros macros found, 12 expected"
}

# Supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  miss czt_engine-supply "$floating supply pins are not connected"
}

# Flip-flop tie distance
# Each load of a tie that holds flip-flop pins must lie within the share
# distance of the flow's settings, measured pin to pin. The pins of spare
# cells are left out by their name prefix (SPARE_PREFIX, spare_ unless
# given), since their ties come with their cluster, but a tie that holds
# pins of both spare and design cells fails.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
if {![info exists ::env(TIE_DISTANCE)] || ![string is double -strict $::env(TIE_DISTANCE)]} {
  lappend failures "TIE_DISTANCE is not given"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(TIE_DISTANCE) * $dbu}]
  set far 0
  set tie_loads 0
  set spare_loads 0
  set crossed {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set spare_tie [string match $spare_prefix* [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      set sram 0
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          set sram 1
        }
        lappend loads $load
      }
      if {$sram} {
        continue
      }
      set tie_box [$iterm getBBox]
      foreach load $loads {
        set spare_load [string match $spare_prefix* [[$load getInst] getName]]
        if {$spare_load != $spare_tie} {
          lappend crossed "[[$load getInst] getName]/[[$load getMTerm] getName] on [$inst getName]"
        }
        if {$spare_load} {
          incr spare_loads
          continue
        }
        set box [$load getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax] - [$tie_box xMin] - [$tie_box xMax]) / 2.0) \
                            + abs(([$box yMin] + [$box yMax] - [$tie_box yMin] - [$tie_box yMax]) / 2.0)}]
        incr tie_loads
        if {$distance > $limit} {
          incr far
          if {$far <= 10} {
            puts [format "far tie load: %s of %s, %.1f um" [$load getName] [$inst getName] [expr {$distance / $dbu}]]
          }
        }
      }
    }
  }
  puts "flip-flop tie loads: $tie_loads"
  puts "spare tie loads left out: $spare_loads"
  if {[llength $crossed] > 0} {
    lappend failures "[llength $crossed] tie loads mix spare and design cells, such as [lindex $crossed 0]"
  }
  if {$far > 0} {
    set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "czt_engine"}]
    miss $level-tie-distance "$far flip-flop tie loads lie farther than $::env(TIE_DISTANCE) um from their tie"
  }
}

# Router and antenna reports
foreach {name key} {final_drc.rpt czt_engine-router-drc antenna_final.rpt czt_engine-antenna} {
  set path $::env(REPORTS)/$name
  if {![file exists $path]} {
    lappend failures "report $path is missing"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type} $text]
  incr count [regexp -all -line {^\s*\[violation\]} $text]
  if {[string trim $text] ne "" && $count == 0} {
    lappend failures "report $path has content that is not understood"
  }
  if {$count > 0} {
    miss $key "$count violations in $name"
  }
}

# Global route overflow
set path $::env(REPORTS)/global_route_overflow.rpt
if {![file exists $path]} {
  lappend failures "report $path is missing"
} else {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {^global_route_overflow_edges (\d+)\s*$} $text -> overflow]} {
    lappend failures "report $path has content that is not understood"
  } elseif {$overflow > 0} {
    miss czt_engine-overflow "global routes over capacity on $overflow gcell edges"
  }
}

# Slack of the routed design
set path $::env(REPORTS)/final_summary.rpt
if {![file exists $path]} {
  lappend failures "report $path is missing"
} else {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set runs 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\w+)\s+(\w+)\s+setup_wns_ns\s+(\S+)\s+setup_tns_ns\s+(\S+)\s+hold_wns_ns\s+(\S+)} $line -> mode corner setup tns hold]} {
      incr runs
      if {$setup < 0} {
        miss czt_engine-setup-$mode-$corner "setup WNS $setup ns in $mode at $corner"
      }
      if {$hold < 0} {
        miss czt_engine-hold-$mode-$corner "hold WNS $hold ns in $mode at $corner"
      }
    } elseif {[string trim $line] ne ""} {
      lappend failures "$path has a line that is not understood: $line"
    }
  }
  if {$runs != 6} {
    lappend failures "$path gives $runs modes and corners, 6 expected"
  }
}

puts "signal nets: [llength [$block getNets]], macros: $macros"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: routed layout"
