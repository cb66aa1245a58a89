set out $::env(OUT_DIR)
read_db $out/3_place.odb
write_def $out/3_place.def
