# Synthesis of one level with every module kept, for the cell counts per unit

# The flow's script runs unchanged inside this one, so libraries, constraints
# and settings are those of the flat netlist. Borders are not crossed
# (no -across), since that moves cells of small units into their parents.
set_keep_hierarchy -all
source tools/synth.tcl

# one module, cell names led by the path of their unit (u_search._12_)
write_netlist -flat -paths $::env(SYNTH_OUT)/units.v
