# Limonite-MAP release 1.1: the FRAME_COUNT register as a functional ECO on the routed 1.0 database

ECO_PATCH := eco/frame_count.patch
ECO_BUILD := build/$(DESIGN)-1.1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CONFIG := signoff/$(DESIGN)-1.1.toml
ECO_SIGNOFF := signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
ECO_SOURCE_FILES := $(sort $(shell find design.json rtl tb model tests scripts -type f -not -path '*/__pycache__/*'))
ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json)
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(subst $(VIEWS)/,$(ECO_VIEWS)/,$(VIEW_FILES))
ECO_SIM := $(ECO_BUILD)/sim
ECO_MACROS := fakeram7_128x64 fakeram7_256x32 fakeram_32x46

.PHONY: eco-source eco-synth eco-cones eco-functional eco-finish eco-views eco-picture eco-checks \
  eco-check-route-fails eco-check-scan eco-check-scan-fails eco-check-reset-x eco-check-targets eco-check-clock-slew eco-check-views

eco-source: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-cones: $(ECO_BUILD)/cones.json
eco-functional: $(ECO_BUILD)/eco.odb
eco-finish: $(ECO_BUILD)/final.odb
eco-views: $(ECO_VIEW_FILES)
eco-picture: runs/$(DESIGN)-1.1.route.png

# Write an ECO stage's digest of its inputs, touching it only when their content changes
define eco_digest
@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) (1.1): inputs changed"; fi
endef

