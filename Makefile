# LEVELS
# The mainline nowra_dss and the derivative nowra_dss_w256 (pattern store in two 256x256 macros) are the same
# module, nowra_dss, on the same outline. LEVEL chooses the one that make builds, in build/LEVEL, from its own
# design description; every flow session reads it from the environment.
LEVELS = nowra_dss nowra_dss_w256
LEVEL ?= nowra_dss
DESIGN = nowra_dss
BUILD = build/$(LEVEL)
LEVEL_DESIGN = $(if $(filter nowra_dss,$(LEVEL)),design.json,designs/$(LEVEL).json)
export LEVEL
THREADS ?= 8
SYNTH_EFFORT ?= medium
export THREADS SYNTH_EFFORT

include tools/flow.mk

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
RTL := $(call json_list,$(LEVEL_DESIGN),files)
MACRO_MODELS := $(foreach macro,$(call json_list,$(LEVEL_DESIGN),macros),tb/models/$(macro).sv)
SETTINGS = flow/settings.tcl
SLOW_LIBERTY := $(shell echo 'source $(SETTINGS); puts [concat [dict get $$corner_libs slow] $$macro_libs]' | THREADS=1 LEVEL=$(LEVEL) tclsh)
setting = $(shell echo 'source $(SETTINGS); puts [set $(1)]' | THREADS=1 LEVEL=$(LEVEL) tclsh)
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc
# The periods of the grade that the flow builds, read by the constraints in every session.
export CLK_CORE_PERIOD := $(call setting,clk_core_period)
export CLK_MEM_PERIOD := $(call setting,clk_mem_period)
export HCLK_PERIOD := $(call setting,hclk_period)
STAGES = floorplan scan_swap power_grid place_global scan_stitch place_detail place_shift \
  cts cts_shift route_global route_detail clock_trim eco hold_func hold_shift
PLACED = $(BUILD)/place_shift
FINAL = $(BUILD)/final
CORNERS = slow typical fast

.PHONY: all synth place route gds timing picture ci equivalence test boundary checks checks-bad xcheck xcheck-bad scan-shift scan-enable \
  scan-chains scan-chains-bad clock-bound pin-table check-pins check-pins-bad pattern-rmw pattern-rmw-bad check-floorplan check-floorplan-bad max-tree-gating max-tree-gating-bad handoff handoff-level signoff equivalence-final clean FORCE $(STAGES)
all: gds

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
	$(call write_signature,tools/synth.tcl $(SETTINGS) constraints/func.sdc $(RTL),$(SYNTH_EFFORT) $(LEVEL) $(RTL))

# The reference for equivalence is written from the same RTL in the same step, beside the inner stages
# that synthesis leaves in $(BUILD)/stages.
$(BUILD)/synth.v $(BUILD)/ref.v &: $(BUILD)/synth.sig
	SYNTH_DIR=$(BUILD) RTL_FILES="$(RTL)" SDC_FILE=constraints/func.sdc \
	  $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	$(REFERENCE) -o $(BUILD)/ref.v $(RTL) > $(BUILD)/ref.log 2>&1 || (tail -20 $(BUILD)/ref.log; exit 1)
	@$(SYNTH_SUMMARY) $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# LAYOUT STAGES
define stage
$(BUILD)/$(1).sig: $(BUILD)/$(2).sig FORCE
	$$(call write_signature,$(BUILD)/$(2).sig flow/$(1).tcl $(SETTINGS) $(CONSTRAINTS) $$(if $$(shell grep -l LAYOUT_HOOKS flow/$(1).tcl),$(LAYOUT_HOOKS)) \
	  $$(if $$(shell grep -l flow/reroute.tcl flow/$(1).tcl),flow/reroute.tcl) \
	  $$(if $$(shell grep -l flow/vt_recovery.tcl flow/$(1).tcl),flow/vt_recovery.tcl) \
	  $$(if $$(shell grep -l flow/macro_guard.tcl flow/$(1).tcl),flow/macro_guard.tcl) \
	  $$(if $$(shell grep -l flow/pin_positions.txt flow/$(1).tcl),flow/pin_positions.txt))

$(BUILD)/$(or $(4),$(1)).odb: $(BUILD)/$(1).sig | $(BUILD)/$(3)
	STAGE_DIR=$(BUILD) SYNTH_NETLIST=$(BUILD)/synth.v \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)

$(1): $(BUILD)/$(or $(4),$(1)).odb
endef

$(eval $(call stage,floorplan,synth,synth.v))
$(eval $(call stage,scan_swap,floorplan,floorplan.odb))
$(eval $(call stage,power_grid,scan_swap,scan_swap.odb))
$(eval $(call stage,place_global,power_grid,power_grid.odb))
$(eval $(call stage,scan_stitch,place_global,place_global.odb))
$(eval $(call stage,place_detail,scan_stitch,scan_stitch.odb))
$(eval $(call stage,place_shift,place_detail,place_detail.odb))
$(eval $(call stage,cts,place_shift,place_shift.odb))
$(eval $(call stage,cts_shift,cts,cts.odb))
$(eval $(call stage,route_global,cts_shift,cts_shift.odb))
$(eval $(call stage,route_detail,route_global,route_global.odb))
$(eval $(call stage,clock_trim,route_detail,route_detail.odb))
$(eval $(call stage,eco,clock_trim,clock_trim.odb))

# Hold is repaired on the routes one mode at a time, each in a session of its own; the shift mode's stage
# writes the final database.
define hold_stage
$(BUILD)/hold_$(1).sig: $(BUILD)/$(2).sig FORCE
	$$(call write_signature,$(BUILD)/$(2).sig flow/eco_hold.tcl flow/reroute.tcl flow/macro_guard.tcl $(SETTINGS) $(CONSTRAINTS) $(LAYOUT_HOOKS),$(1))

