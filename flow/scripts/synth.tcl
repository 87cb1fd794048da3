source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# REGISTER ARRAYS
# Arrays of registers become flops word by word, as written. Left to synth, memory_share joins
# neighbouring words into wider ones and memory_dff pulls registers into the read ports, which renames
# or moves the RTL's registers.
yosys proc
flatten
memory_collect

# A memory left in the RTL would become thousands of flops: stop here instead.
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

memory_map
opt_clean

# COARSE SYNTHESIS
# The stock coarse and fine steps without fsm, so that every register stays as the RTL writes it, which
# the rtl sign-off check relies on. Flops carry keep until they are mapped, so that opt_merge leaves equal
# registers apart. Every opt runs with -keepdc, because a register with constant data and no reset would
# otherwise become its constant, while the RTL's holds X until it is first loaded.
setattr -set keep 1 t:\$*dff*
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean

# FINE SYNTHESIS
opt -fast -full -keepdc
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove
delete t:\$print

# Registers keep their RTL names, which the constraints and the equivalence check rely on.
renames -wire
opt -purge -keepdc

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# Every enable shared by enough flops gets the same ICG as the RTL's own clock gates. SE is tied low here and
# joined to scan_en by the scan swap.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# DFFHQx4 is barred, so every flop maps to DFFHQN, which has a scan twin (SDFH).
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$dont_use_args

# Mapped flops can no longer be merged, so keep comes off and unread ones go.
setattr -unset keep t:DFF*
opt
setundef -zero

# LOGIC MAPPING
set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
# The stock speed script maps five times, and each pass recovers area up to the deepest path of the
# flat design counted in gates, so its target crept from 12 to about 20 gates, set by logic anywhere in
# the block. One pass keeps the shallowest mapping. The stock final dnsize stays out, because placement
# has to undo it, and there is no -D, because neither this script nor &nf takes it.
set script [open $::env(OBJECTS_DIR)/abc_speed.script w]
puts $script [join {"&get -n" "&st" "&dch" "&nf" "&put" "buffer -c" "topo" "stime -c" "upsize -c"} "\n"]
close $script
abc -script $::env(OBJECTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
