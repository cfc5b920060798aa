# DEF of a saved stage

read_db $::env(ODB)
write_def $::env(DEF)
puts "write_def: $::env(DEF)"
