# ============================================================================
# check_idle_power.tcl : idle against full-load standard-cell power
# ============================================================================

# check_idle_power.sh runs this in OpenSTA twice, with POWER_STEP=monitor to
# write the simulation monitor and with POWER_STEP=power to read its counts.

set step     $::env(POWER_STEP)
set build    $::env(POWER_BUILD)
set failures 0

if {$step ni {monitor power}} {
  puts "IDLE POWER FAIL unknown step $step"
  exit 1
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_BANK_NETLIST)
link_design geoduck_arf

read_sdc $::env(POWER_SDC)

set banks [get_cells {u_bank0 u_bank1 u_bank2 u_bank3}]
if {[llength $banks] != 4 || ![get_property [lindex $banks 0] is_hierarchical]} {
  puts "IDLE POWER FAIL the bank netlist is not linked into the four bank instances"
  exit 1
}

# ----------------------------------------------------------------------------
# Activity points
# ----------------------------------------------------------------------------

# Each point is a netlist pin and the RTL signal that the monitor samples for
# it. Registers keep their RTL names in the netlist, less the cell suffix that
# synthesis adds. Their cells have only a QN output, so its duty is inverted.
proc rtl_path {name} {
  return [string map {/ .} $name]
}

if {$step eq "monitor"} {
  set points {}
  set unnamed {}
  set registers 0
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
      continue
    }
    set ref  [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $ref]} {
      incr registers
      if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> signal] || ![regexp {^[A-Za-z0-9_.\[\]/]+$} $signal]} {
        lappend unnamed $name
        continue
      }
      foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set port [get_property $pin lib_pin_name]
        lappend points [list register [get_full_name $pin] [rtl_path $signal] [expr {$port eq "QN"}]]
      }
    } elseif {[get_property $inst is_clock_gate]} {
      lappend points [list gate $name/ENA [rtl_path $name].ENA 0]
    } elseif {[get_property $inst is_memory]} {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
          continue
        }
        lappend points [list macro [get_full_name $pin] [rtl_path $name].[get_property $pin lib_pin_name] 0]
      }
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction==input"] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend points [list port $name $name 0]
    }
  }
  puts [format "%d registers, %d without an RTL name %s" $registers [llength $unnamed] [lrange $unnamed 0 4]]

  # The monitor samples every point a quarter period after each rising clk
  # edge, clear of both clocks' edges, and counts per window.
  set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
  puts [format "clk period %.3f ns" $period_ns]
  set monitor [open $build/power_monitor.sv w]
  puts $monitor "// [string repeat = 76]"
  puts $monitor "// power_monitor.sv : written by check_idle_power.tcl"
  puts $monitor "// [string repeat = 76]"
  puts $monitor ""
  puts $monitor "`timescale 1ns/1ps"
  puts $monitor ""
  puts $monitor "module power_monitor (input logic clk);"
  puts $monitor ""
  puts $monitor "  localparam int POINTS = [llength $points];"
  puts $monitor ""
  puts $monitor {  string       activity_file = "activity.txt";
  realtime     from_ns [2];
  realtime     to_ns   [2];
  logic [POINTS-1:0] sample;
  logic [POINTS-1:0] previous;
  int unsigned toggles [2][POINTS];
  int unsigned highs   [2][POINTS];
  int unsigned cycles  [2] = '{0, 0};
  int          file;

  initial begin
    void'($value$plusargs("activity=%s", activity_file));
    if (!$value$plusargs("workload_from_ns=%f", from_ns[0]) || !$value$plusargs("workload_to_ns=%f", to_ns[0])
        || !$value$plusargs("idle_from_ns=%f", from_ns[1]) || !$value$plusargs("idle_to_ns=%f", to_ns[1])) begin
      $fatal(1, "POWER MONITOR needs both windows");
    end
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < POINTS; i++) begin
        toggles[w][i] = 0;
        highs[w][i]   = 0;
      end
    end
  end

  always @(posedge clk) begin}
  puts $monitor "    #[expr {$period_ns / 4}];"
  # Synthesis numbers the bits of a vector by its declared range, and those of
  # a multi-dimensional one by their place from bit 0. A size cast is not used
  # because Verilator casts a multi-dimensional vector wrongly.
  set index 0
  foreach point $points {
    set signal dut.[lindex $point 2]
    if {[regexp {^(.*)\[([0-9]+)\]$} $signal -> base bit]} {
      set place "\$dimensions($base) > 1 ? $bit : \$increment($base) >= 0 ? $bit - \$low($base) : \$high($base) - $bit"
      puts $monitor "    sample\[$index\] = |((($base) >> ($place)) & 1);"
    } else {
      puts $monitor "    sample\[$index\] = $signal;"
    }
    incr index
  }
  puts $monitor {
    for (int w = 0; w < 2; w++) begin
      if ($realtime >= from_ns[w] && $realtime < to_ns[w]) begin
        cycles[w]++;
        for (int i = 0; i < POINTS; i++) begin
          toggles[w][i] += 32'(sample[i] ^ previous[i]);
          highs[w][i]   += 32'(sample[i]);
        end
      end
    end
    previous = sample;
  end

  final begin
    file = $fopen(activity_file, "w");
    for (int w = 0; w < 2; w++) begin
      $fwrite(file, "window %0d %0.3f %0.3f %0d\n", w, from_ns[w], to_ns[w], cycles[w]);
      for (int i = 0; i < POINTS; i++) begin
        $fwrite(file, "%0d %0d %0d\n", i, toggles[w][i], highs[w][i]);
      end
    end
    $fclose(file);
  end

endmodule

bind geoduck_arf_tb power_monitor u_power_monitor (.clk(clk));}
  close $monitor

  set listing [open $build/power_points.txt w]
  set index 0
  foreach point $points {
    puts $listing "$index $point"
    incr index
  }
  close $listing
  puts "[llength $points] activity points written"
  exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(POWER_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(POWER_BANK_SPEF)
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Counts of the workload run
# ----------------------------------------------------------------------------

set listing [open $build/power_points.txt]
set points {}
while {[gets $listing line] >= 0} {
  lappend points [lrange $line 1 end]
}
close $listing

set counts [open $::env(POWER_ACTIVITY)]
while {[gets $counts line] >= 0} {
  if {[lindex $line 0] eq "window"} {
    lassign $line - window from_ns($window) to_ns($window) cycles($window)
    set toggles($window) {}
    set highs($window)   {}
  } else {
    lappend toggles($window) [lindex $line 1]
    lappend highs($window)   [lindex $line 2]
  }
}
close $counts

set window_names {0 workload 1 idle}
dict for {window name} $window_names {
  if {![info exists cycles($window)] || $cycles($window) <= 0 || [llength $toggles($window)] != [llength $points]} {
    puts "IDLE POWER FAIL the $name window has no complete counts in $::env(POWER_ACTIVITY)"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

# Activity per clk cycle, which set_power_activity scales by the shortest
# clock period
proc annotate {window} {
  global points cycles toggles highs
  set found   [dict create]
  set missing {}
  foreach point $points toggle $toggles($window) high $highs($window) {
    lassign $point kind pin signal invert
    set activity [expr {double($toggle) / $cycles($window)}]
    set duty     [expr {double($high) / $cycles($window)}]
    if {$invert} {
      set duty [expr {1.0 - $duty}]
    }
    if {$kind eq "port"} {
      set object [get_ports -quiet $pin]
      if {[llength $object]} {
        set_power_activity -input_ports $object -activity $activity -duty $duty
      }
    } else {
      set object [get_pins -quiet $pin]
      if {[llength $object]} {
        set_power_activity -pins $object -activity $activity -duty $duty
      }
    }
    if {[llength $object]} {
      dict incr found $kind
    } else {
      lappend missing $pin
    }
  }
  return [list $found $missing]
}

# Groups of design_power: total, sequential, combinational, clock, macro, pad
proc power_groups {} {
  set values [sta::design_power [sta::cmd_scene]]
  set groups [dict create]
  foreach group {total sequential combinational clock macro pad} {
    dict set groups $group [lindex $values 3]
    set values [lrange $values 4 end]
  }
  return $groups
}

set registers 0
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $inst ref_name]]} {
    incr registers
  }
}

