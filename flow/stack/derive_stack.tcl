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
# The stack keeps M1 to M7 and Pad. The kit's extraction rules number the layers
# by routing level, so Pad's patterns move from level 10 to level 8, where Pad
# stands once M8 and M9 are gone.
set removed_layers {M8 M9 V7 V8 V9}
set removed_levels {8 9}
set renumbered_levels {10 8}
set level_count 8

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
set renumbered {}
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
# level; the sections that stay take the new numbers, and LayerCount follows
proc renumber {levels} {
    global renumbered_levels
    lmap level $levels { expr {[dict exists $renumbered_levels $level] ? [dict get $renumbered_levels $level] : $level} }
}
set kept {}
set dropping 0
foreach line [read_lines [file join $platform rcx_patterns.rules]] {
    if {[regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $line -> level kind rest]} {
        set named [regexp -all -inline {\d+} $rest]
        set dropping 0
        foreach one [list $level {*}$named] {
            if {$one in $removed_levels} {
                set dropping 1
            }
        }
        if {$dropping} {
            lappend removed_blocks "rules [string trim $line]"
        } else {
            set words [list Metal [renumber $level] $kind]
            foreach word [regexp -all -inline {\S+} $rest] {
                lappend words [expr {[string is integer -strict $word] ? [renumber $word] : $word}]
            }
            set renamed [join $words " "]
            if {$renamed ne [join [regexp -all -inline {\S+} $line] " "]} {
                lappend renumbered "[string trim $line] -> $renamed"
                set line $renamed
            }
        }
    } elseif {[regexp {^END DensityModel} $line]} {
        set dropping 0
    } elseif {[regexp {^LayerCount\s+(\d+)} $line -> count] && $count != $level_count} {
        lappend renumbered "LayerCount $count -> LayerCount $level_count"
        set line "LayerCount $level_count"
    }
    if {!$dropping} {
        lappend kept $line
    }
}
write_lines [file join $output rcx_patterns.rules] $kept

write_lines [file join $output removed.txt] $removed_blocks
write_lines [file join $output renumbered.txt] $renumbered
puts "stack: [llength $removed_blocks] entries removed, [llength $renumbered] renumbered, written to $output"
