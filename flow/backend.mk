# Limonite-MAP back end: clock tree to hand-off views, and the project's own checks

BACKEND_COMMON := $(OPENROAD_COMMON) $(FLOW)/backend_config.tcl $(SDC)
CTS_INPUTS := $(BACKEND_COMMON) $(BUILD)/place.odb $(FLOW)/cts.tcl
GLOBAL_ROUTE_INPUTS := $(BACKEND_COMMON) $(BUILD)/cts.odb $(FLOW)/global_route.tcl
DETAIL_ROUTE_INPUTS := $(BACKEND_COMMON) $(BUILD)/global_route.odb $(FLOW)/detail_route.tcl
ECO_INPUTS := $(BACKEND_COMMON) $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef $(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(FLOW)/eco_patch.tcl
FINISH_INPUTS := $(BACKEND_COMMON) $(BUILD)/eco.odb $(FLOW)/finish.tcl
MODE_SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc
VIEWS_INPUTS := $(BACKEND_COMMON) $(BUILD)/final.odb $(FLOW)/views.tcl $(MODE_SDC)
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .func.sdc .shift.sdc \
  _ss.lib _tt.lib _ff.lib _ss_early.lib _tt_early.lib _ff_early.lib _ss.spef _tt.spef _ff.spef)
SIM := $(BUILD)/sim
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: cts global_route detail_route eco finish views route-picture checks \
  check-scan check-scan-fails check-reset-x check-reset-x-fails check-targets check-targets-fails \
  check-register-file check-register-file-fails check-clock-slew check-clock-slew-fails \
  check-views check-views-fails

cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
views: $(VIEW_FILES)

# Stages, each redone when the content of its inputs changes
$(BUILD)/cts.digest: $(BUILD)/place.odb FORCE
	$(call digest,$(CTS_INPUTS),$(TOOLS))
$(BUILD)/cts.odb: $(BUILD)/cts.digest
	$(call stage,cts,$(OPENROAD) $(FLOW)/cts.tcl)

$(BUILD)/global_route.digest: $(BUILD)/cts.odb FORCE
	$(call digest,$(GLOBAL_ROUTE_INPUTS),$(TOOLS))
$(BUILD)/global_route.odb: $(BUILD)/global_route.digest
	$(call stage,global_route,$(OPENROAD) $(FLOW)/global_route.tcl)

$(BUILD)/detail_route.digest: $(BUILD)/global_route.odb FORCE
	$(call digest,$(DETAIL_ROUTE_INPUTS),$(TOOLS))
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.digest
	$(call stage,detail_route,$(OPENROAD_ROUTE) $(FLOW)/detail_route.tcl)
$(BUILD)/detail_route.spef: $(BUILD)/detail_route.odb

# An ECO's routing sessions: the first, and two more, each of which routes the patch that the session before
# left: the nets of pins without access point, or the kept wires under its last markers. A session with no patch
# ends at once, and the last leaves none. Arguments: the stage macro, the first session's name, the command.
define eco_route_sessions
	$(call $(1),$(2),$(3))
	$(call $(1),$(2)_again,$(3))
	$(call $(1),$(2)_last,ECO_ROUTE_LAST=1 $(3))

endef
$(BUILD)/eco.digest: $(BUILD)/detail_route.odb FORCE
	$(call digest,$(ECO_INPUTS),$(TOOLS))
$(BUILD)/eco.odb: $(BUILD)/eco.digest
	$(call stage,eco,$(OPENROAD_ROUTE) $(FLOW)/eco.tcl)
	$(call eco_route_sessions,stage,eco_route,$(OPENROAD_ROUTE) $(FLOW)/eco_route.tcl)

$(BUILD)/final.digest: $(BUILD)/eco.odb FORCE
	$(call digest,$(FINISH_INPUTS),$(TOOLS) $(shell klayout -v))
$(BUILD)/final.odb: $(BUILD)/final.digest
	$(call stage,finish,$(OPENROAD) $(FLOW)/finish.tcl)
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds $(BUILD)/final.spef: $(BUILD)/final.odb

# Routed layout picture for the records, without the supply grid
route-picture: runs/$(DESIGN).route.png
runs/$(DESIGN).route.png: $(BUILD)/final.odb flow/lib/picture.tcl
	$(call stage,route_picture,QT_QPA_PLATFORM=offscreen PICTURE=$@ DATABASE=$< $(OPENROAD) flow/lib/picture.tcl)

# Hand-off views: abstract, GDS and netlist, one session for each corner's late and early timing models
# and parasitics, then one for each mode's SDC with SS alone loaded, which names the register nearest the
# mean clock arrival at SS
$(BUILD)/views.digest: $(BUILD)/final.odb FORCE
	$(call digest,$(VIEWS_INPUTS),$(TOOLS))
