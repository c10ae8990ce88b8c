# Setup and hold by path class, for the flat cluster or the top with tile blocks

# Class list
# Level flat keeps the lines for the flat cluster only. Any other level, such
# as top for the top with tile blocks, leaves them out.
proc path_classes_read {files level} {
  set lines {}
  foreach file $files {
    if {![file readable $file]} {
      error "class list $file is missing"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set number 0
    foreach row [split $text "\n"] {
      incr number
      set row [string trim $row]
      if {$row eq "" || [string index $row 0] eq "#"} continue
      set where "[file tail $file] line $number"
      if {[catch {llength $row} size] || $size != 5} {
        error "$where is not a class line: $row"
      }
      lassign $row class levels pairing start end
      if {$levels ni {both flat}} {
        error "$where: level $levels is neither both nor flat"
      }
      foreach pattern [list $start $end] {
        if {[catch {regexp -about $pattern} about]} {
          error "$where: pattern $pattern is not a regular expression"
        }
        if {$pairing ne "-" && [lindex $about 0] != 1} {
          error "$where: pattern $pattern needs exactly one group for the tile number"
        }
      }
      if {$pairing ne "-" && [catch {path_classes_pair $pairing 0 1} answer]} {
        error "$where: pairing $pairing does not evaluate: $answer"
      }
      if {$levels eq "flat" && $level ne "flat"} continue
      lappend lines [dict create class $class pairing $pairing start $start end $end where $where]
    }
  }
  if {![llength $lines]} {
    error "no class line in [join $files {, }]"
  }
  return $lines
}

proc path_classes_pair {pairing k j} {
  return [expr $pairing]
}

# Path summary
# One line per endpoint, its worst path among those the filter lets through.
proc path_classes_summary {side filters} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay $side {*}$filters -group_path_count 1000000 -endpoint_path_count 1 \
      -format summary -digits 2
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_checks -path_delay $side failed: $message"
  }
  set paths {}
  foreach line [split $text "\n"] {
    if {$line eq "" || $line eq "No paths found." || [regexp {^-+$} $line]
        || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+) \([^()]*\)\s+(\S+) \([^()]*\)\s+(-?\d+\.\d+)$} $line -> start end slack]} {
      error "unparsed line in the path summary: $line"
    }
    lappend paths [list $start $end $slack]
  }
  return $paths
}

