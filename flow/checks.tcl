set block [ord::get_db_block]
set faults 0

# UNCONSTRAINED ENDPOINTS
# An output port that carries a generated clock has no data check and is
# passed over. An endpoint that only a path delay bounds, from a port without
# an input delay, is listed by the setup check but timed all the same.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  if {$endpoint in $clock_ports} {
    continue
  }
  set pins [get_pins -quiet $endpoint]
  if {$pins != "" && [find_timing_paths -to $pins] != ""} {
    continue
  }
  puts "check: unconstrained endpoint $endpoint"
  incr faults
}

# MACROS
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.48]
set row_height [ord::microns_to_dbu 3.78]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    puts "check: macro $name is off the Metal2 pitch or the row grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not joined"
      incr faults
    }
  }
}
# The chip is fed from its pads, which are cells, so nets without ports count.
# Cells are judged by their supply pins alone until they are legalized.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
    puts "check: grid of $net: $message"
    incr faults
  }
}

if {$faults > 0} {
  error "$faults stage check faults"
}
