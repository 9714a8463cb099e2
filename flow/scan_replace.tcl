set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
set skipped {}
set unscannable {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set scan_master ""
    foreach {plain scan} $scan_flops {
        if {[regexp "^${plain}_(ASAP7_75t_\\w+)$" $master -> suffix]} {
            set scan_master ${scan}_$suffix
        }
    }
    set synchronizer 0
    foreach pattern $scan_skip_patterns {
        if {[string match $pattern $name]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend skipped $name
        continue
    }
    if {$scan_master eq ""} {
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend unscannable "$name ($master)"
        }
        continue
    }

    # the scan flop has two more pins, so the flop is rebuilt under its own name
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan replacement: $replaced flops, [llength $skipped] synchronizer flops left out"
if {[llength $unscannable]} {
    error "flops without a scan twin: [lrange $unscannable 0 9]"
}
