source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# RESET SYNCHRONIZERS

# The two flops behind each reset pin stay plain flops, off the chains, because scan_mode bypasses them.
proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [list $net $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list NULL ""]
}

set keep_plain {}
foreach port {rst_n ring_rst_n} {
    set first ""
    foreach inst [$block getInsts] {
        set d [$inst findITerm D]
        if {$d eq "NULL" || ![string match DFF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [through_buffers [$d getNet]] net driver
        if {$driver eq "" && $net ne "NULL" && [$block findBTerm $port] ne "NULL"
            && [[$block findBTerm $port] getNet] eq $net} {
            set first $inst
        }
    }
    if {$first eq ""} {
        error "found no reset synchronizer behind $port"
    }
    dict set keep_plain $first 1
    foreach inst [$block getInsts] {
        set d [$inst findITerm D]
        if {$d ne "NULL" && [string match DFF* [[$inst getMaster] getName]]
            && [lindex [through_buffers [$d getNet]] 1] eq $first} {
            dict set keep_plain $inst 1
        }
    }
}
puts "SCAN reset synchronizer flops kept off the chains: [join [lmap inst [dict keys $keep_plain] {$inst getName}]]"

# SCAN FLOP SWAP

# Every DFFHQNx1 to x3 has a scan twin SDFHx1 to x3 with the same QN output, so the swap keeps the logic.
# The scan enable of every twin goes to scan_en now; the scan inputs are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]
        || [dict exists $keep_plain $inst]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set pins {}
    foreach pin {D CLK QN} {
        dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "SCAN swapped $swapped flops"

set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        dict incr left $master
    }
}
puts "SCAN flops left without a scan twin: $left"

write_db $::env(RESULTS)/4_scan.odb
