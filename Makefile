# Limonite-MAP build

DESIGN := limonite_map
BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

OPENROAD_THREADS := 8
ROUTE_THREADS := 12
YOSYS_THREADS := 4
SIGNOFF_CORES := 8

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts, whose asap7 platform the flow reads)
endif

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

export FLOW_HOME RTL_FILES YOSYS_THREADS
export BUILD_DIR := $(BUILD)

OPENROAD := openroad -no_init -no_splash -threads $(OPENROAD_THREADS) -exit
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
YOSYS := yosys -q
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES)

# stage inputs beside the database or netlist of the stage before
COMMON := $(FLOW)/config.tcl flow/lib/libraries.tcl
OPENROAD_COMMON := $(COMMON) flow/lib/stage.tcl
SDC := constraints/$(DESIGN).flow.sdc constraints/$(DESIGN).clock.sdc constraints/$(DESIGN).ports.sdc
SYNTH_INPUTS := $(COMMON) $(FLOW)/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := $(OPENROAD_COMMON) $(SDC) $(BUILD)/synth.v $(FLOW)/floorplan.tcl $(FLOW)/outline.tcl \
  $(FLOW)/pins.tcl $(FLOW)/macros.tcl $(FLOW)/scan_swap.tcl
PDN_INPUTS := $(OPENROAD_COMMON) $(BUILD)/floorplan.odb $(FLOW)/pdn.tcl
GLOBAL_PLACE_INPUTS := $(OPENROAD_COMMON) $(SDC) $(BUILD)/pdn.odb $(FLOW)/global_place.tcl $(FLOW)/scan_stitch.tcl
PLACE_INPUTS := $(OPENROAD_COMMON) $(SDC) $(BUILD)/global_place.odb $(FLOW)/place.tcl

.PHONY: all synth floorplan pdn global_place place outline picture unit-picture check-floorplan check-floorplan-fails ci ci-flow clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v $(REPORTS)/synth_units.txt
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb picture

# Write a stage's digest of its inputs, touching it only when their content changes
define digest
@mkdir -p $(@D) $(LOGS) $(REPORTS)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run one stage, timing it and showing the end of its log if it fails
define stage
@echo "$(1): running, log in $(LOGS)/$(1).log"
@start=$$(date +%s); \
if $(2) > $(LOGS)/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
else \
  tail -30 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
fi
endef

TOOLS = $(shell yosys -V) $(shell openroad -version 2>/dev/null)

$(BUILD)/synth.digest: FORCE
	$(call digest,$(SYNTH_INPUTS),$(TOOLS))
$(BUILD)/synth.v: $(BUILD)/synth.digest
	$(call stage,synth,SYNTH_PASS=flat $(YOSYS) -l $(LOGS)/synth.yosys.log -c $(FLOW)/synth.tcl)

$(BUILD)/units.digest: FORCE
	$(call digest,$(SYNTH_INPUTS),$(TOOLS))
$(REPORTS)/synth_units.txt: $(BUILD)/units.digest
	$(call stage,synth_units,SYNTH_PASS=units $(YOSYS) -l $(LOGS)/synth_units.yosys.log -c $(FLOW)/synth.tcl)

$(BUILD)/floorplan.digest: $(BUILD)/synth.v FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(TOOLS))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.digest
	$(call stage,floorplan,$(OPENROAD) $(FLOW)/floorplan.tcl)

$(BUILD)/pdn.digest: $(BUILD)/floorplan.odb FORCE
	$(call digest,$(PDN_INPUTS),$(TOOLS))
$(BUILD)/pdn.odb: $(BUILD)/pdn.digest
	$(call stage,pdn,$(OPENROAD) $(FLOW)/pdn.tcl)

$(BUILD)/global_place.digest: $(BUILD)/pdn.odb FORCE
	$(call digest,$(GLOBAL_PLACE_INPUTS),$(TOOLS))
$(BUILD)/global_place.odb: $(BUILD)/global_place.digest
	$(call stage,global_place,$(OPENROAD) $(FLOW)/global_place.tcl)

