read_db $::env(FINAL_RESULTS)/6_final.odb
set block [ord::get_db_block]

proc plain { name } {
  string map { \\ "" } $name
}

# supply sets of the project's power intent, and each domain's cells in the netlist
set stream [open $::env(PROJECT_ROOT)/upf/dakara_sq.upf]
set commands [split [string map { "\\\n" "" } [read $stream]] "\n"]
close $stream
set supply_of {}
foreach command $commands {
  if { [lindex $command 0] == "create_supply_set" } {
    foreach { option value } [lrange $command 2 end] {
      if { $option == "-function" && [lindex $value 0] == "power" } {
        dict set supply_of [lindex $command 1] [lindex $value 1]
      }
    }
  }
}
set cells {}
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  set signals [lmap mterm [[$inst getMaster] getMTerms] {
    expr { [$mterm getSigType] in { POWER GROUND } ? [continue] : 1 } }]
  if { $power != "NULL" && [llength $signals] > 0 } {
    dict lappend cells [[$power getNet] getName] [plain [$inst getName]]
  }
}

# every wire out of the region ends on a clamp, an AND for 0 or an OR for 1
set vdd_switched [$block findNet VDD_SW]
set crossings {}
set controls {}
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  if { $power == "NULL" || [$power getNet] == $vdd_switched } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set driver_power [[$driver getInst] findITerm VDD]
      if { ![$driver isOutputSignal] || $driver_power == "NULL" || [$driver_power getNet] != $vdd_switched } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [string match AND2x* $master] && [[$iterm getMTerm] getName] == "A" } {
        set clamp 0
      } elseif { [string match OR2x* $master] && [[$iterm getMTerm] getName] == "A" } {
        set clamp 1
      } else {
        utl::error FLW 930 "[$inst getName] ($master) takes [$net getName] from the switched region unclamped"
      }
      dict lappend crossings $clamp [plain "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]

      # the clamp's enable, back through buffers and inverters to the gate that makes it
      set inverted 0
      set enable [[$inst findITerm B] getNet]
      while { 1 } {
        set source [lindex [lmap candidate [$enable getITerms] {
          expr { [$candidate isOutputSignal] ? $candidate : [continue] } }] 0]
        set source_master [[$source getInst] getMaster]
        if { $source == "" || ![regexp {^(BUF|HB|INV|CKINV)} [$source_master getName] -> kind] } {
          break
        }
        set inverted [expr { $inverted ^ [string match *INV $kind] }]
        set enable [[[$source getInst] findITerm A] getNet]
      }
      # an AND clamps while its enable is low, an OR while it is high
      set enable_sense [expr { ($clamp ^ $inverted) ? "high" : "low" }]
      dict set controls $clamp "[plain [$enable getName]] $enable_sense" 1
    }
  }
}
foreach clamp { 0 1 } {
  if { ![dict exists $controls $clamp] || [dict size [dict get $controls $clamp]] != 1 } {
    utl::error FLW 931 "clamps to $clamp have no single enable: [dict get $controls $clamp]"
  }
  lassign [lindex [dict keys [dict get $controls $clamp]] 0] signal($clamp) sense($clamp)
}
utl::info FLW 932 [format "isolation: %d wires clamped to 0 (%s %s), %d to 1 (%s %s)" \
  [llength [dict get $crossings 0]] $signal(0) $sense(0) [llength [dict get $crossings 1]] $signal(1) $sense(1)]

# the power intent with the names of the flat netlist
proc block_list { names } {
  return "\{\n    [join $names "\n    "]\n  \}"
}
set lines [list "# power intent of dakara_sq for the flat netlist, written by flow/views/upf.tcl from upf/dakara_sq.upf" ""]
foreach command $commands {
  set word [lindex $command 0]
  if { $word == "" || [string match "#*" $word] } {
    continue
  }
  if { $word == "create_power_domain" && [lsearch $command -elements] >= 0 } {
    set at [lsearch $command -supply]
    set supply [lindex [lindex $command $at+1] 1]
    set elements [dict get $cells [dict get $supply_of $supply]]
    lappend lines "create_power_domain [lindex $command 1] -supply [list [lindex $command $at+1]] -elements [block_list $elements]"
  } elseif { $word == "set_isolation" } {
    set options [dict create {*}[lrange $command 2 end]]
    set clamp [dict get $options -clamp_value]
    dict set options -isolation_signal $signal($clamp)
    dict set options -isolation_sense $sense($clamp)
    if { [dict exists $options -elements] } {
      dict set options -elements [dict get $crossings $clamp]
    }
    if { [dict exists $options -exclude_elements] } {
      dict set options -exclude_elements [dict get $crossings [expr { 1 - $clamp }]]
    }
    set line "set_isolation [lindex $command 1]"
    dict for { option value } $options {
      if { $option in { -elements -exclude_elements } } {
        append line " \\\n  $option [block_list $value]"
      } else {
        append line " \\\n  $option [list $value]"
      }
    }
    lappend lines $line
  } else {
    lappend lines $command
  }
}
set stream [open $::env(VIEWS_DIR)/dakara_sq.upf w]
puts $stream [join $lines "\n"]
close $stream
