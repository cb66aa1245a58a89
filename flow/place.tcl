source flow/kit.tcl
set out $::env(OUT_DIR)

load_stage $out/2_floorplan.odb
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# a buffer at every port, placed beside its pin, and strong enough for the wire to the logic
buffer_ports -buffer_cell sg13g2_buf_4

# timing-driven placement, except in the quick CI run that only checks legality and constraints
if {$::env(EFFORT) eq "full"} {
  global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.65 -pad_left 1 -pad_right 1
}

# SRAM inputs: nothing but a short wire between a macro pin and its driver, so a register that
# feeds one macro's address or controls alone is moved to its pins, and every other driver but a
# write-data register gets a buffer beside each group of pins it feeds (BIST controls, bank
# addresses shared by two macros, logic); detailed placement legalizes them after the scan chains
# are stitched
source flow/pin_drivers.tcl
pin_drivers::macro_inputs
pin_drivers::port_buffers
estimate_parasitics -placement
report_design_area
global_connect
write_db $out/3_1_global.odb
