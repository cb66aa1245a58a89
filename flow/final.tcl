source flow/kit.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# the last repair round's database (make's ECO_ROUNDS)
read_db $out/$::env(FINAL_IN).odb

# a net that has the name of an instance is renamed: in the SPEF its internal nodes, written as
# NAME:N, read as pins of the instance, and the sign-off found 1,230 such clock nets of run F6 (the
# clock tree's far repeaters and their nets) with no or partial parasitics
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "final: cannot rename net $name, since $new exists"
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from an instance of the same name: $renamed"

# filler cells only, no decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/6_final.v