# Run one ECO stage, as the flow's stages run
define eco_stage
@echo "$(1): running, log in $(ECO_LOGS)/$(1).log"
@start=$$(date +%s); \
if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_REPORTS)/stage_times.txt; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
else \
  tail -30 $(ECO_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
fi
endef

# Patched copy of the checkout, with its cases regenerated and a design.json that names its files
$(ECO_BUILD)/source.digest: FORCE
	$(call eco_digest,$(ECO_SOURCE_FILES) $(ECO_PATCH) $(FLOW)/eco_source.py,$(shell python3 -V))
$(ECO_BUILD)/design.json: $(ECO_BUILD)/source.digest
	$(call eco_stage,eco_source,python3 $(FLOW)/eco_source.py --patch $(ECO_PATCH) --source $(ECO_SOURCE) --design $@)

# Synthesis of the patched RTL with the released synthesis script
$(ECO_BUILD)/synth.digest: $(ECO_BUILD)/design.json FORCE
	$(call eco_digest,$(COMMON) $(FLOW)/synth.tcl $(ECO_BUILD)/source.digest,$(TOOLS))
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.digest
	$(call eco_stage,eco_synth,SYNTH_PASS=flat BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	  $(YOSYS) -l $(ECO_LOGS)/eco_synth.yosys.log -c $(FLOW)/synth.tcl)

# Registers whose function the patch changes, found in generic netlists of both RTLs, and their fan-in
# cones in the patched synthesis netlist
ECO_WORK := $(ECO_BUILD)/cones
$(ECO_BUILD)/cones.digest: $(ECO_BUILD)/synth.v $(BUILD)/synth.v FORCE
	$(call eco_digest,$(COMMON) $(ECO_BUILD)/synth.v $(BUILD)/synth.v $(RTL_FILES) \
	  $(FLOW)/eco_generic.tcl $(FLOW)/eco_json.tcl $(FLOW)/eco_cones.py,$(TOOLS))
$(ECO_BUILD)/cones.json: $(ECO_BUILD)/cones.digest
	@mkdir -p $(ECO_WORK)
	$(call eco_stage,eco_generic,BUILD_DIR=$(ECO_BUILD) ECO_WORK=$(ECO_WORK) RELEASED_RTL_FILES="$(RTL_FILES)" \
	  PATCHED_RTL_FILES="$(ECO_RTL)" $(YOSYS) -l $(ECO_LOGS)/eco_generic.yosys.log -c $(FLOW)/eco_generic.tcl)
	$(call eco_stage,eco_json,BUILD_DIR=$(ECO_BUILD) RELEASED_NETLIST=$(BUILD)/synth.v PATCHED_NETLIST=$(ECO_BUILD)/synth.v \
	  ECO_WORK=$(ECO_WORK) $(YOSYS) -c $(FLOW)/eco_json.tcl)
	$(call eco_stage,eco_cones,python3 $(FLOW)/eco_cones.py --top $(DESIGN) --macros $(ECO_MACROS) \
	  --released-generic $(ECO_WORK)/released_generic.json --patched-generic $(ECO_WORK)/patched_generic.json \
	  --unproven $(ECO_WORK)/unproven.txt --released $(ECO_WORK)/released.json --patched $(ECO_WORK)/patched.json \
	  --output $@)

# The ECO on the released routed database and its routing in the sessions of the 1.0 ECO stage. A check with
# the router's checker then takes up the nets of any new marker for one more round of those sessions, and the
# last check must find none. A session with nothing to route ends at once.
ECO_STAGE_INPUTS := $(BACKEND_COMMON) $(BUILD)/eco.odb $(BUILD)/eco.spef $(REPORTS)/scan_chains.rpt \
  $(ECO_BUILD)/cones.json $(FLOW)/eco_functional.tcl $(FLOW)/eco_overlaps.py $(FLOW)/eco_route.tcl \
  $(FLOW)/eco_patch.tcl $(FLOW)/eco_check.tcl
ECO_ENV := BUILD_DIR=$(ECO_BUILD) RELEASED_DB=$(BUILD)/eco.odb RELEASED_SPEF=$(BUILD)/eco.spef \
  RELEASED_CHAINS=$(REPORTS)/scan_chains.rpt ECO_CONES=$(ECO_BUILD)/cones.json
# A round of the routing check: the check, and the routing sessions on the nets that it took up. A check that
# finds no confirmed marker ends the rounds; the sessions route only a patch that a check or a session wrote.
define eco_check_round
	$(call eco_stage,eco_check_$(1),BUILD_DIR=$(ECO_BUILD) $(OPENROAD_ROUTE) $(FLOW)/eco_check.tcl)
	$(call eco_route_sessions,eco_stage,eco_route_checked_$(1),BUILD_DIR=$(ECO_BUILD) $(OPENROAD_ROUTE) $(FLOW)/eco_route.tcl)

endef
$(ECO_BUILD)/eco.digest: $(BUILD)/eco.odb $(ECO_BUILD)/cones.json FORCE
	$(call eco_digest,$(ECO_STAGE_INPUTS),$(TOOLS))
$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.digest
	$(call eco_stage,eco_functional,$(ECO_ENV) $(OPENROAD_ROUTE) $(FLOW)/eco_functional.tcl)
	$(call eco_route_sessions,eco_stage,eco_route,BUILD_DIR=$(ECO_BUILD) $(OPENROAD_ROUTE) $(FLOW)/eco_route.tcl)
	$(call eco_stage,eco_check_released,ECO_CHECK_RELEASED=1 $(ECO_ENV) $(OPENROAD_ROUTE) $(FLOW)/eco_check.tcl)
	$(foreach round,1 2 3,$(call eco_check_round,$(round)))
	$(call eco_stage,eco_check_final,ECO_CHECK_FINAL=1 BUILD_DIR=$(ECO_BUILD) $(OPENROAD_ROUTE) $(FLOW)/eco_check.tcl)

# Fill, GDS and views as for 1.0
$(ECO_BUILD)/final.digest: $(ECO_BUILD)/eco.odb FORCE
	$(call eco_digest,$(BACKEND_COMMON) $(ECO_BUILD)/eco.odb $(FLOW)/finish.tcl,$(TOOLS) $(shell klayout -v))
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.digest
	$(call eco_stage,eco_finish,BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/finish.tcl)
$(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.odb

runs/$(DESIGN)-1.1.route.png: $(ECO_BUILD)/final.odb flow/lib/picture.tcl
	$(call eco_stage,eco_route_picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ DATABASE=$< $(OPENROAD) flow/lib/picture.tcl)

$(ECO_BUILD)/views.digest: $(ECO_BUILD)/final.odb FORCE
	$(call eco_digest,$(BACKEND_COMMON) $(ECO_BUILD)/final.odb $(FLOW)/views.tcl $(MODE_SDC),$(TOOLS))
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_BUILD)/views.digest
	$(call eco_stage,eco_views_abstract,BUILD_DIR=$(ECO_BUILD) VIEW=abstract $(OPENROAD) $(FLOW)/views.tcl)
$(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS)/$(DESIGN).v: $(ECO_VIEWS)/$(DESIGN).lef
$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_VIEWS)/$(DESIGN).lef
	$(call eco_stage,eco_views_$*,BUILD_DIR=$(ECO_BUILD) VIEW=$* $(OPENROAD) $(FLOW)/views.tcl)
$(ECO_VIEWS)/$(DESIGN)_%_early.lib: $(ECO_VIEWS)/$(DESIGN)_%.lib ;
$(ECO_VIEWS)/$(DESIGN)_ss.spef: $(ECO_VIEWS)/$(DESIGN)_ss.lib
$(ECO_VIEWS)/$(DESIGN)_tt.spef: $(ECO_VIEWS)/$(DESIGN)_tt.lib
$(ECO_VIEWS)/$(DESIGN)_ff.spef: $(ECO_VIEWS)/$(DESIGN)_ff.lib
$(ECO_VIEWS)/$(DESIGN).func.sdc $(ECO_VIEWS)/$(DESIGN).shift.sdc: $(ECO_VIEWS)/$(DESIGN).%.sdc: $(ECO_VIEWS)/$(DESIGN)_ss.lib
	$(call eco_stage,eco_views_$*,BUILD_DIR=$(ECO_BUILD) VIEW=$* $(OPENROAD) $(FLOW)/views.tcl)

