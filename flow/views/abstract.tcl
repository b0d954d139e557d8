# Abstract of the routed block

read_db $::env(VIEWS_DB)

# Block every layer that the layout uses over the whole outline, so that the top routes around the block
# and reaches it only at its pins
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

set block [ord::get_db_block]
puts "views: abstract of [$block getName] written to $::env(VIEWS_LEF)"
