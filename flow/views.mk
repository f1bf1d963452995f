# Hand-off views of the routed block

# Each rule depends on the released stage's DEF, GDS or netlists, which have no rule of their own, and
# never on its database, whose rule would rebuild the layout. The stage writes them all together.
FINAL_DIR = $(RELEASE)
VIEWS_DIR = $(BUILD)/../views
VIEWS_WORK = $(BUILD)/views
VIEW_MODES = func mbist shift capture
VIEW_CORNERS = slow typ fast
COMMITTED_VIEWS = views
VIEW_RUN = INPUT_DB=$(FINAL_DIR)/lapidary_fxap.odb VIEW_DIR=$(VIEWS_DIR) STAGE_DIR=$(VIEWS_WORK) $(PNR_RUN)

SPEF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lapidary_fxap_$(corner).spef)
SDC_VIEWS = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/lapidary_fxap_$(mode).sdc)
# func's models also serve mbist, whose port timing is the same; shift and capture get their own
MODEL_MODES = func shift capture
model_name = lapidary_fxap_$(if $(filter func,$(1)),,$(1)_)$(2)
LIBERTY_VIEWS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(VIEWS_DIR)/$(call model_name,$(mode),$(corner)).lib))
VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
SDC_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/check_$(mode).ok)
COPIED_VIEWS = $(addprefix $(VIEWS_DIR)/,lapidary_fxap.gds lapidary_fxap.v lapidary_fxap_pg.v)

.PHONY: views built_views views_faults

# Build the views without copying them, so that the sign-off's rebuilt check compares the committed
# views with this layout's
built_views: $(COPIED_VIEWS) $(VIEWS_DIR)/lapidary_fxap.lef $(SPEF_VIEWS) $(SDC_VIEWS) $(SDC_CHECKS) \
             $(LIBERTY_VIEWS) $(VIEWS_DIR)/lapidary_fxap.def $(VIEWS_WORK)/axi_phase.ok

views: built_views
	@echo "views: copying the LEF, Liberty and SDC views into $(COMMITTED_VIEWS)/"
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/lapidary_fxap.lef $(LIBERTY_VIEWS) $(SDC_VIEWS) $(COMMITTED_VIEWS)/
	@echo "views: done in $(VIEWS_DIR)"

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

# Copy the merged GDS and the netlists
$(COPIED_VIEWS): $(VIEWS_DIR)/%: $(FINAL_DIR)/% | $(VIEWS_DIR)
	@echo "views: copying $<"
	cp $< $@

# Write the abstract, then check it against the outline and the sign-off's supply taps
# The writer merges the wires at the edge into obstruction bands that cover the signal pins, so
# the pins are cut free by their layer's spacing, and the DEF shows that no other net's metal is
# uncovered.
$(VIEWS_DIR)/lapidary_fxap.lef: $(FINAL_DIR)/lapidary_fxap.def flow/views_lef.tcl scripts/views.py \
                                signoff/block.toml | $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: writing the LEF abstract"
	VIEW_LEF=$(VIEWS_WORK)/abstract.lef $(VIEW_RUN) flow/views_lef.tcl > $(VIEWS_WORK)/lef.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/lef.log; exit 1)
	python3 scripts/views.py --drop "$(WRITER_STAMP)" lef $(VIEWS_WORK)/abstract.lef $@ \
	    --settings signoff/block.toml --lef $(VIEW_LEFS) --def $<

# Extract once as the sign-off does, and scale the capacitance unit for slow and fast
SPEF_SCALE_slow = $(SLOW_CAP_SCALE)
SPEF_SCALE_typ = 1
SPEF_SCALE_fast = $(FAST_CAP_SCALE)

$(VIEWS_WORK)/nominal.spef: $(FINAL_DIR)/lapidary_fxap.def flow/views_spef.tcl | $(VIEWS_WORK)
	@echo "views: extracting the routed layout"
	VIEW_DEF=$< VIEW_SPEF=$@ $(EXTRACT_RUN) flow/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1 \
	    || (tail -20 $(VIEWS_WORK)/spef.log; exit 1)
	grep '^views_spef:' $(VIEWS_WORK)/spef.log

