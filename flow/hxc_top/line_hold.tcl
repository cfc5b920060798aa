# Line input hold allowance for the routed repair
#
# Sign-off extracts a long clock wire as one segment with its coupling at its
# ends. On the leaf wire to slice 0's clock pin that made the pin 16 ps later
# at FF than this flow reads it, so the line inputs of slice 0 missed hold by
# 4.8 ps where the flow read +6.7 ps, with over 90 ps of setup slack at SS.
# The constraints give the line inputs a -min delay of 0. Lower it by the
# allowance while the routed repair runs, so that their hold is repaired to
# the margin and the allowance together.
set line_inputs [get_ports -filter "direction == input" $::env(LINE_INPUT_HOLD_PORTS)]
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(LINE_INPUT_HOLD_ALLOWANCE)}] $line_inputs
puts "line_hold: [llength $line_inputs] line inputs held to $::env(LINE_INPUT_HOLD_ALLOWANCE) ps more hold"
