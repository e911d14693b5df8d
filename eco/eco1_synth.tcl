# ECO 1 logic synthesis

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {RVT LVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFLQ* DHLx* DLLx* *HB*}

# Read the cells, for their pin directions, then the logic and the modules that it shares
# with the RTL
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang --top eco1_logic {*}$::env(ECO1_SOURCES)
hierarchy -top eco1_logic
# Map the count's adders as parallel-prefix trees. With the default ripple carry, the liberty
# mapping below left a chain of OR5 gates that missed a 1.111 ns cycle at SS by 12 ps.
synth -top eco1_logic -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top eco1_logic -run check:

# Keep register names, so that sign-off can match them with the RTL's
splitnets
yosys rename -wire t:*DFF*

# Map to the kit's RVT cells
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ_RVT*] 0] {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args -D 500
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
stat {*}$liberty_args
check -assert

write_json $::env(ECO1_OUT)/eco1_logic.json
write_verilog -noattr $::env(ECO1_OUT)/eco1_logic.v
