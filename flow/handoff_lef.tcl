# Abstract LEF of the block

read_db $::env(HANDOFF_ODB)

# Bloat the obstructions over every layer that the block uses, so that no chip wire needs
# the block's own spacing rules
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
