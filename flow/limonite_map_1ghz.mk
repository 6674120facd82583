# Limonite-MAP release 2.0: the 1 GHz grade of release 1.1, from its RTL, in the 1.x outline

GRADE := $(DESIGN)_1ghz
GRADE_BUILD := build/$(GRADE)
GRADE_FLOW := flow/$(GRADE)
GRADE_LOGS := $(GRADE_BUILD)/logs
GRADE_REPORTS := $(GRADE_BUILD)/reports
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SIGNOFF := signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES)
GRADE_PERIOD_NS := 1.0
GRADE_THREADS := 8
GRADE_ROUTE_THREADS := 12
GRADE_OPENROAD := openroad -no_init -no_splash -threads $(GRADE_THREADS) -exit
GRADE_OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(GRADE_ROUTE_THREADS) -exit
GRADE_ENV := BUILD_DIR=$(GRADE_BUILD)
GRADE_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GRADE_BUILD)/design.json)
GRADE_SDC := constraints/$(GRADE).flow.sdc constraints/$(DESIGN).clock.sdc constraints/$(DESIGN).ports.sdc
GRADE_MODE_SDC := constraints/$(GRADE).func.sdc constraints/$(GRADE).shift.sdc constraints/$(DESIGN).shift.sdc
GRADE_COMMON := $(OPENROAD_COMMON) $(GRADE_FLOW)/config.tcl $(GRADE_FLOW)/released.tcl $(GRADE_SDC)
GRADE_BACKEND := $(GRADE_COMMON) $(FLOW)/backend_config.tcl $(wildcard $(GRADE_FLOW)/backend_config.tcl)
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_VIEW_FILES := $(subst $(VIEWS)/,$(GRADE_VIEWS)/,$(VIEW_FILES))
GRADE_SIM := $(GRADE_BUILD)/sim

# A grade stage's scripts: its own, and the released one of the same name that it may source
grade_scripts = $(GRADE_FLOW)/$(1).tcl $(wildcard $(FLOW)/$(1).tcl)

.PHONY: grade-source grade-synth grade-floorplan grade-pdn grade-global-place grade-place grade-cts grade-global-route \
  grade-detail-route grade-eco grade-finish grade-views grade-picture grade-ci-flow grade-checks grade-signoff \
  grade-check-floorplan grade-check-floorplan-fails grade-check-scan grade-check-scan-fails grade-check-reset-x \
  grade-check-reset-x-fails grade-check-targets grade-check-targets-fails grade-check-register-file \
  grade-check-register-file-fails grade-check-clock-slew grade-check-clock-slew-fails grade-check-views \
  grade-check-views-fails

grade-source: $(GRADE_BUILD)/design.json
grade-synth: $(GRADE_BUILD)/synth.v
grade-floorplan: $(GRADE_BUILD)/floorplan.odb
grade-pdn: $(GRADE_BUILD)/pdn.odb
grade-global-place: $(GRADE_BUILD)/global_place.odb
grade-place: $(GRADE_BUILD)/place.odb
grade-cts: $(GRADE_BUILD)/cts.odb
grade-global-route: $(GRADE_BUILD)/global_route.odb
grade-detail-route: $(GRADE_BUILD)/detail_route.odb
grade-eco: $(GRADE_BUILD)/eco.odb
grade-finish: $(GRADE_BUILD)/final.odb
grade-views: $(GRADE_VIEW_FILES)
grade-picture: runs/$(GRADE).route.png

# Write a grade stage's digest of its inputs, touching it only when their content changes
define grade_digest
@mkdir -p $(@D) $(GRADE_LOGS) $(GRADE_REPORTS)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)) (1 GHz): inputs changed"; fi
endef

