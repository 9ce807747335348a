set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 2.0

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Each region holds the registers whose names start with one of the given prefixes. The placer keeps
# every other cell out of a region, so the boxes are sized to what their members need.
proc guide {name box prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set cell [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $cell]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "region $name matches no cell" }
  puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count {*}$box]
}

# bank and return stages
# A north-row bank's stages sit in the strip right above it and a south-row bank's in the middle
# channel right above it, so that every bank sees the same short path to and from its stages.
foreach inst [$block getInsts] {
  if {![regexp {^u_bank([0-7])$} [$inst getName] -> bank]} continue
  set box [$inst getBBox]
  set x0 [expr {[microns [$box xMin]] + $halo}]
  set x1 [expr {[microns [$box xMax]] - $halo}]
  set bottom [expr {[microns [$box yMax]] + $halo}]
  set stages [list "g_stage\[$bank\].u_bank_stage." "g_stage\[$bank\].u_return_stage."]
  set height [expr {$bank < 4 ? 5.4 : 8.1}]
  guide stage$bank [list $x0 $bottom $x1 [expr {$bottom + $height}]] $stages
}

# result FIFOs
# The eight per-bank result FIFOs sit together in the middle of the strip, under the result lanes that
# read them, so that only the plain register transfer from each return stage crosses the die.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ecmp_bank"} {
    set strip_bottom [expr {max($strip_bottom, [microns [[$inst getBBox] yMax]] + $halo)}]
  }
}
guide reorder [list [expr {$middle - 120}] [expr {$strip_bottom + 5.4}] [expr {$middle + 120}] [expr {$strip_bottom + 16.2}]] \
  [list "u_reorder.g_fifo\["]

# table-write arbiter
# Its write data goes to all eight bank stages. Left to itself the placer put it at the west end of the
# middle channel, where its data nets ran the length of the channel. It is held in the middle of the
# strip, equally near all eight stages.
guide arbiter [list [expr {$middle - 40}] [expr {$strip_bottom + 16.2}] [expr {$middle + 40}] [expr {$strip_bottom + 24.3}]] \
  [list "u_table_arbiter."]

# table-write issue registers
# Each column's two issue copies sit in the strip above the east half of its north partition, where
# both partitions of the column have their table-write pins, so the south copy's wires drop straight
# down across the north partition to the middle channel.
foreach inst [$block getInsts] {
  if {![regexp {^u_bank([0-3])$} [$inst getName] -> column]} continue
  set box [$inst getBBox]
  set x0 [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 + 1.0}]
  set x1 [expr {[microns [$box xMax]] - 2.5}]
  set copies [list "u_table_arbiter.g_issue\[$column\]." "u_table_arbiter.g_issue\[[expr {$column + 4}]\]."]
  guide issue$column [list $x0 [expr {$strip_bottom + 24.3}] $x1 [expr {$strip_bottom + 29.7}]] $copies
}

# sides of the die below the strip
# They hold no cells but taps. A south-row queue placed there, at the height of the middle channel,
# drew its stage's request registers to the channel's end, far from their partition pins, and the
# channel's end then ran out of horizontal tracks. The blockages are soft, since the taps and end caps
# stand in them already.
set west_edge ""
set east_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ecmp_bank"} continue
  set box [$inst getBBox]
  if {$west_edge eq "" || [$box xMin] < $west_edge} { set west_edge [$box xMin] }
  if {$east_edge eq "" || [$box xMax] > $east_edge} { set east_edge [$box xMax] }
}
set strip_floor [expr {round(($strip_bottom - $halo) * $dbu)}]
foreach box [list [list [$die xMin] [$die yMin] $west_edge $strip_floor] [list $east_edge [$die yMin] [$die xMax] $strip_floor]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
puts [format "side blockages below %.1f um" [microns $strip_floor]]