$(BUILD)/place.digest: $(BUILD)/global_place.odb FORCE
	$(call digest,$(PLACE_INPUTS),$(TOOLS))
$(BUILD)/place.odb: $(BUILD)/place.digest
	$(call stage,place,$(OPENROAD) $(FLOW)/place.tcl)

# Picture of the placement, drawn off-screen
picture: runs/$(DESIGN).place.png
runs/$(DESIGN).place.png: $(BUILD)/place.odb flow/lib/picture.tcl
	$(call stage,picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ DATABASE=$< $(OPENROAD) flow/lib/picture.tcl)

# Placement picture with each unit in its own colour, for the physical design guide
unit-picture: doc/$(DESIGN).units.png
doc/$(DESIGN).units.png: $(BUILD)/place.odb flow/lib/unit_picture.tcl
	$(call stage,unit_picture,PICTURE=$@ DATABASE=$< $(OPENROAD) flow/lib/unit_picture.tcl)

# Size the outline from the synthesized area; run once, at RTL freeze, and commit the result
outline: $(BUILD)/synth.v
	$(call stage,outline,$(OPENROAD) $(FLOW)/size_outline.tcl)
	@cat $(FLOW)/outline.tcl

# Floorplan and scan targets on the placed database
CHECK_FLOORPLAN = FLOORPLAN_DB=$(BUILD)/floorplan.odb PLACED_DB=$(1) $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan: $(BUILD)/global_place.odb
	@$(call CHECK_FLOORPLAN,$<)

# A copy of the placed database with one sample bank turned by 90 degrees, which the check must reject
$(BUILD)/turned.odb: $(BUILD)/global_place.odb
	@printf '%s\n' 'read_db $<' 'set bank [[ord::get_db_block] findInst u_sample_delay.u_sample_bank0]' \
	  '$$bank setPlacementStatus PLACED' '$$bank setOrient R90' '$$bank setPlacementStatus FIRM' 'write_db $@' \
	  | openroad -no_init -no_splash > $(LOGS)/turned.log 2>&1
check-floorplan-fails: $(BUILD)/turned.odb
	@if $(call CHECK_FLOORPLAN,$<) > $(LOGS)/check_floorplan_turned.log 2>&1; then \
	  echo "check-floorplan-fails: the turned sample bank passed"; exit 1; fi
	@grep "FAIL orientation" $(LOGS)/check_floorplan_turned.log
	@echo "check-floorplan-fails: the turned sample bank was rejected"

# Flow through global placement, with the checks that stop it
ci-flow: $(BUILD)/global_place.odb

# Continuous integration: each step runs, and the count decides
CI_STEPS := \
  "$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).ci" \
  "$(MAKE) --no-print-directory ci-flow" \
  "$(SIGNOFF) --early $(BUILD)/global_place.odb" \
  "$(MAKE) --no-print-directory check-floorplan" \
  "$(MAKE) --no-print-directory check-floorplan-fails"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk

# Whole sign-off: every stage to GDS and the views, the sign-off command, the project's own checks
# and the demonstration that each of them fails on a planted fault
SIGNOFF_STEPS := \
  "$(SIGNOFF)" \
  "$(MAKE) --no-print-directory check-floorplan" \
  "$(MAKE) --no-print-directory check-floorplan-fails" \
  "$(MAKE) --no-print-directory checks" \
  "$(MAKE) --no-print-directory check-scan-fails check-reset-x-fails check-targets-fails check-register-file-fails check-clock-slew-fails" \
  "$(MAKE) --no-print-directory check-views" \
  "$(MAKE) --no-print-directory check-views-fails"

.PHONY: signoff
signoff: $(BUILD)/final.odb views runs/$(DESIGN).route.png
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: FAILED $$step"; fi; \
	done; \
	echo "signoff $$(( $$(date +%s) - start )) s" >> $(REPORTS)/stage_times.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include flow/eco.mk
include flow/limonite_map_1ghz.mk
