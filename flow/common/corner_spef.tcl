# Parasitics of a level at each corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)

# Extract each corner with its model of the rules and write it. The kit's
# rules hold one model, with no temperature or process spread, and the kit
# has no other RC set, so every corner takes model 0 and the files carry the
# same extraction. The Liberty is read only so that every net is written
# from its driver.
foreach {corner model} $::env(RC_MODELS) {
  set start [clock milliseconds]
  define_process_corner -ext_model_index $model $corner
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef [file join $::env(SPEF_DIR) $::env(LEVEL)_$corner.spef]
  write_spef $spef
  puts "spef: $spef, model $model, [expr {([clock milliseconds] - $start) / 1000.0}] s"
}
