# Abstract of the block

read_db $::env(HANDOFF_ODB)

# Close every layer in use inside the die, and keep its shapes only near the edges
# A layer blocked over the whole die also buries the pins, which leaves a router no access
# point on them.
write_abstract_lef -edge_detail 5 $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
