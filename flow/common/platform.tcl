# ==============================================================================
#  platform.tcl  ASAP7 views, libraries and corners
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# The first flavour gives flops, tie cells and clock buffers.
set vt_flavours {LVT RVT SLVT}

# Liberty corners (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C)
set corners {SS TT FF}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site     asap7sc7p5t

set macro_master fakeregfile_128x64
set macro_lef    $platform_dir/lef/$macro_master.lef
set macro_lib    $lib_dir/$macro_master.lib

# ------------------------------------------------------------------------------
#  Cell names
# ------------------------------------------------------------------------------

proc vt_suffix {flavour} {
    return [string range $flavour 0 end-2]
}

proc cell_name {base {flavour ""}} {
    if {$flavour eq ""} {
        set flavour [lindex $::vt_flavours 0]
    }
    return ${base}_ASAP7_75t_[vt_suffix $flavour]
}

set tap_cell    TAPCELL_ASAP7_75t_R
set tie_high    [cell_name TIEHIx1]
set tie_low     [cell_name TIELOx1]
set buffer_cell [cell_name BUFx2]

# Plain flops map to DFFHQNx1..x3 only, since DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

proc cell_lefs {} {
    set lefs {}
    foreach flavour $::vt_flavours {
        lappend lefs $::platform_dir/lef/asap7sc7p5t_28_[vt_suffix $flavour]_1x_220121a.lef
    }
    return $lefs
}

proc cell_libs {corner {flavours ""}} {
    if {$flavours eq ""} {
        set flavours $::vt_flavours
    }
    set libs {}
    foreach flavour $flavours {
        set tag ${flavour}_${corner}
        lappend libs $::lib_dir/asap7sc7p5t_SEQ_${tag}_nldm_220123.lib
        lappend libs $::lib_dir/asap7sc7p5t_INVBUF_${tag}_nldm_220122.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_SIMPLE_${tag}_nldm_211120.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_AO_${tag}_nldm_211120.lib.gz
        lappend libs $::lib_dir/asap7sc7p5t_OA_${tag}_nldm_211120.lib.gz
    }
    return $libs
}
