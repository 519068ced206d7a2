# fast corner liberty
set fast_libs {}
foreach flavour $flavours {
  set vt [dict get $flavour_names $flavour]
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# slow for setup, fast for hold; the memories have their typical view in both
proc open_stage_corners {stage} {
  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $::build/$stage.odb
}

# Extraction reaches one corner only when two are loaded, so it is written
# out and read back for each, with the platform's cut resistances.
proc read_extraction {name} {
  set_cut_resistance
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/$name.spef
  }
}
