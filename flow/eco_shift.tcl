# Shift mode on the repaired database.  Both passes before it time mode
# func; here the constraints of mode shift are read over the same
# parasitics (the nets that a pass made or changed on their global routes,
# every other net on the extraction), and hold is repaired at SS, TT and FF.
# Setup in shift has 4.7 ns to spare, so the repair checks it and leaves it.
source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
source $flow_dir/nets.tcl
source $flow_dir/repair.tcl
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set_thread_count $threads
open_stage_corners ${eco_out}_second {slow typical fast}
set ::clock_tree_built 1
read_constraints $sdc_shift
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# nets that either pass made or changed
set listing [open $build/${eco_out}_passes_changed.txt w]
foreach list [list $build/${eco_out}_changed.txt $build/${eco_out}_second_changed.txt] {
  set handle [open $list]
  puts -nonewline $listing [read $handle]
  close $handle
}
close $listing

read_repair_parasitics ${eco_out}_shift $build/${eco_out}_passes_changed.txt
stamp "mode shift: changed nets on their global routes, every other net on the extraction"
foreach corner $::stage_corners {
  puts [format "eco: mode shift at %s, setup WNS %.2f ps, hold WNS %.2f ps" $corner \
    [corner_worst $corner max] [corner_worst $corner min]]
}

set snapshot [take_snapshot $block]
repair_hold 10
stamp "mode shift: hold repaired"
legalize_new_cells $block [dict get $snapshot cells]
set nets [guide_changed_nets $block $snapshot $build/${eco_out}_shift_congestion.rpt]
write_net_list $nets $build/${eco_out}_shift_changed.txt

write_db $build/${eco_out}_place.odb
stamp done
