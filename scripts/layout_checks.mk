# Layout checks outside the sign-off

# Inputs
# SPEF_DIR holds one SPEF a corner, named after the corner (the sign-off's parasitics folder). SPEF
# names one file for every corner instead, and ESTIMATE_RC falls back to placement estimates on a
# layout that has no extraction yet.
DEF ?= $(RELEASE)/lapidary_fxap.def
GDS ?= $(RELEASE)/lapidary_fxap.gds
SPEF_DIR ?=
SPEF ?=
ESTIMATE_RC ?=
LAYOUT_CHECKS ?= $(BUILD)/layout_checks
LAYOUT_CHECK_RUN ?= $(PNR_RUN)
LAYOUT_CHECK_JOBS ?= 1
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_MODES := func mbist shift capture

# Set NO_CLOCK_SLEW_LIMIT=1 where the constraints set no clock slew limit on purpose
NO_CLOCK_SLEW_LIMIT ?=

CLOCK_PARASITICS = $(if $(SPEF_DIR),--spef-dir $(SPEF_DIR),$(if $(SPEF),--spef $(SPEF),$(if $(ESTIMATE_RC),--estimate $(ESTIMATE_RC))))
CLOCK_CHECK = python3 scripts/clock_tree_check.py --def $(DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
    $(foreach mode,$(CHECK_MODES),--mode $(mode)=constraints/$(mode).sdc) \
    --lib slow $(SLOW_LIBS) --lib typ $(TYP_LIBS) --lib fast $(FAST_LIBS) $(CLOCK_PARASITICS) \
    --tool '$(LAYOUT_CHECK_RUN)' --jobs $(LAYOUT_CHECK_JOBS) --pending $(PENDING)

.PHONY: clock_tree_check clock_slew_check hold_buffers tm2_spacing gds_cells gds_cells_cases port_nets port_nets_case \
        port_load port_load_cases outline_check outline_pending_case pending_cases layout_checks layout_check_cases \
        unit_report unit_report_case area_classes area_classes_case clock_sinks routed_result routed_result_cases

# Clock insertion and skew in every mode and corner (items insertion and skew)
clock_tree_check:
	$(CLOCK_CHECK) --checks insertion --out $(LAYOUT_CHECKS)/clock_tree --pending-key $@

# Clock slew against the constraints' limit (items slew and slew_limit)
clock_slew_check:
	$(CLOCK_CHECK) --checks slew $(if $(NO_CLOCK_SLEW_LIMIT),--no-slew-limit) --out $(LAYOUT_CHECKS)/clock_slew \
	    --pending-key $@

# Hold-buffer area
hold_buffers:
	mkdir -p $(LAYOUT_CHECKS)
	HOLD_DEF=$(DEF) HOLD_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" HOLD_REPORT=$(LAYOUT_CHECKS)/hold_sram_pins.rpt \
	    $(LAYOUT_CHECK_RUN) scripts/hold_buffers.tcl > $(LAYOUT_CHECKS)/hold_buffers.log 2>&1; \
	    status=$$?; grep -E '^hold:|rror' $(LAYOUT_CHECKS)/hold_buffers.log; $(call pending_check,$@) --status $$status

# TopMetal2 spacing of wide lines
tm2_spacing:
	$(call pending_check,$@) -- $(KLAYOUT_PYTHON) scripts/tm2_spacing.py --gds $(GDS)

# Every cell of the GDS that a kit file holds has that file's shapes and instances on every layer
GDS_TABLE := RM_IHPSG13_1P_BITKIT_CELL RM_IHPSG13_1P_CTRL RM_IHPSG13_1P_COLDRV13X8 $(MACROS)
gds_cells:
	$(call pending_check,$@) -- $(KLAYOUT_PYTHON) scripts/gds_cells.py check --gds $(GDS) --table $(GDS_TABLE) \
	    -- $(KIT_GDS)

# The same check on one instance of each SRAM streamed with the kit's files, as the stream took them
# up to release 1.0 (it must fail), and with the merged SRAM layout (it must pass)
GDS_CASES = $(LAYOUT_CHECKS)/gds_cases
gds_cells_cases: $(SRAM_GDS)
	mkdir -p $(GDS_CASES)/kit_files $(GDS_CASES)/merged
	rm -f $(GDS_CASES)/spoiled_merge.gds
	STAGE_DIR=$(GDS_CASES)/kit_files CELL_GDS="$(KIT_GDS)" $(LAYOUT_CHECK_RUN) tests/cases/gds/macros.tcl \
	    > $(GDS_CASES)/kit_files/stream.log 2>&1 || { tail -20 $(GDS_CASES)/kit_files/stream.log; exit 1; }
	STAGE_DIR=$(GDS_CASES)/merged $(LAYOUT_CHECK_RUN) tests/cases/gds/macros.tcl \
	    > $(GDS_CASES)/merged/stream.log 2>&1 || { tail -20 $(GDS_CASES)/merged/stream.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/gds_cells.py check --gds $(GDS_CASES)/kit_files/lapidary_fxap.gds --show 3 \
	    --table $(GDS_TABLE) -- $(KIT_GDS) > $(GDS_CASES)/kit_files.rpt 2>&1; status=$$?; cat $(GDS_CASES)/kit_files.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: .* kit cells in .* differ' $(GDS_CASES)/kit_files.rpt; then \
	    echo "gds_cells_cases: the kit files' stream fails, as it should"; \
	else echo "gds_cells_cases: the kit files' stream exited with $$status, without the expected failure"; exit 1; fi
	$(KLAYOUT_PYTHON) scripts/gds_cells.py check --gds $(GDS_CASES)/merged/lapidary_fxap.gds --table $(GDS_TABLE) -- $(KIT_GDS)
	@echo "gds_cells_cases: the merged SRAM layout's stream passes"
	$(KLAYOUT_PYTHON) tests/cases/gds/spoil.py $(word 3,$(KIT_GDS)) --cell RM_IHPSG13_1P_CTRL \
	    --out $(GDS_CASES)/spoiled_ctrl.gds
	$(KLAYOUT_PYTHON) scripts/gds_cells.py merge --out $(GDS_CASES)/spoiled_merge.gds $(word 2,$(KIT_GDS)) \
	    $(GDS_CASES)/spoiled_ctrl.gds > $(GDS_CASES)/spoiled_merge.rpt 2>&1; status=$$?; cat $(GDS_CASES)/spoiled_merge.rpt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: RM_IHPSG13_1P_CTRL differs' $(GDS_CASES)/spoiled_merge.rpt \
	    && [ ! -e $(GDS_CASES)/spoiled_merge.gds ]; then \
	    echo "gds_cells_cases: the merge refuses a shared cell that differs, as it should"; \
	else echo "gds_cells_cases: the merge exited with $$status on a shared cell that differs"; exit 1; fi

# No two ports on one net
port_nets:
	$(call pending_check,$@) -- python3 scripts/port_nets.py $(DEF)

# The same check on a copy of the DEF with the second port joined to the first port's net
# (it must fail)
PORT_CASES = $(LAYOUT_CHECKS)/port_cases
JOINED_PORTS ?= antinoise_data[0] antinoise_data[1]
port_nets_case: $(DEF)
	mkdir -p $(PORT_CASES)
	python3 tests/cases/layout/port_inputs.py join --def $(DEF) --ports $(foreach port,$(JOINED_PORTS),'$(port)') \
	    --out $(PORT_CASES)/joined.def
	python3 scripts/port_nets.py $(PORT_CASES)/joined.def > $(PORT_CASES)/port_nets_case.rpt 2>&1; \
	    status=$$?; cat $(PORT_CASES)/port_nets_case.rpt; rm $(PORT_CASES)/joined.def; \
	if [ $$status -eq 1 ] && grep -q '^FAIL: [0-9]* nets join more than one port' $(PORT_CASES)/port_nets_case.rpt \
	    && grep -qF 'joins 2 pins: $(JOINED_PORTS)' $(PORT_CASES)/port_nets_case.rpt; then \
	    echo "port_nets_case: the joined DEF fails, as it should"; \
	else echo "port_nets_case: the check exited with $$status on the joined DEF, without the expected failure"; exit 1; fi

# Net capacitance of every signal port at the slow corner
# The sign-off's slow extraction is read where SPEF_DIR is set, else the released layout's slow reading.
PORT_LOAD_SPEF = $(if $(SPEF_DIR),$(SPEF_DIR)/slow_*.spef,$(RELEASE)/lapidary_fxap_slow.spef)
PORT_LOAD_LIMIT ?= 0.030
CLOCK_PORTS ?= clk tap_tck
PORT_LOAD = python3 scripts/port_load.py --limit-pf $(PORT_LOAD_LIMIT) --skip $(CLOCK_PORTS)
port_load:
	mkdir -p $(LAYOUT_CHECKS)
	$(PORT_LOAD) --def $(DEF) --spef $(PORT_LOAD_SPEF) > $(LAYOUT_CHECKS)/port_load.rpt 2>&1; \
	    status=$$?; cat $(LAYOUT_CHECKS)/port_load.rpt; $(call pending_check,$@) --status $$status

# The same check on a port's net raised above the limit and on a SPEF without it (both spoiled from
# the inputs above), on a DEF without pins, and on a small layout within the limit
# The raised total must stay above every real port's figure, so that the port is named as the worst.
LOAD_CASE_PORT ?= axi_araddr[9]
port_load_cases:
	mkdir -p $(PORT_CASES)
	python3 tests/cases/layout/port_inputs.py spef --def $(DEF) --spef $(PORT_LOAD_SPEF) --port '$(LOAD_CASE_PORT)' \
	    --total-pf 1.0 --out $(PORT_CASES)/raised.spef
	$(PORT_LOAD) --def $(DEF) --spef $(PORT_CASES)/raised.spef > $(PORT_CASES)/raised.rpt 2>&1; \
	    status=$$?; tail -3 $(PORT_CASES)/raised.rpt; rm $(PORT_CASES)/raised.spef; \
	if [ $$status -eq 1 ] && grep '^FAIL: ' $(PORT_CASES)/raised.rpt | grep -qF 'worst $(LOAD_CASE_PORT) 1.0000 pF'; then \
	    echo "port_load_cases: the raised net of $(LOAD_CASE_PORT) fails, as it should"; \
	else echo "port_load_cases: the check exited with $$status on the raised net, without the expected failure"; exit 1; fi
	python3 tests/cases/layout/port_inputs.py spef --def $(DEF) --spef $(PORT_LOAD_SPEF) --port '$(LOAD_CASE_PORT)' \
	    --drop --out $(PORT_CASES)/dropped.spef
	$(PORT_LOAD) --def $(DEF) --spef $(PORT_CASES)/dropped.spef > $(PORT_CASES)/dropped.rpt 2>&1; \
	    status=$$?; tail -3 $(PORT_CASES)/dropped.rpt; rm $(PORT_CASES)/dropped.spef; \
	if [ $$status -eq 2 ] && grep -qF 'no *D_NET for $(LOAD_CASE_PORT) ' $(PORT_CASES)/dropped.rpt \
	    && grep -q '^error: ' $(PORT_CASES)/dropped.rpt; then \
	    echo "port_load_cases: the SPEF without the net of $(LOAD_CASE_PORT) stops the check, as it should"; \
	else echo "port_load_cases: the check exited with $$status on the SPEF without the net, without the expected error"; exit 1; fi
	sed '/^PINS /,/^END PINS/d' $(DEF) > $(PORT_CASES)/no_pins.def
	$(PORT_LOAD) --def $(PORT_CASES)/no_pins.def --spef $(PORT_LOAD_SPEF) > $(PORT_CASES)/no_pins.rpt 2>&1; \
	    status=$$?; cat $(PORT_CASES)/no_pins.rpt; rm $(PORT_CASES)/no_pins.def; \
	if [ $$status -eq 2 ] && grep -q '^error: no PINS section' $(PORT_CASES)/no_pins.rpt; then \
	    echo "port_load_cases: the DEF without pins stops the check, as it should"; \
	else echo "port_load_cases: the check exited with $$status on the DEF without pins, without the expected error"; exit 1; fi
	python3 tests/cases/layout/port_inputs.py small --out $(PORT_CASES)/small
	python3 scripts/port_load.py --def $(PORT_CASES)/small/small.def --spef $(PORT_CASES)/small/small.spef --skip clk \
	    > $(PORT_CASES)/small.rpt 2>&1; status=$$?; cat $(PORT_CASES)/small.rpt; \
	if [ $$status -eq 0 ] && grep -qF 'PASS: 2 extracted signal ports within 0.030 pF, 1 unconnected, worst scan_in[8] 0.0290 pF' \
	    $(PORT_CASES)/small.rpt; then \
	    echo "port_load_cases: the small layout passes at 29 fF, as it should"; \
	else echo "port_load_cases: the check exited with $$status on the small layout, without the expected pass"; exit 1; fi

# Outline, utilization, pins and macros of the routed layout
# A failed item stays open, and the check passes, only where signoff/pending holds a row for it
# (outline_check  ITEM reason); a row for an item that passes fails the check.
outline_check:
	python3 scripts/check_floorplan.py --stage final --def $(DEF) --netlist $(NETLIST) --config flow/config.mk \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --pending $(PENDING) --pending-key $@

# The same check with a pending row for an item that passes (it must fail)
outline_pending_case:
	mkdir -p $(LAYOUT_CHECKS)
	cp $(PENDING) $(LAYOUT_CHECKS)/pending_case 2>/dev/null || : > $(LAYOUT_CHECKS)/pending_case
	echo "outline_check  layers a row for an item that passes" >> $(LAYOUT_CHECKS)/pending_case
	python3 scripts/check_floorplan.py --stage final --def $(DEF) --netlist $(NETLIST) --config flow/config.mk \
	    --lef $(CELL_LEF) $(MACRO_LEFS) --pending $(LAYOUT_CHECKS)/pending_case > $(LAYOUT_CHECKS)/pending_case.rpt 2>&1; \
	    status=$$?; tail -3 $(LAYOUT_CHECKS)/pending_case.rpt; \
	if [ $$status -eq 1 ] && grep -q '^check: layers passed, but .* still holds its row' $(LAYOUT_CHECKS)/pending_case.rpt; then \
	    echo "outline_pending_case: a row for a passing item fails the check, as it should"; \
	else echo "outline_pending_case: the check exited with $$status, without the expected failure"; exit 1; fi

# Rows of signoff/pending at work on small inputs written at run time: the clock tree check with a
# stand-in timer, skewed as on r11_route and balanced, and the wrapper of the other checks on commands
# that fail, pass and cannot run (no layout needed)
pending_cases:
	python3 tests/cases/pending/pending_cases.py --out $(LAYOUT_CHECKS)/pending_cases

layout_checks:
	$(MAKE) -k clock_tree_check clock_slew_check hold_buffers tm2_spacing gds_cells port_nets port_load outline_check

# Run each check on bad and good inputs
# CASE_DEF is spoiled for the outline cases; the others are written from nothing.
CASE_DEF ?= $(BUILD)/dplace/lapidary_fxap.def
layout_check_cases:
	python3 tests/cases/layout/layout_cases.py --out $(LAYOUT_CHECKS)/cases --platform $(PLATFORM_DIR) \
	    --tool '$(LAYOUT_CHECK_RUN)' --python $(KLAYOUT_PYTHON) --def $(CASE_DEF) --netlist $(NETLIST)

# Placement, wiring and setup slack by unit
# UNIT_LAYOUT is a final stage folder with the DEF, the database and the slow reading's SPEF.
# Every clock sink traced to the clock pin (levels, clock gates, path length, leaf buffer), and the
# clock loads that lie across a macro tier from their drivers
CLOCK_SINKS_DB ?= $(RELEASE)/lapidary_fxap.odb
CLOCK_SINKS ?= $(LAYOUT_CHECKS)/clock_sinks
clock_sinks:
	mkdir -p $(CLOCK_SINKS)
	CLOCK_SINKS_DB=$(CLOCK_SINKS_DB) CLOCK_SINKS_OUT=$(CLOCK_SINKS)/sinks.tsv \
	    $(LAYOUT_CHECK_RUN) scripts/clock_sinks.tcl > $(CLOCK_SINKS)/clock_sinks.log 2>&1; \
	    status=$$?; grep -E '^clock_sinks:|rror' $(CLOCK_SINKS)/clock_sinks.log; exit $$status

UNIT_LAYOUT ?= $(RELEASE)
UNIT_SDC ?= constraints/func.sdc
UNIT_REPORT ?= $(LAYOUT_CHECKS)/units
unit_report:
	mkdir -p $(UNIT_REPORT)
	UNIT_ODB=$(UNIT_LAYOUT)/lapidary_fxap.odb UNIT_SPEF=$(UNIT_LAYOUT)/lapidary_fxap_slow.spef UNIT_SDC=$(UNIT_SDC) \
	    UNIT_TIMING=$(UNIT_REPORT)/endpoints.tsv STAGE_CORNERS=slow \
	    $(LAYOUT_CHECK_RUN) flow/unit_timing.tcl > $(UNIT_REPORT)/unit_timing.log 2>&1 \
	    || { tail -20 $(UNIT_REPORT)/unit_timing.log; exit 1; }
	grep '^unit_timing:' $(UNIT_REPORT)/unit_timing.log
	python3 flow/unit_report.py --def $(UNIT_LAYOUT)/lapidary_fxap.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --timing $(UNIT_REPORT)/endpoints.tsv --out $(UNIT_REPORT)/units.rpt

# See the unit report stop on a DEF without components
unit_report_case:
	mkdir -p $(UNIT_REPORT)/case
	sed '/^COMPONENTS /,/^END COMPONENTS/d' $(UNIT_LAYOUT)/lapidary_fxap.def > $(UNIT_REPORT)/case/no_components.def
	python3 flow/unit_report.py --def $(UNIT_REPORT)/case/no_components.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --timing $(UNIT_REPORT)/endpoints.tsv --out $(UNIT_REPORT)/case/units.rpt > $(UNIT_REPORT)/case/report.log 2>&1; \
	    status=$$?; cat $(UNIT_REPORT)/case/report.log; rm $(UNIT_REPORT)/case/no_components.def; \
	    test $$status -ne 0 && grep -q 'FAIL .*no COMPONENTS section' $(UNIT_REPORT)/case/report.log

# Cell area by class at each stage of a layout
# AREA_BUILD is a flow folder with the stage DEFs and the synthesized netlist. AREA_BASE is a table
# that this target saved for another layout, which each stage is compared with.
AREA_BUILD ?= $(BUILD)
AREA_STAGES ?= place stitch dplace cts grt route eco_shift eco mend final
AREA_NAME ?= layout
AREA_BASE ?=
AREA_REPORT ?= $(LAYOUT_CHECKS)/area_classes
AREA_CLASSES = python3 scripts/area_classes.py --lef $(CELL_LEF) $(MACRO_LEFS) --config flow/config.mk
area_def = $(AREA_BUILD)/$(1)/lapidary_fxap.def
AREA_FOUND = $(strip $(foreach stage,$(AREA_STAGES),$(if $(wildcard $(call area_def,$(stage))),$(stage))))
AREA_MISSING = $(filter-out $(AREA_FOUND),$(AREA_STAGES))
area_classes:
	mkdir -p $(AREA_REPORT)
	$(if $(AREA_FOUND),,@echo "area_classes: error: no stage DEF in $(AREA_BUILD)"; exit 2)
	$(if $(AREA_MISSING),@echo "area_classes: no DEF in $(AREA_BUILD) for $(AREA_MISSING)$(comma) left out of the table")
	$(AREA_CLASSES) --netlist $(AREA_BUILD)/synth/lapidary_fxap.v \
	    --def $(foreach stage,$(AREA_FOUND),$(stage)=$(call area_def,$(stage))) \
	    --hold-chains --name $(AREA_NAME) --save $(AREA_REPORT)/$(AREA_NAME).tsv $(if $(AREA_BASE),--compare $(AREA_BASE)) \
	    > $(AREA_REPORT)/$(AREA_NAME).rpt 2>&1; status=$$?; cat $(AREA_REPORT)/$(AREA_NAME).rpt; exit $$status

# The area report on a small layout, and on bad inputs (it must stop on each)
# The small layout's cells fill 223 um2 of its 21,989 um2 beside the macro, two of its hold cells
# in one chain.
AREA_CASES = $(LAYOUT_CHECKS)/area_cases
AREA_CASE = tests/cases/layout/area
area_case = $(AREA_CLASSES) $(3) > $(AREA_CASES)/$(1).rpt 2>&1; status=$$?; tail -3 $(AREA_CASES)/$(1).rpt; \
    if [ $$status -eq $(2) ] && grep -qF '$(4)' $(AREA_CASES)/$(1).rpt; then \
        echo "area_classes_case: $(1) gives exit code $(2) and the expected line"; \
    else echo "area_classes_case: $(1) exited with $$status, without the expected line"; exit 1; fi
area_classes_case:
	mkdir -p $(AREA_CASES)
	$(call area_case,small,0,--def final=$(AREA_CASE)/small.def --netlist $(AREA_CASE)/small.v --hold-chains,\
	    final: 14 instances$(comma) 12 counted cells of 223 um2 in 21989 um2 beside the macros)
	grep -qF 'hold cells in chains (a hold cell driving another): 2 cells$(comma) 24 um2$(comma) 1 chains' \
	    $(AREA_CASES)/small.rpt || { echo "area_classes_case: small gives no chain of two hold cells"; exit 1; }
	$(call area_case,spoiled,2,--def final=$(AREA_CASE)/spoiled.def,no LEF for 1 masters$(comma) such as sg13g2_inv_3)
	sed '/^COMPONENTS /,/^END COMPONENTS/d' $(AREA_CASE)/small.def > $(AREA_CASES)/no_components.def
	$(call area_case,no_components,2,--def final=$(AREA_CASES)/no_components.def,has no COMPONENTS section)
	sed 's/^    - hold3 /    hold3 /' $(AREA_CASE)/small.def > $(AREA_CASES)/unparsed.def
	$(call area_case,unparsed,2,--def final=$(AREA_CASES)/unparsed.def,unparsed.def:18: unparsed component)
	$(call area_case,missing,2,--def final=$(AREA_CASES)/missing.def,cannot read DEF $(AREA_CASES)/missing.def)

# Router markers and slack of the routed layout on the flow's readings
# The layout keeps the markers that the last routing stage's mending left. Setup and hold are timed
# in every mode at the slow and fast readings that the final stage wrote. Items markers and
# MODE_CORNER_setup or _hold; a failed item passes only under its row in signoff/pending.
ROUTED_STAGE ?= mend
ROUTED_LOG ?= $(BUILD)/$(ROUTED_STAGE)/$(ROUTED_STAGE).log
ROUTED_READINGS ?= $(RELEASE)
ROUTED_JOBS ?= 4
ROUTED_OUT ?= $(LAYOUT_CHECKS)/routed
ROUTED_RESULT = python3 scripts/routed_result.py --def $(DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
    --tool '$(LAYOUT_CHECK_RUN)' --jobs $(ROUTED_JOBS)
routed_result:
	$(ROUTED_RESULT) --stage-log $(ROUTED_STAGE)=$(ROUTED_LOG) \
	    $(foreach mode,$(CHECK_MODES),--mode $(mode)=constraints/$(mode).sdc) \
	    --lib slow $(SLOW_LIBS) --lib fast $(FAST_LIBS) \
	    --spef slow=$(ROUTED_READINGS)/lapidary_fxap_slow.spef --spef fast=$(ROUTED_READINGS)/lapidary_fxap_fast.spef \
	    --out $(ROUTED_OUT) --pending $(PENDING) --pending-key $@

# The same check on bad inputs (it must fail on each, and pass under a row)
# The layout is the released one: a last-stage log that leaves one marker, as trials t6b and t6c
# routed; func with 1 ns more setup and 0.3 ns more hold uncertainty; a log without the count.
ROUTED_CASES = $(LAYOUT_CHECKS)/routed_cases
routed_case = $(ROUTED_RESULT) $(3) --out $(ROUTED_CASES)/$(1) > $(ROUTED_CASES)/$(1).rpt 2>&1; status=$$?; \
    tail -3 $(ROUTED_CASES)/$(1).rpt; \
    if [ $$status -eq $(2) ] && grep -qF '$(4)' $(ROUTED_CASES)/$(1).rpt; then \
        echo "routed_result_cases: $(1) gives exit code $(2) and the expected line"; \
    else echo "routed_result_cases: $(1) exited with $$status, without the expected line"; exit 1; fi
ROUTED_FUNC_SLOW = --lib slow $(SLOW_LIBS) --spef slow=$(ROUTED_READINGS)/lapidary_fxap_slow.spef
ROUTED_FUNC_FAST = --lib fast $(FAST_LIBS) --spef fast=$(ROUTED_READINGS)/lapidary_fxap_fast.spef
routed_result_cases:
	rm -rf $(ROUTED_CASES)
	mkdir -p $(ROUTED_CASES)
	python3 tests/cases/layout/routed_inputs.py markers --stage mend --markers 1 --out $(ROUTED_CASES)/mend.log
	: > $(ROUTED_CASES)/no_rows.pending
	$(call routed_case,marker,1,--stage-log mend=$(ROUTED_CASES)/mend.log --mode func=constraints/func.sdc \
	    $(ROUTED_FUNC_SLOW) --pending $(ROUTED_CASES)/no_rows.pending,FAILED 1: 1 router markers left by mend)
	echo "routed_result  markers one marker held open by this case" > $(ROUTED_CASES)/marker_row.pending
	$(call routed_case,marker_row,0,--stage-log mend=$(ROUTED_CASES)/mend.log --mode func=constraints/func.sdc \
	    $(ROUTED_FUNC_SLOW) --pending $(ROUTED_CASES)/marker_row.pending,open 1: 1 router markers left by mend)
	python3 tests/cases/layout/routed_inputs.py tight --mode-sdc constraints/func.sdc \
	    --constraints constraints/lapidary_fxap.sdc --out $(ROUTED_CASES)/tight.sdc
	$(call routed_case,tight,1,--stage-log $(ROUTED_STAGE)=$(ROUTED_LOG) --mode func=$(ROUTED_CASES)/tight.sdc \
	    $(ROUTED_FUNC_SLOW) $(ROUTED_FUNC_FAST) --pending $(ROUTED_CASES)/no_rows.pending,func slow setup -)
	grep -qF 'func fast hold -' $(ROUTED_CASES)/tight.rpt || { echo "routed_result_cases: tight gives no negative hold"; exit 1; }
	grep -v 'markers left after mending' $(ROUTED_LOG) > $(ROUTED_CASES)/no_count.log
	$(call routed_case,no_count,2,--stage-log $(ROUTED_STAGE)=$(ROUTED_CASES)/no_count.log \
	    --mode func=constraints/func.sdc $(ROUTED_FUNC_SLOW) --pending $(ROUTED_CASES)/no_rows.pending,holds no line)