$(BUILD)/$(3).odb: $(BUILD)/hold_$(1).sig | $(BUILD)/$(2).odb
	STAGE_DIR=$(BUILD) ECO_MODE=$(1) ECO_FROM=$(2) ECO_TO=$(3) \
	  $(LAYOUT) flow/eco_hold.tcl > $(BUILD)/hold_$(1).log 2>&1 || (tail -20 $(BUILD)/hold_$(1).log; exit 1)

hold_$(1): $(BUILD)/$(3).odb
endef

$(eval $(call hold_stage,func,eco,hold_func))
$(eval $(call hold_stage,shift,hold_func,final))

place: place_shift
route: hold_shift

# FINAL VIEWS
# The netlist and GDS of a routed database. KLayout streams the
# routed DEF with the platform's layer map and merges the kit's cell layouts. The fakerams have no layout in
# the kit and stay empty.
define final_views
$(1)/final.def $(1)/final.spef: $(1)/final.odb ;

$(1)/final.v: $(1)/final.odb flow/write_netlist.tcl
	STAGE_DIR=$(1) NETLIST_STAGE=final NETLIST=$$@ \
	  $$(LAYOUT) flow/write_netlist.tcl > $(1)/final_netlist.log 2>&1 || (tail -20 $(1)/final_netlist.log; exit 1)

$(1)/final.gds: $(1)/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd top=$$(DESIGN) -rd def_file=$(1)/final.def -rd gds_file=$$@ \
	  -rd tech_file=$$(call setting,layer_map) \
	  -rd lef_files="$$(call setting,tech_lef) $$(call setting,cell_lefs) $$(call setting,macro_lefs)" \
	  -rd cell_gds_files="$$(call setting,cell_gds)" -rd allow_empty='fakeram.*' \
	  > $(1)/stream.log 2>&1 || (tail -20 $(1)/stream.log; exit 1)
endef

$(eval $(call final_views,$(BUILD)))

gds: $(FINAL).gds $(FINAL).v

# REPORTS
# make timing-STAGE reports slack per clock in both modes: placed stages on estimated wires, the global route
# on its routes, the detailed route extracted, and the final database with its SPEF.
parasitics_of = $(strip $(if $(filter route_global,$(1)),global_routing,$(if $(filter route_detail clock_trim,$(1)),extract,\
  $(if $(filter final,$(1)),$(FINAL).spef,placement))))

timing-%: $(BUILD)/%.odb
	for mode in func shift; do \
	  STAGE_DIR=$(BUILD) MODE=$$mode TIMING_STAGE=$* TIMING_PARASITICS=$(call parasitics_of,$*) \
	    $(LAYOUT) flow/report_timing.tcl > $(BUILD)/timing_$*_$$mode.log 2>&1 || { tail -20 $(BUILD)/timing_$*_$$mode.log; exit 1; }; \
	done
	@cat $(BUILD)/timing_$*_func.rpt $(BUILD)/timing_$*_shift.rpt

timing: timing-$(notdir $(PLACED))

PICTURE_PNG = doc/$(if $(filter nowra_dss,$(LEVEL)),layout,layout_$(patsubst nowra_dss_%,%,$(LEVEL))).png

picture: $(FINAL).odb
	mkdir -p doc
	PICTURE_DEF=$(FINAL).def PICTURE=$(BUILD)/layout.ppm \
	  $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)
	python3 scripts/shrink_picture.py $(BUILD)/layout.ppm $(PICTURE_PNG)

# CHECKS
check-floorplan: $(PLACED).odb
	python3 scripts/floorplan_check.py --def $(PLACED).def --settings $(SETTINGS) --placed

check-floorplan-bad: | $(BUILD)
	@if python3 scripts/floorplan_check.py --def tests/cases/floorplan_bad.def --settings $(SETTINGS) \
	  > $(BUILD)/floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL die" $(BUILD)/floorplan_bad.log && grep -q "^FAIL pins" $(BUILD)/floorplan_bad.log \
	  && grep -q "^FAIL 16 scan chains.*1 spare flops left out.*1 scan flops are on no chain, such as spare_01_sdfh" \
	    $(BUILD)/floorplan_bad.log && ! grep -q Traceback $(BUILD)/floorplan_bad.log \
	  || { cat $(BUILD)/floorplan_bad.log; exit 1; }
	@echo "floorplan check refused the bad floorplan, as it should"

ci: $(PLACED).odb
	for mode in func shift; do \
	  STAGE_DIR=$(BUILD) CHECK_STAGE=$(notdir $(PLACED)) MODE=$$mode $(LAYOUT) flow/ci_check.tcl > $(BUILD)/ci_check_$$mode.log 2>&1 \
	    || { grep "^CHECK" $(BUILD)/ci_check_$$mode.log; tail -5 $(BUILD)/ci_check_$$mode.log; exit 1; }; \
	  grep "^CHECK" $(BUILD)/ci_check_$$mode.log; \
	done
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) check-pins check-pins-bad PIN_DEF=$(PLACED).def
	cp $(PLACED).def $(BUILD)/placed.def

# EQUIVALENCE
$(BUILD)/placed.v: $(PLACED).odb
	STAGE_DIR=$(BUILD) NETLIST_STAGE=$(notdir $(PLACED)) NETLIST=$@ \
	  $(LAYOUT) flow/write_netlist.tcl > $(BUILD)/placed_netlist.log 2>&1 || (tail -20 $(BUILD)/placed_netlist.log; exit 1)

equivalence: $(BUILD)/placed.v $(BUILD)/ref.v
	$(EQUIVALENCE) $(BUILD) $(BUILD)/placed.v $(SLOW_LIBERTY)

