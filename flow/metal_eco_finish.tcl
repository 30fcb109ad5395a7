# Final layout of the 1.3 change, checked and written as database, DEF and netlist
source flow/load.tcl
source flow/route_check.tcl

read_def [layout_file eco_spliced.def]
set block [ord::get_db_block]

# Supply pins last, as in 1.2's database. A DEF lists them first, so they
# are made again after the signal pins to keep the abstract's pin order.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply pin $name"
  }
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set use [$bterm getSigType]
  set special [$bterm isSpecial]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $use
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# dont_touch flags of the edit session
set channel [open [layout_file eco_dont_touch.txt]]
set flagged 0
foreach line [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*] {
  if {![regexp {^(inst|net) (.+)$} $line -> kind name]} {
    error "eco_dont_touch.txt: unreadable line $line"
  }
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "eco_dont_touch.txt: no $kind $name"
  }
  $object setDoNotTouch 1
  incr flagged
}
close $channel
puts "dont_touch set again on $flagged objects"

# Router rules on the whole layout, as at finishing
check_route_rules [layout_file eco_check_drc.rpt]

set antennas [check_antennas -report_file [layout_file eco_antenna.rpt]]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

write_db [layout_file 9_finish.odb]
write_def [layout_file final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [layout_file final.v]
