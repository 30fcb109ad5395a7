# Release 1.3 in metal: spare gates that drop reports without a measurement
source flow/load.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

# Port registers
proc register_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match SDFHx1_* [[$inst getMaster] getName]]} {
    error "no scan flop $name"
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$name/QN drives no net"
  }
  return $net
}

foreach k {0 1 2 3 4 5 6 7 8 9 10 11} {
  set signal(rsrp_n$k) [register_output "u_meas.port_rsrp_q\[$k\]\$_DFF_P_"]
}
foreach k {4 5 6 7 8 9} {
  set signal(id_n$k) [register_output "u_meas.port_id_q\[$k\]\$_DFF_P_"]
}

# Type gate. Its inputs reach the four type registers' QN nets, directly or
# through one inverter, and it drives one input of the push gate.
set type_nets {}
foreach k {0 1 2 3} {
  lappend type_nets [register_output "u_meas.port_type_q\[$k\]\$_DFF_P_"]
}
proc input_sources {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    lappend sources $net
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match INVx* [[[$driver getInst] getMaster] getName]]} {
        lappend sources [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  return $sources
}

set type_gates {}
foreach inst [$block getInsts] {
  if {![string match AND5x* [[$inst getMaster] getName]]} {
    continue
  }
  set sources [input_sources $inst]
  set reached 0
  foreach net $type_nets {
    if {$net in $sources} {
      incr reached
    }
  }
  if {$reached == 4} {
    lappend type_gates $inst
  }
}
if {[llength $type_gates] != 1} {
  error "[llength $type_gates] AND5 gates reach all four type registers, one expected"
}
set type_gate [lindex $type_gates 0]
set type_valid [[$type_gate findITerm Y] getNet]
set loads {}
foreach iterm [$type_valid getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || [llength [$type_valid getBTerms]] != 0} {
  error "[$type_valid getName] has [llength $loads] loads and [llength [$type_valid getBTerms]] ports, one load expected"
}
set push_input [lindex $loads 0]
set push_gate [$push_input getInst]
if {![string match AND3x* [[$push_gate getMaster] getName]]} {
  error "[$type_valid getName] feeds [$push_gate getName] ([[$push_gate getMaster] getName]), not an AND3"
}
set push [[$push_gate findITerm Y] getNet]
set signal(type_valid) $type_valid

# Names of 1.2's netlist, for a cross-check only
foreach {found expected} [list [$type_gate getName] u_meas._0190_ [$type_valid getName] u_meas._0079_ \
                            [$push_gate getName] u_meas._0192_ [$push getName] u_meas._0081_] {
  if {$found ne $expected} {
    error "found $found where 1.2's netlist has $expected"
  }
}
puts "Type gate [$type_gate getName], output [$type_valid getName] into\
  [$push_gate getName]/[[$push_input getMTerm] getName], push [$push getName] with\
  [llength [$push getITerms]] pins"

# Spare gates of the change. Each entry gives the instance, its master, the
# pins that leave the tie net with their signals, the output net and its
# role. The port registers have only QN, so rsrp_n<k> and id_n<k> carry the
# inverted bits. Pins not named stay on the tie net, so an OAI22 with A2 and
# B2 low is a NAND2 of A1 and B1, and an AOI22 with B1 and B2 low a NAND2 of
# A1 and A2.
set gates {
  spare_8_INVx1_0    INVx1_ASAP7_75t_L   {A rsrp_n11}                      eco_rsrp11
    "RSRP bit 11"
  spare_8_NAND2x1_0  NAND2x1_ASAP7_75t_L {A eco_rsrp11 B rsrp_n10}         eco_rsrp_pair0
    "low when RSRP bits 11:10 are 2'b10"
  spare_8_NAND2x1_1  NAND2x1_ASAP7_75t_L {A rsrp_n9 B rsrp_n8}             eco_rsrp_pair1
    "low when RSRP bits 9:8 are zero"
  spare_8_NAND2x1_2  NAND2x1_ASAP7_75t_L {A rsrp_n7 B rsrp_n6}             eco_rsrp_pair2
    "low when RSRP bits 7:6 are zero"
  spare_8_OAI22x1_0  OAI22x1_ASAP7_75t_L {A1 rsrp_n5 B1 rsrp_n4}           eco_rsrp_pair3
    "low when RSRP bits 5:4 are zero"
  spare_8_OAI22x1_1  OAI22x1_ASAP7_75t_L {A1 rsrp_n3 B1 rsrp_n2}           eco_rsrp_pair4
    "low when RSRP bits 3:2 are zero"
  spare_8_AOI22x1_0  AOI22x1_ASAP7_75t_L {A1 rsrp_n1 A2 rsrp_n0}           eco_rsrp_pair5
    "low when RSRP bits 1:0 are zero"
  spare_8_NOR2x1_0   NOR2x1_ASAP7_75t_L  {A id_n9 B id_n8}                 eco_id_pair0
    "high when cell id bits 9:8 are ones"
  spare_8_NOR2x1_1   NOR2x1_ASAP7_75t_L  {A id_n7 B id_n6}                 eco_id_pair1
    "high when cell id bits 7:6 are ones"
  spare_8_NOR2x1_2   NOR2x1_ASAP7_75t_L  {A id_n5 B id_n4}                 eco_id_pair2
    "high when cell id bits 5:4 are ones"
  spare_17_NOR2x1_0  NOR2x1_ASAP7_75t_L  {A eco_rsrp_pair0 B eco_rsrp_pair1} eco_rsrp_nibble2
    "high when RSRP bits 11:8 are 4'b1000"
  spare_17_NOR2x1_1  NOR2x1_ASAP7_75t_L  {A eco_rsrp_pair2 B eco_rsrp_pair3} eco_rsrp_nibble1
    "high when RSRP bits 7:4 are zero"
  spare_17_NOR2x1_2  NOR2x1_ASAP7_75t_L  {A eco_rsrp_pair4 B eco_rsrp_pair5} eco_rsrp_nibble0
    "high when RSRP bits 3:0 are zero"
  spare_17_NAND2x1_0 NAND2x1_ASAP7_75t_L {A eco_rsrp_nibble2 B eco_rsrp_nibble1} eco_rsrp_upper_n
    "low when RSRP bits 11:4 are 8'h80"
  spare_17_NAND2x1_1 NAND2x1_ASAP7_75t_L {A eco_id_pair0 B eco_id_pair1}   eco_id_upper_n
    "low when cell id bits 9:6 are ones"
  spare_17_INVx1_0   INVx1_ASAP7_75t_L   {A eco_rsrp_upper_n}              eco_rsrp_upper
    "high when RSRP bits 11:4 are 8'h80"
  spare_17_INVx1_1   INVx1_ASAP7_75t_L   {A eco_id_upper_n}                eco_id_upper
    "high when cell id bits 9:6 are ones"
  spare_17_AOI22x1_0 AOI22x1_ASAP7_75t_L {A1 eco_rsrp_upper A2 eco_rsrp_nibble0 B1 eco_id_upper B2 eco_id_pair2}
    eco_keep
    "low when RSRP is 0x800 or cell id is above 1007"
  spare_17_NAND2x1_2 NAND2x1_ASAP7_75t_L {A type_valid B eco_keep}         eco_push_valid_n
    "low when a valid type 0x1 report is kept"
  spare_17_INVx1_2   INVx1_ASAP7_75t_L   {A eco_push_valid_n}              eco_push_valid
    "push qualifier, in place of the type gate's output at the push gate"
}

# Every spare must still be unused: inputs on its cluster's tie net and the
# output open
foreach {name master inputs output role} $gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], the change needs a $master"
  }
  regexp {^spare_(\d+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low_0")} {
      error "$name/[[$iterm getMTerm] getName] is not on spare_${cluster}_low_0"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "$name/[[$iterm getMTerm] getName] already drives [$net getName]"
    }
  }
  if {[info exists signal($output)]} {
    error "$output is named twice"
  }
  set signal($output) [odb::dbNet_create $block $output]
}

