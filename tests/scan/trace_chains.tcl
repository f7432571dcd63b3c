# usage: tclsh trace_chains.tcl NETLIST PLUSARGS_FILE
# writes each chain's length, polarity and clock as plusargs for the shift bench
lassign $argv netlist plusargs_file
set top iowa_mqm
set chain_count 16
set chain_clocks [concat [lrepeat 15 clk] axi_clk]

if {![file readable $netlist]} {
  puts "trace: FAIL, no netlist at $netlist"
  exit 1
}
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$top\\s*\\(" $text start]
    || [set end [string first endmodule $text [lindex $start 1]]] < 0} {
  puts "trace: FAIL, no module $top in $netlist"
  exit 1
}
set body [string range $text [lindex $start 1] $end-1]
unset text

proc pass_through {cell} {
  regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} $cell
}

# cells and nets
# a proc, because Tcl runs its loop about three times faster than top-level code
proc read_netlist {body} {
  global inputs alias scan_flops plain_flops loads drivers cells pins_of through
  set inputs {}
  set alias [dict create]
  set scan_flops {}
  set plain_flops 0
  set loads [dict create]
  set drivers [dict create]
  foreach statement [lrange [split $body ";"] 1 end] {
    set statement [string trim $statement]
    if {$statement eq {} || [string match wire* $statement] || [string match output* $statement]} {
      continue
    }
    if {[string match input* $statement] && [regexp {^input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement - high low name]} {
      if {$high eq ""} {
        lappend inputs $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend inputs "$name\[$bit\]"
        }
      }
      continue
    }
    if {[string match assign* $statement] && [regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement - left right]} {
      dict set alias $left $right
      continue
    }

    # pin by pin, since no net name here holds a parenthesis
    set open [string first "(" $statement]
    set head [string trim [string range $statement 0 $open-1]]
    set space [string first " " $head]
    if {$open < 0 || $space < 0} {
      puts "trace: FAIL, cannot read the statement '[string range $statement 0 80]'"
      exit 1
    }
    set cell [string range $head 0 $space-1]
    set inst [string trim [string range $head $space end]]
    set pins [dict create]
    foreach piece [split [string range $statement $open+1 end] ")"] {
      set dot [string first "." $piece]
      set bracket [string first "(" $piece $dot]
      if {$dot >= 0 && $bracket > $dot} {
        set net [string trim [string range $piece $bracket+1 end]]
        if {$net ne {}} {
          dict set pins [string range $piece $dot+1 $bracket-1] $net
        }
      }
    }
    set cells($inst) $cell
    set pins_of($inst) $pins
    if {[string match sg13g2_sdf* $cell]} {
      lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $cell]} {
      incr plain_flops
    }
    if {![info exists through($cell)]} {
      set through($cell) [pass_through $cell]
    }
    dict for {pin net} $pins {
      switch -- $pin {
        Q - Q_N - X - Y - GCLK - L_HI - L_LO {
          dict set drivers $net [list $inst $pin]
        }
        SCD {
          dict lappend loads $net [list $inst $pin]
        }
        A {
          if {$through($cell)} {
            dict lappend loads $net [list $inst $pin]
          }
        }
      }
    }
  }
}
read_netlist $body
unset body

