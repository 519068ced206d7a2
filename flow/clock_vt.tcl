# Clock balance by threshold flavour on the routed database, sourced by
# vt_swap.tcl once the design and its extraction are read.  A clock cell
# given another flavour keeps its footprint, pins and wires, so the tree's
# routes stay as they are and only its delays change.
#
# - Skew within clk at SS: the clock cell that drives the latest register
#   takes a faster flavour (RVT to LVT, LVT to SLVT), or the one that drives
#   the earliest takes a slower flavour (SLVT to LVT, LVT to RVT), whichever
#   narrows the spread more; where the driver has no such flavour, or gains
#   nothing, the cell above it is tried, up to three levels.  One change at
#   a time, each kept only where it narrows the spread, until the spread is
#   at the aim or no change narrows it.
# - lite_clk against clk: a cell of the lite_clk tree takes a faster or a
#   slower flavour while that brings the lite_clk registers' mean arrival
#   nearer to clk's, the worse of SS (late arrivals) and FF (early ones).
#
# The spread is the flow's clock report's: late arrivals at the clock pins of
# the scan registers and the memories (arrival_max_rise, with the slow corner
# loaded), the earliest against the latest.  The setup and hold swaps after
# this step see the new arrivals.
set clock_skew_aim [expr {[info exists ::env(VT_SKEW_AIM)] ? $::env(VT_SKEW_AIM) : 50.0}]
# lite_clk moves only while its mean lies over 10 ps from clk's, because each
# ps later costs hold at the scan enables of the register file
set clock_gap_aim 10.0
set clock_max_moves 80

# clock pins of the scan registers on a clock, and for clk the memories'
proc clock_balance_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
    if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
      lappend pins $pin
    }
  }
  if {$clock eq "clk"} {
    foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
      lappend pins [get_pins [get_full_name $cell]/clk]
    }
  }
  return $pins
}

# the spread of late arrivals, with the latest and the earliest pin
proc clock_spread {pins} {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
  }
  return [list [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $latest 1] [lindex $earliest 1]]
}

proc clock_mean {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# the database cell that drives a pin's net, or NULL at a port
proc clock_driver_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  return [expr {$inst eq "" ? "NULL" : $inst}]
}

# the clock input of a clock cell (a clock gate's CLK, a buffer's A)
proc clock_input_pin {inst} {
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [get_pins -quiet [$inst getName]/$name]
}

# the clock cells above a pin, nearest first, up to a number of levels
proc clock_cells_above {pin levels} {
  set cells {}
  for {set level 1} {$level <= $levels} {incr level} {
    set inst [clock_driver_cell $pin]
    if {$inst eq "NULL"} {
      break
    }
    lappend cells $inst
    set pin [clock_input_pin $inst]
    if {$pin eq ""} {
      break
    }
  }
  return $cells
}

# the flavour one step faster or slower, or "" where the kit has none
proc clock_flavour_twin {master direction} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set next [dict get [expr {$direction eq "faster" ? {R L L SL SL {}} : {SL L L R R {}}}] $flavour]
  if {$next eq ""} {
    return ""
  }
  set twin ${base}_ASAP7_75t_$next
  return [expr {[$::db findMaster $twin] eq "NULL" ? "" : $twin}]
}

# a trial: the figure after a cell takes a master, with the cell put back
proc clock_trial {inst twin figure} {
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] $twin
  set value [uplevel #0 $figure]
  replace_cell [$inst getName] $master
  return $value
}

proc clock_keep {inst twin why} {
  set master [[$inst getMaster] getName]
  replace_cell [$inst getName] $twin
  lappend ::swapped [list [$inst getName] $master $twin]
  puts "vt swap: clock cell [$inst getName] $master to $twin, $why"
}

set clk_pins [clock_balance_pins clk]
set lite_pins [clock_balance_pins lite_clk]
set clock_moves 0
lassign [clock_spread $clk_pins] spread latest earliest
puts [format "vt swap: skew within clk %.1f ps at SS over %d clock pins" $spread [llength $clk_pins]]
set refused_clock [dict create]
while {$spread > $clock_skew_aim && $clock_moves < $clock_max_moves} {
  set best ""
  foreach {pin direction} [list $latest faster $earliest slower] {
    foreach inst [clock_cells_above $pin 3] {
      if {[dict exists $refused_clock "[$inst getName] $direction"]} {
        continue
      }
      set twin [clock_flavour_twin [[$inst getMaster] getName] $direction]
      if {$twin eq ""} {
        continue
      }
      set trial [lindex [clock_trial $inst $twin {clock_spread $::clk_pins}] 0]
      if {$trial < $spread - 0.05} {
        if {$best eq "" || $trial < [lindex $best 2]} {
          set best [list $inst $twin $trial]
        }
        break
      }
      dict set refused_clock "[$inst getName] $direction" 1
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst twin trial
  clock_keep $inst $twin [format "skew within clk %.1f to %.1f ps" $spread $trial]
  incr clock_moves
  lassign [clock_spread $clk_pins] spread latest earliest
}
puts [format "vt swap: skew within clk %.1f ps at SS after %d clock cell changes (aim %.0f)" $spread $clock_moves $clock_skew_aim]

# lite_clk against clk: the worse of the two corners' gaps between means
proc lite_gap_worst {} {
  set ss [expr {[clock_mean $::lite_pins arrival_max_rise] - [clock_mean $::clk_pins arrival_max_rise]}]
  set ff [expr {[clock_mean $::lite_pins arrival_min_rise] - [clock_mean $::clk_pins arrival_min_rise]}]
  return [list [expr {max(abs($ss), abs($ff))}] $ss $ff]
}
set lite_cells [dict create]
foreach pin $lite_pins {
  foreach inst [clock_cells_above $pin 12] {
    dict set lite_cells [$inst getName] $inst
  }
}
lassign [lite_gap_worst] worst ss ff
puts [format "vt swap: lite_clk against clk %+.1f ps at SS and %+.1f at FF, %d cells in its tree" $ss $ff [dict size $lite_cells]]
set lite_moves 0
while {$worst > $clock_gap_aim && $lite_moves < 12} {
  set best ""
  dict for {name inst} $lite_cells {
    foreach direction {faster slower} {
      set twin [clock_flavour_twin [[$inst getMaster] getName] $direction]
      if {$twin eq ""} {
        continue
      }
      set trial [lindex [clock_trial $inst $twin lite_gap_worst] 0]
      if {$trial < $worst - 0.05 && ($best eq "" || $trial < [lindex $best 2])} {
        set best [list $inst $twin $trial]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst twin trial
  clock_keep $inst $twin [format "lite_clk gap %.1f to %.1f ps" $worst $trial]
  incr lite_moves
  lassign [lite_gap_worst] worst ss ff
}
puts [format "vt swap: lite_clk against clk %+.1f ps at SS and %+.1f at FF after %d changes" $ss $ff $lite_moves]
