set report [open $build/${stage}_clock.rpt w]

# clock pins by group and clock: registers behind a tree buffer or behind a
# clock gate, and the memories by kind
set groups {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set kind free
  if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set kind gated
  }
  dict lappend groups "$kind $clock" $pin
}
foreach {kind master} {banks fakeram_256x128 ways fakeram7_256x34} {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict lappend groups "$kind clk" [get_pins [get_full_name $cell]/clk]
  }
}

# late arrivals at the slow corner, early ones at the fast corner
proc clock_row {name clock pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  return [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %7.1f %8.1f %8.1f %8.1f %7.1f" $name $clock [llength $pins] \
    [lindex $late 0] $late_mean [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
    [lindex $early 0] $early_mean [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}]]
}

puts $report [format "%-10s %-9s %6s %8s %8s %8s %7s %8s %8s %8s %7s" group clock sinks \
  ss_min ss_mean ss_max ss_skew ff_min ff_mean ff_max ff_skew]
set all {}
foreach key [lsort [dict keys $groups]] {
  lassign $key name clock
  puts $report [clock_row $name $clock [dict get $groups $key]]
  dict lappend all $clock {*}[dict get $groups $key]
}
foreach clock [lsort [dict keys $all]] {
  puts $report [clock_row all $clock [dict get $all $clock]]
}

# cells of the tree and of hold repair, by name as the tools give them
set counts {clock_buffers 0 leaf_buffers 0 clock_gates 0 hold_buffers 0 dummy_loads 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(clkbuf|delaybuf|clk_port_buffer|lite_clk_port_buffer|lite_clk_delay|repeater)} $name]} {
    dict incr counts clock_buffers
  } elseif {[regexp {^(lite_)?clk_leaf_[0-9]+$} $name]} {
    dict incr counts leaf_buffers
  } elseif {[string match clkload* $name]} {
    dict incr counts dummy_loads
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    dict incr counts hold_buffers
  }
}
puts $report ""
dict for {name count} $counts {
  puts $report [format "%-14s %6d" $name $count]
}
close $report
report_clock_skew -setup
report_clock_skew -hold