$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.digest
	$(call stage,views_abstract,VIEW=abstract $(OPENROAD) $(FLOW)/views.tcl)
$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).flow.sdc: $(VIEWS)/$(DESIGN).lef
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).lef
	$(call stage,views_$*,VIEW=$* $(OPENROAD) $(FLOW)/views.tcl)
$(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN)_%.lib ;
$(VIEWS)/$(DESIGN)_ss.spef: $(VIEWS)/$(DESIGN)_ss.lib
$(VIEWS)/$(DESIGN)_tt.spef: $(VIEWS)/$(DESIGN)_tt.lib
$(VIEWS)/$(DESIGN)_ff.spef: $(VIEWS)/$(DESIGN)_ff.lib
$(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc: $(VIEWS)/$(DESIGN).%.sdc: $(VIEWS)/$(DESIGN)_ss.lib
	$(call stage,views_$*,VIEW=$* $(OPENROAD) $(FLOW)/views.tcl)

# Read every view back: GDS against LEF, pins, netlist, SDC, and the models against flat timing
check-views: $(VIEW_FILES)
	@scripts/check_views.py --views $(VIEWS) --work $(BUILD)/check_views

# A copy of the views with in_data[31] and in_data[30] swapped in the LEF, the FF models in place of the SS
# ones, and a second copy without the TT early model
PLANTED_VIEWS := $(BUILD)/planted/views
check-views-fails: $(VIEW_FILES)
	@rm -rf $(PLANTED_VIEWS) $(PLANTED_VIEWS)_missing && mkdir -p $(PLANTED_VIEWS) $(PLANTED_VIEWS)_missing
	@for file in $(VIEW_FILES); do ln -s $$(realpath $$file) $(PLANTED_VIEWS)/; ln -s $$(realpath $$file) $(PLANTED_VIEWS)_missing/; done
	@rm $(PLANTED_VIEWS)/$(DESIGN).lef $(PLANTED_VIEWS)/$(DESIGN)_ss.lib $(PLANTED_VIEWS)/$(DESIGN)_ss_early.lib
	@sed -e 's/in_data\[31\]/swapped/g' -e 's/in_data\[30\]/in_data[31]/g' -e 's/swapped/in_data[30]/g' \
	  $(VIEWS)/$(DESIGN).lef > $(PLANTED_VIEWS)/$(DESIGN).lef
	@cp $(VIEWS)/$(DESIGN)_ff.lib $(PLANTED_VIEWS)/$(DESIGN)_ss.lib
	@cp $(VIEWS)/$(DESIGN)_ff_early.lib $(PLANTED_VIEWS)/$(DESIGN)_ss_early.lib
	@if scripts/check_views.py --views $(PLANTED_VIEWS) --work $(BUILD)/planted/check_views \
	    > $(LOGS)/check_views_planted.log 2>&1; then \
	  cat $(LOGS)/check_views_planted.log; echo "check-views-fails: the planted views passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_views_planted.log
	@if [ $$(grep -cE "^FAIL (lef order|model SS corner|model SS early corner):" $(LOGS)/check_views_planted.log) -ne 3 ]; then \
	  echo "check-views-fails: the swapped pins or a misplaced model went unseen"; exit 1; fi
	@rm $(PLANTED_VIEWS)_missing/$(DESIGN)_tt_early.lib
	@if scripts/check_views.py --views $(PLANTED_VIEWS)_missing --work $(BUILD)/planted/check_views_missing \
	    > $(LOGS)/check_views_missing.log 2>&1; then \
	  cat $(LOGS)/check_views_missing.log; echo "check-views-fails: the views without the TT early model passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_views_missing.log
	@if ! grep -q "^FAIL views: missing .*$(DESIGN)_tt_early.lib" $(LOGS)/check_views_missing.log; then \
	  echo "check-views-fails: the missing TT early model went unseen"; exit 1; fi
	@echo "check-views-fails: the swapped pins, the FF models in place of SS and the missing TT early model were rejected"

# Cell models for simulation under the flavours' names. The platform ships only _R models, and a delay on
# each flop output keeps zero-delay clock-tree buffers from racing the data.
$(SIM)/cells.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' $(CELL_MODELS); \
	done > $@.new && mv $@.new $@
	@echo "cells: $@ from $(words $(CELL_MODELS)) platform model files, flavours L and SL"

# The project's own checks on the final layout
checks: check-scan check-reset-x check-targets check-register-file check-clock-slew

FLUSH = scripts/flush_scan_chains --cells $(SIM)/cells.v --chains $(REPORTS)/scan_chains.rpt --work $(SIM)/flush
check-scan: $(BUILD)/final.v $(SIM)/cells.v
	@$(FLUSH) --netlist $<

# A copy of the netlist whose first scan flop takes its scan input from a constant
check-scan-fails: $(BUILD)/final.v $(SIM)/cells.v
	@mkdir -p $(SIM)/planted
	@sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $(SIM)/planted/cut_chain.v
	@if $(FLUSH) --work $(SIM)/flush_planted --netlist $(SIM)/planted/cut_chain.v > $(LOGS)/check_scan_planted.log 2>&1; then \
	  cat $(LOGS)/check_scan_planted.log; echo "check-scan-fails: the cut chain passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_scan_planted.log
	@echo "check-scan-fails: the cut chain was rejected"

RESET_X = scripts/check_reset_x.py --cells $(SIM)/cells.v --stimulus tests/cases/config.stim.hex \
  --expected tests/cases/config.expect.hex
check-reset-x: $(BUILD)/final.v $(SIM)/cells.v
	@$(RESET_X) --netlist $< --work $(SIM)/reset_x

# A copy of the netlist in which the register behind out_valid loads an unknown value
check-reset-x-fails: $(BUILD)/final.v $(SIM)/cells.v
	@mkdir -p $(SIM)/planted
	@scripts/check_reset_x.py --plant-unknown out_valid --netlist $< --planted $(SIM)/planted/unknown_valid.v
	@if $(RESET_X) --netlist $(SIM)/planted/unknown_valid.v --skip-rtl --work $(SIM)/reset_x_planted \
	    > $(LOGS)/check_reset_x_planted.log 2>&1; then \
	  cat $(LOGS)/check_reset_x_planted.log; echo "check-reset-x-fails: the unknown out_valid passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_reset_x_planted.log
	@echo "check-reset-x-fails: the unknown out_valid was rejected"

check-targets: $(BUILD)/final.odb
	@$(OPENROAD) scripts/check_targets.tcl

# A copy of the final database with half the standard cells swapped to the fast flavour
check-targets-fails: $(BUILD)/final.odb
	@printf '%s\n' 'read_db $<' 'set count 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[incr count] % 2 || ![regexp {^(.*)_L$$} [[$$inst getMaster] getName] -> stem]} continue' \
	  '  set fast [[ord::get_db] findMaster $${stem}_SL]' \
	  '  if {$$fast ne "NULL"} { $$inst swapMaster $$fast }' \
	  '}' 'write_db $(BUILD)/planted_fast.odb' | openroad -no_init -no_splash > $(LOGS)/planted_fast.log 2>&1
	@if DATABASE=$(BUILD)/planted_fast.odb $(OPENROAD) scripts/check_targets.tcl > $(LOGS)/check_targets_planted.log 2>&1; then \
	  cat $(LOGS)/check_targets_planted.log; echo "check-targets-fails: the fast-flavour copy passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_targets_planted.log
	@echo "check-targets-fails: the fast-flavour copy was rejected"

check-register-file: $(BUILD)/final.odb
	@$(OPENROAD) scripts/check_register_file.tcl

# A copy of the congestion report with one overflowed gcell across the whole die
check-register-file-fails: $(BUILD)/final.odb
	@cp $(REPORTS)/global_route_congestion.rpt $(REPORTS)/planted_congestion.rpt
	@printf 'violation type: Horizontal congestion\n\tsrcs: net:planted\n\tcomment: capacity:3 usage:4 overflow:1\n\tbbox = (0.0000, 0.0000) - (1000.0000, 1000.0000) on Layer -\n' \
	  >> $(REPORTS)/planted_congestion.rpt
	@if CONGESTION=$(REPORTS)/planted_congestion.rpt $(OPENROAD) scripts/check_register_file.tcl \
	    > $(LOGS)/check_register_file_planted.log 2>&1; then \
	  cat $(LOGS)/check_register_file_planted.log; echo "check-register-file-fails: the planted overflow passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_register_file_planted.log
	@echo "check-register-file-fails: the planted overflow was rejected"

CLOCK_SLEW = scripts/check_clock_slew.py --openroad "$(OPENROAD)"
check-clock-slew: $(BUILD)/final.odb
	@$(CLOCK_SLEW)

# A copy of the functional SDC that limits clock-path transition to 5 ps, which no tree meets
check-clock-slew-fails: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/planted
	@{ cat constraints/$(DESIGN).func.sdc; echo 'set_max_transition 5 -clock_path [get_clocks clk]'; } > $(BUILD)/planted/tight.func.sdc
	@if $(CLOCK_SLEW) --mode func=$(BUILD)/planted/tight.func.sdc > $(LOGS)/check_clock_slew_planted.log 2>&1; then \
	  cat $(LOGS)/check_clock_slew_planted.log; echo "check-clock-slew-fails: the 5 ps limit passed"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_clock_slew_planted.log
	@echo "check-clock-slew-fails: the 5 ps limit was rejected"
