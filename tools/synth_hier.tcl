# LIBRARIES
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(LIB_STDCELL_SLOW)
foreach lib $::env(LIB_MACROS_SLOW) {
  read_liberty $lib
}
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_STDCELL)
set_thread_count $::env(THREADS)

# SOURCES
# With no module to keep, the design is built flat as in the flow.
set blackboxes [lsearch -all -inline -not [split $::env(SYNTH_BLACKBOX) " "] {}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
set kept [lsearch -all -inline -not [split $::env(SYNTH_KEEP) " "] {}]
if {[llength $kept] > 0} {
  set_keep_hierarchy {*}$kept
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)

# REGISTERS AND KEPT CELLS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
set out $::env(SYNTH_OUT)
file mkdir $out
synthesize -effort medium
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/synth.v

# SUB-BLOCKS
# Registers go to a sub-block by their RTL name below the unit, first match
# first. Gates carry no RTL name, so each goes to the one sub-block whose
# registers it feeds, else to the one sub-block whose registers feed it, else
# it counts as shared. A gate that reads only the unit and feeds only other
# units is the unit's own. The refinements then move gates by what they read and
# feed, where a register's input logic holds two sub-blocks.
set unit $::env(BREAKDOWN_UNIT)
set blocks {
  multiplier       "18 x 18 multiplier, array and product"
                   {u_engine/product}
  operands         "multiplier operand select"
                   {u_engine/mul_a u_engine/mul_b}
  monomials        "lag monomials (dx, dy and their five products)"
                   {u_engine/cur_dx u_engine/cur_dy u_engine/next_dx u_engine/next_dy}
  phase_weights    "phase weight u and its products u dx, u dy"
                   {u_engine/cur_phase_weight u_engine/cur_phase_dx u_engine/cur_phase_dy}
  accumulator      "solver accumulator, 66 bits"
                   {u_engine/solver_acc}
  divider          "divider, two quotient bits a cycle"
                   {u_engine/divide_*}
  ring             "sum ring, 14 x 32 bits"
                   {u_engine/sums}
  solver_operands  "solver operand registers, 2 x 32 bits"
                   {u_engine/reg_x u_engine/reg_y}
  weights          "magnitude weights and levels"
                   {u_engine/square u_engine/distance u_engine/exponent u_engine/next_*
                    u_engine/cur_level u_engine/cur_weight u_engine/cur_valid u_engine/cur_phase
                    u_engine/fetch_word u_engine/zero_level}
  results          "offsets, results and flags"
                   {u_engine/vx u_engine/vy u_engine/pitch u_engine/roll u_engine/fit_status
                    u_engine/pitch_fit u_engine/roll_fit u_engine/d0x u_engine/d0y u_engine/gain
                    u_engine/settled_* u_engine/flag_*}
  normalize        "conversion, absolute values, leading one and shift"
                   {u_engine/u_convert/neg_i u_engine/u_convert/neg_q u_engine/u_convert/lead
                    u_engine/u_convert/empty}
  cordic_x         "conversion, CORDIC x"
                   {u_engine/u_convert/x}
  cordic_y         "conversion, CORDIC y"
                   {u_engine/u_convert/y}
  cordic_z         "conversion, CORDIC angle and step"
                   {u_engine/u_convert/z u_engine/u_convert/step}
  logarithm        "conversion, logarithm"
                   {u_engine/u_convert/top u_engine/u_convert/index}
  phase            "conversion, phase"
                   {u_engine/u_convert/angle_q12}
  convert_control  "conversion, sequencing"
                   {u_engine/u_convert/*}
  scratch_port     "scratch port registers and muxes"
                   {u_engine/sram_*}
  collar           "scratch BIST collar"
                   {u_collar/*}
  macro            "scratch SRAM macro and its ties"
                   {u_scratch/*}
  arbiter          "readout arbiter"
                   {u_arbiter/*}
  clock_gates      "clock gates and their enables"
                   {*u_cell}
  control          "sequencer, microcode and lag stepping"
                   {*}
}
set labels {}
foreach {block label patterns} $blocks {
  dict set labels $block $label
}
dict set labels boundary "gates of the unit that serve only other units"
dict set labels shared "gates shared between sub-blocks"
dict set labels unreached "gates outside every register's cone"
dict set labels outside "other units"

# {sub-block, source required, sources allowed, sink required, new sub-block},
# where an empty field asks for nothing.
set refinements {
  {accumulator  solver_operands {}                              {}      divider}
  {shared       solver_operands {}                              divider divider}
  {scratch_port divider         {accumulator divider control}   {}      divider}
  {operands     monomials       {monomials}                     {}      monomials}
  {cordic_x     normalize       {arbiter normalize convert_control} {}  normalize}
  {cordic_y     normalize       {arbiter normalize convert_control} {}  normalize}
  {shared       logarithm       {logarithm normalize}           {}      logarithm}
}

proc block_of {name} {
  global unit blocks
  set name [string map {. /} $name]
  if {![string match $unit/* $name]} {
    return outside
  }
  regsub {\$_.*$} [string range $name [string length $unit/] end] {} name
  regsub -all {\[[0-9]+\]} $name {} name
  foreach {block label patterns} $blocks {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $block
      }
    }
  }
}

# Registers, clock gates and macros by name
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set fixed {}
set sink_pins {}
set source_pins {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set gate [string match *lgcp* $ref]
  set macro [expr {[get_property $cell is_macro] || [string match sg13g2_IOPad* $ref]}]
  if {$macro} {
    dict unset registers $name
  } elseif {![dict exists $registers $name] && !$gate} {
    continue
  }
  set block [block_of $name]
  dict set fixed $name $block
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin name]
    if {[get_property $pin direction] eq "output"} {
      if {!$gate} {
        dict lappend source_pins $block $pin
      }
    } elseif {$pin_name ni {CLK RESET_B SET_B A_CLK A_BIST_CLK}} {
      dict lappend sink_pins $block $pin
    }
  }
}
if {[llength [lsearch -all -not [dict values $fixed] outside]] == 0} {
  error "no register or macro of $unit"
}
foreach port [all_inputs] {
  dict lappend source_pins outside $port
}
foreach port [all_outputs] {
  dict lappend sink_pins outside $port
}

# Cones
set sinks {}
dict for {block pins} $sink_pins {
  foreach cell [get_fanin -to $pins -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $fixed $name]} {
      dict set sinks $name $block 1
    }
  }
}
set sources {}
dict for {block pins} $source_pins {
  foreach cell [get_fanout -from $pins -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $fixed $name]} {
      dict set sources $name $block 1
    }
  }
}

# Attribution
set cells {}
set area {}
set flops {}
set shared {}
set detail [open $out/loose_cells.tsv w]
puts $detail "cell\tlibrary_cell\tclass\tsinks\tsources"
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set to {}
  set from {}
  if {[dict exists $fixed $name]} {
    set block [dict get $fixed $name]
  } else {
    set to [expr {[dict exists $sinks $name] ? [dict keys [dict get $sinks $name]] : {}}]
    set from [expr {[dict exists $sources $name] ? [dict keys [dict get $sources $name]] : {}}]
    if {[llength $to] == 1 && $to ne "outside"} {
      set block $to
    } elseif {[llength $from] == 1} {
      set block $from
    } elseif {[llength $to] == 1} {
      set block $to
    } elseif {[llength $to] == 0 && [llength $from] == 0} {
      set block unreached
    } else {
      set block shared
    }
    foreach rule $refinements {
      lassign $rule target required allowed needed result
      set moves [expr {$block eq $target && ($required eq "" || $required in $from)
                       && ($needed eq "" || $needed in $to)}]
      foreach source $from {
        if {[llength $allowed] > 0 && $source ni $allowed} {
          set moves 0
        }
      }
      if {$moves} {
        set block $result
      }
    }
  }

  # In a kept hierarchy the unit's cells are known by name, and those of
  # them that serve only other units count as its boundary.
  if {[llength $kept] > 0} {
    set in_unit [string match $unit/* $name]
    if {!$in_unit} {
      set block outside
    } elseif {$block eq "outside"} {
      set block boundary
    }
  }
  dict incr cells $block
  if {$block eq "shared"} {
    dict incr shared [join [lsort $to] +]
  }
  if {$block in {shared boundary unreached}} {
    puts $detail [join [list $name [get_property $cell ref_name] $block [join [lsort $to] +] \
      [join [lsort $from] +]] \t]
  }

  # The lanes are black boxes without an area.
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  dict set area $block [expr {([dict exists $area $block] ? [dict get $area $block] : 0.0) + $cell_area}]
  if {[dict exists $registers $name]} {
    dict incr flops $block
  }
}

close $detail

# REPORTS
set file [open $out/blocks.tsv w]
puts $file "block\tcells\tregisters\tarea_um2\tlabel"
foreach block [dict keys $labels] {
  if {![dict exists $cells $block]} {
    continue
  }
  set count [dict get $cells $block]
  set registers_in [expr {[dict exists $flops $block] ? [dict get $flops $block] : 0}]
  puts $file [format "%s\t%d\t%d\t%.1f\t%s" $block $count $registers_in [dict get $area $block] \
    [dict get $labels $block]]
}
close $file

set file [open $out/shared.tsv w]
puts $file "sinks\tcells"
foreach {to count} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
  puts $file "$to\t$count"
}
close $file
