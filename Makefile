# LAPIDARY-FXAP build

include tools/tools.mk
include flow/config.mk

export BUILD ?= build/flow
# 8 lanes give the cell count nearest the planned 100,000 (runs/first_synthesis.rst)
export LANES ?= 8
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export NETLIST ?= $(BUILD)/synth/lapidary_fxap.v
export PNR_THREADS
export SYNTH_THREADS

comma := ,
# The released layout is the final stage's
RELEASE = $(BUILD)/final
STAGES := floorplan pdn scan place stitch dplace cts grt route eco_shift eco mend final
db = $(BUILD)/$(1)/lapidary_fxap.odb

.PHONY: synth $(STAGES) early report pictures readings check signoff ci clean
.DELETE_ON_ERROR:

# Resynthesize when LANES changes
# make sees no variable change by itself, so the lane count is kept in a file that changes with it.
LANES_STAMP := $(BUILD)/synth/lanes
$(shell mkdir -p $(BUILD)/synth; [ "$$(cat $(LANES_STAMP) 2>/dev/null)" = "$(LANES)" ] || echo $(LANES) > $(LANES_STAMP))

synth: $(NETLIST)
$(BUILD)/synth/lapidary_fxap.v: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/lapidary_fxap.sdc $(LANES_STAMP)
	mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth $(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 flow/unit_area.py $@ $(CELL_LEF) $(MACRO_LEFS) > $(BUILD)/synth/unit_area.rpt

# Run a layout stage: $(1) stage, $(2) the stage it reads, $(3) its timing corners, $(4) its script
# if not named after it, $(5) its constraints if not the flow's
define stage
$(1): $(call db,$(1))
$(call db,$(1)): flow/$(or $(4),$(1)).tcl flow/config.mk flow/libraries.tcl $(wildcard $(HOOK_DIR)/after_sdc.tcl $(HOOK_DIR)/$(or $(4),$(1))_*.tcl) $(2)
	mkdir -p $(BUILD)/$(1)
	STAGE_DIR=$(BUILD)/$(1) INPUT_DB=$(2) STAGE_CORNERS="$(3)" STAGE_SDC=$(or $(5),$(FLOW_SDC)) \
	    $(PNR_RUN) flow/$(or $(4),$(1)).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || (tail -30 $(BUILD)/$(1)/$(1).log; exit 1)
	grep -E '^$(1):' $(BUILD)/$(1)/$(1).log || true
endef

$(eval $(call stage,floorplan,$(NETLIST),slow))
$(eval $(call stage,pdn,$(call db,floorplan),slow))
$(eval $(call stage,scan,$(call db,pdn),slow))
$(eval $(call stage,place,$(call db,scan),slow))
$(eval $(call stage,stitch,$(call db,place),slow))
$(eval $(call stage,dplace,$(call db,stitch),slow))
$(eval $(call stage,cts,$(call db,dplace),slow fast))
$(call db,cts): flow/clock_bands.tcl
$(eval $(call stage,grt,$(call db,cts),slow fast))
$(eval $(call stage,route,$(call db,grt),slow fast))
$(eval $(call stage,eco_shift,$(call db,route),slow fast,eco,constraints/shift.sdc))
$(eval $(call stage,eco,$(call db,eco_shift),slow fast))
$(eval $(call stage,mend,$(call db,eco),slow fast))
$(eval $(call stage,final,$(call db,mend),slow fast))

# One SRAM layout for the stream, each shared cell checked equal and written once
$(SRAM_GDS): scripts/gds_cells.py
	mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) scripts/gds_cells.py merge --out $@ $(filter-out %/sg13g2_stdcell.gds,$(KIT_GDS))
$(call db,final): $(SRAM_GDS)

# Report the placed design: timing by mode, densities, global route and pictures
report: $(call db,dplace)
	mkdir -p $(BUILD)/report
	for mode in func mbist; do \
	    MODE=$$mode STAGE_DIR=$(BUILD)/report INPUT_DB=$(call db,dplace) $(PNR_RUN) flow/report_timing.tcl \
	        > $(BUILD)/report/timing_$$mode.log 2>&1 || { tail -30 $(BUILD)/report/timing_$$mode.log; exit 1; }; \
	    grep -E '^report:' $(BUILD)/report/timing_$$mode.log; \
	done
	STAGE_DIR=$(BUILD)/report INPUT_DB=$(call db,dplace) $(PNR_RUN) flow/report_route.tcl > $(BUILD)/report/route.log 2>&1 \
	    || (tail -30 $(BUILD)/report/route.log; exit 1)
	grep -E '^report:' $(BUILD)/report/route.log
	grep -i overflow $(BUILD)/report/route.log | tail -1
	STAGE_DIR=$(BUILD)/report PICTURE_DEF=$(BUILD)/report/lapidary_fxap.def PICTURE_NAME=placed \
	    $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/report/picture.log 2>&1 || (tail -20 $(BUILD)/report/picture.log; exit 1)
	python3 flow/layout_map.py --def $(BUILD)/report/lapidary_fxap.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --congestion $(BUILD)/report/congestion.rpt --placed $(BUILD)/report/placed_map.png \
	    --congestion-png $(BUILD)/report/congestion_map.png

