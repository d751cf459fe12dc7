# Synthesis and layout tools, pinned to the flow's cores.
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
DRAW_TOOL := openroad

SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PIN) $(PNR_TOOL) -exit
DRAW = QT_QPA_PLATFORM=offscreen $(DRAW_TOOL) -exit -no_init
TIMER = $(PIN) $(DRAW_TOOL) -exit -no_init

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(DRAW_TOOL) -version

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(DRAW_TOOL) -version

# Settings of the place-and-route tool that OpenROAD lacks; flow/open.tcl sources the file.
export PNR_SETUP := tools/pnr_setup.tcl

include tools/eq.mk
