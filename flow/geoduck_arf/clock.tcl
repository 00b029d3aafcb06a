# ============================================================================
# clock.tcl : geoduck_arf macro and bank clocks, repair after the tree
# ============================================================================

source flow/lib/clock_tree.tcl

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

# Both clock pins sit on the north edge, far from the roots of their trees
clock_tree::buffer_port clk  BUFx12_ASAP7_75t_L
clock_tree::buffer_port pclk BUFx12_ASAP7_75t_L

# The tree's rule keeps one track free beside a clock wire. The clk port's
# 76 um net down the north channel still took 3.64 fF of coupling from
# prdata[15] and read 62.5 ps at the port buffer (run R23), so both port
# nets keep two free tracks on each side. M7 is left out, because the ports
# sit on M7 between APB pins 128 nm apart, and the wider spacing there left
# four markers that routing could not clear (run R29, first route).
create_ndr -name CLOCK_PORT -spacing {M4:M6 *5}
assign_ndr -ndr CLOCK_PORT -net clk
assign_ndr -ndr CLOCK_PORT -net pclk
clock_tree::move_to_loads 40 clkbuf_*
clock_tree::split_load_groups 30 {clkbuf_[1-9]_*u_row_output*}

# The first pass kept clkbuf_2_2_0 of the row output tree 41 um east of its
# twelve leaf buffers, since its input net then ended there and the move
# would have lengthened it as much. The moves and twins above carry that
# net west to the same leaves, so a second pass moves it (89.8 ps at the
# leaf buffers' inputs at SS, run R29).
clock_tree::move_to_loads 40 clkbuf_*
global_connect
detailed_placement

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# A bank's registers are clocked its own mean latency after its clock pin.
# Each bank hangs on the port buffer's net behind two buffers of its own,
# one beside the port buffer and one 2 um outside the bank's clock pin. The
# port's net keeps the port buffer as its only load, since the channel's
# blockage puts that buffer 78 um from the pin and every further load slows
# the port's edge (96 ps in run R7). One buffer driving all four banks'
# trunks read 95 ps at the south banks' pins (run R9). The clearance keeps
# the router's access to u_bank3/clk (DRT-0073).
set channel [open $::env(BANK_VIEWS)/arf_bank_slow.latency]
set bank_latency [string trim [read $channel]]
close $channel
set top_latency [mean_clock_arrival clk slow]
utl::info FLW 9205 [format "clock_tree: top mean arrival %.1f ps, bank latency %.1f ps" \
  $top_latency $bank_latency]
set port_buffer_net [[[[ord::get_db_block] findInst clkport_clk] findITerm Y] getNet]
dict for {inst_name pin_names} [clock_tree::detached_by_instance] {
  if {![string match u_bank* $inst_name]} {
    continue
  }
  set inst   [[ord::get_db_block] findInst $inst_name]
  set iterms {}
  foreach pin_name $pin_names {
    lappend iterms [$inst findITerm $pin_name]
  }
  clock_tree::attach_instance $inst $iterms $port_buffer_net 2.0
  utl::info FLW 9213 "clock_tree: $inst_name on [$port_buffer_net getName]"
}

# The south banks' trunks run over 100 um, and their far ends read 96 ps at
# SS (run R16), so each gets a buffer halfway
clock_tree::split_far_sinks 70 BUFx12_ASAP7_75t_L {^BUF} clkmacro_*_trunk
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------

# The banks' registers switch about 100 ps after the top's mean (run R9),
# which cost the top about 3,100 hold buffers. The top's own tree is
# therefore moved behind a chain of buffers on the port buffer's net, one
# for every 22 ps by which the four banks' mean leads at the slow corner,
# so that both levels' registers meet.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach bank [get_cells u_bank*] {
  lappend arrivals [get_property [get_pins [get_full_name $bank]/clk] arrival_max_rise]
}
set bank_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $bank_latency}]
set lag   [expr {$bank_arrival - $top_latency}]
set count [expr {max(1, int($lag / 22.0))}]
utl::info FLW 9211 [format "clock_tree: bank registers at %.1f ps, top mean %.1f ps, %d delay buffers" \
  $bank_arrival $top_latency $count]

set block   [ord::get_db_block]
set master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set loads   {}
foreach iterm [$port_buffer_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clkmacro_u_bank* [[$iterm getInst] getName]]} {
    lappend loads $iterm
  }
}
lassign [[$block findInst clkport_clk] getLocation] x y
set previous $port_buffer_net
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $master clkdelay_$index]
  set output [odb::dbNet_create $block clkdelay_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set previous $output
}
foreach iterm $loads {
  $iterm connect $previous
}
global_connect
detailed_placement

source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_latency [mean_clock_arrival clk slow]
utl::info FLW 9212 [format "clock_tree: top mean arrival %.1f ps behind the delay buffers" $top_latency]

# ----------------------------------------------------------------------------
# Staging buffers
# ----------------------------------------------------------------------------

