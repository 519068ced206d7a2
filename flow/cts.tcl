source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
open_stage_corners place
read_constraints $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# the platform's clock wire figure is about M2; the tree runs on M5
set_wire_rc -clock -layer M5

# memory clock pins stay off the tree while it is built, so that the tree
# builder does not balance them on a macro tree of their own, ahead of the flops
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_clocks $pin
    $pin disconnect
  }
}

set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -balance_levels -apply_ndr none

# The tree builder hangs the register tree and the gated tree on the port
# apart, so the port drives both.  One buffer at the port gives it a single
# load, as every other input has, and makes the port a common point of every
# clock path.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clk_port_buffer]
set tree_root [odb::dbNet_create $block clk_port_buffered]
$tree_root setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_root
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $tree_root
$port_buffer setLocation [expr {[[$block getCoreArea] xMin] + 1000}] [[$port getBBox] yMin]
$port_buffer setPlacementStatus PLACED

# ungated nets of the core tree, from the port through tree buffers only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# each memory clock pin joins the nearest leaf net that clocks plain flops,
# so that the memory is clocked with the registers around it
set leaves {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaves [list $net {*}[[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  }
}
foreach pin $memory_clocks {
  set box [$pin getBBox]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $net
      set distance $d
    }
  }
  $pin connect $nearest
  puts [format "cts: %s/clk on %s, %.1f um from its driver" [[$pin getInst] getName] [$nearest getName] [ord::dbu_to_microns $distance]]
}

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $sdc_func

# lite_clk tree behind a delay chain at its root, because the tree builder
# balances each clock alone and the two clocks share paths
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set clock_pins {clk {} lite_clk {}}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == CLK"] {
  dict lappend clock_pins [get_full_name [lindex [get_property $pin clocks] 0]] $pin
}
estimate_parasitics -placement
set core_latency [mean_latency [dict get $clock_pins clk]]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set stages 0
proc add_delay_stage {} {
  set block [ord::get_db_block]
  set port [$block findBTerm lite_clk]
  set root [$port getNet]
  set stage [odb::dbInst_create $block $::delay_master lite_clk_delay_$::stages]
  set stage_net [odb::dbNet_create $block lite_clk_delay_$::stages]
  $stage_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $root
  [$stage findITerm Y] connect $stage_net
  $stage setLocation [expr {[[$block getCoreArea] xMin] + 2000 + $::stages * 600}] [[$port getBBox] yMin]
  $stage setPlacementStatus PLACED
  incr ::stages
}

# one stage measures the step, the rest follow in one go
set lite_latency [mean_latency [dict get $clock_pins lite_clk]]
add_delay_stage
estimate_parasitics -placement
set step [expr {[mean_latency [dict get $clock_pins lite_clk]] - $lite_latency}]
set count [expr {min(40, int(($core_latency - $lite_latency) / $step))}]
while {$stages < $count} {
  add_delay_stage
}
estimate_parasitics -placement
puts [format "cts: %d delay stages of %.1f ps on lite_clk, mean latency %.1f ps against %.1f on clk" \
  $stages $step [mean_latency [dict get $clock_pins lite_clk]] [mean_latency [dict get $clock_pins clk]]]

# scan hops follow the tree's arrivals, latest first
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# repair setup at the slow corner and hold at both. The kit's delay cells
# are barred by the dont-use pattern for the xp sizes, so they are freed for hold.
# setup is repaired 20 ps beyond the target, because global route adds to
# the placement estimate on long nets
repair_timing -setup -repair_tns 100 -setup_margin 20
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/cts.odb
set stage cts
source $flow_dir/report_timing.tcl
source $flow_dir/clock_report.tcl
