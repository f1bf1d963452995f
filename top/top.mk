# Test top of the hand-off views

# The views are named by absolute path, so that make never matches them with the rules of
# flow/views.mk and rebuilds the block's views on the way.
TOP_VIEWS_DIR ?= $(abspath $(or $(VIEWS_DIR),build/views))
TOP_FINAL_NETLIST ?= $(TOP_VIEWS_DIR)/lapidary_fxap.v
TOP_FINAL_SPEF ?= $(TOP_VIEWS_DIR)/lapidary_fxap_{corner}.spef
TOP_BUILD ?= build/top
TOP_THREADS ?= 4
TOP_MODES = func mbist shift capture
TOP_CORNERS = slow typ fast

TOP_LAYOUT = $(TOP_BUILD)/layout
TOP_TIMING = $(TOP_BUILD)/timing
TOP_BLOCK_LEF = $(TOP_VIEWS_DIR)/lapidary_fxap.lef
# func's models serve mbist too; shift and capture have their own
top_model = $(TOP_VIEWS_DIR)/lapidary_fxap_$(if $(filter shift capture,$(1)),$(1)_)$(2).lib
top_final_spef = $(subst {corner},$(1),$(TOP_FINAL_SPEF))
TOP_KINDS = model flat
TOP_REPORTS = $(foreach kind,$(TOP_KINDS),$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),\
    $(TOP_TIMING)/$(kind)_$(mode)_$(corner).rpt)))
TOP_PIN_CHECK = python3 top/check_pins.py --lef $(TECH_LEF) $(CELL_LEF) $(TOP_BLOCK_LEF) --block u_block

# Outline: the block, a ring of rows 80 um wide for the SoC's registers, and the core 10 um inside the die
TOP_ENV = PNR_THREADS=$(TOP_THREADS) TOP_BLOCK_LEF=$(TOP_BLOCK_LEF) TOP_SDC=top/layout.sdc \
    TOP_MARGIN_X=80.16 TOP_MARGIN_Y=79.38 TOP_CORE_X=10.08 TOP_CORE_Y=7.56 TOP_HALO_X=1.92 TOP_HALO_Y=3.78
TOP_SYNTH_RUN = $(SYNTH) tools/top_synth.tcl

.PHONY: top_views top_views_cases

top_views: $(TOP_BUILD)/compare.txt

$(TOP_BUILD)/synth $(TOP_LAYOUT) $(TOP_TIMING):
	mkdir -p $@

# Synthesize the top on the slow model
$(TOP_BUILD)/synth/soc_top.v: top/soc_top.v top/layout.sdc tools/top_synth.tcl $(call top_model,func,slow) | $(TOP_BUILD)/synth
	@echo "top: synthesizing top/soc_top.v"
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_BLOCK_LIB=$(call top_model,func,slow) TOP_RTL=top/soc_top.v \
	    TOP_SYNTH_SDC=top/layout.sdc SYNTH_THREADS=$(TOP_THREADS) $(TOP_SYNTH_RUN) > $(TOP_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)

# Place, build the clock trees and route
$(TOP_LAYOUT)/soc_top.def $(TOP_LAYOUT)/soc_top.v &: $(TOP_BUILD)/synth/soc_top.v top/layout.tcl top/layout.sdc \
        $(TOP_BLOCK_LEF) $(call top_model,func,slow) flow/libraries.tcl flow/config.mk | $(TOP_LAYOUT)
	@echo "top: laying out the top"
	start=$$(date +%s); \
	STAGE_DIR=$(TOP_LAYOUT) STAGE_CORNERS=slow TOP_NETLIST=$< TOP_BLOCK_LIB=$(call top_model,func,slow) $(TOP_ENV) \
	    $(PNR_RUN) top/layout.tcl > $(TOP_LAYOUT)/layout.log 2>&1 || { tail -30 $(TOP_LAYOUT)/layout.log; exit 1; }; \
	echo "top_layout: took $$(( $$(date +%s) - start )) s" >> $(TOP_LAYOUT)/layout.log
	grep '^top_layout:' $(TOP_LAYOUT)/layout.log

