# ==============================================================================
# final_layers.tcl  Run-time copy of the KLayout technology with fill layers
# ==============================================================================

# Usage: tclsh flow/final_layers.tcl PLATFORM_LYT OUTPUT_LYT

lassign $argv source target

set channel [open $source r]
set text [read $channel]
close $channel

# The stock map has no entry for the router's fill, so KLayout streams
# metN.FILL onto the metal's drawing layer number with datatype 28, which
# is no fill layer of the kit. Fill goes to the kit's fill layers instead.
set fills {met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28}
set added [regsub {layer_map\('areaid} $text "layer_map('$fills';'areaid" text]
if {$added != 1} {
    error "final_layers: no layer map found in $source"
}

if {[file exists $target]} {
    set channel [open $target r]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
        exit 0
    }
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "final_layers: fill layers mapped in $target"