# Name sets
# Sets are dicts of names. The domain of a name (a tile number, top or port)
# lets two sets in different tiles be told apart without a scan.
proc path_classes_domain {name} {
  if {[regexp {^gen_tile\[(\d+)\]} $name -> tile]} {
    return $tile
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}

proc path_classes_set {names} {
  global path_classes_domains
  set members [dict create]
  set domains [dict create]
  foreach name $names {
    dict set members $name 1
    dict set domains [dict get $path_classes_domains $name] 1
  }
  return [list $members $domains]
}

proc path_classes_and {a b} {
  lassign $a a_members a_domains
  lassign $b b_members b_domains
  set shared 0
  foreach domain [dict keys $a_domains] {
    if {[dict exists $b_domains $domain]} {
      set shared 1
      break
    }
  }
  if {!$shared} {
    return {}
  }
  if {[dict size $a_members] > [dict size $b_members]} {
    lassign [list $b_members $a_members] a_members b_members
  }
  set both {}
  foreach name [dict keys $a_members] {
    if {[dict exists $b_members $name]} {
      lappend both $name
    }
  }
  return $both
}

proc path_classes_minus {a names} {
  lassign $a members
  foreach name $names {
    dict unset members $name
  }
  return [path_classes_set [dict keys $members]]
}

proc path_classes_size {a} {
  return [dict size [lindex $a 0]]
}

# A piece less an earlier piece, as at most two pieces
proc path_classes_subtract {piece earlier} {
  lassign $piece starts ends
  lassign $earlier earlier_starts earlier_ends
  set both_starts [path_classes_and $starts $earlier_starts]
  if {![llength $both_starts]} {
    return [list $piece]
  }
  set both_ends [path_classes_and $ends $earlier_ends]
  if {![llength $both_ends]} {
    return [list $piece]
  }
  set pieces {}
  set other_starts [path_classes_minus $starts $both_starts]
  if {[path_classes_size $other_starts]} {
    lappend pieces [list $other_starts $ends]
  }
  set other_ends [path_classes_minus $ends $both_ends]
  if {[path_classes_size $other_ends]} {
    lappend pieces [list [path_classes_set $both_starts] $other_ends]
  }
  return $pieces
}

# Pieces of one class line, before earlier lines are taken out
proc path_classes_pieces {line start_names end_names} {
  set faults {}
  set starts [lsearch -all -inline -regexp $start_names [dict get $line start]]
  set ends [lsearch -all -inline -regexp $end_names [dict get $line end]]
  foreach side {start end} names [list $starts $ends] {
    if {![llength $names]} {
      lappend faults "class [dict get $line class]: ${side}point pattern [dict get $line $side]\
        matches nothing ([dict get $line where])"
    }
  }
  if {[llength $faults]} {
    return [list {} $faults]
  }
  set pairing [dict get $line pairing]
  if {$pairing eq "-"} {
    return [list [list [list [path_classes_set $starts] [path_classes_set $ends]]] {}]
  }

  # Paired lines split by tile number
  set groups [dict create]
  foreach side {start end} names [list $starts $ends] {
    set group [dict create]
    foreach name $names {
      regexp [dict get $line $side] $name -> tile
      dict lappend group $tile $name
    }
    dict set groups $side $group
  }
  set pieces {}
  foreach k [lsort -integer [dict keys [dict get $groups start]]] {
    foreach j [lsort -integer [dict keys [dict get $groups end]]] {
      if {[path_classes_pair $pairing $k $j]} {
        lappend pieces [list [path_classes_set [dict get $groups start $k]] \
          [path_classes_set [dict get $groups end $j]]]
      }
    }
  }
  if {![llength $pieces]} {
    lappend faults "class [dict get $line class]: no tile pair meets $pairing ([dict get $line where])"
  }
  return [list $pieces $faults]
}

# Dump
# Times every class in both checks and writes a table with the ten worst
# endpoints of each class to the report. Returns the figures and the faults.
proc path_classes_dump {lines report header {count 10}} {
  global path_classes_domains path_classes_objects
  set faults {}

  # Startpoints and endpoints
  # Endpoints come from the full timing, so that only constrained ones take
  # part. Tile blocks count as registers.
  set objects [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set objects [get_full_name $port] $port
  }
  foreach pin [all_registers -output_pins] {
    dict set objects [get_full_name $pin] $pin
  }
  set start_names [dict keys $objects]
  set candidates [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    dict set candidates [get_full_name $pin] $pin
  }
  set full [dict create]
  set end_names [dict create]
  foreach side {max min} {
    dict set full $side [path_classes_summary $side {}]
    foreach path [dict get $full $side] {
      dict set end_names [lindex $path 1] 1
    }
  }
  foreach name [dict keys $end_names] {
    if {[dict exists $candidates $name]} {
      dict set objects $name [dict get $candidates $name]
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      lappend faults "endpoint $name of the full timing is not found by name"
      dict unset end_names $name
      continue
    }
    dict set objects $name $pin
  }
  set end_names [dict keys $end_names]
  set path_classes_objects $objects
  set path_classes_domains [dict create]
  foreach name [concat $start_names $end_names] {
    dict set path_classes_domains $name [path_classes_domain $name]
  }

  # Pieces in line order, each less the lines before it
  set classes {}
  set claimed {}
  set resolved {}
  foreach line $lines {
    set class [dict get $line class]
    if {$class ni $classes} {
      lappend classes $class
    }
    lassign [path_classes_pieces $line $start_names $end_names] pieces line_faults
    lappend faults {*}$line_faults
    foreach piece $pieces {
      set rest [list $piece]
      foreach earlier $claimed {
        set next {}
        foreach part $rest {
          lappend next {*}[path_classes_subtract $part $earlier]
        }
        set rest $next
      }
      foreach part $rest {
        lappend resolved [list $class {*}$part]
      }
    }
    lappend claimed {*}$pieces
  }

  # Class timing
  # Pieces with the same startpoints share one query, since their endpoints
  # are disjoint. Where the endpoints are few, only the startpoints in their
  # fan-in are given, which spares a search of the whole cluster.
  set figures [dict create]
  foreach class $classes {
    dict set figures $class [dict create max {} min {} ends {}]
  }
  set groups [dict create]
  set number 0
  foreach entry $resolved {
    lassign $entry class starts ends
    dict lappend groups [lsort [dict keys [lindex $starts 0]]] $number
    dict set figures $class ends [concat [dict get $figures $class ends] [dict keys [lindex $ends 0]]]
    incr number
  }
  dict for {start_list numbers} $groups {
    set owner [dict create]
    foreach number $numbers {
      foreach name [dict keys [lindex $resolved $number 2 0]] {
        dict set owner $name [lindex $resolved $number 0]
      }
    }
    set to [lmap name [dict keys $owner] {dict get $objects $name}]
    if {[llength $to] <= 2000} {
      set cone [dict create]
      foreach cell [get_fanin -to $to -flat -only_cells] {
        dict set cone [get_full_name $cell] 1
      }
      set start_list [lmap name $start_list {
        if {[string first / $name] >= 0 && ![dict exists $cone [regsub {/[^/]+$} $name ""]]} continue
        set name
      }]
    }
    if {![llength $start_list]} continue
    set from [lmap name $start_list {dict get $objects $name}]
    foreach side {max min} {
      foreach path [path_classes_summary $side [list -from $from -to $to]] {
        lassign $path start end slack
        if {![dict exists $owner $end]} {
          error "a path to $end came back from a query that did not ask for it"
        }
        set class [dict get $owner $end]
        if {![dict exists $figures $class $side $end] || $slack < [lindex [dict get $figures $class $side $end] 0]} {
          dict set figures $class $side $end [list $slack $start]
        }
      }
    }
  }

  # Every path of the full timing in exactly one class, at the slack found there
  set index [dict create]
  set number 0
  foreach entry $resolved {
    foreach name [dict keys [lindex $entry 1 0]] {
      dict lappend index $name $number
    }
    incr number
  }
  set unclassified {}
  foreach side {max min} {
    set worst_full [dict create]
    foreach path [dict get $full $side] {
      lassign $path start end slack
      set found ""
      if {[dict exists $index $start]} {
        foreach number [dict get $index $start] {
          if {[dict exists [lindex $resolved $number 2 0] $end]} {
            set found [lindex $resolved $number 0]
            break
          }
        }
      }
      if {$found eq ""} {
        lappend unclassified "$start to $end"
        continue
      }
      if {![dict exists $worst_full $end] || $slack < [lindex [dict get $worst_full $end] 0]} {
        dict set worst_full $end [list $slack $found]
      }
    }
    dict for {end worst} $worst_full {
      lassign $worst slack class
      set class_worst [dict get $figures $class $side]
      if {![dict exists $class_worst $end]
          || abs([lindex [dict get $class_worst $end] 0] - $slack) > 0.011} {
        lappend faults "class $class misses the worst $side path to $end ($slack ps in the full timing)"
      }
    }
  }
  if {[llength $unclassified]} {
    lappend faults "[llength $unclassified] paths of the full timing are in no class, first\
      [join [lrange [lsort -unique $unclassified] 0 4] {, }]"
  }
  foreach class $classes {
    foreach side {max min} check {setup hold} {
      if {![dict size [dict get $figures $class $side]]} {
        lappend faults "class $class matches no $check path"
      }
    }
  }

  # Report
  set stream [open $report w]
  foreach row $header {
    puts $stream $row
  }
  puts $stream ""
  set rows [list [list class "setup paths" "worst setup (ps)" "setup endpoint" "hold paths" "worst hold (ps)" \
    "hold endpoint"]]
  set ranked [dict create]
  foreach class $classes {
    set row [list $class]
    foreach side {max min} {
      set worst [dict get $figures $class $side]
      set sorted [lsort -real -index 1 [lmap {end path} $worst {list $end [lindex $path 0]}]]
      dict set ranked $class $side $sorted
      if {[llength $sorted]} {
        lappend row [llength $sorted] [format %.2f [lindex $sorted 0 1]] [lindex $sorted 0 0]
      } else {
        lappend row 0 none none
      }
    }
    lappend rows $row
  }
  set widths {}
  foreach column [lindex $rows 0] {
    lappend widths 0
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set table {}
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format [expr {[string is double -strict $cell] ? "%${width}s" : "%-${width}s"}] $cell]
    }
    lappend table [string trimright [join $cells "  "]]
  }
  puts $stream [join $table "\n"]
  foreach class $classes {
    foreach side {max min} check {setup hold} {
      puts $stream ""
      puts $stream "$check of $class, worst endpoints"
      foreach pair [lrange [dict get $ranked $class $side] 0 [expr {$count - 1}]] {
        lassign $pair end slack
        set start [lindex [dict get $figures $class $side $end] 1]
        puts $stream [format "  %10.2f  %s  from %s" $slack $end $start]
      }
    }
  }
  close $stream

  # Figures
  set result [dict create classes $classes faults $faults table $table]
  foreach class $classes {
    set entry [dict create ends [dict get $figures $class ends]]
    foreach side {max min} check {setup hold} {
      set sorted [dict get $ranked $class $side]
      dict set entry $check paths [llength $sorted]
      dict set entry $check worst [lindex $sorted 0 1]
      dict set entry $check endpoint [lindex $sorted 0 0]
    }
    dict set result class $class $entry
  }
  return $result
}

# SLVT share among the cells of the stages that end at the given pins: the
# logic in their fan-in cones and their own registers. SLVT is counted as in
# slvt_share.py, by the master's _SL ending.
proc path_classes_slvt {end_names} {
  global path_classes_objects
  if {![llength $end_names]} {
    return {0 0}
  }
  set pins [lmap name $end_names {dict get $path_classes_objects $name}]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set stages [dict create]
  foreach cell [get_cells -of_objects $pins] {
    dict set stages [get_full_name $cell] 1
  }
  set cells 0
  set slvt 0
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $registers $name] && ![dict exists $stages $name]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