$(VIEWS_DIR)/lapidary_fxap_%.spef: $(VIEWS_WORK)/nominal.spef scripts/views.py | $(VIEWS_DIR)
	python3 scripts/views.py scale-spef $< $@ --factor $(SPEF_SCALE_$*)
	python3 scripts/views.py spef $@

# Resolve each mode's constraints on the final layout
# A session a corner, since the register nearest the mean arrival depends on the corners loaded
$(VIEWS_DIR)/lapidary_fxap_%.sdc: constraints/%.sdc constraints/lapidary_fxap.sdc flow/views_sdc.tcl \
                                  $(VIEWS_DIR)/lapidary_fxap_slow.spef $(VIEWS_DIR)/lapidary_fxap_fast.spef \
                                  scripts/views.py
	@echo "views: resolving constraints/$*.sdc"
	for corner in slow fast; do \
	    VIEW_MODE=$* VIEW_SDC=$(VIEWS_WORK)/sdc_$*_$$corner.sdc STAGE_CORNERS=$$corner $(VIEW_RUN) flow/views_sdc.tcl \
	        > $(VIEWS_WORK)/sdc_$*_$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*_$$corner.log; exit 1; }; \
	    grep '^views_sdc:' $(VIEWS_WORK)/sdc_$*_$$corner.log; \
	done
	python3 scripts/views.py merge-sdc $(VIEWS_WORK)/sdc_$*_slow.sdc $(VIEWS_WORK)/sdc_$*_fast.sdc $@

# Read each mode's view and its source on the final netlist, at the slow and the fast corner
# Both must leave the timer the same constraint warnings.
$(VIEWS_WORK)/check_%.ok: $(VIEWS_DIR)/lapidary_fxap_%.sdc $(FINAL_DIR)/lapidary_fxap.v flow/views_check_sdc.tcl \
                          scripts/views.py
	@echo "views: checking the $* view against constraints/$*.sdc"
	rm -f $@
	for corner in slow fast; do \
	    for sdc in constraints/$*.sdc $<; do \
	        report=$(VIEWS_WORK)/check_$*_$${corner}_$$(basename $$sdc .sdc).rpt; \
	        STAGE_CORNERS=$$corner CHECK_SDC=$$sdc CHECK_REPORT=$$report VIEW_NETLIST=$(FINAL_DIR)/lapidary_fxap.v \
	            $(VIEW_RUN) flow/views_check_sdc.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	    done; \
	    python3 scripts/views.py compare $(VIEWS_WORK)/check_$*_$${corner}_$*.rpt \
	        $(VIEWS_WORK)/check_$*_$${corner}_lapidary_fxap_$*.rpt --view-name "$* at $$corner" || exit 1; \
	done
	touch $@

# Write the timing models, a session for each mode and corner
# With several corners loaded, the fast model would take the slow clock-to-output. The model's
# SDC has no set_driving_cell, which would count the driver into every arc. shift and capture get
# models of their own, because scan_mode adds the scan_out paths and takes rst_n to every register's
# reset there.
$(VIEWS_WORK)/model_%.sdc: $(VIEWS_DIR)/lapidary_fxap_%.sdc scripts/views.py
	python3 scripts/views.py model-sdc $< $@

define liberty_view
$(VIEWS_DIR)/$(call model_name,$(1),$(2)).lib: $(VIEWS_DIR)/lapidary_fxap_$(2).spef $(VIEWS_WORK)/model_$(1).sdc \
        flow/views_liberty.tcl scripts/views.py
	@echo "views: writing the $(1) timing model at $(2)"
	STAGE_CORNERS=$(2) VIEW_SDC=$(VIEWS_WORK)/model_$(1).sdc VIEW_LIBRARY=$(call model_name,$(1),$(2)) \
	    VIEW_LIBERTY=$(VIEWS_WORK)/model_$(1)_$(2).lib $(VIEW_RUN) flow/views_liberty.tcl \
	    > $(VIEWS_WORK)/liberty_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_WORK)/liberty_$(1)_$(2).log; exit 1)
	grep '^views_liberty:' $(VIEWS_WORK)/liberty_$(1)_$(2).log
	python3 scripts/views.py --drop "$(WRITER_STAMP)" liberty $(VIEWS_WORK)/model_$(1)_$(2).lib $$@ \
	    --mode $(1) --corner $(2)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# Trace the scan chains and add them to a copy of the DEF
