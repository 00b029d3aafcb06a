# ============================================================================
# scan_insert.tcl : swap every flip-flop for its scan twin
# ============================================================================

# The platform's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the
# SDFH of the same drive and Vt, under its own name. SI stays open until the
# chains are stitched by location after global placement.

proc scan_insert {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm scan_en]
  if {$enable_term eq "NULL"} {
    utl::error FLW 9101 "scan_insert: no port scan_en"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_term connect $enable_net
  }

  set swapped 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend unknown "[$inst getName] ($master_name)"
      }
      continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
    if {$scan_master eq "NULL"} {
      utl::error FLW 9102 "scan_insert: no SDFHx${drive}_ASAP7_75t_${flavor}"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  if {[llength $unknown]} {
    utl::error FLW 9103 "scan_insert: registers without a scan twin: [join $unknown {, }]"
  }
  utl::info FLW 9104 "scan_insert: $swapped flip-flops replaced by SDFH"
}

scan_insert