# OWN CHECKS ON THE ROUTED DATABASE
# Every check runs, and the target fails at the end if any of them failed. The clock figures come from one
# session per corner, on the extracted parasitics.
define own_checks
	@failed=0; \
	python3 scripts/cell_mix_check.py --def $(1)/final.def --settings $(SETTINGS) --figures $(1)/cell_mix.json \
	  || failed=1; \
	python3 scripts/floorplan_check.py --def $(1)/final.def --settings $(SETTINGS) || failed=1; \
	for corner in $(CORNERS); do \
	  STAGE_DIR=$(1) CLOCK_STAGE=final CORNER=$$corner SPEF=$(1)/final.spef CLOCK_FIGURES=$(1)/clocks_$$corner.txt \
	    $(LAYOUT) flow/clock_report.tcl > $(1)/clocks_$$corner.log 2>&1 \
	    || { tail -5 $(1)/clocks_$$corner.log; rm -f $(1)/clocks_$$corner.txt; failed=1; }; \
	done; \
	python3 scripts/clock_check.py $(foreach corner,$(CORNERS),$(1)/clocks_$(corner).txt) --settings $(SETTINGS) \
	  --cell-figures $(1)/cell_mix.json --handoff $(1)/handoff.txt || failed=1; \
	exit $$failed
endef

checks: $(FINAL).odb
	$(call own_checks,$(BUILD))

# Each check must refuse its committed bad case, and fail on the figures, not on a crash.
checks-bad: | $(BUILD)
	@if python3 scripts/cell_mix_check.py --def tests/cases/cell_mix_bad.def --settings $(SETTINGS) \
	  > $(BUILD)/cell_mix_bad.log 2>&1; then echo "cell mix check passed a bad layout"; exit 1; fi
	@grep -q "^FAIL hold buffers" $(BUILD)/cell_mix_bad.log && grep -q "^FAIL SLVT" $(BUILD)/cell_mix_bad.log \
	  && ! grep -q Traceback $(BUILD)/cell_mix_bad.log || { cat $(BUILD)/cell_mix_bad.log; exit 1; }
	@if python3 scripts/clock_check.py $(foreach corner,$(CORNERS),tests/cases/clocks_bad_$(corner).txt) \
	  --settings $(SETTINGS) > $(BUILD)/clocks_bad.log 2>&1; then echo "clock check passed bad trees"; exit 1; fi
	@grep -q "^FAIL typical: clk_mem insertion" $(BUILD)/clocks_bad.log && grep -q "^FAIL slow: clk_core skew" $(BUILD)/clocks_bad.log \
	  && grep -q "^FAIL typical: clk_core port registers" $(BUILD)/clocks_bad.log && ! grep -q Traceback $(BUILD)/clocks_bad.log \
	  || { cat $(BUILD)/clocks_bad.log; exit 1; }
	@echo "cell mix and clock checks refused their bad cases, as they should"
	@if python3 scripts/view_derate_check.py tests/cases/view_derate_bad.lib --model tests/cases/view_derate_model.lib \
	  --constraints constraints/func.sdc > $(BUILD)/view_derate_bad.log 2>&1; then \
	  echo "derate check passed a view whose early arcs are underated"; exit 1; fi
	@grep -q "^FAIL vec_valid clk_core rising_edge early cell_rise" $(BUILD)/view_derate_bad.log \
	  && grep -q "^FAIL clk_core - min_clock_tree_path cell_rise" $(BUILD)/view_derate_bad.log \
	  && ! grep -q Traceback $(BUILD)/view_derate_bad.log || { cat $(BUILD)/view_derate_bad.log; exit 1; }
	@echo "derate check refused the view whose early arcs are underated, as it should"
	@$(MAKE) --no-print-directory check-floorplan-bad

# INSERTION WINDOW BOUND
# The cell and wire delay of the clk_core tree at each corner, one session a corner on the routed parasitics,
# and the largest cell delay that a tree with corner-independent wire delay could have inside the window
# (runs/clock-trees.rst). The clock figures are those that make checks writes.
.PHONY: clock-bound

$(BUILD)/clock_split_%.txt: $(FINAL).odb flow/clock_split.tcl constraints/func.sdc
	STAGE_DIR=$(BUILD) CORNER=$* SPLIT_FIGURES=$@ $(LAYOUT) flow/clock_split.tcl > $(BUILD)/clock_split_$*.log 2>&1 \
	  || { tail -5 $(BUILD)/clock_split_$*.log; rm -f $@; exit 1; }

clock-bound: $(foreach corner,$(CORNERS),$(BUILD)/clock_split_$(corner).txt)
	python3 scripts/clock_bound.py --split $^ --clocks $(foreach corner,$(CORNERS),$(BUILD)/clocks_$(corner).txt)

# HOLD REPORT
# Every hold cell is classed by the path it fixes, at the fast corner with one session per mode. The clock
# figures are those that make checks writes, and the report fails if they are missing.
.PHONY: hold-report hold-report-bad

define hold_report_rules
$(1)/hold_cells_%.txt: $(1)/final.odb flow/hold_report.tcl $$(CONSTRAINTS)
	STAGE_DIR=$(1) MODE=$$* CORNER=fast SPEF=$(1)/final.spef HOLD_FIGURES=$$@ \
	  $$(LAYOUT) flow/hold_report.tcl > $(1)/hold_cells_$$*.log 2>&1 || { tail -20 $(1)/hold_cells_$$*.log; rm -f $$@; exit 1; }

$(1)/hold_report.txt: $(1)/hold_cells_func.txt $(1)/hold_cells_shift.txt FORCE
	python3 scripts/hold_report.py $(1)/hold_cells_func.txt $(1)/hold_cells_shift.txt \
	  --clocks $$(foreach corner,$$(CORNERS),$(1)/clocks_$$(corner).txt) --settings $$(SETTINGS) --report $$@ \
	  || { rm -f $$@; exit 1; }

$(1)/handoff/$$(LEVEL)_hold_report.txt: $(1)/hold_report.txt
	mkdir -p $(1)/handoff
	cp $$< $$@
endef

$(eval $(call hold_report_rules,$(BUILD)))

hold-report: $(BUILD)/hold_report.txt
	@cat $<

