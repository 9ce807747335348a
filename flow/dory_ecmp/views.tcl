# One corner a session: with several corners loaded, the fast model gets the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
source $::env(VIEW_WIRE_RC)

# Port budgets count from the mean arrival of the tree, so the constraints are read with the routed
# wires in place, and the wires again for the loads that the constraints set.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns

# timing model
if {$::env(VIEW_LIB) ne ""} {
  write_timing_model -library_name dory_ecmp_$::env(VIEW_CORNER) -cell_name dory_ecmp $::env(VIEW_LIB)
}

# abstract
# The supply nets have no ports, so the abstract would take every special wire of both rails, on all
# nine layers, as its supply pins. Ports on the top layer's straps alone are added for it in this
# session, and the database is never written.
if {$::env(VIEW_LEF) ne ""} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} { error "$name has no strap on $::env(VIEW_SUPPLY_LAYER)" }
    puts "$name: $straps straps on $::env(VIEW_SUPPLY_LAYER)"
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# constraints as plain numbers
# Each port delay that counts from a reference register is written from the clock pin instead, with
# the register's arrival at this corner added to an input's delay and taken from an output's. An input
# takes the late arrival for its maximum and the early one for its minimum, as the reference gives
# them, so inputs time exactly as before. An output takes the early arrival for its maximum and the
# late one for its minimum, which loses the credit for the clock path that the reference shares with
# the launching register: outputs read pessimistic by up to that credit, never optimistic.
if {$::env(VIEW_WRITTEN_SDC) ne ""} {
  set raw $::env(VIEW_WRITTEN_SDC).raw
  write_sdc $raw

  proc reference_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising arrival at $pin"
    }
    list $clock $early $late
  }

  set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  set arrivals [dict create]
  set input [open $raw]
  set lines {}
  set folded 0
  while {[gets $input line] >= 0} {
    if {[string first -reference_pin $line] < 0} {
      lappend lines $line
      continue
    }
    if {![regexp $pattern $line -> command delay before pin after] || [string first -clock_fall $line] >= 0} {
      error "reference not understood: $line"
    }
    if {![dict exists $arrivals $pin]} { dict set arrivals $pin [reference_arrival $pin] }
    lassign [dict get $arrivals $pin] clock early late
    if {[string first "\[get_clocks \{$clock\}\]" $before] < 0} { error "the reference $pin belongs to another clock in: $line" }
    set maximum [regexp { -max } " $before "]
    if {$maximum == [regexp { -min } " $before "]} { error "neither -max nor -min alone in: $line" }
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($maximum ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($maximum ? $early : $late)}]
    }
    lappend lines [format "%s %.4f %s %s" $command $delay $before $after]
    incr folded
  }
  close $input
  if {!$folded} { error "no port delay counts from a reference register" }

  set output [open $::env(VIEW_WRITTEN_SDC) w]
  puts $output "# corner $::env(VIEW_CORNER): port delays count from the clock pins, the budgets from these registers"
  dict for {pin entry} $arrivals {
    lassign $entry clock early late
    puts $output [format "# %s early %.1f ps, late %.1f ps at %s" $clock $early $late $pin]
  }
  puts $output [join $lines \n]
  close $output
  file delete $raw
  puts "$folded port delays folded into $::env(VIEW_WRITTEN_SDC)"
}
