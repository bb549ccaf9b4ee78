# ==============================================================================
#  synth.tcl  Yosys synthesis at the slow corner
# ==============================================================================

yosys -import

set level $::env(LEVEL)
source flow/common/platform.tcl
source flow/$level/setup.tcl
set build build/$level

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

# ABC reads no compressed Liberty, so those of the slow corner are unpacked
# into the build folder.
file mkdir $build/lib
set libs {}
foreach lib [cell_libs SS] {
    if {[file extension $lib] eq ".gz"} {
        set plain $build/lib/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $plain
        set lib $plain
    }
    lappend libs $lib
}
set flop_lib [lindex $libs 0]

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

foreach lib $libs {
    read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# ------------------------------------------------------------------------------
#  Elaboration
# ------------------------------------------------------------------------------

set sources {}
foreach line [split [read [open $::env(FILE_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}

# Arrays become registers, since the only memories are the SRAM macros and
# memory_map takes no register file written on several gated clocks.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --no-implicit-memories]
foreach module $hardened_blocks {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# Hardened blocks are instantiated with their defaults, and the netlist names
# the plain cell that their views describe.
foreach module $hardened_blocks {
    foreach parameter $hardened_parameters {
        setparam -unset $parameter t:$module
    }
}

# ------------------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------------------

# Adders become Kogge-Stone carry trees, and neither full-adder cells nor the
# generic ABC pass are used, so the Liberty mapping below maps all logic for
# delay at the slow corner.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops keep the register name they drive.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load 4.0"
close $file
abc -D $clock_period_ps -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high H -locell {*}$tie_low L
insbuf -buf $buffer_cell A Y

# ------------------------------------------------------------------------------
#  Reports and netlist
# ------------------------------------------------------------------------------

check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
