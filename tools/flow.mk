# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# EQUIVALENCE
# The reference leaves out the scan outputs, which the RTL ties low and the layout drives from the chains.
REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out
EQUIVALENCE = tools/equivalence.sh

# FOUR-STATE SIMULATION
SIMULATE_FOUR_STATE = poppy sim --seed 1 --threads 4
