# Gate-level simulation

# Specify blocks are off, so every cell switches in zero time, and FUNCTIONAL selects the SRAM
# macros' behavioural models without their timing checks. The checks fill in {top} and {files}.
GATE_SIM_THREADS ?= 2
GATE_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads $(GATE_SIM_THREADS) \
           --build-threads $(GATE_SIM_THREADS) --top {top} -f {files}
