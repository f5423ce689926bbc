DESIGN = nowra_dss
BUILD = build/$(DESIGN)
THREADS ?= 8
SYNTH_EFFORT ?= medium
export THREADS SYNTH_EFFORT

include tools/flow.mk

RTL = $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv)))
SETTINGS = flow/settings.tcl
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc
STAGES = floorplan scan_swap power_grid place_global scan_stitch place_detail place_shift
PLACED = $(BUILD)/place_shift

.PHONY: all synth place timing picture ci check-floorplan check-floorplan-bad clean FORCE $(STAGES)
all: place

$(BUILD):
	mkdir -p $@

# SIGNATURES
# A stage runs again only when the content of its inputs changes: its signature file is rewritten only then,
# and the signature of each stage takes in that of the stage before it.
define write_signature
	@{ echo "$(2)"; cat $(1); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.sig: FORCE | $(BUILD)
	$(call write_signature,tools/synth.tcl $(SETTINGS) constraints/func.sdc $(RTL),$(SYNTH_EFFORT))

$(BUILD)/synth.v: $(BUILD)/synth.sig
	SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL)" SDC_FILE=constraints/func.sdc \
	  $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	@grep -h "^Note: \[FLOW-040\]" $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# LAYOUT STAGES
define stage
$(BUILD)/$(1).sig: $(BUILD)/$(2).sig FORCE
	$$(call write_signature,$(BUILD)/$(2).sig flow/$(1).tcl $(SETTINGS) $(CONSTRAINTS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sig | $(BUILD)/$(3)
	STAGE_DIR=$(BUILD) SYNTH_NETLIST=$(BUILD)/synth.v \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,synth,synth.v))
$(eval $(call stage,scan_swap,floorplan,floorplan.odb))
$(eval $(call stage,power_grid,scan_swap,scan_swap.odb))
$(eval $(call stage,place_global,power_grid,power_grid.odb))
$(eval $(call stage,scan_stitch,place_global,place_global.odb))
$(eval $(call stage,place_detail,scan_stitch,scan_stitch.odb))
$(eval $(call stage,place_shift,place_detail,place_detail.odb))

place: place_shift

# REPORTS
timing: $(PLACED).odb
	STAGE_DIR=$(BUILD) MODE=func TIMING_STAGE=$(notdir $(PLACED)) $(LAYOUT) flow/report_timing.tcl > $(BUILD)/timing_func.log 2>&1
	STAGE_DIR=$(BUILD) MODE=shift TIMING_STAGE=$(notdir $(PLACED)) $(LAYOUT) flow/report_timing.tcl > $(BUILD)/timing_shift.log 2>&1
	@cat $(BUILD)/timing_func.rpt $(BUILD)/timing_shift.rpt

picture: $(PLACED).odb
	mkdir -p doc
	PICTURE_DEF=$(PLACED).def PICTURE=$(BUILD)/layout.ppm \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	python3 scripts/shrink_picture.py $(BUILD)/layout.ppm doc/layout.png

# CHECKS
check-floorplan: $(PLACED).odb
	python3 scripts/floorplan_check.py --def $(PLACED).def --settings $(SETTINGS)

check-floorplan-bad: | $(BUILD)
	@if python3 scripts/floorplan_check.py --def tests/cases/floorplan_bad.def --settings $(SETTINGS) \
	  > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL die" $(BUILD)/floorplan_bad.log && grep -q "^FAIL pins" $(BUILD)/floorplan_bad.log \
	  && ! grep -q Traceback $(BUILD)/floorplan_bad.log \
	  || { cat $(BUILD)/floorplan_bad.log; exit 1; }
	@echo "floorplan check refused the bad floorplan, as it should"

ci: $(PLACED).odb
	for mode in func shift; do \
	  STAGE_DIR=$(BUILD) CHECK_STAGE=$(notdir $(PLACED)) MODE=$$mode $(LAYOUT) flow/ci_check.tcl > $(BUILD)/ci_check_$$mode.log 2>&1 \
	    || { grep "^CHECK" $(BUILD)/ci_check_$$mode.log; tail -5 $(BUILD)/ci_check_$$mode.log; exit 1; }; \
	  grep "^CHECK" $(BUILD)/ci_check_$$mode.log; \
	done
	$(MAKE) check-floorplan check-floorplan-bad
	cp $(PLACED).def $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)
