source [file dirname [info script]]/setup.tcl
source $flow_dir/nets.tcl
set_thread_count $threads
open_stage $::env(LAST_ECO)

# Every row is filled with plain fillers of each threshold flavour, since
# the placer matches the implant of the neighbouring cells.  Decaps carry
# first-metal shapes, which can break spacing to the wires once routing is done.
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
rename_instance_named_nets $block

write_db $build/final.odb
write_def $build/final.def

# stream out with the kit's layer map, standard cells from the kit's GDS
set cell_gds {}
foreach flavour $flavours {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec $::env(PYTHON_EXE) $flow_dir/stream.py $platform/KLayout/asap7.lyt $build/final.def $build/final.gds \
  [concat $tech_lef $cell_lefs $macro_lefs] $cell_gds >@ stdout 2>@ stderr
