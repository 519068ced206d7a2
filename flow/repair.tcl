# The repair stage's passes: setup and hold repair, legalization of the new
# and resized cells, and guides for the nets that a pass made or changed.
# Sourced by both passes (eco.tcl, eco_second.tcl) after nets.tcl.

proc stamp {what} {
  puts "eco: [clock format [clock seconds] -format %H:%M:%S] $what"
}

# Setup is repaired at SS; hold at SS, TT and FF, with the kit's delay
# cells freed for it (the dont-use pattern bars the xp sizes).  The hold
# repair spends setup slack down to zero, so setup is repaired again after
# it, with the hold buffers kept.
proc repair_pass {} {
  repair_timing -setup -repair_tns 100 -setup_margin 10
  stamp "setup repaired"
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 10
  set_dont_use $::dont_use
  stamp "hold repaired"
  repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal
  stamp "setup repaired after the hold repair"
}

# Only new and resized cells are legalized; every other cell is locked in
# place, so that its route stays as it was.
proc legalize_new_cells {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  stamp "[llength $locked] cells locked while the new and resized cells were legalized"
}

# The global router gives the nets that the repair made or changed their
# guides, and every other net gets its guides of the snapshot back, so that
# the detailed route after the repair follows the routes that the repair
# timed.  With new guides for every net, eco-12 routed eco-11's repair
# (+5.0 ps setup and hold on estimates) to -65.8 ps and -16.1 ps extracted.
# In an incremental window around the repair, the router stopped on route-2
# when the repair removed a buffer and merged two nets' routes (GRT-0703: no
# segment connects to the pin position).
proc guide_changed_nets {block snapshot report} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25
  global_route -congestion_report_file $report -allow_congestion
  set nets [changed_nets $block $snapshot touched]
  set restored [restore_guides $block $snapshot $nets]
  stamp "cells touched: $touched; [dict size $nets] nets with new guides, $restored with their guides of the snapshot"
  return $nets
}