# The bad case lists one hold cell with no path through it and one at a macro pin of no class.
hold-report-bad: | $(BUILD)
	@rm -f $(BUILD)/hold_report_bad.txt
	@if python3 scripts/hold_report.py tests/cases/hold_report_bad.txt \
	  --clocks $(foreach corner,$(CORNERS),tests/cases/clocks_bad_$(corner).txt) --settings $(SETTINGS) \
	  --report $(BUILD)/hold_report_bad.txt > $(BUILD)/hold_report_bad.log 2>&1; then \
	  echo "hold report classed a hold cell that has no class"; exit 1; fi
	@grep -q "^FAIL unclassed hold cell hold3:" $(BUILD)/hold_report_bad.log \
	  && grep -q "^FAIL unclassed hold cell hold4:" $(BUILD)/hold_report_bad.log \
	  && ! grep -q "hold[12]:\|Traceback" $(BUILD)/hold_report_bad.log && [ ! -e $(BUILD)/hold_report_bad.txt ] \
	  || { cat $(BUILD)/hold_report_bad.log; exit 1; }
	@echo "hold report refused the cells that have no class, as it should"

# SPARE TABLE
# The spare cells by type and region with their area, and the distance from the registers to the nearest cluster,
# on the routed database.
.PHONY: spare-table

spare-table: $(FINAL).odb
	python3 scripts/spare_table.py --def $(FINAL).def --spares $(BUILD)/spares.txt --settings $(SETTINGS)

# MACRO PATHS
# The worst setup path at the slow corner and hold path at the fast one from and to each macro, one session a
# corner on the routed parasitics.
.PHONY: macro-paths

$(BUILD)/macro_paths_%.txt: $(FINAL).odb flow/macro_paths.tcl $(CONSTRAINTS)
	STAGE_DIR=$(BUILD) CORNER=$* SPEF=$(FINAL).spef MACRO_FIGURES=$@ \
	  $(LAYOUT) flow/macro_paths.tcl > $(BUILD)/macro_paths_$*.log 2>&1 || { tail -5 $(BUILD)/macro_paths_$*.log; rm -f $@; exit 1; }

macro-paths: $(BUILD)/macro_paths_slow.txt $(BUILD)/macro_paths_fast.txt
	@cat $^

# HAND-OFF VIEWS
# The Liberty views are written one mode and corner per session, since with several corners loaded a view
# takes the slow corner's clock-to-output. They are timed without the port drivers of the constraints, each
# from its own copy, so that parallel jobs never share one. A view's stem is MODE_CORNER.
MODES = func shift

# The constraints of each grade are written with the periods of that grade's sign-off configuration, as
# MODE_GRADE.sdc.
GRADE_CONFIGS = signoff/nowra_dss.toml signoff/nowra_dss_1100.toml
grade_config = signoff/$(if $(filter 1000,$(1)),nowra_dss,nowra_dss_$(1)).toml
grade_periods = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(f"{k}={v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["vars"].items()))' \
  $(call grade_config,$(1)))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_grade = $(word 2,$(subst _, ,$(1)))

define handoff_rules
$(1)/handoff/$$(LEVEL)_%.lib: $(1)/final.odb flow/write_views.tcl scripts/view_derate_check.py $$(CONSTRAINTS)
	mkdir -p $(1)/handoff
	grep -v "set_driving_cell" constraints/$$(call view_mode,$$*).sdc > $(1)/views_$$*.sdc
	STAGE_DIR=$(1) VIEW=liberty MODE=$$(call view_mode,$$*) CORNER=$$(call view_corner,$$*) VIEW_SDC=$(1)/views_$$*.sdc \
	  MODEL_OUTPUT=$(1)/views_$$*.model.lib SPEF=$(1)/final.spef OUTPUT=$$@ $$(LAYOUT) flow/write_views.tcl \
	  > $(1)/handoff/liberty_$$*.log 2>&1 || (tail -20 $(1)/handoff/liberty_$$*.log; rm -f $$@; exit 1)
	python3 scripts/view_derate_check.py $$@ --model $(1)/views_$$*.model.lib --constraints $(1)/views_$$*.sdc \
	  || (rm -f $$@; exit 1)

$(1)/handoff/$$(LEVEL).lef: $(1)/final.odb flow/write_views.tcl
	mkdir -p $(1)/handoff
	STAGE_DIR=$(1) VIEW=lef OUTPUT=$$@ $$(LAYOUT) flow/write_views.tcl > $(1)/handoff/lef.log 2>&1 \
	  || (tail -20 $(1)/handoff/lef.log; rm -f $$@; exit 1)

$(1)/handoff/$$(LEVEL)_%.sdc: $(1)/final.odb flow/write_views.tcl $$(CONSTRAINTS) $$(GRADE_CONFIGS)
	mkdir -p $(1)/handoff
	$$(call grade_periods,$$(call view_grade,$$*)) STAGE_DIR=$(1) VIEW=sdc MODE=$$(call view_mode,$$*) SPEF=$(1)/final.spef \
	  OUTPUT=$$@ $$(LAYOUT) flow/write_views.tcl > $(1)/handoff/sdc_$$*.log 2>&1 || (tail -20 $(1)/handoff/sdc_$$*.log; exit 1)

$(1)/handoff/$$(LEVEL).%: $(1)/final.%
	mkdir -p $(1)/handoff
	cp $$< $$@
endef

$(eval $(call handoff_rules,$(BUILD)))

handoff_views = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(1)/handoff/$(LEVEL)_$(mode)_$(corner).lib)) \
  $(1)/handoff/$(LEVEL).lef $(foreach mode,$(MODES),$(1)/handoff/$(LEVEL)_$(mode)_1000.sdc $(1)/handoff/$(LEVEL)_$(mode)_1100.sdc) \
  $(1)/handoff/$(LEVEL).gds \
  $(1)/handoff/$(LEVEL).v $(1)/handoff/$(LEVEL).spef $(1)/handoff/$(LEVEL)_hold_report.txt

