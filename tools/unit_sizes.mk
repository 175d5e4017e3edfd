# The synthesis behind the cell counts per unit

UNIT_SYNTH_SCRIPT := tools/synth_units.tcl
UNIT_SYNTH         = $(SYNTH_TOOL) $(UNIT_SYNTH_SCRIPT)