# Check that every block pin is joined to its net's other pins by wire
$(TOP_LAYOUT)/pins.txt: $(TOP_LAYOUT)/soc_top.def $(TOP_BLOCK_LEF) top/check_pins.py
	$(TOP_PIN_CHECK) --def $< --drc $(TOP_LAYOUT)/route_drc.rpt > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -v '^check_pins: router marker' $@ | tail -1
	grep '^check_pins: router marker' $@ || true

# Extract once and scale the capacitance for slow and fast, as the block's views are read
$(TOP_LAYOUT)/nominal.spef: $(TOP_LAYOUT)/soc_top.def $(TOP_BLOCK_LEF) top/extract.tcl
	@echo "top: extracting the top"
	TOP_DEF=$< TOP_SPEF=$@ TOP_BLOCK_LEF=$(TOP_BLOCK_LEF) $(EXTRACT) -exit -no_init -threads $(TOP_THREADS) \
	    top/extract.tcl > $(TOP_LAYOUT)/extract.log 2>&1 || (tail -20 $(TOP_LAYOUT)/extract.log; exit 1)

$(TOP_LAYOUT)/soc_top_%.spef: $(TOP_LAYOUT)/nominal.spef scripts/views.py
	python3 scripts/views.py scale-spef $< $@ --factor $(SPEF_SCALE_$*)

# One timing session: $(1) model or flat, $(2) mode, $(3) corner, $(4) report, $(5) the block's model
define top_session
	STAGE_CORNERS=$(3) PNR_THREADS=$(TOP_THREADS) TOP_KIND=$(1) TOP_MODE=$(2) TOP_NETLIST=$(TOP_LAYOUT)/soc_top.v \
	    TOP_SPEF=$(TOP_LAYOUT)/soc_top_$(3).spef TOP_BLOCK_LIB=$(5) TOP_BLOCK_NETLIST=$(TOP_FINAL_NETLIST) \
	    TOP_BLOCK_SPEF=$(call top_final_spef,$(3)) TOP_BLOCK_SDC=$(TOP_VIEWS_DIR)/lapidary_fxap_$(2).sdc \
	    TOP_REPORT=$(4) $(PNR_RUN) top/timing.tcl > $(basename $(4)).log 2>&1 \
	    || { tail -20 $(basename $(4)).log; exit 1; }
endef

# Time the top with the block's model and flat, a session for each mode and corner
# The flat sessions read the whole block and are the heavy ones.
define top_timing
$(TOP_TIMING)/$(1)_$(2)_$(3).rpt: $(TOP_LAYOUT)/soc_top.v $(TOP_LAYOUT)/soc_top_$(3).spef top/timing.tcl top/timing.sdc \
        $(if $(filter model,$(1)),$(call top_model,$(2),$(3)),$(TOP_FINAL_NETLIST) $(call top_final_spef,$(3)) \
        $(TOP_VIEWS_DIR)/lapidary_fxap_$(2).sdc) $(TOP_LAYOUT)/pins.txt | $(TOP_TIMING)
	@echo "top: $(1) timing, $(2) at $(3)"
	@start=$$$$(date +%s); \
	$(call top_session,$(1),$(2),$(3),$(TOP_TIMING)/$(1)_$(2)_$(3).rpt,$(call top_model,$(2),$(3))); \
	echo "top_timing: $(1) $(2) $(3) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $$@
endef
$(foreach kind,$(TOP_KINDS),$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS),\
    $(eval $(call top_timing,$(kind),$(mode),$(corner))))))

# Compare the model's port slacks with the flat ones
# A failure kept open by a row of the pending list is written too; a change of the list compares again.
$(TOP_BUILD)/compare.txt: $(TOP_REPORTS) top/compare_ports.py top/known_misses.txt $(wildcard $(PENDING))
	python3 top/compare_ports.py --dir $(TOP_TIMING) --modes $(TOP_MODES) --corners $(TOP_CORNERS) \
	    --known top/known_misses.txt > $@.tmp; status=$$?; cat $@.tmp; \
	$(call pending_check,top_views) --status $$status && mv $@.tmp $@

