set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock trunk and the scan-enable tree are placed by their own scripts and held with dont_touch.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  return [center $inst]
}

proc clamp {value low high} { return [expr {max($low, min($high, $value))}] }

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Whether a repeater outside every fence serves only its stage: each load is a register of the
# stage, the partition below it, or another such repeater.
proc serves_stage {inst group bank depth} {
  if {$depth > 8 || [$inst getGroup] ne "NULL" || ![is_repeater $inst]} { return 0 }
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return 0 }
  set loads [loads_of $net]
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} { return 0 }
  foreach iterm $loads {
    set load [$iterm getInst]
    if {$load eq $bank || [$load getGroup] eq $group} continue
    if {![serves_stage $load $group $bank [expr {$depth + 1}]]} { return 0 }
  }
  return 1
}

# south stages
# Their fences take every row of the middle channel above the partition, and the legalizer keeps
# other cells out of a fence. The inverters after the stage registers, the buffers that repair adds
# to the stage nets and the last repeaters of the wires from the strip therefore went to the 12 um
# gaps at the fences' ends, and their nets ran along the channel to the gap and back. These cells
# join their stage's fence beside the pin that they serve, and the other repeaters of a wire from the
# strip move into the strip above its register, so that the wire drops straight across the north row.
set north_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set north_top [expr {max($north_top, [[$inst getBBox] yMax])}] }
}
set strip_floor [expr {$north_top + round(2.0 * $dbu)}]
set above_stages [expr {$strip_floor + round(6.0 * $dbu)}]

set joined 0
set lifted 0
foreach group [$block getGroups] {
  if {![regexp {^stage([0-7])$} [$group getName] -> number]} continue
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set fence [lindex [$region getBoundaries] 0]
  if {[$fence yMax] >= $north_top} continue
  set bank [$block findInst u_bank$number]
  set fx0 [expr {[$fence xMin] + round(0.5 * $dbu)}]
  set fx1 [expr {[$fence xMax] - round(0.5 * $dbu)}]
  set fy0 [expr {[$fence yMin] + round(0.3 * $dbu)}]
  set fy1 [expr {[$fence yMax] - round(0.3 * $dbu)}]

  # output side: inverters and buffers between a register and its partition pin
  set pending [$group getInsts]
  while {[llength $pending] > 0} {
    set next {}
    foreach member $pending {
      set net [output_net $member]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        if {![serves_stage $load $group $bank 0]} continue
        set points [list [center $member]]
        foreach far [loads_of [output_net $load]] { lappend points [pin_center $far] }
        set sx 0
        set sy 0
        foreach point $points { lassign $point px py; incr sx $px; incr sy $py }
        set count [llength $points]
        place_at $load [clamp [expr {$sx / $count}] $fx0 $fx1] [clamp [expr {$sy / $count}] $fy0 $fy1]
        $group addInst $load
        lappend next $load
        incr joined
      }
    }
    set pending $next
  }

  # input side: repeaters below the strip on a wire into the stage
  foreach member [$group getInsts] {
    foreach iterm [$member getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      set chain {}
      set source_y 0
      while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lassign [pin_center $driver] x source_y
        if {[$inst getGroup] ne "NULL" || ![is_repeater $inst] || $source_y >= $north_top} break
        if {[llength [loads_of $net]] != 1 || [llength [$net getBTerms]] > 0} break
        lappend chain $inst
        set net [input_net $inst]
        if {$net eq "NULL"} break
      }
      if {[llength $chain] == 0} continue
      lassign [center $member] mx my
      set x [clamp $mx $fx0 $fx1]
      set y [clamp $my $fy0 $fy1]
      # Only the repeater next to the register stays in the channel when the wire comes from the
      # strip. The rest wait in the strip above, so the wire drops straight down on M7.
      set inside [expr {$source_y >= $north_top ? 1 : [llength $chain]}]
      foreach inst [lrange $chain 0 [expr {$inside - 1}]] {
        place_at $inst $x $y
        $group addInst $inst
        incr joined
      }
      foreach inst [lrange $chain $inside end] {
        place_at $inst $x $above_stages
        incr lifted
      }
    }
  }
}
puts "channel: $joined cells joined the south stages' fences, $lifted repeaters moved into the strip"

if {$joined + $lifted > 0} {
  detailed_placement
}
