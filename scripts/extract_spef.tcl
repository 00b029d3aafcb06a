# ============================================================================
# extract_spef.tcl : parasitics of a routed level
# ============================================================================

set odb_file  $::env(EXTRACT_ODB)
set spef_file $::env(EXTRACT_SPEF)

read_db $odb_file

# The kit has one rule set, so the one corner serves slow, typical and fast
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# On a design without routing the extractor only warns and writes nothing
file delete -force $spef_file
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  puts "EXTRACT ERROR: no parasitics extracted from $odb_file"
  exit 1
}
