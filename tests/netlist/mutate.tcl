# Writes a copy of the chip netlist with one deliberate fault, so that each
# netlist simulation can be seen to fail on it.
#   tclsh mutate.tcl shorten|swap|reset_bypass|unreset IN OUT
lassign $argv kind in_path out_path
if {$out_path eq ""} {
  puts stderr "usage: tclsh mutate.tcl shorten|swap|reset_bypass|unreset IN OUT"
  exit 2
}

set file [open $in_path]
set statements [split [read $file] ";"]
close $file

# INSTANCES
# Each instance statement is indexed by name, with its cell and its pins.
# Escaped names keep their backslash and lose the space that ends them.
set flop_of_q [dict create]
foreach index [lsearch -all -regexp $statements {^\s*sg13g2_\w+\s}] {
  set statement [lindex $statements $index]
  if {![regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  set where($name) $index
  set cell_of($name) $cell
  set pins_of($name) $pins
  # A spare flop's Q is open.
  if {[string match sg13g2_sdfrbp* $cell] && [dict exists $pins Q]} {
    dict set flop_of_q [dict get $pins Q] $name
  }
}

proc flop_driving {net} {
  upvar flop_of_q flop_of_q
  if {[dict exists $flop_of_q $net]} {
    return [dict get $flop_of_q $net]
  }
  return ""
}

proc connect {name pin net} {
  upvar statements statements where where
  set index $where($name)
  set statement [lindex $statements $index]
  set pattern "\\.${pin}\\(\[^()\]*\\)"
  if {[regsub $pattern $statement ".${pin}($net )" statement] != 1} {
    error "$name has no pin $pin"
  }
  lset statements $index $statement
}

switch $kind {
  shorten {
    # The first flop, by name, that reads a flop which itself reads a flop
    # takes the scan data of the second one back, so one flop drops out.
    foreach name [lsort [array names cell_of]] {
      if {![string match sg13g2_sdfrbp* $cell_of($name)]} {
        continue
      }
      set middle [flop_driving [dict get $pins_of($name) SCD]]
      if {$middle eq ""} {
        continue
      }
      set first [flop_driving [dict get $pins_of($middle) SCD]]
      if {$first eq ""} {
        continue
      }
      connect $name SCD [dict get $pins_of($first) Q]
      puts "shorten: $name now reads $first, $middle left out of its chain"
      break
    }
  }
  swap {
    # The ends of chains 4 and 5, which have the same length, trade pads.
    set four [dict get $pins_of(u_pad_hout_data4) c2p]
    set five [dict get $pins_of(u_pad_hout_data5) c2p]
    connect u_pad_hout_data4 c2p $five
    connect u_pad_hout_data5 c2p $four
    puts "swap: hout_data4 and hout_data5 exchanged"
  }
  reset_bypass {
    # The core reset is taken from the synchronizer alone, as if test mode
    # did not select the pad, which is the fault of review finding DR-7.
    set sync_q {\u_clk_rst.u_rst_core.sync_q}
    set bypass {\u_clk_rst.u_rst_core.u_bypass.u_mux}
    if {[info exists cell_of($bypass)]} {
      set source [dict get $pins_of($bypass) A0]
      set output [dict get $pins_of($bypass) X]
      lset statements $where($bypass) "\n sg13g2_buf_2 $bypass (.A($source ), .X($output ))"
      puts "reset_bypass: $bypass ($cell_of($bypass)) replaced by a buffer from its synchronizer input"
      set sync_q ""
    }
    foreach name [lsort [array names cell_of]] {
      if {$sync_q eq ""} {
        break
      }
      if {[regexp {sdfrbp|buf|dlygate} $cell_of($name)] || ![dict exists $pins_of($name) X]} {
        continue
      }
      if {$sync_q ni [dict values $pins_of($name)]} {
        continue
      }
      set output [dict get $pins_of($name) X]
      lset statements $where($name) "\n sg13g2_buf_2 $name (.A($sync_q ), .X($output ))"
      puts "reset_bypass: $name ($cell_of($name)) replaced by a buffer from the synchronizer"
      break
    }
  }
  unreset {
    # The host-out divider flops lose their reset, tied to a tie-high net.
    set high ""
    foreach name [array names cell_of] {
      if {$cell_of($name) eq "sg13g2_tiehi"} {
        set high [dict get $pins_of($name) L_HI]
        break
      }
    }
    foreach name [array names cell_of] {
      if {[string match {\\u_clk_rst.hout_phase*} $name]} {
        connect $name RESET_B $high
        puts "unreset: $name reset pin tied high"
      }
    }
  }
  default {
    error "unknown fault $kind"
  }
}

set file [open $out_path w]
puts -nonewline $file [join $statements ";"]
close $file
