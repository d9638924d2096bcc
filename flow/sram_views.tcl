# ==============================================================================
# sram_views.tcl  Run-time copies of the SRAM Liberty and LEF views
# ==============================================================================

# Usage: tclsh flow/sram_views.tcl OUTPUT_DIR

set output_dir [lindex $argv 0]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output_dir
set sram_input_slew 0.15

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# An unchanged view keeps its time stamp, so the flow does not start again
proc write_file {path text} {
    if {[file exists $path] && [read_file $path] eq $text} {
        return
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {

    # Liberty with a 150 ps slew limit on every data and control input
    # No cell meets the kit's 40 ps on the address and mask pins, which
    # stops repair_design at the slow corner. The views are characterized
    # up to 40 ps only, so the inputs are held close to that range.
    set liberty [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $liberty {} liberty]
    if {$removed == 0} {
        error "$macro: no 0.04 ns max_transition found in the kit's Liberty"
    }
    set limited [regsub -all -line {^([ \t]*)(bus|pin)\(((addr|din|wmask|csb|web)\d)\)[ \t]*\{[ \t]*$} $liberty \
        "&\n\\1    max_transition : $sram_input_slew ;" liberty]
    if {$limited == 0} {
        error "$macro: no data or control inputs found in the kit's Liberty"
    }
    write_file $output_dir/${macro}_TT_1p8V_25C.lib $liberty
    puts "$macro: $sram_input_slew ns slew limit on $limited inputs in place of $removed kit limits"

    # LEF with a gate area on every input
    # The kit's LEF has no antenna values, so repair would not see these nets
    set lef [read_file $kit/lef/$macro.lef]
    set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
    if {$added == 0} {
        error "$macro: no input pins found in the kit's LEF"
    }
    write_file $output_dir/$macro.lef $lef
    puts "$macro: gate area on $added inputs"
}