# Run one grade stage, as the flow's stages run
define grade_stage
@echo "$(1): running, log in $(GRADE_LOGS)/$(1).log"
@start=$$(date +%s); \
if $(2) > $(GRADE_LOGS)/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(GRADE_REPORTS)/stage_times.txt; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
else \
  tail -30 $(GRADE_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; \
fi
endef

# Release 1.1's source, with a design.json whose clock is the grade's
$(GRADE_BUILD)/source.digest: $(ECO_BUILD)/design.json FORCE
	$(call grade_digest,$(ECO_BUILD)/source.digest $(ECO_BUILD)/design.json $(GRADE_FLOW)/grade_design.py,$(shell python3 -V))
$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/source.digest
	$(call grade_stage,grade_source,python3 $(GRADE_FLOW)/grade_design.py --release $(ECO_BUILD)/design.json \
	  --period-ns $(GRADE_PERIOD_NS) --config $(GRADE_FLOW)/config.tcl --sdc constraints/$(GRADE).flow.sdc --output $@)

# Stages, each redone when the content of its inputs changes
$(GRADE_BUILD)/synth.digest: $(GRADE_BUILD)/design.json FORCE
	$(call grade_digest,$(COMMON) $(GRADE_FLOW)/config.tcl $(GRADE_FLOW)/released.tcl $(call grade_scripts,synth) \
	  $(GRADE_BUILD)/source.digest,$(TOOLS))
$(GRADE_BUILD)/synth.v: $(GRADE_BUILD)/synth.digest
	$(call grade_stage,grade_synth,SYNTH_PASS=flat $(GRADE_ENV) RTL_FILES="$(GRADE_RTL)" \
	  $(YOSYS) -l $(GRADE_LOGS)/grade_synth.yosys.log -c $(GRADE_FLOW)/synth.tcl)

GRADE_FLOORPLAN_INPUTS := $(GRADE_COMMON) $(GRADE_BUILD)/synth.v $(call grade_scripts,floorplan) $(FLOW)/outline.tcl \
  $(FLOW)/pins.tcl $(FLOW)/macros.tcl $(FLOW)/scan_swap.tcl
$(GRADE_BUILD)/floorplan.digest: $(GRADE_BUILD)/synth.v FORCE
	$(call grade_digest,$(GRADE_FLOORPLAN_INPUTS),$(TOOLS))
$(GRADE_BUILD)/floorplan.odb: $(GRADE_BUILD)/floorplan.digest
	$(call grade_stage,grade_floorplan,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/floorplan.tcl)

$(GRADE_BUILD)/pdn.digest: $(GRADE_BUILD)/floorplan.odb FORCE
	$(call grade_digest,$(GRADE_COMMON) $(GRADE_BUILD)/floorplan.odb $(call grade_scripts,pdn),$(TOOLS))
$(GRADE_BUILD)/pdn.odb: $(GRADE_BUILD)/pdn.digest
	$(call grade_stage,grade_pdn,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/pdn.tcl)

GRADE_GLOBAL_PLACE_INPUTS := $(GRADE_COMMON) $(GRADE_BUILD)/pdn.odb $(call grade_scripts,global_place) \
  $(GRADE_FLOW)/scan_stitch.tcl $(GRADE_FLOW)/reset_tree.tcl
$(GRADE_BUILD)/global_place.digest: $(GRADE_BUILD)/pdn.odb FORCE
	$(call grade_digest,$(GRADE_GLOBAL_PLACE_INPUTS),$(TOOLS))
$(GRADE_BUILD)/global_place.odb: $(GRADE_BUILD)/global_place.digest
	$(call grade_stage,grade_global_place,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/global_place.tcl)

$(GRADE_BUILD)/place.digest: $(GRADE_BUILD)/global_place.odb FORCE
	$(call grade_digest,$(GRADE_COMMON) $(GRADE_BUILD)/global_place.odb $(call grade_scripts,place),$(TOOLS))
$(GRADE_BUILD)/place.odb: $(GRADE_BUILD)/place.digest
	$(call grade_stage,grade_place,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/place.tcl)

$(GRADE_BUILD)/cts.digest: $(GRADE_BUILD)/place.odb FORCE
	$(call grade_digest,$(GRADE_BACKEND) $(GRADE_BUILD)/place.odb $(call grade_scripts,cts),$(TOOLS))
$(GRADE_BUILD)/cts.odb: $(GRADE_BUILD)/cts.digest
	$(call grade_stage,grade_cts,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/cts.tcl)

$(GRADE_BUILD)/global_route.digest: $(GRADE_BUILD)/cts.odb FORCE
	$(call grade_digest,$(GRADE_BACKEND) $(GRADE_BUILD)/cts.odb $(call grade_scripts,global_route),$(TOOLS))
$(GRADE_BUILD)/global_route.odb: $(GRADE_BUILD)/global_route.digest
	$(call grade_stage,grade_global_route,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/global_route.tcl)

$(GRADE_BUILD)/detail_route.digest: $(GRADE_BUILD)/global_route.odb FORCE
	$(call grade_digest,$(GRADE_BACKEND) $(GRADE_BUILD)/global_route.odb $(call grade_scripts,detail_route),$(TOOLS))
$(GRADE_BUILD)/detail_route.odb: $(GRADE_BUILD)/detail_route.digest
	$(call grade_stage,grade_detail_route,$(GRADE_ENV) $(GRADE_OPENROAD_ROUTE) $(GRADE_FLOW)/detail_route.tcl)
$(GRADE_BUILD)/detail_route.spef: $(GRADE_BUILD)/detail_route.odb

# The ECO round of 1.0 on the routed database: hold repair and its routing sessions
GRADE_ECO_INPUTS := $(GRADE_BACKEND) $(GRADE_BUILD)/detail_route.odb $(GRADE_BUILD)/detail_route.spef \
  $(call grade_scripts,eco) $(call grade_scripts,eco_route) $(FLOW)/eco_patch.tcl
$(GRADE_BUILD)/eco.digest: $(GRADE_BUILD)/detail_route.odb FORCE
	$(call grade_digest,$(GRADE_ECO_INPUTS),$(TOOLS))
$(GRADE_BUILD)/eco.odb: $(GRADE_BUILD)/eco.digest
	$(call grade_stage,grade_eco,$(GRADE_ENV) $(GRADE_OPENROAD_ROUTE) $(GRADE_FLOW)/eco.tcl)
	$(call eco_route_sessions,grade_stage,grade_eco_route,$(GRADE_ENV) $(GRADE_OPENROAD_ROUTE) $(GRADE_FLOW)/eco_route.tcl)

$(GRADE_BUILD)/final.digest: $(GRADE_BUILD)/eco.odb FORCE
	$(call grade_digest,$(GRADE_BACKEND) $(GRADE_BUILD)/eco.odb $(call grade_scripts,finish),$(TOOLS) $(shell klayout -v))
$(GRADE_BUILD)/final.odb: $(GRADE_BUILD)/final.digest
	$(call grade_stage,grade_finish,$(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/finish.tcl)
$(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.v $(GRADE_BUILD)/final.gds $(GRADE_BUILD)/final.spef: $(GRADE_BUILD)/final.odb

runs/$(GRADE).route.png: $(GRADE_BUILD)/final.odb flow/lib/picture.tcl
	$(call grade_stage,grade_route_picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ DATABASE=$< $(GRADE_OPENROAD) flow/lib/picture.tcl)

# Hand-off views, one session for each corner and each mode as for 1.x
$(GRADE_BUILD)/views.digest: $(GRADE_BUILD)/final.odb FORCE
	$(call grade_digest,$(GRADE_BACKEND) $(GRADE_BUILD)/final.odb $(call grade_scripts,views) $(GRADE_MODE_SDC),$(TOOLS))
$(GRADE_VIEWS)/$(DESIGN).lef: $(GRADE_BUILD)/views.digest
	$(call grade_stage,grade_views_abstract,$(GRADE_ENV) VIEW=abstract $(GRADE_OPENROAD) $(GRADE_FLOW)/views.tcl)
$(GRADE_VIEWS)/$(DESIGN).gds $(GRADE_VIEWS)/$(DESIGN).v: $(GRADE_VIEWS)/$(DESIGN).lef
$(GRADE_VIEWS)/$(DESIGN)_%.lib: $(GRADE_VIEWS)/$(DESIGN).lef
	$(call grade_stage,grade_views_$*,$(GRADE_ENV) VIEW=$* $(GRADE_OPENROAD) $(GRADE_FLOW)/views.tcl)
$(GRADE_VIEWS)/$(DESIGN)_%_early.lib: $(GRADE_VIEWS)/$(DESIGN)_%.lib ;
$(GRADE_VIEWS)/$(DESIGN)_ss.spef: $(GRADE_VIEWS)/$(DESIGN)_ss.lib
$(GRADE_VIEWS)/$(DESIGN)_tt.spef: $(GRADE_VIEWS)/$(DESIGN)_tt.lib
$(GRADE_VIEWS)/$(DESIGN)_ff.spef: $(GRADE_VIEWS)/$(DESIGN)_ff.lib
$(GRADE_VIEWS)/$(DESIGN).func.sdc $(GRADE_VIEWS)/$(DESIGN).shift.sdc: $(GRADE_VIEWS)/$(DESIGN).%.sdc: $(GRADE_VIEWS)/$(DESIGN)_ss.lib
	$(call grade_stage,grade_views_$*,$(GRADE_ENV) VIEW=$* $(GRADE_OPENROAD) $(GRADE_FLOW)/views.tcl)

# Worst path of each group on a stage's database, for the records
grade-measure-%: $(GRADE_BUILD)/%.odb
	@STAGE=$* $(GRADE_ENV) $(GRADE_OPENROAD) $(GRADE_FLOW)/measure.tcl | grep -v "^\[INFO"

# Floorplan targets of the grade on its placed database: the 1.x die and core, fill under its ceilings
GRADE_CHECK_FLOORPLAN = $(GRADE_ENV) FLOORPLAN_DB=$(GRADE_BUILD)/floorplan.odb PLACED_DB=$(1) ROUTED_DB=$(2) \
  RELEASED_DB=$(BUILD)/pdn.odb $(GRADE_OPENROAD) $(GRADE_FLOW)/check_floorplan.tcl
grade-check-floorplan: $(GRADE_BUILD)/global_place.odb $(BUILD)/pdn.odb
	@$(call GRADE_CHECK_FLOORPLAN,$<,$(wildcard $(GRADE_BUILD)/final.odb))

# A copy of the placed database whose die is one site narrower, which the check must reject
$(GRADE_BUILD)/narrow_die.odb: $(GRADE_BUILD)/global_place.odb
	@printf '%s\n' 'read_db $<' 'set block [ord::get_db_block]' 'set die [$$block getDieArea]' \
	  '$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [expr {[$$die xMax] - 54}] [$$die yMax]]' \
	  'write_db $@' | openroad -no_init -no_splash > $(GRADE_LOGS)/narrow_die.log 2>&1
grade-check-floorplan-fails: $(GRADE_BUILD)/narrow_die.odb $(BUILD)/pdn.odb
	@if $(call GRADE_CHECK_FLOORPLAN,$<,) > $(GRADE_LOGS)/check_floorplan_narrow.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_floorplan_narrow.log; echo "grade-check-floorplan-fails: the narrower die passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_floorplan_narrow.log
	@if ! grep -q "^FAIL die " $(GRADE_LOGS)/check_floorplan_narrow.log; then \
	  echo "grade-check-floorplan-fails: the narrower die went unseen"; exit 1; fi
	@echo "grade-check-floorplan-fails: the narrower die was rejected"

# Flow through global placement, with the checks that stop it
grade-ci-flow: $(GRADE_BUILD)/global_place.odb

# The project's own checks on the grade's final layout, each released check under the grade's settings
grade-checks: grade-check-scan grade-check-reset-x grade-check-targets grade-check-register-file grade-check-clock-slew
GRADE_CHECK = $(GRADE_ENV) CHECK=$(1) $(GRADE_OPENROAD) $(GRADE_FLOW)/check.tcl

GRADE_FLUSH = scripts/flush_scan_chains --cells $(SIM)/cells.v --chains $(GRADE_REPORTS)/scan_chains.rpt
grade-check-scan: $(GRADE_BUILD)/final.v $(SIM)/cells.v
	@$(GRADE_FLUSH) --netlist $< --work $(GRADE_SIM)/flush

# A copy of the grade's netlist whose first scan flop takes its scan input from a constant
grade-check-scan-fails: $(GRADE_BUILD)/final.v $(SIM)/cells.v
	@mkdir -p $(GRADE_SIM)/planted
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $(GRADE_SIM)/planted/cut_chain.v
	@if $(GRADE_FLUSH) --work $(GRADE_SIM)/flush_planted --netlist $(GRADE_SIM)/planted/cut_chain.v > $(GRADE_LOGS)/check_scan_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_scan_planted.log; echo "grade-check-scan-fails: the cut chain passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_scan_planted.log
	@echo "grade-check-scan-fails: the cut chain was rejected"

# Run from 1.1's source, whose design.json names the RTL and cases that the grade implements
GRADE_RESET_X = cd $(ECO_SOURCE) && scripts/check_reset_x.py --cells $(abspath $(SIM)/cells.v) \
  --stimulus tests/cases/config.stim.hex --expected tests/cases/config.expect.hex
grade-check-reset-x: $(GRADE_BUILD)/final.v $(SIM)/cells.v $(GRADE_BUILD)/design.json
	@$(GRADE_RESET_X) --netlist $(abspath $<) --work $(abspath $(GRADE_SIM)/reset_x)

# A copy of the grade's netlist in which the register behind out_valid loads an unknown value
grade-check-reset-x-fails: $(GRADE_BUILD)/final.v $(SIM)/cells.v $(GRADE_BUILD)/design.json
	@mkdir -p $(GRADE_SIM)/planted
	@scripts/check_reset_x.py --plant-unknown out_valid --netlist $< --planted $(GRADE_SIM)/planted/unknown_valid.v
	@if ($(GRADE_RESET_X) --netlist $(abspath $(GRADE_SIM)/planted/unknown_valid.v) --skip-rtl \
	    --work $(abspath $(GRADE_SIM)/reset_x_planted)) > $(GRADE_LOGS)/check_reset_x_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_reset_x_planted.log; echo "grade-check-reset-x-fails: the unknown out_valid passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_reset_x_planted.log
	@echo "grade-check-reset-x-fails: the unknown out_valid was rejected"

grade-check-targets: $(GRADE_BUILD)/final.odb
	@$(call GRADE_CHECK,scripts/check_targets.tcl)

# A copy of the grade's final database with half the standard cells swapped to the fast flavour
grade-check-targets-fails: $(GRADE_BUILD)/final.odb
	@printf '%s\n' 'read_db $<' 'set count 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[incr count] % 2 || ![regexp {^(.*)_L$$} [[$$inst getMaster] getName] -> stem]} continue' \
	  '  set fast [[ord::get_db] findMaster $${stem}_SL]' \
	  '  if {$$fast ne "NULL"} { $$inst swapMaster $$fast }' \
	  '}' 'write_db $(GRADE_BUILD)/planted_fast.odb' | openroad -no_init -no_splash > $(GRADE_LOGS)/planted_fast.log 2>&1
	@if DATABASE=$(GRADE_BUILD)/planted_fast.odb $(call GRADE_CHECK,scripts/check_targets.tcl) > $(GRADE_LOGS)/check_targets_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_targets_planted.log; echo "grade-check-targets-fails: the fast-flavour copy passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_targets_planted.log
	@echo "grade-check-targets-fails: the fast-flavour copy was rejected"

grade-check-register-file: $(GRADE_BUILD)/final.odb
	@$(call GRADE_CHECK,scripts/check_register_file.tcl)

# A copy of the grade's congestion report with one overflowed gcell across the whole die
grade-check-register-file-fails: $(GRADE_BUILD)/final.odb
	@cp $(GRADE_REPORTS)/global_route_congestion.rpt $(GRADE_REPORTS)/planted_congestion.rpt
	@printf 'violation type: Horizontal congestion\n\tsrcs: net:planted\n\tcomment: capacity:3 usage:4 overflow:1\n\tbbox = (0.0000, 0.0000) - (1000.0000, 1000.0000) on Layer -\n' \
	  >> $(GRADE_REPORTS)/planted_congestion.rpt
	@if CONGESTION=$(GRADE_REPORTS)/planted_congestion.rpt $(call GRADE_CHECK,scripts/check_register_file.tcl) \
	    > $(GRADE_LOGS)/check_register_file_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_register_file_planted.log; echo "grade-check-register-file-fails: the planted overflow passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_register_file_planted.log
	@echo "grade-check-register-file-fails: the planted overflow was rejected"

GRADE_CLOCK_SLEW = $(GRADE_ENV) scripts/check_clock_slew.py --openroad "$(GRADE_OPENROAD)" --config $(GRADE_CONFIG) \
  --mode flow=constraints/$(GRADE).flow.sdc
grade-check-clock-slew: $(GRADE_BUILD)/final.odb
	@$(GRADE_CLOCK_SLEW)

# A copy of the grade's functional SDC that limits clock-path transition to 5 ps, which no tree meets
grade-check-clock-slew-fails: $(GRADE_BUILD)/final.odb
	@mkdir -p $(GRADE_BUILD)/planted
	@{ cat constraints/$(GRADE).func.sdc; echo 'set_max_transition 5 -clock_path [get_clocks clk]'; } > $(GRADE_BUILD)/planted/tight.func.sdc
	@if $(GRADE_CLOCK_SLEW) --mode func=$(GRADE_BUILD)/planted/tight.func.sdc > $(GRADE_LOGS)/check_clock_slew_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_clock_slew_planted.log; echo "grade-check-clock-slew-fails: the 5 ps limit passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_clock_slew_planted.log
	@echo "grade-check-clock-slew-fails: the 5 ps limit was rejected"

# Read every view back as for 1.x, and compare the LEF's pins and supply shapes with a released LEF: 1.1's
# where make signoff has built it, else one written from the 1.0 power-grid database, whose pins and supply
# straps 1.0 and 1.1 kept
GRADE_RELEASED_LEF ?= $(GRADE_BUILD)/released_pdn.lef
GRADE_CHECK_VIEWS = $(GRADE_ENV) $(GRADE_FLOW)/check_views.py --released-lef $(GRADE_RELEASED_LEF)
grade-check-views: $(GRADE_VIEW_FILES) $(GRADE_RELEASED_LEF)
	@$(GRADE_CHECK_VIEWS) --views $(GRADE_VIEWS) --work $(GRADE_BUILD)/check_views

$(GRADE_BUILD)/released_pdn.lef: $(BUILD)/pdn.odb
	@mkdir -p $(@D) $(GRADE_LOGS)
	@printf '%s\n' 'read_db $<' 'write_abstract_lef -bloat_occupied_layers $@' | openroad -no_init -no_splash \
	  > $(GRADE_LOGS)/released_pdn_lef.log 2>&1 || { cat $(GRADE_LOGS)/released_pdn_lef.log; exit 1; }

# A copy of the grade's views whose LEF has one supply strap moved by a track, which the comparison must reject
GRADE_PLANTED_VIEWS := $(GRADE_BUILD)/planted/views
grade-check-views-fails: $(GRADE_VIEW_FILES) $(GRADE_RELEASED_LEF)
	@rm -rf $(GRADE_PLANTED_VIEWS) && mkdir -p $(GRADE_PLANTED_VIEWS)
	@for file in $(GRADE_VIEW_FILES); do ln -s $$(realpath $$file) $(GRADE_PLANTED_VIEWS)/; done
	@rm $(GRADE_PLANTED_VIEWS)/$(DESIGN).lef
	@$(GRADE_FLOW)/check_views.py --plant-strap $(GRADE_VIEWS)/$(DESIGN).lef > $(GRADE_PLANTED_VIEWS)/$(DESIGN).lef
	@if $(GRADE_CHECK_VIEWS) --views $(GRADE_PLANTED_VIEWS) --work $(GRADE_BUILD)/planted/check_views \
	    > $(GRADE_LOGS)/check_views_planted.log 2>&1; then \
	  cat $(GRADE_LOGS)/check_views_planted.log; echo "grade-check-views-fails: the moved strap passed"; exit 1; fi
	@grep "^FAIL" $(GRADE_LOGS)/check_views_planted.log
	@if ! grep -q "^FAIL released lef supply: " $(GRADE_LOGS)/check_views_planted.log; then \
	  echo "grade-check-views-fails: the moved strap went unseen"; exit 1; fi
	@echo "grade-check-views-fails: the moved strap was rejected"

# Continuous integration of the grade: lock, design, bench, coverage and mutants of its configuration, the
# flow through global placement, the early checks and the floorplan check with its planted fault
CI_STEPS += \
  "$(MAKE) --no-print-directory grade-source" \
  "$(GRADE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/$(GRADE).ci" \
  "$(MAKE) --no-print-directory grade-ci-flow" \
  "$(GRADE_SIGNOFF) --early $(GRADE_BUILD)/global_place.odb --out build/signoff/$(GRADE).early" \
  "$(MAKE) --no-print-directory grade-check-floorplan" \
  "$(MAKE) --no-print-directory grade-check-floorplan-fails"

# Whole sign-off of the grade alone, from a clean checkout: the 1.0 power grid that its [frozen] table
# starts from, 1.1's source, every grade stage, the sign-off command and the grade's own checks
GRADE_SIGNOFF_STEPS := \
  "$(GRADE_SIGNOFF)" \
  "$(MAKE) --no-print-directory grade-check-floorplan" \
  "$(MAKE) --no-print-directory grade-check-floorplan-fails" \
  "$(MAKE) --no-print-directory grade-checks" \
  "$(MAKE) --no-print-directory grade-check-scan-fails grade-check-reset-x-fails grade-check-targets-fails grade-check-register-file-fails grade-check-clock-slew-fails" \
  "$(MAKE) --no-print-directory grade-check-views" \
  "$(MAKE) --no-print-directory grade-check-views-fails"

grade-signoff: $(BUILD)/pdn.odb $(GRADE_BUILD)/final.odb grade-views runs/$(GRADE).route.png
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(GRADE_SIGNOFF_STEPS); do \
	  echo "grade-signoff: $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "grade-signoff: FAILED $$step"; fi; \
	done; \
	echo "grade_signoff $$(( $$(date +%s) - start )) s" >> $(GRADE_REPORTS)/stage_times.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off of every release: the grade after 1.0 and 1.1, its views compared with 1.1's LEF
SIGNOFF_STEPS += \
  "$(MAKE) --no-print-directory grade-signoff GRADE_RELEASED_LEF=$(ECO_VIEWS)/$(DESIGN).lef"