# make handoff writes both levels' views, each into its own folder; handoff-level writes those of LEVEL.
handoff:
	for level in $(LEVELS); do $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; done

handoff-level: $(call handoff_views,$(BUILD))

# HAND-OFF READING
# The figures of the integration reading, from the routed database and hand-off folder as they stand. The target
# never builds them, so it has no prerequisite in $(BUILD) and checks its inputs itself. Each session times one
# corner with one hand-off constraint file as written, without its port drivers (a 20 ps edge at every input), or
# with the scan enable held on the flops' SE pins in place of the port (the OpenSTA workaround of the
# integration notes).
.PHONY: handoff-reading handoff-reading-bad
READING = $(BUILD)/handoff_reading
READING_INPUTS = final.odb final.spef handoff $(foreach corner,$(CORNERS),clocks_$(corner).txt views_func_$(corner).model.lib)
READING_SESSIONS = $(foreach corner,$(CORNERS),func_1000:$(corner) func_1100:$(corner) func_1100_sharp:$(corner) \
  shift_1100:$(corner)) $(foreach corner,slow fast,shift_1100_sharp:$(corner) shift_1100_workaround:$(corner))
OPENSTA = sta -no_init -exit
OPENROAD = openroad -no_init -exit

handoff-reading: | $(BUILD)
	@for input in $(READING_INPUTS); do \
	  [ -e $(BUILD)/$$input ] || { echo "handoff-reading: $(BUILD)/$$input is missing; make gds, make checks and make handoff write the inputs, and this target builds none of them"; exit 1; }; \
	done
	rm -rf $(READING)
	mkdir -p $(READING)
	for sdc in func_1000 func_1100 shift_1100; do cp $(BUILD)/handoff/$(LEVEL)_$$sdc.sdc $(READING)/$$sdc.sdc; done
	grep -v set_driving_cell $(READING)/func_1100.sdc > $(READING)/func_1100_sharp.sdc
	grep -v set_driving_cell $(READING)/shift_1100.sdc > $(READING)/shift_1100_sharp.sdc
	grep -v "^set_case_analysis 1 \[get_ports {scan_en}\]$$" $(READING)/shift_1100.sdc > $(READING)/shift_1100_workaround.sdc
	echo 'set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]' \
	  >> $(READING)/shift_1100_workaround.sdc
	echo 'set_false_path -from [get_ports scan_en]' >> $(READING)/shift_1100_workaround.sdc
	for session in $(READING_SESSIONS); do \
	  sdc=$${session%:*}; corner=$${session#*:}; name=$(READING)/$${sdc}_$$corner; \
	  case $$sdc in *_sharp) sharp=1 ;; *) sharp=0 ;; esac; \
	  STAGE_DIR=$(BUILD) SPEF=$(BUILD)/handoff/$(LEVEL).spef CORNER=$$corner MODE=$${sdc%%_*} SHARP_EDGES=$$sharp \
	    READING_SDC=$(READING)/$$sdc.sdc READING_FIGURES=$$name.txt READING_PATHS=$$name.rpt \
	    $(LAYOUT) flow/handoff_reading.tcl > $$name.log 2>&1 || { tail -5 $$name.log; exit 1; }; \
	done
	for sdc in shift_1100 shift_1100_workaround; do \
	  LIBERTY="$(SLOW_LIBERTY)" NETLIST=$(BUILD)/handoff/$(LEVEL).v DESIGN=$(DESIGN) READING_SDC=$(READING)/$$sdc.sdc \
	    READING_FIGURES=$(READING)/edges_$$sdc.txt $(OPENSTA) flow/handoff_edges.tcl > $(READING)/edges_$$sdc.log 2>&1 \
	    || { tail -5 $(READING)/edges_$$sdc.log; exit 1; }; \
	done
	cd runs/sta-gate-edge && for sdc in icg_rise icg_rise_flop_se; do \
	  log=$(abspath $(READING))/gate_edge; lefs=$(dir $(call setting,tech_lef)); \
	  export LIB_DIR=$(call setting,lib_dir) SDC=$$sdc.sdc; \
	  $(OPENSTA) run.tcl > $${log}_opensta_$$sdc.log 2>&1 \
	    && LEF_DIR=$$lefs $(OPENROAD) run.tcl > $${log}_openroad_$$sdc.log 2>&1 \
	    && LEF_DIR=$$lefs $(LAYOUT) run.tcl > $${log}_router_$$sdc.log 2>&1 || { echo "smallest case failed with $$sdc.sdc"; exit 1; }; \
	done
	python3 scripts/handoff_reading.py --reading $(READING) --handoff $(BUILD)/handoff --level $(LEVEL) \
	  --clocks $(foreach corner,$(CORNERS),$(BUILD)/clocks_$(corner).txt) \
	  --models $(foreach corner,$(CORNERS),$(BUILD)/views_func_$(corner).model.lib) --output $(READING)/summary.txt
	@cat $(READING)/summary.txt

# The bad case is a view whose vec_valid has lost its early clock-to-output group, read against budgets that
# include mon_code[0], which the view does not carry.
handoff-reading-bad: | $(BUILD)
	@if python3 scripts/handoff_views.py tests/cases/handoff_margins_bad.lib --clocks tests/cases/clocks_bad_slow.txt \
	  --constraints tests/cases/handoff_margins_bad.sdc > $(BUILD)/handoff_margins_bad.log 2>&1; then \
	  echo "margin reader passed a view without early arcs"; exit 1; fi
	@grep -q "^FAIL vec_valid: 1 late and 0 early" $(BUILD)/handoff_margins_bad.log \
	  && grep -q "^FAIL mon_code: no port" $(BUILD)/handoff_margins_bad.log \
	  && ! grep -q Traceback $(BUILD)/handoff_margins_bad.log || { cat $(BUILD)/handoff_margins_bad.log; exit 1; }
	@echo "margin reader refused the view without early arcs, as it should"

