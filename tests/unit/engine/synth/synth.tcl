yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
set root $::env(ROOT)
set out_dir $::env(OUT_DIR)

read_liberty -lib $cell_lib
read_liberty -lib $macro_lib

# the datapath is a black box here
read_slang --top ofe_engine --keep-hierarchy \
  $root/rtl/ofe_pkg.sv $root/rtl/ofe_clock_gate.sv $root/rtl/ofe_sram_tile.sv \
  $root/rtl/ofe_engine_position.sv $root/rtl/ofe_engine_frames.sv $root/rtl/ofe_engine_predict.sv \
  $root/rtl/ofe_engine_fill.sv $root/rtl/ofe_engine_fetch.sv $root/rtl/ofe_engine_sequencer.sv \
  $root/rtl/ofe_engine.sv $root/tests/unit/engine/synth/ofe_engine_core.sv
hierarchy -check -top ofe_engine

synth -top ofe_engine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set unused {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold}
dfflibmap -liberty $cell_lib {*}$unused
opt

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cell_lib {*}$unused -constr $out_dir/abc.constr -D 8510 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
setundef -zero
opt_clean -purge

tee -o $out_dir/engine_stat.txt stat -top ofe_engine -liberty $cell_lib -liberty $macro_lib

flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/ofe_engine_synth.v