# The staging buffers hang on the ungated tree 40 ps ahead of the registers'
# mean arrival at the slow corner, so that their 50 ps hold time is met
# without delay buffers. Their two buffers take about 100 ps there.
clock_tree::attach_at_arrival "u_staging_queue.*" clk [expr {$top_latency - 40}] 100
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival once the tree is built
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Placement parasitics read low against routed ones, so the tree is sized to
# 45 ps against the SDC's 60. The routed row output tree read 72 ps at 50.
# The port buffers keep their size, since a larger input loads the port.
clock_tree::upsize_slow_drivers 45 "clkport_*"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay chains of the tree builder
# ----------------------------------------------------------------------------

# The tree builder balances each gated branch against the ungated tree with
# a chain of delay buffers (delaybuf_*). In run R23 the 169 registers behind
# one chain, the writeback sequencer's among them, read 14.6 ps after the
# registers' mean on average and 35.7 ps at the latest on this step's
# estimate, and 33.3 and 56.1 ps on the routed layout, where the port skew
# limit is 50 ps at SS. The buffer of a chain next to its registers is
# therefore taken out while that brings the mean of the registers behind it
# nearer the mean of all registers at the slow corner, and put back where it
# does not. Chains whose registers are early are left as they are.

# Register clock pins by full name with their latency at the slow corner
proc register_latencies {} {
  estimate_parasitics -placement
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set found [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $found
}

# The delay buffer nearest a clock pin on its way back to the root, or ""
proc nearest_delay_buffer {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match delaybuf_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc group_offset {latencies pins mean} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $latencies $pin]}]
  }
  return [expr {$sum / [llength $pins] - $mean}]
}

set block [ord::get_db_block]
set chain_groups {}
foreach pin [dict keys [register_latencies]] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    utl::error FLW 9225 "clock_tree: no clock pin $pin in the database"
  }
  set buffer [nearest_delay_buffer $iterm]
  if {$buffer ne ""} {
    dict lappend chain_groups [$buffer getName] $pin
  }
}

set chain_removed {}
set chain_settled {}
for {set step 0} {$step < 16} {incr step} {
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set latest ""
  dict for {name pins} $chain_groups {
    if {$name in $chain_settled} {
      continue
    }
    set offset [group_offset $latencies $pins $mean]
    if {$offset > 0 && ($latest eq "" || $offset > $latest_offset)} {
      set latest $name
      set latest_offset $offset
    }
  }
  if {$latest eq ""} {
    break
  }
  set buffer  [$block findInst $latest]
  set input   [[$buffer findITerm A] getNet]
  set output  [[$buffer findITerm Y] getNet]
  set loads   {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  [$buffer findITerm A] disconnect
  set pins [dict get $chain_groups $latest]
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set offset [group_offset $latencies $pins $mean]
  if {abs($offset) >= abs($latest_offset)} {
    [$buffer findITerm A] connect $input
    foreach term $loads {
      $term disconnect
      $term connect $output
    }
    lappend chain_settled $latest
    utl::info FLW 9226 [format "clock_tree: %s stays, its %d registers %.1f ps after the mean" \
      $latest [llength $pins] $latest_offset]
    continue
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  lappend chain_removed $latest
  dict unset chain_groups $latest
  utl::info FLW 9227 [format "clock_tree: %s out, its %d registers %.1f ps from the mean, were %.1f" \
    $latest [llength $pins] $offset $latest_offset]
  # The chain's next buffer, if any, now heads the same registers
  set driver ""
  foreach term [$input getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "" && [string match delaybuf_* [$driver getName]]} {
    dict lappend chain_groups [$driver getName] {*}$pins
  }
}
utl::info FLW 9228 "clock_tree: [llength $chain_removed] delay buffers out: $chain_removed"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank and top arrival balance
# ----------------------------------------------------------------------------

# One set of bank budgets holds in all four placements only if every bank's
# registers switch with the top's. The north banks sit next to the clock
# port and the south banks' trunks run over 100 um further (u_bank0 and
# u_bank1 at 441 ps, u_bank2 and u_bank3 at 496 ps against the top's 468 ps
# at SS, run R21). The earliest of the top and the four banks therefore
# gets one more buffer ahead of its branch, until all five are within the
# tolerance at the slow corner. A buffer that overshoots the latest branch
# is tried again at each smaller size, and the size that leaves the least
# spread between all five stays. A buffer that narrows nothing is taken out
# again, since every other branch would then chase it. The balance comes
# after the staging buffers are hung and the tree is upsized, which moved
# the top's mean 10 ps earlier than the balance had left it (run R23).
set balance_tolerance 4.0
set balance_cells {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

set ::bank_latencies {}
foreach corner $::env(CORNERS) {
  set channel [open $::env(BANK_VIEWS)/arf_bank_${corner}.latency]
  dict set ::bank_latencies $corner [string trim [read $channel]]
  close $channel
}

# Register arrival of a branch at one corner: the top's mean, or a bank's
# clock pin plus the bank's own latency, both midway between early and late
proc branch_arrival {branch corner} {
  if {$branch eq "top"} {
    return [mean_clock_arrival clk $corner]
  }
  # Arrivals are read from the search, which a slack query brings up to date
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $branch/clk] 0] vertices] 0]
  set times  [::clock_arrival::at_vertex $vertex rise]
  return [expr {[sta::time_sta_ui [dict get $times clk $corner]] + [dict get $::bank_latencies $corner]}]
}

