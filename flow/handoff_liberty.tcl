# Liberty timing model of one corner

foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints with the tree built but without the input driving cell,
# which write_timing_model would count into every arc. The chip's own drivers take its place.
set handle [open $::env(HANDOFF_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\M.*$} [read $handle] ""]
close $handle
set ::clock_tree_built 1
uplevel #0 $constraints

# Count the latency inside the block into the arcs, from a clock source with no latency of its own
set_clock_latency -source 0 [all_clocks]
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name bobbio_ec_$corner -cell_name bobbio_ec $::env(HANDOFF_OUT)
puts "handoff: wrote $::env(HANDOFF_OUT)"
