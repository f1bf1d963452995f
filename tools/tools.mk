# Tools of the flow

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 6
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_THREADS ?= 6
PNR_RUN = $(PNR) -exit

# Pictures
PICTURE := openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init

# Sign-off
SIGNOFF := signoff
SIGNOFF_CORES ?= 6

# Hooks for steps that use the place-and-route tool's own commands
export HOOK_DIR := tools/hooks

# The place-and-route tool's stamp line in the files it writes, which the views leave out
WRITER_STAMP := generated-by:

# Extraction of the views, with the sign-off's extractor
EXTRACT := openroad
EXTRACT_RUN = $(EXTRACT) -exit -no_init -threads $(PNR_THREADS)
