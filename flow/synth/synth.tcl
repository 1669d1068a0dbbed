# Lane and top synthesis: ORFS steps with clock gates and LVT-only mapping
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map to LVT only. SLVT is read with the rest so that repair can swap to it later.
set mapping_libs {}
foreach lib $::env(LIB_FILES) {
  if { ![string match *SLVT* [file tail $lib]] } {
    lappend mapping_libs -liberty $lib
  }
}
set abc_mapping_args [list -script $abc_script {*}$mapping_libs {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]

# Coarse synthesis, keeping every module
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# The top keeps its registers as the RTL has them, so that the RTL
# comparison pairs them by name:
# - The fsm pass recoded the top's AXI4-Lite write state from two bits to
#   four and folded axil_bresp into it (run top-signoff-1): no fsm pass.
# - proc_rom made the register file's write decode (write_mapped) a ROM, and
#   memory_dff merged a copy of the write address register into its read
#   port, which memory_map then built as an unnamed register on the
#   decode's output. The RTL has no such register, and the comparison could
#   not pair the 236 registers behind the decode (run top-signoff-7): no
#   registers merged into memory read ports.
set coarse_args {}
if {[env_var_equals CQE_SYNTH_KEEP_REGISTERS 1]} {
  lappend coarse_args -nofsm -nordff
  lappend synth_args -nofsm -nordff
}
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
synth -run :fine {*}$coarse_args

# Constants across kept modules
# The frontend gives every instance its own module, so a port tied at the
# instance (advance of the quotient reductions, carry_in of the adders) can be
# pushed inside. Left at the boundary, a tied advance became a clock gate with
# ENA held high, through which OpenSTA passes no rising edge: its registers
# went untimed. Each round reaches one level further down.
for {set round 0} {$round < 4} {incr round} {
  opt_hier
  opt -fast
}

convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$synth_args
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates from register enables
# Groups of fewer than four registers keep their enable mux, since a gate
# costs about as much as a flop. SE is tied low here and joined to scan_en
# in the floorplan step.
clockgate -pos $::env(CQE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CQE_CLOCK_GATE)

# Registers and logic
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$mapping_libs {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_mapping_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
