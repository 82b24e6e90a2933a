# Synthesis with clock gating

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map the clock wrappers to kit cells. The front end gives each instance a module of its
# own, so the cells take the wrapper's name first.
puts "Mapping clock wrappers"
foreach wrapper {bgs_clock_gate bgs_clock_mux} {
  foreach module [tee -q -s result.string select -list-mod "${wrapper}*"] {
    chtype -map $module $wrapper
  }
}
techmap -map $::env(PROJECT_DIR)/flow/lib/wrappers.v
hierarchy -check -top $::env(DESIGN_NAME)

# Strip the parameters that the front end leaves on black boxes from their local
# parameters, which a netlist reader would reject
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  foreach line [split [tee -q -s result.string dump t:$box] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
      setparam -unset $name t:$box
    }
  }
}

# With SYNTH_ARRAYS_AS_REGISTERS = 1, register arrays become one register an entry ahead of
# the memory passes, which would otherwise merge the entries that are written side by side
# into wide words. The top's activation store came out of those passes as two words of 80 bits
# for sixteen entries of 10, so that the netlist's head_word[1][2] was bit 2 of unit 8, while
# the RTL's head_word[1][2] is bit 2 of unit 1 (runs T19 and T19E, sign-off's rtl check).
if {[env_var_equals SYNTH_ARRAYS_AS_REGISTERS 1]} {
  puts "Mapping register arrays to one register an entry"
  yosys proc
  memory_collect
  memory_map
  opt_clean
}

# Keep every module as a level of hierarchy, so that cells carry their unit's name
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Gate enabled registers. The gate's test enable is tied low here and joined to scan_en
# when the netlist is made scannable. A gate costs about as much as a register with its
# enable multiplexer, so enables of fewer than four registers stay as multiplexers.
puts "Inferring clock gates"
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Map registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