# FOUR-STATE RESET CHECK
# The RTL runs from unknown state with every input known; no control output may stay unknown once the
# resets have acted. With +no_reset the resets never assert, and the check must refuse that. $(1) is the
# folder of the logs, $(2) the files.
XCHECK_FILES = $(RTL) $(MACRO_MODELS) \
  tb/xcheck/icg_model.sv tb/xcheck/reset_xcheck_tb.sv

define four_state_check
	$(SIMULATE_FOUR_STATE) --top reset_xcheck_tb $(2) > $(1)/xcheck.log 2>&1 \
	  || { tail -5 $(1)/xcheck.log; exit 1; }
	@grep "^XCHECK PASS" $(1)/xcheck.log
endef

define four_state_check_bad
	@if $(SIMULATE_FOUR_STATE) --top reset_xcheck_tb $(2) +no_reset > $(1)/xcheck_bad.log 2>&1; then \
	  echo "reset check passed a design that was never reset"; exit 1; fi
	@grep -q "had an unknown control output" $(1)/xcheck_bad.log || { tail -5 $(1)/xcheck_bad.log; exit 1; }
	@echo "reset check refused the design that was never reset, as it should"
endef

xcheck: | $(BUILD)
	$(call four_state_check,$(BUILD),$(XCHECK_FILES))

xcheck-bad: | $(BUILD)
	$(call four_state_check_bad,$(BUILD),$(XCHECK_FILES))

# PATTERN READ-MODIFY-WRITE
# The derivative's own bench writes both halves of pattern entries in each order and sweeps the core reset
# across the write-back of a lane's last word at three hclk periods (design review, finding D2). The bad case
# puts in a store that answers the write at acceptance and writes back four edges later, and the bench must
# refuse it on an answered write that was lost.
PATTERN_RMW = build/pattern_rmw
PATTERN_RMW_RTL := $(call json_list,designs/nowra_dss_w256.json,files)
PATTERN_RMW_BAD_RTL = $(subst rtl/w256/oex_pattern_store.sv,tests/cases/pattern_store_early_done.sv,$(PATTERN_RMW_RTL))
PATTERN_RMW_BENCH = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/xcheck/icg_model.sv \
  tb/nowra_bench_pkg.sv tb/ahb_master.sv tests/bench/pattern_rmw_tb.sv
.PHONY: pattern-rmw pattern-rmw-bad

$(PATTERN_RMW):
	mkdir -p $@

pattern-rmw: | $(PATTERN_RMW)
	$(SIMULATE_BENCH) --top pattern_rmw_tb $(PATTERN_RMW_RTL) $(PATTERN_RMW_BENCH) +test=pattern_rmw +period_ns=1 \
	  > $(PATTERN_RMW)/pass.log 2>&1 || { tail -5 $(PATTERN_RMW)/pass.log; exit 1; }
	@tail -1 $(PATTERN_RMW)/pass.log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|pattern store:" $(PATTERN_RMW)/pass.log \
	  || { tail -5 $(PATTERN_RMW)/pass.log; exit 1; }
	@grep "^NOTE: reset sweep" $(PATTERN_RMW)/pass.log

pattern-rmw-bad: | $(PATTERN_RMW)
	@if $(SIMULATE_BENCH) --top pattern_rmw_tb $(PATTERN_RMW_BAD_RTL) $(PATTERN_RMW_BENCH) +test=pattern_rmw +period_ns=1 \
	    > $(PATTERN_RMW)/bad.log 2>&1 && tail -1 $(PATTERN_RMW)/bad.log | grep -qx "BENCH PASS"; then \
	  echo "pattern bench passed the store that answers at acceptance"; exit 1; fi
	@grep -q "ended OKAY, but the lane reads .*an answered write was lost" $(PATTERN_RMW)/bad.log \
	  || { tail -5 $(PATTERN_RMW)/bad.log; exit 1; }
	@echo "pattern bench refused the store that answers at acceptance, as it should"

# MAX TREE GATING
# The clock-gated max tree runs against its reference at five seeds. The bad case holds each stage's gate
# closed in turn, and every one of those runs must be refused on its comparison.
MAX_TREE_FILES = rtl/cell_clock_gate.sv rtl/phd_max_tree.sv tb/xcheck/icg_model.sv tests/bench/max_tree_gating_tb.sv

max-tree-gating: | $(BUILD)
	@for seed in 1 2 3 4 5; do \
	  log=$(BUILD)/max_tree_gating_$$seed.log; \
	  $(SIMULATE_FOUR_STATE) --top max_tree_gating_tb $(MAX_TREE_FILES) +seed=$$seed > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -q "^MAX TREE GATING PASS" $$log && ! grep -q "FAIL" $$log || { tail -8 $$log; exit 1; }; \
	  echo "seed $$seed: $$(grep "^checked" $$log)"; \
	done

max-tree-gating-bad: | $(BUILD)
	@for stage in 0 1 2 3; do \
	  log=$(BUILD)/max_tree_gating_bad_$$stage.log; \
	  $(SIMULATE_FOUR_STATE) --top max_tree_gating_tb $(MAX_TREE_FILES) +seed=1 +hold_stage=$$stage > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -q "^MISMATCH" $$log && grep -q "^MAX TREE GATING FAIL$$" $$log && ! grep -q "PASS" $$log \
	    || { echo "max tree check passed a gate held closed at stage $$stage"; tail -5 $$log; exit 1; }; \
	done
	@echo "max tree check refused every stage with its gate held closed, as it should"

