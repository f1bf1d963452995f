# SRAM access power

ifeq ($(origin GATE_SIM),undefined)
include tools/sim.mk
endif

SRAM_POWER_DIR ?= build/sram_power
SRAM_POWER_INSTANCES := 19
SRAM_POWER_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_POWER_MODELS = $(SRAM_POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(SRAM_POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(SRAM_POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(foreach macro,$(MACROS),$(SRAM_POWER_KIT)/sg13g2_sram/verilog/$(macro).v)
SRAM_POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_POWER_SIM = $(subst {top},lapidary_fxap_tb,$(subst {files},$(SRAM_POWER_DIR)/files.f,$(GATE_SIM))) +test=workload

.PHONY: sram_power sram_power_cases

# Count each macro's accesses in the update window of the workload, then price them
# The bench prints the window only at the end of the real-rate case, so a first run takes the
# figures and a second one counts between them. The script checks that both runs agree.
sram_power:
	mkdir -p $(SRAM_POWER_DIR)
	printf '%s\n' $(SRAM_POWER_MODELS) $(RTL_FILES) $(SRAM_POWER_BENCH) tb/sram_access_count.sv +incdir+tb \
	    > $(SRAM_POWER_DIR)/files.f
	@echo "sram_power: running the workload for its update window"
	$(SRAM_POWER_SIM) > $(SRAM_POWER_DIR)/figures.log 2>&1 || { tail -20 $(SRAM_POWER_DIR)/figures.log; exit 1; }
	grep -q '^BENCH PASS' $(SRAM_POWER_DIR)/figures.log || { grep '^BENCH' $(SRAM_POWER_DIR)/figures.log; exit 1; }
	from=$$(sed -n 's/^FIGURE update_start_ns \([0-9]*\)$$/\1/p' $(SRAM_POWER_DIR)/figures.log); \
	to=$$(sed -n 's/^FIGURE update_end_ns \([0-9]*\)$$/\1/p' $(SRAM_POWER_DIR)/figures.log); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "sram_power: no update window in figures.log"; exit 1; fi; \
	echo "sram_power: counting SRAM clock edges from $$from to $$to ns"; \
	$(SRAM_POWER_SIM) +sram_from_ns=$$from +sram_to_ns=$$to > $(SRAM_POWER_DIR)/count.log 2>&1 \
	    || { tail -20 $(SRAM_POWER_DIR)/count.log; exit 1; }
	grep -q '^BENCH PASS' $(SRAM_POWER_DIR)/count.log || { grep '^BENCH' $(SRAM_POWER_DIR)/count.log; exit 1; }
	grep -E '^(sram_count |FIGURE update_(start|end)_ns )' $(SRAM_POWER_DIR)/count.log > $(SRAM_POWER_DIR)/counts.txt
	python3 scripts/sram_power.py --counts $(SRAM_POWER_DIR)/counts.txt --macros $(SRAM_POWER_INSTANCES) \
	    --liberty $(SRAM_POWER_LIBS) --out $(SRAM_POWER_DIR)/sram_power.tsv > $(SRAM_POWER_DIR)/sram_power.rpt; \
	    status=$$?; cat $(SRAM_POWER_DIR)/sram_power.rpt; exit $$status

# Run the script on bad and good inputs
sram_power_cases:
	python3 tests/cases/sram_power/sram_power_cases.py --out $(SRAM_POWER_DIR)/cases \
	    --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
