set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a flop, through clock gates and buffers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain
set scan_enable [[$block findBTerm scan_en] getNet]
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan: [$inst getName] has its scan enable off scan_en"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $domain {
    clk {lappend core_flops [list $inst {*}[center $inst] $domain]}
    lite_clk {lappend lite_flops [list $inst {*}[center $inst] $domain]}
    default {error "scan: [$inst getName] is clocked from '$domain'"}
  }
}
set flop_count [expr {[llength $core_flops] + [llength $lite_flops]}]

# serpentine through strips of equal count that run along one axis (0 for
# x, 1 for y); the strip count balances the run along the strips against the
# zigzag across them
proc serpentine {flops axis from_top} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set across [expr {2 - $axis}]
  set along [expr {1 + $axis}]
  set flops [lsort -integer -index $across $flops]
  set across_extent [expr {max(1, [lindex $flops end $across] - [lindex $flops 0 $across])}]
  set along_values [lsort -integer [lmap flop $flops {lindex $flop $along}]]
  set along_extent [expr {max(1, [lindex $along_values end] - [lindex $along_values 0])}]
  set strips [expr {max(2, 2 * round(sqrt($count * $across_extent / (3.0 * $along_extent)) / 2.0))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    lappend order [lsort -integer -index $along [lrange $flops $first $last]]
  }
  if {$axis && $from_top} {
    set order [lreverse $order]
  }
  set path {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    if {($strip % 2 == 1) != (!$axis && $from_top)} {
      lappend path {*}[lreverse [lindex $order $strip]]
    } else {
      lappend path {*}[lindex $order $strip]
    }
  }
  return $path
}

proc path_length {path x y} {
  set length 0
  foreach flop [concat $path [list [list {} $x $y]]] {
    lassign $flop inst next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

set core_box [$block getCoreArea]

# bands of equal count from south to north, the lite_clk flops joining
# the band beside them, so that exactly one chain changes domain
set chain_count 12
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set sizes {}
for {set band 0} {$band < $chain_count} {incr band} {
  lappend sizes [expr {$base + ($band < $extra)}]
}
set core_flops [lsort -integer -index 2 $core_flops]
set lite_band -1
if {[llength $lite_flops] > 0} {
  set lite_y 0
  foreach flop $lite_flops {
    incr lite_y [lindex $flop 2]
  }
  set lite_y [expr {$lite_y / [llength $lite_flops]}]
  set rank 0
  foreach flop $core_flops {
    if {[lindex $flop 2] >= $lite_y} {
      break
    }
    incr rank
  }
  set lite_band 0
  set total [lindex $sizes 0]
  while {$rank >= $total && $lite_band < $chain_count - 1} {
    incr lite_band
    incr total [lindex $sizes $lite_band]
  }
  lset sizes $lite_band [expr {[lindex $sizes $lite_band] - [llength $lite_flops]}]
}

# chains take the bands in the order of their scan_in pins, south first
set pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend pins [list $chain [$box yMin]]
}
set chain_of_band [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer [$db findMaster [lindex $buffer_cell 0]]
set first 0
set rows {}
set lockups 0
set longest 0
set shortest $flop_count
for {set band 0} {$band < $chain_count} {incr band} {
  set chain [lindex $chain_of_band $band]
  set members [lrange $core_flops $first [expr {$first + [lindex $sizes $band] - 1}]]
  incr first [lindex $sizes $band]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set pin_y [[$in_port getBBox] yMin]
  set band_y [expr {([lindex $members 0 2] + [lindex $members end 2]) / 2}]
  set from_top [expr {$pin_y > $band_y}]

  # rows or columns, whichever gives the shorter chain
  set path {}
  foreach axis {1 0} {
    set order [serpentine $members $axis $from_top]
    if {$band == $lite_band} {
      set order [concat $order [serpentine $lite_flops 1 [expr {!$from_top}]]]
    }
    set length [path_length $order [$core_box xMin] $pin_y]
    if {[llength $path] == 0 || $length < $best} {
      set path $order
      set best $length
    }
  }

  # port buffer on scan_in, as the flow gives every switching input
  set box [$in_port getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  $buffer setLocation [$core_box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $buffer_cell 1]] connect [$in_port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm [lindex $buffer_cell 2]] connect $previous
  set previous_domain ""
  set previous_clock NULL
  set position [list [$core_box xMin] [$box yMin]]
  set chain_lockups 0

  foreach flop $path {
    lassign $flop inst x y domain
    set clock [[$inst findITerm CLK] getNet]

    # a latch open on the low phase of the launching clock holds the bit
    # across the skew between the two clock trees.  The lite_clk flops end
    # their chain, so that the latch opens on a falling clk edge, half a
    # period away from every lite_clk edge; the other way round it would open
    # on a falling lite_clk edge, which is also a rising clk edge.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      lassign $position px py
      $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_domain $domain
    set previous_clock $clock
    set position [list $x $y]
  }

  # the last flop takes the place of the tie on scan_out, behind the port buffer if there is one
  set out_driver [[driver_of [$out_port getNet]] getInst]
  set out_buffered [expr {[[$out_driver getMaster] getName] eq [lindex $buffer_cell 0]}]
  if {$out_buffered} {
    set buffer_input [$out_driver findITerm [lindex $buffer_cell 1]]
    set tie_net [$buffer_input getNet]
  } else {
    set tie_net [$out_port getNet]
  }
  if {![string match TIE* [[[[driver_of $tie_net] getInst] getMaster] getName]]} {
    error "scan: scan_out\[$chain\] is not tied"
  }
  if {$out_buffered} {
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $out_port disconnect
    $out_port connect $previous
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set count [llength $path]
  set longest [expr {max($longest, $count)}]
  set shortest [expr {min($shortest, $count)}]
  incr lockups $chain_lockups
  lappend rows [list $chain $count $chain_lockups [ord::dbu_to_microns $best]]
}

set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s %9s" chain flops lockups length_um]
foreach row [lsort -integer -index 0 $rows] {
  puts $report [format "%-6d %6d %8d %9.0f" {*}$row]
}
close $report

if {$first != [llength $core_flops] || $longest - $shortest > 1} {
  error "scan: chains of $shortest to $longest flops do not cover $flop_count"
}
puts "scan: $flop_count flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
