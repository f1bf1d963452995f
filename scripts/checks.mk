# Gate-level checks

include tools/sim.mk

# Check the final netlist unless NETLIST is given on the command line
# The root Makefile sets and exports NETLIST for the synthesized netlist, which has no scan chains.
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(RELEASE)/lapidary_fxap.v)
GATE_WORK = $(BUILD)/gate

SCAN_SHIFT_ARGS = --chains $(SCAN_CHAINS) --spread $(CHAIN_SPREAD) --unscanned-clock tap_tck
RESET_XCHECK_ARGS = --control scan_out

.PHONY: scan_shift reset_xcheck mbist_tap_gate gate_faults

scan_shift:
	GATE_SIM='$(GATE_SIM)' $(call pending_check,$@) -- python3 scripts/scan_shift.py $(GATE_NETLIST) \
	    --work $(GATE_WORK)/scan_shift $(SCAN_SHIFT_ARGS)

reset_xcheck:
	GATE_SIM='$(GATE_SIM)' $(call pending_check,$@) -- python3 scripts/reset_xcheck.py $(GATE_NETLIST) \
	    --work $(GATE_WORK)/reset_xcheck $(RESET_XCHECK_ARGS)

mbist_tap_gate:
	GATE_SIM='$(GATE_SIM)' $(call pending_check,$@) -- python3 scripts/mbist_tap_gate.py $(GATE_NETLIST) \
	    --work $(GATE_WORK)/mbist_tap_gate

# Run each check on faulty copies of the netlist
# A check passes here only if it exits with 1 and names the fault. Exit code 2 means that it could
# not run.
define gate_fault
	python3 tests/cases/netlist_faults.py $(1) $(GATE_NETLIST) $(GATE_WORK)/faults/$(1).v
	@GATE_SIM='$(GATE_SIM)' python3 scripts/$(2).py $(GATE_WORK)/faults/$(1).v --work $(GATE_WORK)/faults/$(1) \
	    $(3) > $(GATE_WORK)/faults/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|error)' $(GATE_WORK)/faults/$(1).log | head -5; \
	if [ $$status -eq 1 ] && grep -qE '$(4)' $(GATE_WORK)/faults/$(1).log; then \
	    echo "gate_faults: $(2) fails on $(1) as it should"; \
	else \
	    echo "gate_faults: $(2) exited with $$status on $(1), without the expected failure"; exit 1; \
	fi
endef

gate_faults:
	mkdir -p $(GATE_WORK)/faults
	$(call gate_fault,cut-scan,scan_shift,$(SCAN_SHIFT_ARGS),^FAIL: chain [0-9]+ is cut after)
	$(call gate_fault,swap-scan,scan_shift,$(SCAN_SHIFT_ARGS),^FAIL: chain [0-9]+: scan_out\[[0-9]+\] repeats scan_in)
	$(call gate_fault,drop-lockup,scan_shift,$(SCAN_SHIFT_ARGS),^FAIL: chain [0-9]+ flop [0-9]+: no lockup latch)
	$(call gate_fault,tie-reset,reset_xcheck,$(RESET_XCHECK_ARGS),^FAIL: tap_tdo unknown)
	$(call gate_fault,tie-pass,mbist_tap_gate,,^FAIL: MBIST_STATUS after the clean test:.*banks \[7\] differ)
	$(call gate_fault,cut-inject,mbist_tap_gate,,^FAIL: MBIST_STATUS after the test with FAIL_INJECT:.*PASS banks 18..0 1{19})
