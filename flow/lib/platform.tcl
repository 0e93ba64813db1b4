set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# flavors are named by the cell suffix: R, L, SL
proc cell_flavors {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set flavors {}
  foreach {match flavor} [regexp -all -inline {_ASAP7_75t_(SL|R|L)\M} $text] {
    if {$flavor ni $flavors} {
      lappend flavors $flavor
    }
  }
  if {"R" ni $flavors} {
    lappend flavors R
  }
  return $flavors
}

proc read_physical {flavors macros} {
  global lef_dir
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $macro
  }
}

# one file a cell group; the oldest release where several are shipped
proc read_timing {corner tag flavors macro_libs} {
  global lib_dir
  set vt [dict create R RVT L LVT SL SLVT]
  set files {}
  foreach flavor $flavors {
    set name [dict get $vt $flavor]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach file [concat $files $macro_libs] {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}
