proc fail {reason} {
  puts "FAIL hold_buffers: [lindex [split $reason \n] 0]"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting HOLD_LEVEL amo_slice]
if {$level ni {amo_slice amo_top}} {
  fail "HOLD_LEVEL is $level, not amo_slice or amo_top"
}
set stage [setting HOLD_STAGE final]
set report_file [setting HOLD_REPORT ""]

# the level's setup makes its build folder, so a missing one is caught first
set database [setting FLOW_BUILD_DIR build/$level]/$stage.odb
if {![file isfile $database]} {
  fail "$database does not exist"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/$level/setup.tcl
source $flow_dir/lib/scan.tcl
if {[catch {load_stage $stage} message]} {
  fail "$database could not be read: $message"
}
set block [ord::get_db_block]

# Hold repair names its cells hold<N> in every stage of both levels, and so
# does the repair of the top's ECO. Port buffers are input<N> and output<N>.
# Repair also sizes some port buffers up to HB cells. They keep their names,
# so they are reported apart and not counted as hold buffers.
proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_port_buffer {inst} {
  return [regexp {^input[0-9]+$} [$inst getName]]
}

# {port NAME}, {pin ITERM} or {} where the path is cut; the trace passes
# buffers and inverters that repair put in front of a hold buffer
proc trace_source {inst} {
  while 1 {
    set input [through_input $inst]
    if {$input eq "NULL"} {
      return {}
    }
    lassign [net_driver [$input getNet]] kind driver
    switch $kind {
      port {
        return [list port [$driver getName]]
      }
      iterm {
        set inst [$driver getInst]
        if {![is_hold $inst] && ![is_port_buffer $inst] && ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
          return [list pin $driver]
        }
      }
      default {
        return {}
      }
    }
  }
}

proc trace_endpoints {inst} {
  set endpoints {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_hold [$iterm getInst]]} {
          lappend pending [$iterm getInst]
        } else {
          lappend endpoints [list pin $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend endpoints [list port [$bterm getName]]
        }
      }
    }
  }
  return $endpoints
}

proc pin_names {iterm} {
  set inst [$iterm getInst]
  return [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getName] [[$inst getMaster] isBlock]]
}

proc launches_shift {source} {
  lassign $source kind iterm
  if {$kind ne "pin"} {
    return 0
  }
  lassign [pin_names $iterm] master pin inst is_block
  return [expr {[string match SDF* $master] || [string match DLL* $master] || ($is_block && [string match scan_out* $pin])}]
}

proc is_scan_input {iterm} {
  lassign [pin_names $iterm] master pin inst is_block
  return [expr {([string match SDF* $master] && $pin eq "SI")
    || ([string match DLL* $master] && $pin eq "D")
    || ($is_block && [string match scan_in* $pin])
    || ([string match AND2* $master] && [string match scan_out_gate_* $inst] && $pin eq "A")}]
}

proc is_block_input {iterm} {
  global level
  lassign [pin_names $iterm] master pin inst is_block
  if {$level eq "amo_top"} {
    return [expr {$is_block && $master eq "amo_slice"}]
  }
  return [expr {$is_block && [regexp {^fake(ram|regfile)} $master]}]
}

# classes in order of precedence, the port groups in place of the 1
proc endpoint_class {source endpoint} {
  lassign $endpoint kind iterm
  if {$kind eq "pin" && [launches_shift $source] && [is_scan_input $iterm]} {
    return 0
  }
  if {[lindex $source 0] eq "port"} {
    return 1
  }
  if {$kind eq "pin" && [is_block_input $iterm]} {
    return 2
  }
  return 3
}

# cell counts
set instances 0
set cells 0
set taps 0
set decaps 0
set resized_port_buffers 0
set holds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  incr instances
  if {[string match TAPCELL* $master]} {
    incr taps
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
  if {[string match DECAP* $master]} {
    incr decaps
  }
  if {[is_hold $inst]} {
    lappend holds $inst
  }
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match HB* $master]} {
    incr resized_port_buffers
  }
}
if {[llength $holds] == 0} {
  fail "no hold buffers in $database"
}

# trace and classify
set classes [dict create 0 0 2 0 3 0]
set groups [dict create]
set prefixes [dict create]
set masters [dict create]
set mixed 0
set untraced {}
foreach inst $holds {
  dict incr prefixes [regsub {[0-9]+$} [$inst getName] ""]
  dict incr masters [[$inst getMaster] getName]
  set source [trace_source $inst]
  set endpoints [trace_endpoints $inst]
  if {$source eq "" || [llength $endpoints] == 0} {
    lappend untraced [$inst getName]
    continue
  }
  set found [lsort -unique -integer [lmap endpoint $endpoints {endpoint_class $source $endpoint}]]
  if {[llength $found] > 1} {
    incr mixed
  }
  set class [lindex $found 0]
  if {$class == 1} {
    dict incr groups [regsub {\[[0-9]+\]$} [lindex $source 1] ""]
  } else {
    dict incr classes $class
  }
}
if {[llength $untraced] > 0} {
  fail "[llength $untraced] hold buffers cannot be traced to a source or an endpoint, first [lindex $untraced 0]"
}

# report
set total [llength $holds]
set sorted_groups [lsort -integer -decreasing -stride 2 -index 1 $groups]
set block_class [expr {$level eq "amo_top" ? "slice inputs" : "SRAM inputs"}]
set lines {}
lappend lines "level $level"
lappend lines "stage $stage"
lappend lines "instances without fillers $instances"
lappend lines "standard cells without fill and taps $cells"
lappend lines "tap cells $taps"
lappend lines "decap cells $decaps"
lappend lines "hold buffers $total"
lappend lines "port buffers sized as hold cells $resized_port_buffers"
lappend lines ""
lappend lines [format "%-24s %8s" "name prefix" count]
foreach {prefix count} [lsort -integer -decreasing -stride 2 -index 1 $prefixes] {
  lappend lines [format "%-24s %8d" $prefix $count]
}
lappend lines ""
lappend lines [format "%-24s %8s" "cell type" count]
foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $masters] {
  lappend lines [format "%-24s %8d" $master $count]
}
lappend lines ""
lappend lines [format "%-24s %8s %7s" class count share]
set rows [list "scan shift" [dict get $classes 0]]
foreach {group count} $sorted_groups {
  lappend rows "port $group" $count
}
lappend rows $block_class [dict get $classes 2] "other paths" [dict get $classes 3]
foreach {name count} $rows {
  lappend lines [format "%-24s %8d %6.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
lappend lines ""
lappend lines "buffers with endpoints in more than one class $mixed"
lappend lines ""
lappend lines [format "%-24s %8s" "largest port groups" count]
foreach {group count} [lrange $sorted_groups 0 9] {
  lappend lines [format "%-24s %8d" $group $count]
}

foreach line $lines {
  puts $line
}
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
