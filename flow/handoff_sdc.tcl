# Constraints of one mode, written out

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints with the tree built, so that port budgets count from the
# registers' mean clock arrival, and write them with every value resolved
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
