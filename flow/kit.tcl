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

# the cells' Liberty from the flow platform, which the sign-off reads too: the kit's later revision
# of it gave -0.732 ns where the sign-off read -0.488 ns on the same layout (run H1)
set cell_libraries $platform/lib

# slow and fast corners, each with the macros' views
proc read_timing_views {} {
  global kit cell_libraries macro_masters
  define_corners slow fast
  read_liberty -corner slow $cell_libraries/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_libraries/sg13g2_stdcell_fast_1p32V_m40C.lib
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

# In shift both clocks come from one tester source, so the paths between them (chain 3's lockup latches)
# are timed with their insertion delays and keep no crossing exception.
proc constraint_files {mode} {
  if {$mode eq "shift"} {
    return [list constraints/shift.sdc constraints/electrical.sdc constraints/interface_shift.sdc]
  }
  return [list constraints/$mode.sdc constraints/electrical.sdc constraints/interface_at_speed.sdc constraints/crossings.sdc]
}

proc load_stage {db} {
  read_db $db
  read_timing_views
  read_constraints func
  wire_rc
}

# the extraction rules of the kit are nominal; the slow corner takes 1.12 times their capacitance, the
# typical one 1.0 and the fast one 0.88, the spread of the kit's maximum and minimum rule sets
set spread {slow 1.12 typ 1.0 fast 0.88}

# wire RC of the estimates, fitted to the extraction of a routed database (run X1), for each loaded
# corner. The layer figures serve global-route estimates and the plain figures placement estimates
# per um of Steiner length, which take in the routes' average detour. Metal1 carries no routes and
# keeps the platform's figures. The database's layers stay untouched, so extraction keeps the
# cut resistances of the technology LEF.
proc wire_rc {} {
  global spread
  foreach {corner scale} $spread {
    if {$corner ni [sta::scenes]} {
      continue
    }
    set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    # ohm and fF per um
    foreach {layer resistance capacitance} {Metal2 0.4368 0.1550 Metal3 0.4416 0.1678 Metal4 0.4338 0.1469 Metal5 0.4401 0.1855} {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3 * $scale}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance 20.1e-3
    }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3
    set_wire_rc -corner $corner -signal -resistance 1.05e-3 -capacitance [expr {0.1775e-3 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 1.04e-3 -capacitance [expr {0.1585e-3 * $scale}]
  }
}

# cells that the flow never places
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
