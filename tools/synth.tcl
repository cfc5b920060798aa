# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
set list_file [open $::env(SYNTH_FILE_LIST)]
set rtl [split [string trim [read $list_file]] "\n"]
close $list_file

puts "synth: $top, [llength $rtl] source files, $::env(SYNTH_THREADS) threads"
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep the registers of the text by name, so that the sign-off register
# check and the equivalence check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# Give each constant output port a tie cell of its own, so that the scan
# stitch can take every scan output off its own tie
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

read_rtl -top $top {*}$rtl
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# Write the netlist and its reports
write_netlist $out_dir/netlist.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_results
puts "synth: wrote $out_dir/netlist.v"
