source flow/settings.tcl
source flow/util.tcl
set build $::env(FLOW_BUILD)
set output $build/views/$design.lef

read_db $build/final.odb
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $output.new

# the writer also covers TopMetal1 whole, where the chip must reach the
# supply pins, so only the signal layers keep their obstruction
set channel [open $output.new]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set dropping [expr {$layer ni $track_layers}]
    }
    if {!$dropping} {
        lappend kept $line
    }
}
set text [join $kept \n]

# outline, supply pins on TopMetal1 and obstructions on Metal1 to Metal5
lassign [box_microns $block [$block getDieArea]] x0 y0 x1 y1
if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]
        || abs($width - ($x1 - $x0)) > 0.005 || abs($height - ($y1 - $y0)) > 0.005} {
    error [format "the abstract's size differs from the die of %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
foreach net {VDD VSS} {
    set straps 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] ne $net} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                    incr straps
                }
            }
        }
    }
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
        error "the abstract has no pin $net"
    }
    set rectangles [regexp -all -line {^\s*RECT\s} $body]
    if {!$straps || ![regexp {LAYER TopMetal1 ;} $body] || $rectangles != $straps || [regexp {LAYER (?!TopMetal1)} $body]} {
        error "the abstract's pin $net has $rectangles shapes where the database has $straps TopMetal1 straps"
    }
    puts "$net: $straps TopMetal1 pins"
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstruction]} {
    error "the abstract has no obstructions"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $obstruction]
set layers [lmap {match layer} $layers {set layer}]
if {[lsort $layers] ne [lsort $track_layers]} {
    error "the abstract obstructs $layers, not exactly $track_layers"
}
if {[regexp {TopMetal2} $text]} {
    error "the abstract uses TopMetal2, which is left to the chip"
}
puts "obstructions on [join $layers {, }]"

set channel [open $output.new w]
puts -nonewline $channel $text
close $channel
file rename -force $output.new $output
