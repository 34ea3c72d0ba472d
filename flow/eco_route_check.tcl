# Router check of the routed original ahead of the ECO, in a session of its own
# The final revision's route of run 45 ended its detailed route with 0 violations by the router's
# own count, yet sign-off's routing check found an end-of-line spacing miss on M4 between two
# nets (_006845_ and net24086 at 103.15, 116.84 um), and the router's checker (drt::check_drc)
# finds the same marker when it reads the written database back. This session runs that checker
# tile by tile over the die and lists every net of a marker of the kind that sign-off flagged:
# an end-of-line spacing (Lef58SpacingEndOfLine) between two different nets. The slew ECO
# (flow/eco_slew.tcl) then takes those nets' wires out and routes them again with its other
# changes. The checker reads a window out of its routing context and reports many more markers
# of other kinds on every tile (97 on the 32 x 40 um tile round the marker above, 47 on the tile
# at the origin; every one of the other end-of-line markers there lies on a single net), so
# only that kind is taken.
# The whole die in one check took over 36 GB and was stopped; a tile of 32 x 40 um takes about
# 9 GB and 20 to 45 s at 4 threads. Tiles overlap by 1 um, so that a marker on a tile's edge is
# seen whole by one of them. It writes 5_4_eco_reroute.txt (one net a line, empty when none).
read_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile_w [expr {32 * $dbu}]
set tile_h [expr {40 * $dbu}]
set overlap [expr {1 * $dbu}]
set report $::env(REPORTS_DIR)/5_4_eco_route_check.rpt
set tile_report $::env(OBJECTS_DIR)/5_4_eco_route_check_tile.rpt
set markers {}
set nets [dict create]
set tiles 0
file delete -force $report
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile_w} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile_h} {
    set x1 [expr {max([$die xMin], $x - $overlap)}]
    set y1 [expr {max([$die yMin], $y - $overlap)}]
    set x2 [expr {min([$die xMax], $x + $tile_w + $overlap)}]
    set y2 [expr {min([$die yMax], $y + $tile_h + $overlap)}]
    file delete -force $tile_report
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $tile_report
    if {![file exists $tile_report]} {
      error "eco_route_check: the router's check wrote no report for tile $x1 $y1 $x2 $y2"
    }
    incr tiles
    set in [open $tile_report]
    set type ""
    set sources {}
    while {[gets $in line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set sources {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> list]} {
        set sources [lsort -unique [regexp -all -inline {net:\S+} $list]]
      } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
        if {$type eq "Lef58SpacingEndOfLine" && [llength $sources] >= 2} {
          set key "$type $sources $box"
          if {$key ni $markers} {
            lappend markers $key
            foreach source $sources {
              dict set nets [string range $source 4 end] 1
            }
          }
        }
      } elseif {[string trim $line] ne ""} {
        error "eco_route_check: unparsed line in the router's check: $line"
      }
    }
    close $in
  }
}
set out [open $report w]
foreach marker $markers {
  puts $out $marker
}
close $out
set out [open $::env(RESULTS_DIR)/5_4_eco_reroute.txt w]
foreach net [dict keys $nets] {
  # names as the check prints them, with bracket escapes, as the database keeps them
  if {[$block findNet $net] eq "NULL" && [$block findNet [string map {\\ ""} $net]] eq "NULL"} {
    close $out
    error "eco_route_check: the check names net $net, which the database does not have"
  }
  puts $out $net
}
close $out
puts "eco_route_check: $tiles tiles, [llength $markers] end-of-line spacing markers between nets, [dict size $nets] nets to route again: [dict keys $nets]"
