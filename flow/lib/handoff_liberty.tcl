# ============================================================================
# handoff_liberty.tcl : hand-off timing model and abstract, one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every model would get the slow corner's clock-to-output.

set corner   $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set design   $::env(DESIGN_NAME)
set sdc_file $::env(HANDOFF_SDC)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Without port drivers, see the bank's common constraints
set ::arf_timing_model 1
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

# A driver left on the clock port would put its delay into every arc of the
# model, so the constraints must leave out every driver under the switch
set loaded_sdc $::env(RESULTS_DIR)/${design}_${corner}_model.sdc
write_sdc -no_timestamp $loaded_sdc
set channel [open $loaded_sdc]
set driven [regexp -all -line {^set_driving_cell } [read $channel]]
close $channel
if {$driven > 0} {
  utl::error FLW 9601 "handoff: $sdc_file sets $driven port drivers with ::arf_timing_model set"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

# The input arcs are scalars, taken at one input edge, as in the bank's
# views for the top. The slow model takes its setup arcs at a 100 ps edge
# and states that edge as max_transition on every data input. The other
# models keep sharp edges, so that their hold arcs stay on the safe side.
set input_slew 100
set data_inputs [all_inputs -no_clocks]
if {$corner eq "slow"} {
  set_input_transition $input_slew $data_inputs
}

set view_file $view_dir/${design}_${corner}.lib
write_timing_model -library_name ${design}_${corner} -cell_name $design $view_file

set channel [open $view_file]
set text [read $channel]
close $channel
set limited 0
foreach port $data_inputs {
  set pattern "pin(\"[get_full_name $port]\") \{\n      direction : input;\n"
  set at [string first $pattern $text]
  if {$at < 0} {
    utl::error FLW 9602 "handoff: no input pin [get_full_name $port] in $view_file"
  }
  set end [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 [expr {$end - 1}]]      max_transition : $input_slew;\n[string range $text $end end]"
  incr limited
}
set channel [open $view_file w]
puts -nonewline $channel $text
close $channel
utl::info FLW 9603 "handoff: max_transition $input_slew ps on $limited inputs of $view_file"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
