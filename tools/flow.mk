# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