set standard [dict create]
dict for {window name} $window_names {
  lassign [annotate $window] found missing
  set annotated [expr {[dict exists $found register] ? [dict get $found register] : 0}]
  set coverage  [expr {$registers ? 100.0 * $annotated / $registers : 0.0}]
  puts "window $name: $from_ns($window) to $to_ns($window) ns, $cycles($window) cycles"
  verdict "annotation_$name" [expr {$coverage >= 90.0 && [llength $missing] == 0}] \
    [format "%d of %d registers (%.1f%%, at least 90%%), points by kind %s, %d points not in the netlist %s" \
      $annotated $registers $coverage $found [llength $missing] [lrange $missing 0 4]]
  report_activity_annotation

  puts "== report_power, $name window"
  report_power
  set groups [power_groups]
  set cells  [expr {[dict get $groups total] - [dict get $groups macro] - [dict get $groups pad]}]
  dict set standard $name $cells
  puts [format "standard cells %s: %.3f mW, macros %.3f mW, total %.3f mW" $name \
    [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups macro]}] [expr {1e3 * [dict get $groups total]}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set limit $::env(POWER_LIMIT)
set full  [dict get $standard workload]
set idle  [dict get $standard idle]
if {$full <= 0.0} {
  puts "IDLE POWER FAIL no standard-cell power at full load"
  exit 1
}
set ratio [expr {$idle / $full}]
puts [format "FIGURE standard_cell_idle_mw %.3f" [expr {1e3 * $idle}]]
puts [format "FIGURE standard_cell_full_load_mw %.3f" [expr {1e3 * $full}]]
puts [format "FIGURE idle_power_ratio %.4f (idle %.3f mW, full load %.3f mW, standard cells, stage %s)" \
  $ratio [expr {1e3 * $idle}] [expr {1e3 * $full}] $::env(POWER_STAGE)]
verdict idle_power [expr {$ratio <= $limit}] [format "idle over full load %.4f, at most %.2f" $ratio $limit]

if {$failures} {
  puts "IDLE POWER FAIL $failures checks failed"
  exit 1
}
puts "IDLE POWER PASS"