# SCAN SHIFT
# Shifts a pattern through all 16 chains of the routed netlist, every flop starting unknown, with the chain
# lengths that the tree stage left. The same run then feeds it the broken chains of the bad cases, and
# each must be refused. The scan checks leave a flop out only while its clock pin is on a tie net (a spare),
# and each has a bad case that joins a spare's clock to a clock net. $(1) is the routed folder, $(2) the simulator's work folder.
define scan_shift_check
	python3 scripts/scan_shift.py --simulator "$(SIMULATE_NETLIST)" --netlist $(1)/final.v \
	  --order $(or $(3),$(1))/scan_order_cts.txt --bad tests/cases/scan_shift_bad.toml --work $(2) \
	  --macro-models $(MACRO_MODELS)
endef

scan-shift: $(FINAL).v
	$(call scan_shift_check,$(BUILD),build/scan_shift_$(LEVEL))

# SCAN ENABLE
# Proves on a netlist that every flop loads its scan input while scan_en is 1, which the shift constraints rest
# on where they stop timing the flops' data inputs. The same run must refuse each committed bad case.
SCAN_ENABLE_NETLIST = $(FINAL).v
define scan_enable_check
	python3 scripts/scan_enable.py --netlist $(1) --liberty $(SLOW_LIBERTY) --bad tests/cases/scan_enable_bad.toml
endef

scan-enable: $(SCAN_ENABLE_NETLIST)
	$(call scan_enable_check,$(SCAN_ENABLE_NETLIST))

# SCAN CHAIN RULES
# The chains are reordered after the trees, later than the placement that CI checks, so the rules are checked
# again on the routed netlist. The bad case has 4 chains, one stepping from clk_core to clk_mem, clk_core
# chains 2 flops apart, and one ending on a synchronizer's first stage, beside a tied spare flop and one whose
# clock is joined to a clock net and which lies on no chain.
SCAN_CHAIN_NETLIST = $(FINAL).v
SCAN_CHAIN_CHECK = python3 scripts/scan_chain_check.py --liberty $(SLOW_LIBERTY) \
  --domains $(call setting,scan_domains) --asynchronous $(call setting,asynchronous_inputs)

scan-chains: $(SCAN_CHAIN_NETLIST)
	$(SCAN_CHAIN_CHECK) --netlist $(SCAN_CHAIN_NETLIST) --chains $(call setting,scan_chain_count)

scan-chains-bad: | $(BUILD)
	@if $(SCAN_CHAIN_CHECK) --netlist tests/cases/scan_chain_bad.v --chains 4 > $(BUILD)/scan_chains_bad.log 2>&1; then \
	  echo "scan chain check passed chains that break the rules"; exit 1; fi
	@grep -q "^FAIL chain domain: chain 2 steps from clk_core" $(BUILD)/scan_chains_bad.log \
	  && grep -q "^FAIL chain length: clk_core chains" $(BUILD)/scan_chains_bad.log \
	  && grep -q "^FAIL chain end: chain 3 ends on synchronizer first stage" $(BUILD)/scan_chains_bad.log \
	  && grep -q "^FAIL chain coverage: clocked flop spare_1_sdfh is on no chain" $(BUILD)/scan_chains_bad.log \
	  && grep -q "^1 flops left out: clock pin on a tie net" $(BUILD)/scan_chains_bad.log \
	  && ! grep -q "Traceback\|^FAIL netlist\|^FAIL chain structure\|^FAIL flop domain\|^FAIL.*spare_0" \
	    $(BUILD)/scan_chains_bad.log \
	  || { cat $(BUILD)/scan_chains_bad.log; exit 1; }
	@echo "scan chain check refused the chains that break the rules, as it should"

# PIN POSITIONS
# Both levels keep release 1.5's pins, read from flow/pin_positions.txt by the floorplan. make pin-table writes the
# table again from the floorplan DEF given as PIN_SOURCE. check-pins compares a level's DEF with the table, and
# its bad case moves one pin of the table along the edge.
.PHONY: pin-table check-pins check-pins-bad
PIN_DEF ?= $(FINAL).def

pin-table:
	python3 scripts/pin_table.py write --def $(PIN_SOURCE) --table flow/pin_positions.txt --source "$(PIN_SOURCE)"

check-pins:
	python3 scripts/pin_table.py check --def $(PIN_DEF) --table flow/pin_positions.txt

check-pins-bad: $(PLACED).odb
	@sed 's/^vec_op_a\[3\] \(M[0-9]\) \([0-9.]*\)/vec_op_a[3] \1 9\2/' flow/pin_positions.txt > $(BUILD)/pins_bad.txt
	@if python3 scripts/pin_table.py check --def $(PLACED).def --table $(BUILD)/pins_bad.txt > $(BUILD)/pins_bad.log 2>&1; \
	  then echo "pin check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL pin vec_op_a\[3\] moved" $(BUILD)/pins_bad.log && ! grep -q Traceback $(BUILD)/pins_bad.log \
	  || { cat $(BUILD)/pins_bad.log; exit 1; }
	@echo "pin check refused the moved pin, as it should"

# DROP-IN CHECK
# The derivative takes the mainline's slot: its abstract must have the same size and the same pins, on the same
# layers at the same places. Each level's LEF is written from its own routed database.
.PHONY: drop-in drop-in-bad

drop-in:
	$(MAKE) --no-print-directory LEVEL=nowra_dss build/nowra_dss/handoff/nowra_dss.lef
	$(MAKE) --no-print-directory LEVEL=nowra_dss_w256 build/nowra_dss_w256/handoff/nowra_dss_w256.lef
	python3 scripts/drop_in_check.py build/nowra_dss/handoff/nowra_dss.lef build/nowra_dss_w256/handoff/nowra_dss_w256.lef

