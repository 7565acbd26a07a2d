# LOAD
# SCAN_INPUT is a placed or routed database, or a netlist that is linked
# against SCAN_LEFS under the name SCAN_DESIGN.
set input $::env(SCAN_INPUT)
if { [file extension $input] == ".odb" } {
  read_db $input
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(SCAN_DESIGN)
}
set block [ord::get_db_block]

# CHAINS OF HARD BLOCKS
# Each line of SCAN_BLOCK_CHAINS is a chain of the block master, as written
# below, and a chain through a block instance takes its flops and inverters.
array set block_flops {}
array set block_inverters {}
if { [info exists ::env(SCAN_BLOCK_CHAINS)] } {
  set stream [open $::env(SCAN_BLOCK_CHAINS)]
  while { [gets $stream line] >= 0 } {
    regexp {^chain (\d+) source (\S+) flops (\d+) inverters (\d+)} $line -> block_chain block_source flops inverters
    if { $block_source != "scan_in\[$block_chain\]" } {
      utl::warn FLW 951 "block chain $block_chain is broken, so every chain through it is too"
      continue
    }
    set block_flops($block_chain) $flops
    set block_inverters($block_chain) $inverters
  }
  close $stream
}

proc net_drivers { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# CHAIN TRACE
# Each chain is followed backwards from its scan_out port to the port that
# feeds it, through scan flops (SI to QN, inverting), lockup latches (D to Q),
# buffers, inverters and the scan ports of hard blocks.
set chains_file [open $::env(SCAN_CHAINS) w]
set step_limit [llength [$block getInsts]]
set latches 0
for { set chain 0 } { [set port [$block findBTerm "scan_out\[$chain\]"]] != "NULL" } { incr chain } {
  set flops 0
  set inverters 0
  set blocks 0
  set source -
  set end "open"
  set net [$port getNet]
  set steps 0
  while { $net != "NULL" } {
    if { [incr steps] > $step_limit } {
      set end "loop"
      break
    }
    set input_port ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set input_port [$bterm getName]
      }
    }
    if { $input_port != "" } {
      if { [string match {scan_in\[*\]} $input_port] } {
        set source $input_port
        set end ""
      } else {
        set end "port $input_port"
      }
      break
    }

    set drivers [net_drivers $net]
    if { [llength $drivers] != 1 } {
      set end "[llength $drivers] drivers on net [$net getName]"
      break
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set next ""
    if { [string match SDFH* $master] && $pin == "QN" } {
      incr flops
      set next SI
    } elseif { [regexp {^(BUF|HB)} $master] && $pin == "Y" } {
      set next A
    } elseif { [string match DLL* $master] && $pin == "Q" } {
      incr latches
      set next D
    } elseif { [regexp {^(INV|CKINV)} $master] && $pin == "Y" } {
      incr inverters
      set next A
    } elseif { [regexp {^scan_out\[([0-9]+)\]$} $pin -> block_chain] && [info exists block_flops($block_chain)] } {
      incr flops $block_flops($block_chain)
      incr inverters $block_inverters($block_chain)
      incr blocks
      set next "scan_in\[$block_chain\]"
    }
    if { $next == "" } {
      set end "$master [$inst getName] pin $pin"
      break
    }
    set net [[$inst findITerm $next] getNet]
    if { $net == "NULL" } {
      set end "$master [$inst getName] pin $next open"
    }
  }
  puts $chains_file "chain $chain source $source flops $flops inverters $inverters blocks $blocks end $end"
}
close $chains_file
utl::info FLW 952 "[$block getName]: $chain chains traced to $::env(SCAN_CHAINS)"
utl::info FLW 954 "[$block getName]: $latches lockup latches on the chains"

# PORT NAME CLASHES
# A net that keeps a port's name after the port has moved to another net is
# written under that name, so its driver would short the port in the netlist.
# Such a net is renamed here, which leaves the connectivity unchanged.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if { $port != "NULL" && [$port getNet] != $net } {
    utl::warn FLW 953 "net [$net getName] is not on port [$port getName], written as [$net getName]_without_port"
    $net rename "[$net getName]_without_port"
  }
}

# PHYSICAL-ONLY MASTERS
# Taps, fillers and decaps have no signal pins and no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
utl::info FLW 950 "[$block getName]: [llength [$block getInsts]] instances written to $::env(SCAN_NETLIST)"
