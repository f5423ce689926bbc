# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl
SYNTH_SUMMARY = grep -h "^Note: \[FLOW-040\]"

# LAYOUT
# The stage scripts source the hooks for the router's own commands.
LAYOUT = laypnr -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl
CHECK_BOUNDARY = tools/check_boundary.sh

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# EQUIVALENCE
# The reference leaves out the scan outputs, which the RTL ties low and the layout drives from the chains.
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_PAIRED = tools/equivalence_paired.sh

# FOUR-STATE SIMULATION
SIMULATE_FOUR_STATE = poppy sim --seed 1 --threads 4

# An own bench with fractional clock periods needs the picosecond precision that sign-off's simulator gives it.
SIMULATE_BENCH = poppy sim --seed 1 --threads 4 --timescale 1ns/1ps

# The routed netlist runs with the kit's cell models, whose specify blocks are left out. Its flops start
# unknown, which is the simulator's default for the models' sequential tables.
SIMULATE_NETLIST = poppy sim --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