# Connections. The spare gates and tie nets are dont_touch, and odb refuses
# to connect a pin to or from them, so the flag is lifted for each edit and
# set again after it.
set changed {}
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set lifted {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changed $old
  }
  $iterm connect $net
  lappend ::changed $net
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}

foreach {name master inputs output role} $gates {
  set inst [$block findInst $name]
  foreach {pin source} $inputs {
    if {![info exists signal($source)]} {
      error "$name/$pin: no signal $source"
    }
    reconnect [$inst findITerm $pin] $signal($source)
  }
  reconnect [$inst findITerm Y] $signal($output)
}
reconnect $push_input $signal(eco_push_valid)

set changed [lsort -unique $changed]
if {[llength [$block getInsts]] != $cells_before} {
  error "the change added or removed cells"
}

# Report of the spares used, read by the views of 1.3
set report [open [layout_file eco_spares_used.tsv] w]
puts $report "# Generated by flow/metal_eco.tcl from the change table"
puts $report "instance\tcell\tx_um\ty_um\toutput\tinputs\trole"
foreach {name master inputs output role} $gates {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  regexp {^spare_(\d+)_} $name -> cluster
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [[$iterm getNet] getName]
      if {$net eq "spare_${cluster}_low_0"} {
        set net TIE_NET
      }
      lappend pins "[[$iterm getMTerm] getName]=$net"
    }
  }
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name $master [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $output [join [lsort $pins] ,] $role]
}
close $report

# The changed nets lose their wires and are routed again in a session of
# their own. The DEF does not carry dont_touch, so the flags are listed for
# the session that reads the result back.
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set report [open [layout_file eco_nets.txt] w]
puts $report "# Generated by flow/metal_eco.tcl, the nets to route again"
foreach net $changed {
  puts $report [$net getName]
}
close $report

set report [open [layout_file eco_dont_touch.txt] w]
puts $report "# Generated by flow/metal_eco.tcl, the dont_touch cells and nets of the start"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $report "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $report "net [$net getName]"
  }
}
close $report

puts "Metal ECO: [expr {[llength $gates] / 5}] spare gates, [llength $changed] nets to route:\
  [lmap net $changed {$net getName}]"
write_def [layout_file eco_patched.def]
