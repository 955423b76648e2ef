# Synthesis of mrc: the flow's own steps, with clock gates inferred from register enables
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays
# Arrays are mapped to flops word by word before generic synthesis. Left to memory
# inference, arrays such as the scheduler's interval counters get their write ports
# merged into wider words, and the flops then no longer carry the RTL's names.
procs
memory_map

# Coarse and fine generic synthesis, flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Registers that share an enable get one ICG ahead of them. Registers whose reset
# overrides the enable keep their enable, because a gated clock would stop the reset.
# The test enable is tied low here and moved to scan_en when the flops are swapped.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(MRC_CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clockgate.txt select -count t:ICGx1_ASAP7_75t_R

# Latches and flops
# Each flop takes the name of the register bit it holds, which the comparison with
# the RTL pairs on.
techmap -map $::env(LATCH_MAP_FILE)
splitnets
renames -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
