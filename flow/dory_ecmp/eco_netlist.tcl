# the new netlist with the scan links and register kinds of the routed top that it goes into
foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_NETLIST)
link_design dory_ecmp
source $::env(ECO_SCAN_SWAP)

set block [ord::get_db_block]
set db [ord::get_db]

proc output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no flop $name in the new netlist" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "flop $name drives no net"
}

proc source_net {kind name} {
  switch $kind {
    flop { return [output_net $name] }
    port {
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      return [$bterm getNet]
    }
    default { error "scan link from a $kind ($name)" }
  }
}

proc link {inst net} {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} { error "[$inst getName] has no scan input" }
  if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
  $scan_in connect $net
}

# register kinds and links of the routed top
set kinds 0
set links 0
set linked {}
set file [open $::env(ECO_SCAN_MAP)]
while {[gets $file line] >= 0} {
  lassign $line what name kind source inverted
  switch $what {
    kind {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "$name of the routed top is not in the new netlist" }
      set master [$db findMaster $kind]
      if {[[$inst getMaster] getName] ne $kind} {
        if {![$inst swapMaster $master]} { error "$name can't take $kind" }
        incr kinds
      }
    }
    link {
      if {$inverted} { error "inverted scan link into $name" }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "$name of the routed top is not in the new netlist" }
      link $inst [source_net $kind $source]
      dict set linked $name [list $kind $source]
      incr links
    }
    port {
      if {![regexp {^scan_out\[(3[2-9])\]$} $name]} continue
      if {$inverted} { error "inverted scan link into $name" }
      set bterm [$block findBTerm $name]
      set old [$bterm getNet]
      $bterm disconnect
      $bterm connect [source_net $kind $source]
      if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        odb::dbNet_destroy $old
      }
      incr links
    }
  }
}
close $file

# The flops that the edit adds are left out of the chains and the scan-enable tree here, and are
# stitched once the layout has placed them (eco_stitch.tcl).
set added 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [dict exists $linked [$inst getName]]} continue
  [$inst findITerm SE] disconnect
  incr added
}

if {$added != $::env(ECO_NEW_FLOP_COUNT)} { error "$added new flops, not $::env(ECO_NEW_FLOP_COUNT)" }
puts "eco netlist: $kinds kinds set, $links links, $added new flops left for the stitch"
write_verilog $::env(ECO_OUT)
