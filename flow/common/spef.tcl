# Parasitics of the routed layout, one corner a session

source flow/common/setup.tcl
source $::env(FLOW_HOOKS)
load_stage final
source $platform/setRC.tcl
hook_extraction_rules $platform/rcx_patterns.rules
hook_extract

set corner $::env(FLOW_CORNER)
write_spef $out/final_$corner.spef
puts "spef $level $corner: [file size $out/final_$corner.spef] bytes"
