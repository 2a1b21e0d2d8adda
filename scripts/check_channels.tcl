# Channel width check

# Read the kit
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the partition's abstract apart to know its masters
set kit_libs [[ord::get_db] getLibs]
read_lef $::env(CHANNEL_LEF)
set partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  if {$lib ni $kit_libs} {
    foreach master [$lib getMasters] {
      lappend partition_masters [$master getName]
    }
  }
}

# Read the placed top
if {![file readable $::env(DEF_FILE)]} {
  error "channels: no DEF at $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Collect the placed blocks
set blocks {}
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocks [list [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master getName] in $partition_masters} {
    incr partitions
  }
}
puts "channels: [llength $blocks] blocks in $::env(DEF_FILE), $partitions of them partitions"
if {[llength $blocks] == 0} {
  error "channels: no blocks placed"
}
if {$partitions < 4} {
  error "channels: $partitions partitions placed, four expected"
}

# Pair facing blocks
set channels {}
foreach first $blocks {
  lassign $first first_name ax0 ay0 ax1 ay1
  foreach second $blocks {
    lassign $second second_name bx0 by0 bx1 by1
    if {[string compare $first_name $second_name] >= 0} {
      continue
    }
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > 0 && $overlap_x < 0} {
      set gap [expr {-$overlap_x}]
      set length $overlap_y
      set area [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } elseif {$overlap_x > 0 && $overlap_y < 0} {
      set gap [expr {-$overlap_y}]
      set length $overlap_x
      set area [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    } else {
      continue
    }
    lassign $area x0 y0 x1 y1
    set between 0
    foreach third $blocks {
      lassign $third name cx0 cy0 cx1 cy1
      if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
        set between 1
      }
    }
    if {!$between} {
      lappend channels [list $first_name $second_name $gap $length $area]
    }
  }
}
puts "channels: [llength $channels] facing pairs"

# Count logic cells by origin
set counts [lrepeat [llength $channels] 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set index 0
  foreach channel $channels {
    lassign [lindex $channel 4] x0 y0 x1 y1
    if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    incr index
  }
}

# Read the buffer channels
set listed {}
foreach pair $::env(CHANNEL_BUFFER_PAIRS) {
  set names [split $pair :]
  if {[llength $names] != 2} {
    error "channels: buffer pair '$pair' is not first:second"
  }
  lappend listed [join [lsort $names] :]
}

# Judge each channel
set limit $::env(CHANNEL_WIDTH_LIMIT)
set open_width $::env(CHANNEL_OPEN_WIDTH)
set failures {}
set widest -1
set widest_pair ""
set found {}
puts [format "%-38s %-38s %9s %9s %6s  %-7s %s" first second "width um" "length um" cells kind verdict]
foreach channel $channels count $counts {
  lassign $channel first second gap length
  set pair [join [lsort [list $first $second]] :]
  set width [um $gap]
  if {$pair in $listed} {
    lappend found $pair
    set kind buffer
    set ok [expr {$count > 0}]
    set fault "$first:$second holds no logic"
  } elseif {$width > $open_width} {
    # Wider than the open width is an open area of the corner, not a channel, and is only listed
    set kind open
    set ok 1
  } else {
    set kind plain
    set ok [expr {$width <= $limit}]
    set fault [format "%s:%s is %.3f um" $first $second $width]
    if {$gap > $widest} {
      set widest $gap
      set widest_pair "$first:$second"
    }
  }
  if {!$ok} {
    lappend failures $fault
  }
  puts [format "%-38s %-38s %9.3f %9.3f %6d  %-7s %s" $first $second $width [um $length] $count $kind \
    [expr {$kind eq "open" ? "-" : ($ok ? "pass" : "FAIL")}]]
}

# Fail listed pairs that are no channel
foreach pair $listed {
  if {$pair ni $found} {
    puts "channels: buffer pair $pair is not a channel of this layout"
    lappend failures "$pair is no channel"
  }
}

# Verdict
if {$widest < 0} {
  set summary "no plain channel, limit $limit um"
} else {
  set summary [format "widest %.3f um (%s), limit %s um" [um $widest] $widest_pair $limit]
}
if {[llength $failures] == 0} {
  puts "PASS plain_channels: $summary"
  exit 0
}
puts "FAIL plain_channels: $summary; failed: [join $failures {, }]"
exit 1