# The project's own checks on the ECO layout: the scan flush with the longer chain, the four-state reset
# check against the patched RTL and cases, the targets, the clock slew and the views, and the routing
# check's planted short
eco-checks: eco-check-scan eco-check-scan-fails eco-check-reset-x eco-check-targets eco-check-clock-slew eco-check-views \
  eco-check-route-fails

ECO_FLUSH = scripts/flush_scan_chains --cells $(SIM)/cells.v --chains $(ECO_REPORTS)/scan_chains.rpt
eco-check-scan: $(ECO_BUILD)/final.v $(SIM)/cells.v
	@$(ECO_FLUSH) --netlist $< --work $(ECO_SIM)/flush

# A copy of the ECO netlist whose first scan flop takes its scan input from a constant
eco-check-scan-fails: $(ECO_BUILD)/final.v $(SIM)/cells.v
	@mkdir -p $(ECO_SIM)/planted
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $(ECO_SIM)/planted/cut_chain.v
	@if $(ECO_FLUSH) --work $(ECO_SIM)/flush_planted --netlist $(ECO_SIM)/planted/cut_chain.v > $(ECO_LOGS)/check_scan_planted.log 2>&1; then \
	  cat $(ECO_LOGS)/check_scan_planted.log; echo "eco-check-scan-fails: the cut chain passed"; exit 1; fi
	@grep "^FAIL" $(ECO_LOGS)/check_scan_planted.log
	@echo "eco-check-scan-fails: the cut chain was rejected"

# Run from the patched copy, whose design.json names the patched RTL
eco-check-reset-x: $(ECO_BUILD)/final.v $(SIM)/cells.v $(ECO_BUILD)/design.json
	@cd $(ECO_SOURCE) && scripts/check_reset_x.py --netlist $(abspath $<) --cells $(abspath $(SIM)/cells.v) \
	  --stimulus tests/cases/config.stim.hex --expected tests/cases/config.expect.hex --work $(abspath $(ECO_SIM)/reset_x)

eco-check-targets: $(ECO_BUILD)/final.odb
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) scripts/check_targets.tcl

eco-check-clock-slew: $(ECO_BUILD)/final.odb
	@BUILD_DIR=$(ECO_BUILD) $(CLOCK_SLEW)

eco-check-views: $(ECO_VIEW_FILES)
	@BUILD_DIR=$(ECO_BUILD) scripts/check_views.py --views $(ECO_VIEWS) --work $(ECO_BUILD)/check_views

# The ECO stage's last routing check on a copy of the ECO database with one new flop moved two sites over its
# wires: it must confirm shorts and fail
ECO_PLANTED_ROUTE := $(ECO_BUILD)/planted_route
eco-check-route-fails: $(ECO_BUILD)/eco.odb
	@mkdir -p $(ECO_PLANTED_ROUTE)/reports
	@cp $(ECO_REPORTS)/eco_check_released.rpt $(ECO_PLANTED_ROUTE)/reports/
	@rm -f $(ECO_PLANTED_ROUTE)/reports/eco.rpt
	@ECO_DB=$(ECO_BUILD)/eco.odb BUILD_DIR=$(ECO_PLANTED_ROUTE) $(OPENROAD) $(FLOW)/eco_plant_short.tcl \
	  > $(ECO_LOGS)/eco_plant_short.log 2>&1 || { cat $(ECO_LOGS)/eco_plant_short.log; exit 1; }
	@if ECO_CHECK_FINAL=1 BUILD_DIR=$(ECO_PLANTED_ROUTE) $(OPENROAD_ROUTE) $(FLOW)/eco_check.tcl \
	    > $(ECO_LOGS)/eco_check_planted.log 2>&1; then \
	  cat $(ECO_LOGS)/eco_check_planted.log; echo "eco-check-route-fails: the moved flop passed"; exit 1; fi
	@grep "^eco check: [0-9]* of [0-9]* confirmed" $(ECO_PLANTED_ROUTE)/reports/eco.rpt
	@if ! grep -q "^eco check: violation type: Short " $(ECO_PLANTED_ROUTE)/reports/eco.rpt; then \
	  cat $(ECO_LOGS)/eco_check_planted.log; echo "eco-check-route-fails: no confirmed short"; exit 1; fi
	@echo "eco-check-route-fails: the moved flop's shorts were confirmed and the check failed"

# Continuous integration of 1.1: the lock, design, bench, coverage and mutants of the patched RTL
CI_STEPS += \
  "$(MAKE) --no-print-directory eco-source" \
  "$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN)-1.1.ci"

# Whole sign-off of 1.1 after that of 1.0
signoff: $(ECO_BUILD)/final.odb eco-views runs/$(DESIGN)-1.1.route.png
SIGNOFF_STEPS += \
  "$(ECO_SIGNOFF)" \
  "$(MAKE) --no-print-directory eco-checks"
