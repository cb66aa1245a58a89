yosys -import

set root $::env(ROOT)
set out $::env(OUT_DIR)
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set files {}
foreach name {ofe_pkg ofe_clock_gate ofe_engine_core_tree ofe_lane_vertical ofe_lane ofe_lane_products
              ofe_solver_tree ofe_solver ofe_engine_core} {
  lappend files $root/rtl/$name.sv
}

read_liberty -lib $cell_lib
read_slang --top ofe_engine_core {*}$files
synth -flatten -top ofe_engine_core -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
design -save generic

# area mapping, the unit's cell count
abc -liberty $cell_lib
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $out/area_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr $out/area.v

# delay mapping with the block flow's abc script
design -load generic
abc -liberty $cell_lib -D 8510 -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $out/delay_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr $out/delay.v
