# The tools behind each step. Nothing outside tools/ names them.

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy

SYNTH_SCRIPT := tools/synth.tcl
SYNTH        = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR          = $(PNR_TOOL) -threads $(THREADS) -exit -no_splash
PNR_HOOKS    := tools/layout_hooks.tcl
EQUIV        = tools/equiv.sh