# an assign makes its left side another name of its right side
proc canonical {net} {
  for {set depth 0} {$depth < 8 && [dict exists $::alias $net]} {incr depth} {
    set net [dict get $::alias $net]
  }
  return $net
}
dict for {left right} $alias {
  set right [canonical $right]
  if {[dict exists $loads $left]} {
    dict lappend loads $right {*}[dict get $loads $left]
  }
  if {[dict exists $drivers $left] && ![dict exists $drivers $right]} {
    dict set drivers $right [dict get $drivers $left]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set scan_out_of [canonical "scan_out\[$chain\]"] $chain
}

proc output_net {inst} {
  dict for {pin net} $::pins_of($inst) {
    if {$pin in {X Y}} {
      return $net
    }
  }
  return {}
}

# scan inputs and scan outputs that a net reaches through buffers and inverters,
# each as {kind name inverted}
proc chain_loads {net inverted {depth 16}} {
  set net [canonical $net]
  set found {}
  if {[dict exists $::scan_out_of $net]} {
    lappend found [list port [dict get $::scan_out_of $net] $inverted]
  }
  if {![dict exists $::loads $net]} {
    return $found
  }
  foreach load [dict get $::loads $net] {
    lassign $load inst pin
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {$pin eq "A" && $depth > 0 && [set output [output_net $inst]] ne {}} {
      set flip [string match sg13g2_inv_* $::cells($inst)]
      lappend found {*}[chain_loads $output [expr {$inverted ^ $flip}] [expr {$depth - 1}]]
    }
  }
  return $found
}

# the port that clocks a net, back through the tree's buffers and clock gates
proc clock_source {net} {
  set net [canonical $net]
  if {[info exists ::source_of($net)]} {
    return $::source_of($net)
  }
  if {$net in $::inputs} {
    set source $net
  } elseif {![dict exists $::drivers $net]} {
    set source "undriven net $net"
  } else {
    set inst [lindex [dict get $::drivers $net] 0]
    set cell $::cells($inst)
    set pin [expr {[pass_through $cell] ? "A" : $cell eq "sg13g2_slgcp_1" ? "CLK" : ""}]
    if {$pin ne {} && [dict exists $::pins_of($inst) $pin]} {
      set source [clock_source [dict get $::pins_of($inst) $pin]]
    } else {
      set source "$cell $inst"
    }
  }
  set ::source_of($net) $source
  return $source
}

# walk each chain from its scan input
set failures 0
set traced 0
set plusargs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set found [chain_loads "scan_in\[$chain\]" 0]
  set after "scan_in\[$chain\]"
  set inverted 0
  set length 0
  set problem {}
  set wrong_clock {}
  while {$problem eq {}} {
    if {[llength $found] == 0} {
      set problem "stops after $length flops, at $after"
      break
    }
    if {[llength $found] > 1} {
      set problem "branches into [llength $found] scan inputs after $length flops, at $after"
      break
    }
    lassign [lindex $found 0] kind name inverted
    if {$kind eq "port"} {
      if {$name != $chain} {
        set problem "reaches scan_out\[$name\] after $length flops"
      }
      break
    }
    set after [string trimleft $name \\]
    if {[info exists on_chain($name)]} {
      set problem "meets $after a second time"
      break
    }
    set on_chain($name) $chain
    incr length
    set source "no clock"
    if {[dict exists $pins_of($name) CLK]} {
      set source [clock_source [dict get $pins_of($name) CLK]]
    }
    if {$source ne $clock && $wrong_clock eq {}} {
      set wrong_clock "$after is clocked from $source"
    }

    # a flop with both outputs may pass the chain on either
    set found {}
    set pins $pins_of($name)
    if {[dict exists $pins Q]} {
      lappend found {*}[chain_loads [dict get $pins Q] $inverted]
    }
    if {[dict exists $pins Q_N]} {
      lappend found {*}[chain_loads [dict get $pins Q_N] [expr {!$inverted}]]
    }
  }
  if {$problem eq {} && $wrong_clock ne {}} {
    set problem $wrong_clock
  }
  if {$problem ne {}} {
    puts "trace chain $chain: FAIL, $problem"
    incr failures
    set length 0
  }
  incr traced $length
  lappend plusargs "+chain${chain}_length=$length" "+chain${chain}_inverted=$inverted" "+chain${chain}_clock=$clock"
}

set total [llength $scan_flops]
puts "trace: $traced of $total scan flops on $chain_count chains, $plain_flops flops without scan"
if {$plain_flops > 0 || $traced != $total} {
  incr failures
}
lappend plusargs "+scan_flops=$total"
set file [open $plusargs_file w]
puts $file [join $plusargs \n]
close $file
exit [expr {$failures > 0}]