$(VIEWS_DIR)/lapidary_fxap.def $(VIEWS_DIR)/lapidary_fxap_scan_chains.txt &: $(FINAL_DIR)/lapidary_fxap.v \
        $(FINAL_DIR)/lapidary_fxap.def scripts/scan_chains.py scripts/scan_shift.py scripts/gate_netlist.py | $(VIEWS_DIR)
	@echo "views: tracing the scan chains"
	python3 scripts/scan_chains.py $(FINAL_DIR)/lapidary_fxap.v --chains $(SCAN_CHAINS) \
	    --table $(VIEWS_DIR)/lapidary_fxap_scan_chains.txt \
	    --def-in $(FINAL_DIR)/lapidary_fxap.def --def-out $(VIEWS_DIR)/lapidary_fxap.def

# Confirm the clk edge on which the AXI ports are timed
# The timing models refer the AXI ports to clk, so the hand-off names the edge: axi_clk must rise
# exactly on the clk edges that end a cycle with clock_phase high. A clock_phase that stays high for
# two cycles must break that.
AXI_PHASE_WORK = $(VIEWS_WORK)/axi_phase
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
AXI_PHASE_SIM = $(subst {top},axi_phase_tb,$(subst {files},files.f,$(GATE_SIM)))

$(VIEWS_WORK)/axi_phase.ok: tb/gate/axi_phase_tb.sv rtl/clock_reset.sv rtl/clock_gate.sv | $(VIEWS_WORK)
	@echo "views: simulating clock_reset for the AXI clock edge"
	rm -f $@
	mkdir -p $(AXI_PHASE_WORK)
	printf '%s\n' $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	    $(abspath rtl/clock_gate.sv rtl/clock_reset.sv tb/gate/axi_phase_tb.sv) > $(AXI_PHASE_WORK)/files.f
	cd $(AXI_PHASE_WORK) && $(AXI_PHASE_SIM) > run.log 2>&1 || (tail -20 run.log; exit 1)
	grep '^axi_phase_tb:' $(AXI_PHASE_WORK)/run.log
	grep -q '^axi_phase_tb: PASS' $(AXI_PHASE_WORK)/run.log
	cd $(AXI_PHASE_WORK) && $(AXI_PHASE_SIM) +held_phase > held.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q 'axi_phase_tb: FAIL' held.log; then \
	        echo "views: the harness refuses a clock_phase held high, as it should"; \
	    else \
	        echo "views: the harness exited with $$status on a clock_phase held high, without the expected failure"; \
	        exit 1; \
	    fi
	touch $@

# Run the views' checks on faulty copies
# Each check must exit with 1 and name the fault; exit code 2 means that it could not run. The
# writer's own abstract, before the pins are cut free, is one of the faulty inputs.
FAULT_WORK = $(VIEWS_WORK)/faults
define view_fault
	@$(1) > $(FAULT_WORK)/$(2).log 2>&1; status=$$?; \
	grep -E '^(FAIL|error)' $(FAULT_WORK)/$(2).log | head -3; \
	if [ $$status -eq 1 ] && grep -qE '$(3)' $(FAULT_WORK)/$(2).log; then \
	    echo "views_faults: $(2) fails as it should"; \
	else \
	    echo "views_faults: $(2) exited with $$status, without the expected failure"; exit 1; \
	fi
endef

