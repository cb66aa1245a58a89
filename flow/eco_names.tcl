# A net that has the name of an instance is renamed before the last repair's extraction: in the SPEF
# its internal nodes, written as NAME:N, read as pins of the instance, and the sign-off found 1,230
# such clock nets of run F6 (the clock tree's far repeaters and their nets, named alike before the
# clock stage named them apart) with no or partial parasitics. The repair then times them whole.
source flow/kit.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "eco_names: cannot rename net $name, since $new exists"
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from an instance of the same name: $renamed"
write_db $out/$::env(NAMES_OUT).odb