# The bad case is the committed small abstract made two rows taller, with one pin moved by an M7 track.
drop-in-bad: | $(BUILD)
	@sed 's/SIZE 245.160 BY 122.580/SIZE 245.160 BY 123.120/; s/RECT 50.112 122.490 50.144 122.580/RECT 50.176 122.490 50.208 122.580/' \
	  tests/cases/drop_in_base.lef > $(BUILD)/drop_in_bad.lef
	@if python3 scripts/drop_in_check.py tests/cases/drop_in_base.lef $(BUILD)/drop_in_bad.lef \
	  > $(BUILD)/drop_in_bad.log 2>&1; then echo "drop-in check passed a moved pin"; exit 1; fi
	@grep -q "^FAIL size" $(BUILD)/drop_in_bad.log && grep -q "^FAIL pin vec_op_a\[3\] moved" $(BUILD)/drop_in_bad.log \
	  && ! grep -q Traceback $(BUILD)/drop_in_bad.log || { cat $(BUILD)/drop_in_bad.log; exit 1; }
	@echo "drop-in check refused the moved pin, as it should"

# SIGN-OFF
# One clean rebuild of both levels to GDS, side by side, then the whole sign-off of each level's layout at both
# grades and the own checks on each database, each with its log under build/, and the drop-in check. With
# RECORD=--record the sign-off writes its rows of runs/signoff.csv, one configuration at a time.
RECORD ?=
OWN_CHECKS = checks checks-bad hold-report hold-report-bad xcheck xcheck-bad scan-shift scan-enable scan-chains \
  scan-chains-bad boundary equivalence-final spare-table check-pins

equivalence-final: $(FINAL).v $(BUILD)/ref.v
	$(EQUIVALENCE) $(BUILD) $(FINAL).v $(SLOW_LIBERTY)

signoff:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff.lock
	mkdir -p build
	@failed=0; \
	$(MAKE) --no-print-directory -k -j 2 $(foreach level,$(LEVELS),signoff-$(level)) || failed=1; \
	$(MAKE) --no-print-directory drop-in > build/drop_in.log 2>&1 || failed=1; \
	tail -3 build/drop_in.log; \
	exit $$failed

$(foreach level,$(LEVELS),signoff-$(level)):
	@$(MAKE) --no-print-directory -j 1 signoff-level LEVEL=$(patsubst signoff-%,%,$@)

signoff-level:
	@$(MAKE) --no-print-directory gds > build/gds_$(LEVEL).log 2>&1 || { tail -20 build/gds_$(LEVEL).log; exit 1; }
	@failed=0; \
	for config in $(LEVEL) $(LEVEL)_1100; do \
	  $(if $(RECORD),flock build/signoff.lock) signoff run signoff/$$config.toml -j $(THREADS) $(RECORD) \
	    > build/signoff_$$config.log 2>&1 || failed=1; \
	  tail -3 build/signoff_$$config.log; \
	done; \
	rm -f build/checks_$(LEVEL).log; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check >> build/checks_$(LEVEL).log 2>&1 || { echo "FAIL $(LEVEL): make $$check"; failed=1; }; \
	done; \
	grep -h "^FAIL\|^MISS\|^There are\|^SCAN ENABLE\|^SCAN SHIFT\|^SCAN CHAINS\|^XCHECK\|Verdict\|passed\|failed\|refused" \
	  build/checks_$(LEVEL).log | sed 's/^/$(LEVEL): /'; \
	exit $$failed

# TOOL BOUNDARY
boundary:
	$(CHECK_BOUNDARY)

# TEST
# The quick checks first, then up to six groups side by side, each tool with $(THREADS) threads: the bench,
# coverage and mutants of each level at the statement of work's grade with the lock and design checks of the
# faster grade (its bench runs in make signoff), the mainline's flow through placement with its checks, then
# equivalence and the scan-enable proof on its placed netlist, and the derivative's flow through global
# placement. The early sign-off of each configuration follows its level's placement: the mainline's on its
# placed design, the derivative's on its global placement. On the synthesized netlist the shift constraints'
# false path to the scan flops' data pins matches nothing, since the flops become scan flops after the
# floorplan.
TEST_GROUPS = $(foreach level,$(LEVELS),test-bench-$(level) test-place-$(level) test-early-$(level) \
  test-early-$(level)_1100) test-netlist
.PHONY: test-quick $(TEST_GROUPS)

test: test-quick
	$(MAKE) --no-print-directory -j 6 --output-sync=target $(TEST_GROUPS)

test-quick:
	python3 -m pytest -q model
	$(MAKE) --no-print-directory boundary
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory xcheck LEVEL=nowra_dss_w256
	$(MAKE) --no-print-directory max-tree-gating max-tree-gating-bad
	$(MAKE) --no-print-directory scan-chains-bad
	$(MAKE) --no-print-directory handoff-reading-bad
	$(MAKE) --no-print-directory drop-in-bad
	$(MAKE) --no-print-directory pattern-rmw pattern-rmw-bad
	python3 scripts/grade_design.py --check

$(foreach level,$(LEVELS),test-bench-$(level)): test-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_bench_$*
	signoff run signoff/$*_1100.toml --only lock,design -j $(THREADS) --out build/signoff_design_$*_1100

test-place-nowra_dss:
	$(MAKE) --no-print-directory ci LEVEL=nowra_dss

test-netlist: test-place-nowra_dss
	$(MAKE) --no-print-directory equivalence LEVEL=nowra_dss
	$(MAKE) --no-print-directory scan-enable LEVEL=nowra_dss SCAN_ENABLE_NETLIST=build/nowra_dss/placed.v

test-place-nowra_dss_w256:
	$(MAKE) --no-print-directory place_global LEVEL=nowra_dss_w256
	$(MAKE) --no-print-directory check-pins LEVEL=nowra_dss_w256 PIN_DEF=build/nowra_dss_w256/place_global.def

test-early-nowra_dss test-early-nowra_dss_1100: test-early-%: test-place-nowra_dss
	signoff run signoff/$*.toml --early build/nowra_dss/placed.def --out build/signoff_early_$*

test-early-nowra_dss_w256 test-early-nowra_dss_w256_1100: test-early-%: test-place-nowra_dss_w256
	signoff run signoff/$*.toml --early build/nowra_dss_w256/place_global.def --out build/signoff_early_$*

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
