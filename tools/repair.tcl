# Repair settings of the layout tool

# Close every end within reach when a few lie far behind, rather than stop
# at the worst one. The setting is kept in the database for later repairs.
set_opt_config -close_reachable 1
puts "repair: close_reachable set"