views_faults: $(VIEWS_DIR)/lapidary_fxap.lef $(VIEWS_WORK)/check_func.ok $(VIEWS_DIR)/$(call model_name,shift,slow).lib
	mkdir -p $(FAULT_WORK)
	python3 tests/cases/netlist_faults.py cut-scan $(FINAL_DIR)/lapidary_fxap.v $(FAULT_WORK)/cut_scan.v
	$(call view_fault,python3 scripts/scan_chains.py $(FAULT_WORK)/cut_scan.v --chains $(SCAN_CHAINS) \
	    --table $(FAULT_WORK)/cut_scan.txt,cut_scan,^FAIL: chain [0-9]+ is cut after)
	python3 tests/cases/view_faults.py top-metal2 $(VIEWS_WORK)/abstract.lef $(FAULT_WORK)/top_metal2.lef
	$(call view_fault,python3 scripts/views.py lef $(FAULT_WORK)/top_metal2.lef $(FAULT_WORK)/top_metal2_out.lef \
	    --settings signoff/block.toml --lef $(VIEW_LEFS) --def $(FINAL_DIR)/lapidary_fxap.def,top_metal2,^FAIL: .*TopMetal2)
	python3 tests/cases/view_faults.py move-supply $(VIEWS_WORK)/abstract.lef $(FAULT_WORK)/move_supply.lef
	$(call view_fault,python3 scripts/views.py lef $(FAULT_WORK)/move_supply.lef $(FAULT_WORK)/move_supply_out.lef \
	    --settings signoff/block.toml --lef $(VIEW_LEFS) --def $(FINAL_DIR)/lapidary_fxap.def,move_supply,^FAIL: VDD pins at)
	python3 tests/cases/view_faults.py move-pin $(VIEWS_WORK)/abstract.lef $(FAULT_WORK)/pin_moved.lef
	$(call view_fault,python3 scripts/views.py lef $(FAULT_WORK)/pin_moved.lef $(FAULT_WORK)/pin_moved_out.lef \
	    --settings signoff/block.toml --lef $(VIEW_LEFS) --def $(FINAL_DIR)/lapidary_fxap.def,pin_moved,^FAIL: \
	    the cut round signal pin axi_rresp\[1\] would uncover Metal2 of axi_awready)
	$(call view_fault,python3 scripts/views.py check-lef $(VIEWS_WORK)/abstract.lef --settings signoff/block.toml \
	    --lef $(TECH_LEF),writer_abstract,^FAIL: signal pin axi_rresp\[1\] overlaps the Metal2 obstruction)
	python3 tests/cases/view_faults.py obstruct-pin $(VIEWS_DIR)/lapidary_fxap.lef $(FAULT_WORK)/pin_covered.lef
	$(call view_fault,python3 scripts/views.py check-lef $(FAULT_WORK)/pin_covered.lef --settings signoff/block.toml \
	    --lef $(TECH_LEF),pin_covered,^FAIL: signal pin axi_rresp\[1\] overlaps the Metal2 obstruction)
	python3 tests/cases/view_faults.py obstruct-pin --gap 0.1 $(VIEWS_DIR)/lapidary_fxap.lef $(FAULT_WORK)/pin_crowded.lef
	$(call view_fault,python3 scripts/views.py check-lef $(FAULT_WORK)/pin_crowded.lef --settings signoff/block.toml \
	    --lef $(TECH_LEF),pin_crowded,^FAIL: signal pin axi_rresp\[1\] is 0.100 um from the Metal2 obstruction)
	python3 tests/cases/view_faults.py drop-output-delay $(VIEWS_DIR)/lapidary_fxap_func.sdc $(FAULT_WORK)/func.sdc
	STAGE_CORNERS=fast CHECK_SDC=$(FAULT_WORK)/func.sdc CHECK_REPORT=$(FAULT_WORK)/check_func.rpt \
	    VIEW_NETLIST=$(FINAL_DIR)/lapidary_fxap.v $(VIEW_RUN) flow/views_check_sdc.tcl > $(FAULT_WORK)/check_func.log 2>&1
	$(call view_fault,python3 scripts/views.py compare $(VIEWS_WORK)/check_func_fast_func.rpt \
	    $(FAULT_WORK)/check_func.rpt --view-name "faulty func",drop_output_delay,^FAIL: faulty func: .*output)
	python3 tests/cases/view_faults.py change-load $(VIEWS_WORK)/sdc_func_fast.sdc $(FAULT_WORK)/sdc_func_fast.sdc
	$(call view_fault,python3 scripts/views.py merge-sdc $(VIEWS_WORK)/sdc_func_slow.sdc $(FAULT_WORK)/sdc_func_fast.sdc \
	    $(FAULT_WORK)/merged_func.sdc,change_load,^error: line [0-9]+ differs)
	python3 tests/cases/view_faults.py removal-arc --pin rst_n $(VIEWS_WORK)/model_shift_slow.lib \
	    $(FAULT_WORK)/removal_arc.lib
	$(call view_fault,python3 scripts/views.py liberty $(FAULT_WORK)/removal_arc.lib $(FAULT_WORK)/removal_arc_out.lib \
	    --mode shift --corner slow,removal_arc,^error: rst_n has hold_rising arcs)
