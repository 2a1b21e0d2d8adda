# Top scan chains

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lockup [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
if {$lockup eq "NULL"} {
    error "scan: no lockup cell $::env(LOCKUP_CELL)"
}

# Find the clock net at its source port
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set clock [[$block findBTerm $clock_port] getNet]

# Find a pin's net, or give the pin one
proc pin_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Take the partitions in chain order and the top's scan flops by place
set channels [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "age_channel"} continue
    $inst getName
}]]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

# Cut the top's flops into bands from south to north, each chain running west to east toward ch0
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lsort -integer -index 0 [lrange $flops $first $last]]

    # Detach ch0's scan input from the port and thread the band from the port
    set in_port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set previous [pin_net $in_port "$::env(SCAN_IN)_$chain"]
    [[$block findInst [lindex $channels 0]] findITerm "$::env(SCAN_IN)\[$chain\]"] disconnect
    foreach flop $band {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [pin_net [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # Enter each partition through a lockup latch beside its scan input
    foreach name $channels {
        set channel [$block findInst $name]
        set pin [$channel findITerm "$::env(SCAN_IN)\[$chain\]"]
        $pin disconnect
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$name"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock
        set net [odb::dbNet_create $block "scan_lockup_${chain}_$name"]
        [$latch findITerm Q] connect $net
        $pin connect $net
        set box [$pin getBBox]
        $latch setLocation [$box xMin] [expr {[$box yMin] - 2000}]
        $latch setPlacementStatus PLACED
        set previous [pin_net [$channel findITerm "$::env(SCAN_OUT)\[$chain\]"] "${name}_scan_out_$chain"]
    }

    # Leave at scan_out, dropping the tie that held it until now
    set out_port [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne "NULL" && $old ne $previous} {
        $out_port disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads [lmap term [$old getITerms] { if {![$term isInputSignal]} continue; set term }]
            if {![llength $loads]} {
                foreach term [$old getITerms] {
                    odb::dbInst_destroy [$term getInst]
                }
                odb::dbNet_destroy $old
            }
        }
    }
    if {$old ne $previous} {
        $out_port connect $previous
    }
    puts "scan: chain $chain has [llength $band] top flops and [llength $channels] partitions"
}
