# Equivalence check

# Leave the default goal to the including makefile, which may include this file before its own targets
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_TOP := lapidary_fxap
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 600
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_STAGES ?= $(BUILD)/synth/stages

# Take the netlist of the released layout unless NETLIST is given on the command line
# The root Makefile already uses NETLIST, from the environment too, for the synthesized netlist.
EQUIV_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(RELEASE)/$(EQUIV_TOP).v)

EQUIV_RUN = tools/equiv/run.sh --top $(EQUIV_TOP) --stages $(EQUIV_STAGES) --lanes $(LANES) \
    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) $(foreach lib,$(SLOW_LIBS),--lib $(lib))

.PHONY: equiv equiv_bad

equiv:
	$(call pending_check,$@) -- $(EQUIV_RUN) --netlist $(EQUIV_NETLIST) --work $(EQUIV_DIR) -- $(RTL_FILES)

# Check that one changed gate fails the check
# The gate sits in the AXI write handshake, where a fault shows at a port within a few clocks and
# ends as a difference. A gate deep in the lanes ended as no answer at the budget instead.
EQUIV_BAD_WITHIN ?= u_axi_slave.

equiv_bad:
	mkdir -p $(EQUIV_DIR)_bad
	python3 tests/cases/swap_gate.py --within $(EQUIV_BAD_WITHIN) $(EQUIV_NETLIST) $(EQUIV_DIR)_bad/changed.v
	$(EQUIV_RUN) --netlist $(EQUIV_DIR)_bad/changed.v --work $(EQUIV_DIR)_bad --expect-difference -- $(RTL_FILES)

.DEFAULT_GOAL := $(equiv_default_goal)
