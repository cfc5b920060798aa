# Synthesis with stages for eqcheck

# Run the flow's own synthesis script, given as the first word, with
# synthesize -stages added. The stages guide eqcheck and leave the netlist
# the same byte for byte, so the layout's netlist still follows from this run.
set stages_dir $::env(EQUIV_STAGES_DIR)
file mkdir $stages_dir

rename synthesize flow_synthesize
proc synthesize {args} {
  puts "equiv_stages: synthesize $args -stages $::stages_dir"
  flow_synthesize {*}$args -stages $::stages_dir
}

source [lindex $argv 0]