# First buffer of a branch, ahead of which a delay buffer goes in
proc branch_head {branch} {
  if {$branch eq "top"} {
    return [[ord::get_db_block] findInst clkdelay_0]
  }
  return [[ord::get_db_block] findInst clkmacro_${branch}_0]
}

# A buffer between the branch's first buffer and the net that feeds it
proc insert_ahead {head cell name} {
  set block  [ord::get_db_block]
  set input  [$head findITerm A]
  set source [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [$head getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_ahead {buffer head} {
  set source [[$buffer findITerm A] getNet]
  set net    [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  [$head findITerm A] disconnect
  [$head findITerm A] connect $source
  odb::dbNet_destroy $net
}

proc branch_times {branches} {
  estimate_parasitics -placement
  set times {}
  foreach branch $branches {
    dict set times $branch [branch_arrival $branch slow]
  }
  return $times
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
}

set branches [concat top [lmap bank [get_cells u_bank*] {get_full_name $bank}]]
set settled  {}
set trimmed  [dict create top {}]
for {set index 0} {$index < $count - 1} {incr index} {
  dict lappend trimmed top clkdelay_$index
}
for {set step 0} {$step < 24} {incr step} {
  set times  [branch_times $branches]
  set latest [tcl::mathfunc::max {*}[dict values $times]]
  set earliest ""
  foreach branch $branches {
    if {$branch in $settled} {
      continue
    }
    if {$earliest eq "" || [dict get $times $branch] < [dict get $times $earliest]} {
      set earliest $branch
    }
  }
  if {$earliest eq "" || [spread $times] <= $balance_tolerance} {
    break
  }

  set gap    [expr {$latest - [dict get $times $earliest]}]
  set head   [branch_head $earliest]
  set name   clkbalance_${step}
  set buffer [insert_ahead $head [lindex $balance_cells 0] $name]
  set best_cell   ""
  set best_spread [spread $times]
  foreach cell $balance_cells {
    if {$cell ne [lindex $balance_cells 0]} {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    set arrival [branch_arrival $earliest slow]
    set trial   [dict replace $times $earliest $arrival]
    if {[spread $trial] < $best_spread} {
      set best_cell   $cell
      set best_spread [spread $trial]
    }
    if {$arrival <= $latest} {
      break
    }
  }
  if {$best_cell eq ""} {
    remove_ahead $buffer $head
    lappend settled $earliest
    utl::info FLW 9221 [format "clock_tree: %s stays %.1f ps before the latest branch" $earliest $gap]
    continue
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_cell]
  dict lappend trimmed $earliest $name
  utl::info FLW 9222 [format "clock_tree: %s behind %s (%s), spread %.1f ps, was %.1f" \
    $earliest $name $best_cell $best_spread [spread $times]]
}

# The smallest added buffer takes about 15 ps at SS, so a branch can stay up
# to about that much early. Every buffer of the branch that drives a single
# buffer input, and a bank's buffer at its clock pin, is then downsized in
# turn to the size that brings the branch nearest the latest, never passing
# it by more than the tolerance, and keeping the bank pin's slew under 45 ps.
set trim_cells {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
foreach branch [lrange $branches 1 end] {
  dict lappend trimmed $branch clkmacro_${branch}_1
}
set times  [branch_times $branches]
set latest [tcl::mathfunc::max {*}[dict values $times]]
foreach branch $branches {
  set arrival [dict get $times $branch]
  set gap     [expr {$latest - $arrival}]
  foreach name [dict get $trimmed $branch] {
    if {$latest - $arrival <= 1.0} {
      break
    }
    set inst       [[ord::get_db_block] findInst $name]
    set best_cell  [[$inst getMaster] getName]
    set best_error [expr {abs($latest - $arrival)}]
    foreach cell $trim_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [branch_arrival $branch slow]
      set error [expr {abs($latest - $trial)}]
      set slew_ok 1
      if {$branch ne "top"} {
        set slew_ok [expr {[get_property [lindex [get_pins $branch/clk] 0] slew_max] <= 45.0}]
      }
      if {$error < $best_error && $trial <= $latest + $balance_tolerance && $slew_ok} {
        set best_cell  $cell
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
    set arrival [branch_arrival $branch slow]
  }
  utl::info FLW 9224 [format "clock_tree: %s trimmed to %.1f ps from the latest branch, was %.1f" \
    $branch [expr {$latest - $arrival}] $gap]
}
global_connect
detailed_placement

source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set top_mean [branch_arrival top $corner]
  foreach branch [lrange $branches 1 end] {
    utl::info FLW 9208 [format "clock_tree: %s registers at %.1f ps against the top's mean %.1f ps at the %s corner" \
      $branch [branch_arrival $branch $corner] $top_mean $corner]
  }
}

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/lib/scan_reorder.tcl
scan_reorder::run [lmap chain $::env(SCAN_CHAINS) {lindex [split $chain :] 1}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
