# ==============================================================================
#  removal.tcl  removal checks of one mode at FF, in a session of its own
# ==============================================================================

# The finish stage's session holds both corners and the flow's constraints,
# whose exceptions stay in force when another mode's SDC is read on top. A
# removal check is therefore read here, on the database and parasitics that
# the finish stage wrote, with only the FF corner and the named mode loaded,
# as sign-off reads it: the SDC's port reference is the register nearest
# the mean clock arrival of the corners loaded. Each asynchronous pin under the margin is printed as
# "removal: PIN SLACK_PS".

source flow/common/session.tcl

foreach name {REMOVAL_DB REMOVAL_SPEF REMOVAL_MODE REMOVAL_MARGIN_PS} {
    if {![info exists ::env($name)]} {
        error "removal: $name is not set"
    }
}
read_db $::env(REMOVAL_DB)
define_corners FF
foreach lib [concat [cell_libs FF] [list $macro_lib]] {
    read_liberty -corner FF $lib
}
foreach block $hardened_blocks {
    read_liberty -corner FF build/$block/${block}_FF.lib
}
# The parasitics come first, since the SDC picks its port reference from
# the clock arrivals that it measures when it is read.
read_spef -corner FF $::env(REMOVAL_SPEF)
set ::clock_tree_built 1
read_constraints $::env(REMOVAL_MODE)
set_wire_rc -clock -layer M5

set found 0
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(REMOVAL_MARGIN_PS) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[catch {get_property $pin lib_pin_name} lib_pin] || $lib_pin ni {RESETN SETN}} {
        continue
    }
    puts [format "removal: %s %.2f" [get_full_name $pin] [get_property $path_end slack]]
    incr found
}
puts "removal: $found pins under $::env(REMOVAL_MARGIN_PS) ps in $::env(REMOVAL_MODE) at FF"
