set platform [file normalize [file join $::env(FLOW_HOME) platforms asap7]]
if {[llength $argv] != 1} {
    puts stderr "usage: tclsh derive_stack.tcl OUTPUT_DIR"
    exit 2
}
set output [file normalize [lindex $argv 0]]
if {[string match "[file normalize $::env(FLOW_HOME)]*" $output]} {
    puts stderr "derive_stack: $output lies inside the installed flow, which is never written"
    exit 2
}
file mkdir $output

# layers and levels that leave the stack
# Pad goes too, because OpenRCX looks its patterns up by routing level. With Pad at
# level 8 and its patterns at 10, extraction ends in a segmentation fault.
set removed_layers {M8 M9 V7 V8 V9 Pad}
set removed_levels {8 9 10}
set top_level 7

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# technology LEF
set removed_blocks {}
set kept {}
set block {}
set block_name ""
foreach line [read_lines [file join $platform lef asap7_tech_1x_201209.lef]] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match "*;*" $line]} {
        set block_name $name
        set block_kind $kind
        set block [list $line]
        continue
    }
    if {$block_name eq ""} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp "^END\\s+$block_name\\s*$" $line]} {
        set drop 0
        if {$block_kind eq "LAYER" && $block_name in $removed_layers} {
            set drop 1
        }
        foreach inner [lrange $block 1 end] {
            if {[regexp {^\s+LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed_layers} {
                set drop 1
            }
        }
        if {$drop} {
            lappend removed_blocks "$block_kind $block_name"
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    puts stderr "technology LEF: $block_kind $block_name has no END"
    exit 1
}
write_lines [file join $output asap7_tech_1x_201209.lef] $kept

# RC settings
set kept {}
foreach line [read_lines [file join $platform setRC.tcl]] {
    if {[regexp {\-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed_layers} {
        lappend removed_blocks "setRC $layer"
        continue
    }
    lappend kept $line
}
write_lines [file join $output setRC.tcl] $kept

# track file
set kept {}
foreach line [read_lines [file join $platform openRoad make_tracks.tcl]] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        lappend removed_blocks "tracks $layer"
        continue
    }
    lappend kept $line
}
write_lines [file join $output make_tracks.tcl] $kept

# extraction rules
# a section runs from one Metal line to the next and goes when it names a removed
# level, and LayerCount follows the levels that stay
set kept {}
set dropping 0
foreach line [read_lines [file join $platform rcx_patterns.rules]] {
    if {[regexp {^Metal\s+(\d+)\s+\S+(.*)$} $line -> level rest]} {
        set levels [list $level {*}[regexp -all -inline {\d+} $rest]]
        set dropping 0
        foreach named $levels {
            if {$named in $removed_levels} {
                set dropping 1
            }
        }
        if {$dropping} {
            lappend removed_blocks "rules [string trim $line]"
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set dropping 0
    } elseif {[regexp {^LayerCount\s+(\d+)} $line -> count] && $count != $top_level} {
        lappend removed_blocks "rules LayerCount $count"
        set line "LayerCount $top_level"
    }
    if {!$dropping} {
        lappend kept $line
    }
}
write_lines [file join $output rcx_patterns.rules] $kept

write_lines [file join $output removed.txt] $removed_blocks
puts "stack: [llength $removed_blocks] entries removed, written to $output"
