# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
  error "scan: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# Map each plain flop to its scan twin, in every flavour
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
  lassign [split $pair :] plain scan
  foreach master [$db getLibs] {
    foreach cell [$master getMasters] {
      set name [$cell getName]
      if {[regexp "^${plain}_(ASAP7_75t_.*)\$" $name -> suffix]} {
        set twin [$db findMaster ${scan}_$suffix]
        if {$twin eq "NULL"} {
          error "scan: $name has no twin ${scan}_$suffix"
        }
        dict set twins $name $twin
      }
    }
  }
}

# Replace every flop by its twin, keeping name and nets
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    set name [$inst getName]
    $inst rename "${name}__plain"
    set scan [odb::dbInst_create $block [dict get $twins $master] $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        set pin [[$term getMTerm] getName]
        $term disconnect
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![string match $::env(CLOCK_GATE_CELLS) $master]
            && ![[$inst getMaster] isBlock] && [$inst findITerm SI] eq "NULL"} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan: $swapped flops swapped to scan flops"

# Stop on flops that have no scan twin
if {[llength $left]} {
  puts "scan: [llength $left] flops without a scan twin:"
  foreach flop [lrange $left 0 19] {
    puts "  $flop"
  }
  error "scan: flops without a scan twin"
}

# Check the clock gates' test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getId] != [$enable_net getId]} {
      error "scan: clock gate [$inst getName] has its test enable off $::env(SCAN_ENABLE)"
    }
    incr gates
  }
}
puts "scan: $gates clock gates with test enable on $::env(SCAN_ENABLE)"