# Run the top's checks on faulty inputs
# Each must exit with the given code and print the given line: 1 for a fault found, 2 for a
# comparison that cannot run.
TOP_CASE = $(TOP_BUILD)/cases
TOP_CASE_PORT = sample_data[3]
define top_case
	@$(1) > $(TOP_CASE)/$(2).log 2>&1; status=$$?; \
	grep -E '^(FAIL|error)' $(TOP_CASE)/$(2).log | head -3; \
	if [ $$status -eq $(3) ] && grep -qE '$(4)' $(TOP_CASE)/$(2).log; then \
	    echo "top_views_cases: $(2) fails as it should"; \
	else \
	    echo "top_views_cases: $(2) exited with $$status, without the expected failure"; exit 1; \
	fi
endef

top_views_cases: $(TOP_TIMING)/flat_func_slow.rpt $(TOP_TIMING)/model_func_slow.rpt $(TOP_LAYOUT)/pins.txt \
        tests/cases/top/top_faults.py
	rm -rf $(TOP_CASE)
	mkdir -p $(TOP_CASE)/optimistic $(TOP_CASE)/garbled $(TOP_CASE)/missing $(TOP_CASE)/removal
	python3 tests/cases/top/top_faults.py cut-route --inst u_block --pin tap_tdi $(TOP_LAYOUT)/soc_top.def \
	    $(TOP_CASE)/cut_route.def
	$(call top_case,$(TOP_PIN_CHECK) --def $(TOP_CASE)/cut_route.def,cut_route,1,^FAIL: .* of u_block/tap_tdi)
	python3 tests/cases/top/top_faults.py optimistic-model --pin '$(TOP_CASE_PORT)' --setup -0.020 \
	    $(call top_model,func,slow) $(TOP_CASE)/lapidary_fxap_slow.lib
	$(call top_session,model,func,slow,$(TOP_CASE)/optimistic/model_func_slow.rpt,$(TOP_CASE)/lapidary_fxap_slow.lib)
	cp $(TOP_TIMING)/flat_func_slow.rpt $(TOP_CASE)/optimistic/
	$(call top_case,python3 top/compare_ports.py --dir $(TOP_CASE)/optimistic --modes func --corners slow \
	    --known top/known_misses.txt,optimistic_model,1,^FAIL: func slow $(subst [,\[,$(TOP_CASE_PORT)) setup)
	python3 tests/cases/top/top_faults.py garble-report $(TOP_TIMING)/flat_func_slow.rpt \
	    $(TOP_CASE)/garbled/flat_func_slow.rpt
	cp $(TOP_TIMING)/model_func_slow.rpt $(TOP_CASE)/garbled/
	cp $(TOP_TIMING)/model_func_slow.rpt $(TOP_CASE)/missing/
	$(call top_case,python3 top/compare_ports.py --dir $(TOP_CASE)/garbled --modes func --corners slow,garbled_report,2,^error: .*cannot parse)
	$(call top_case,python3 top/compare_ports.py --dir $(TOP_CASE)/missing --modes func --corners slow,missing_report,2,^error: cannot read)
	python3 tests/cases/top/top_faults.py drop-false-path --pin u_block/rst_n top/timing.sdc $(TOP_CASE)/timing.sdc
	TOP_TIMING_SDC=$(TOP_CASE)/timing.sdc \
	    $(call top_session,flat,func,slow,$(TOP_CASE)/removal/flat_func_slow.rpt,$(call top_model,func,slow))
	cp $(TOP_TIMING)/model_func_slow.rpt $(TOP_CASE)/removal/
	$(call top_case,python3 top/compare_ports.py --dir $(TOP_CASE)/removal --modes func --corners slow \
	    --known top/known_misses.txt,rst_n_removal,1,^FAIL: func slow rst_n hold: timed at the top)
