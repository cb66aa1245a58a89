set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 4

proc read_views {} {
  global kit macro_masters
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_timing_views
}

# slow and fast corners, each with the macros' views
proc read_timing_views {} {
  global kit macro_masters
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $macro_masters {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc read_constraints {mode} {
  foreach sdc [constraint_files $mode] {
    read_sdc $sdc
  }
}

proc constraint_files {mode} {
  set at_speed [expr {$mode eq "shift" ? "interface_shift" : "interface_at_speed"}]
  return [list constraints/$mode.sdc constraints/electrical.sdc constraints/$at_speed.sdc constraints/crossings.sdc]
}

proc load_stage {db} {
  global platform
  read_db $db
  read_timing_views
  read_constraints func
  source $platform/setRC.tcl
}

# cells that the flow never places
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
