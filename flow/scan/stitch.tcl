# Chains are cut by clock domain, then by location: each domain's flops are split into
# vertical stripes of equal count, one a chain, and each stripe is walked from south to north.
set block [ord::get_db_block]

proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return [clock_source [$input getNet]]
                }
            }
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_source [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan: [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# CHAINS A DOMAIN
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set chains_left $scan_chains
set roots [lsort -command {apply {{a b} {upvar domains d; expr {[llength [dict get $d $a]] - [llength [dict get $d $b]]}}}} [dict keys $domains]]
set shares [dict create]
foreach root $roots {
    set share [expr {max(1, round(double($scan_chains) * [llength [dict get $domains $root]] / $total))}]
    set share [expr {min($share, $chains_left - ([llength $roots] - [dict size $shares] - 1))}]
    dict set shares $root $share
    incr chains_left -$share
}
set last_root [lindex $roots end]
dict incr shares $last_root $chains_left

# STRIPES
set chains {}
dict for {root flops} $domains {
    set count [dict get $shares $root]
    set by_x [lsort -integer -index 0 $flops]
    set size [expr {double([llength $by_x]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set stripe [lrange $by_x [expr {round($i * $size)}] [expr {round(($i + 1) * $size) - 1}]]
        set stripe [lsort -integer -index 1 $stripe]
        set mean_x [expr {([lindex $stripe 0 0] + [lindex $stripe end 0]) / 2}]
        lappend chains [list $mean_x $root $stripe]
    }
}
set chains [lsort -integer -index 0 $chains]

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
    lassign $chain mean_x root stripe
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }

    foreach flop $stripe {
        set inst [lindex $flop 2]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_chain_${index}_[$inst getId]"]
    }

    # The RTL ties scan_out low; its tie and buffer go once the port leaves their net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
        if {$tied ne "NULL" && [llength [$tied getITerms]] > 1} {
            break
        }
    }

    puts "scan: chain $index on $root, [llength $stripe] flops"
    incr index
}
