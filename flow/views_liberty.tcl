source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views $build/views

# the typical corner liberty comes with corners.tcl
# Only this corner is loaded: with several in one session, the model of the
# fast corner takes the slow clock-to-output.  The memories have their
# typical view at every corner.
set corner_libs [dict get [list ss $slow_libs tt $typical_libs ff $fast_libs] $corner]
source $platform/liberty_suppressions.tcl
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $build/final.odb

# The model counts a port's driving cell into every arc through it, the clock
# ports' too, so it is made from a copy of the functional constraints without
# set_driving_cell.
set ::clock_tree_built 1
read_constraints $build/handoff/func_model.sdc
read_spef $views/hce.spef
report_worst_slack -max
report_worst_slack -min

# The model is made under a library name of its own, so that the view can
# be read back in this session.
set model $build/handoff/hce_$corner.lib
write_timing_model -library_name hce_${corner}_made -cell_name $design $model

# The model writes the supply ports as plain inputs.  They become supply
# pins at the corner's voltage, as in the kit's own libraries.
set handle [open $model]
set text [read $handle]
close $handle
set heading "library (hce_${corner}_made) {\n"
if {[string first $heading $text] != 0} {
  error "views: $model does not begin with $heading"
}
if {![regexp {\n  nom_voltage +: ([0-9.]+);\n} $text line voltage]} {
  error "views: no nom_voltage in $model"
}
set maps [list $heading "library (hce_$corner) {\n" $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n"]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  if {[string first $plain $text] < 0} {
    error "views: no plain pin $name in $model"
  }
  lappend maps $plain "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
}
set handle [open $views/hce_$corner.lib w]
puts -nonewline $handle [string map $maps $text]
close $handle

# the view must read back without a warning
utl::teeStringBegin
read_liberty $views/hce_$corner.lib
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
  error "views: hce_$corner.lib: $found"
}
puts "views: [file size $views/hce_$corner.lib] bytes in hce_$corner.lib"
