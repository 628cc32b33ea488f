# ----------------------------------------------------------------------------
# openroad.tcl -- kit loading and wire settings for OpenROAD stages
# ----------------------------------------------------------------------------

source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# The kit's Liberty has one timing group per output that OpenSTA reports as
# ignored (STA-1212). It changes no arc.
suppress_message STA 1212

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# ASAP7 Liberty goes first, so that the SDC is read in its units (ps, fF).
proc read_corner_libs {corner vts} {
  global macro_libs
  foreach lib [concat [corner_libs $corner $vts] $macro_libs] {
    read_liberty $lib
  }
}

proc set_wire_parasitics {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_checkpoint {name corner} {
  global build_dir place_vts
  read_db $build_dir/$name.odb
  read_corner_libs $corner $place_vts
}
