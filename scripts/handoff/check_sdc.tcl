# ==============================================================================
#  check_sdc.tcl  Hand-off netlist and SDC read back in sta
# ==============================================================================

# One level and mode: the netlist is linked with every corner's SPEF, and
# the written SDC must read without a warning and give the slack that the
# writing session found.
foreach name {LEVEL MODE HANDOFF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_sdc: $name is not set"
    }
}
set level   $::env(LEVEL)
set mode    $::env(MODE)
set handoff $::env(HANDOFF)
source flow/common/platform.tcl
source flow/$level/setup.tcl
set sdc $handoff/$level/${level}_$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# ------------------------------------------------------------------------------
#  Design at every corner
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [list $macro_lib]] {
        read_liberty -corner $corner $lib
    }
    foreach block $hardened_blocks {
        read_liberty -corner $corner $handoff/$block/${block}_$corner.lib
    }
}
read_verilog $handoff/$level/$level.v
link_design $level

foreach corner $corners {
    read_spef -corner $corner $handoff/$level/${level}_$corner.spef
}

# ------------------------------------------------------------------------------
#  Constraints read back
# ------------------------------------------------------------------------------

set errors [catch {
    sta::redirect_string_begin
    read_sdc $sdc
} message]
set log [sta::redirect_string_end]
if {$errors} {
    fail "[file tail $sdc]: $message"
}
foreach line [split $log \n] {
    if {[regexp {Warning|Error} $line]} {
        fail "[file tail $sdc]: $line"
    }
}

set figures $handoff/work/${level}_$mode.figures
set file [open $figures]
set written [read $file]
close $file
foreach corner $corners {
    foreach {check min_max} {setup max hold min} {
        set key ${check}_wns_${corner}_ps
        if {![regexp -line "^$key\\s+(\\S+)$" $written -> expected]} {
            fail "$key missing from [file tail $figures]"
            continue
        }
        set slack [format %.2f [worst_slack -corner $corner -$min_max]]
        if {abs($slack - $expected) > 0.011} {
            fail "$key: $slack ps read back, $expected ps when written"
        }
        puts [format "%-10s %-6s %-20s %10s ps" $level $mode $key $slack]
    }
}

if {$failures} {
    puts "check_sdc: $failures items failed"
    exit 1
}
puts "check_sdc: $level $mode passes"