# Pictures of the routed layout, the port cells at the top edge, and the global-route congestion
pictures: $(RELEASE)/lapidary_fxap.odb
	mkdir -p $(BUILD)/pictures
	STAGE_DIR=$(BUILD)/pictures PICTURE_WIDTH=900 PICTURE_DEF=$(RELEASE)/lapidary_fxap.def PICTURE_NAME=routed \
	    PICTURE_ZOOM="1150 1950 1370 2079 port_cells" \
	    $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/pictures/picture.log 2>&1 || (tail -20 $(BUILD)/pictures/picture.log; exit 1)
	python3 flow/layout_map.py --def $(RELEASE)/lapidary_fxap.def --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --congestion $(BUILD)/grt/congestion.rpt --placed $(BUILD)/pictures/routed_map.png \
	    --congestion-png $(BUILD)/pictures/congestion_map.png

# Compare the flow's readings of the routed layout with the sign-off's extraction (runs/eco_r4.rst)
# READINGS_SPEF_DIR is a sign-off parasitics folder; without it only the flow's readings are taken.
READINGS_SPEF_DIR ?=
readings: $(RELEASE)/lapidary_fxap.odb
	for corner in slow fast; do \
	    for reading in nominal reading $(if $(READINGS_SPEF_DIR),spef); do \
	        dir=$(BUILD)/readings/$${reading}_$$corner; mkdir -p $$dir; \
	        STAGE_DIR=$$dir INPUT_DB=$(RELEASE)/lapidary_fxap.odb READING=$$reading READING_CORNER=$$corner \
	            READING_SPEF="$(if $(READINGS_SPEF_DIR),$$(ls $(READINGS_SPEF_DIR)/$${corner}_*.spef))" \
	            $(PNR_RUN) flow/compare_readings.tcl > $$dir/readings.log 2>&1 || { tail -20 $$dir/readings.log; exit 1; }; \
	        grep '^readings:' $$dir/readings.log; \
	    done; \
	done

# Open items of the own checks: rows of signoff/pending whose key, the check's target, has no colon
# A check that names its items reads them itself; $(call pending_check,NAME) -- COMMAND runs any other
# under its row, and $(call pending_check,NAME) --status N judges one that a recipe has run
# (scripts/pending.py).
PENDING ?= signoff/pending
pending_check = python3 scripts/pending.py --pending $(PENDING) --check $(1)

check: $(call db,dplace)
	python3 scripts/check_floorplan.py --def $(BUILD)/dplace/lapidary_fxap.def --netlist $(NETLIST) \
	    --config flow/config.mk --lef $(CELL_LEF) $(MACRO_LEFS) --pending $(PENDING) --pending-key $@

early: $(call db,dplace)
	$(SIGNOFF) run signoff/lapidary_fxap.toml -j $(SIGNOFF_CORES) --early $(BUILD)/dplace/lapidary_fxap.def --out $(BUILD)/signoff_early

# Own checks of the final layout and netlist, and the equivalence check
include scripts/checks.mk
include scripts/layout_checks.mk
include tools/equiv.mk
include scripts/sram_power.mk

# Hand-off views of the routed block, and a test top that reads them
include flow/views.mk
include top/top.mk

# Whole sign-off of the released layout and its views, then the project's own checks
# The views are built first and not copied, so the rebuilt check judges the committed views against
# this layout. Every check runs, and the target fails at the end if any of them failed. An own check
# passes with a failure that its row in signoff/pending holds open.
# The constraints set no clock-path slew limit, so the slew check only reports.
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_CONFIG ?= signoff/lapidary_fxap.toml
# SIGNOFF_ARGS adds options to the whole run, such as --record
SIGNOFF_ARGS ?=
OWN_CHECKS := check outline_check clock_tree_check clock_slew_check hold_buffers tm2_spacing gds_cells \
              port_nets port_load routed_result scan_shift reset_xcheck mbist_tap_gate equiv top_views
signoff: $(RELEASE)/lapidary_fxap.odb built_views
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for target in $(OWN_CHECKS); do \
	    echo "signoff: make $$target"; \
	    $(MAKE) $$target SPEF_DIR=$(SIGNOFF_OUT)/parasitics NO_CLOCK_SLEW_LIMIT=1 \
	        || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# Continuous integration
# The function checks run beside synthesis and the layout, the early check once the placement is
# built, and the checks of the routed layout side by side once it is routed. Every check runs, and
# the target fails at the end if any of them failed. Threads are pinned so that the layout repeats
# from run to run.
CI_THREADS := 6
CI_JOBS := 4
CI_FUNCTION := lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage
CI_CHECKS := check outline_check outline_pending_case pending_cases hold_buffers tm2_spacing gds_cells gds_cells_cases \
             port_nets port_nets_case port_load port_load_cases area_classes_case layout_check_cases equiv equiv_bad \
             scan_shift reset_xcheck mbist_tap_gate gate_faults sram_power sram_power_cases routed_result \
             routed_result_cases built_views
# These read the built views, which make only finds once they exist
CI_VIEW_CHECKS := views_faults top_views top_views_cases
ci_time = start=$$(date +%s); $(1) || status=1; echo "ci: $(2) took $$(( $$(date +%s) - start )) s"

.PHONY: ci_function

ci:
	@status=0; \
	$(call ci_time,python3 model/test_model.py && python3 model/test_gram.py,model tests); \
	$(call ci_time,$(MAKE) -k -j 3 --output-sync=target ci_function final early \
	    SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS),function checks beside the layout and early check); \
	$(call ci_time,$(MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_CHECKS) PNR_THREADS=$(CI_THREADS),checks of the routed layout); \
	$(call ci_time,$(MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_VIEW_CHECKS) PNR_THREADS=$(CI_THREADS),checks of the views); \
	exit $$status

ci_function:
	$(SIGNOFF) run signoff/lapidary_fxap.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION) --out build/ci_function

clean:
	rm -rf $(BUILD)
