set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# the bits of a port, in index order
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {[regexp {^(.+)\[([0-9]+)\]$} $bit -> base index] && $base eq $name} {
      lappend bits [list $index $bit]
    } elseif {$bit eq $name} {
      lappend bits [list 0 $bit]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spreads pins evenly over an edge from one coordinate to another, in list order
proc place_edge_pins {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  set length 0.24
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      east {
        place_pin -pin_name $name -layer $layer -location [list [expr {[$die xMax] / double($dbu)}] $position] \
          -pin_size [list $length $width] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {[$die yMax] / double($dbu)}]] \
          -pin_size [list $width $length] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position [expr {[$die yMin] / double($dbu)}]] \
          -pin_size [list $width $length] -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# east edge: writeback and operand data, with each bit's eight pins in front of its
# register-file slice, and the writeback controls at the middle
set result [port_bits writeback_result]
set operand [port_bits operand_data]
set width [expr {[llength $operand] / 4}]
set lower {}
set upper {}
for {set bit 0} {$bit < $width} {incr bit} {
  set slice {}
  foreach port {0 1 2 3} {
    lappend slice [lindex $result [expr {$port * $width + $bit}]]
  }
  foreach port {0 1 2 3} {
    lappend slice [lindex $operand [expr {$port * $width + $bit}]]
  }
  if {$bit < $width / 2} {
    lappend lower {*}$slice
  } else {
    lappend upper {*}$slice
  }
}
set valid [port_bits writeback_valid]
set write [port_bits writeback_write]
set tag [port_bits writeback_tag]
set target [port_bits writeback_target]
set tag_width [expr {[llength $tag] / 4}]
set target_width [expr {[llength $target] / 4}]
set control {}
foreach port {0 1 2 3} {
  lappend control [lindex $valid $port] [lindex $write $port]
  lappend control {*}[lrange $tag [expr {$port * $tag_width}] [expr {($port + 1) * $tag_width - 1}]]
  lappend control {*}[lrange $target [expr {$port * $target_width}] [expr {($port + 1) * $target_width - 1}]]
}
set east [concat $lower $control $upper]
set pitch [expr {($die_top - $die_bottom - 4.0) / [llength $east]}]
set control_bottom [expr {$die_bottom + 2.0 + [llength $lower] * $pitch}]
set control_top [expr {$control_bottom + [llength $control] * $pitch}]
place_edge_pins $lower east M4 [expr {$die_bottom + 2.0}] $control_bottom
place_edge_pins $control east M4 $control_bottom $control_top
place_edge_pins $upper east M4 $control_top [expr {$die_top - 2.0}]

# north edge: dispatch over the western half toward the metadata banks, then retirement
# and flush, and the operand selects at the eastern end
set middle [expr {($die_left + $die_right) / 2}]
set dispatch_valid [port_bits dispatch_valid]
set dispatch_meta [port_bits dispatch_meta]
set meta_width [expr {[llength $dispatch_meta] / 4}]
set dispatch {}
foreach lane {0 1 2 3} {
  lappend dispatch [lindex $dispatch_valid $lane]
  lappend dispatch {*}[lrange $dispatch_meta [expr {$lane * $meta_width}] [expr {($lane + 1) * $meta_width - 1}]]
}
lappend dispatch {*}[port_bits dispatch_ready]
place_edge_pins $dispatch north M5 [expr {$die_left + 2.0}] $middle

set retire [concat \
  [port_bits retire_count] \
  [port_bits flush_valid] [port_bits flush_tag] \
  [port_bits flush_request_valid] [port_bits flush_request_tag] [port_bits flush_request_meta] \
  [port_bits machine_check]]
set select [concat [port_bits operand_select_valid] [port_bits operand_select]]
set select_left [expr {$die_right - 2.0 - 0.4 * [llength $select]}]
place_edge_pins $retire north M5 [expr {$middle + 1.0}] [expr {$select_left - 1.0}]
place_edge_pins $select north M5 $select_left [expr {$die_right - 2.0}]

# south edge: scan, core clock and reset at the middle, then the ring
set south [concat \
  [port_bits scan_enable] [port_bits scan_mode] [port_bits scan_in] \
  [port_bits rst_n] [port_bits clk] \
  [port_bits ring_clk] [port_bits ring_rst_n] \
  [port_bits ring_in_valid] [port_bits ring_in_data] \
  [port_bits ring_out_valid] [port_bits ring_out_data] \
  [port_bits scan_out]]
set span [expr {0.8 * [llength $south]}]
place_edge_pins $south south M5 [expr {$middle - $span / 2}] [expr {$middle + $span / 2}]

# every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is on no edge"
  }
}
