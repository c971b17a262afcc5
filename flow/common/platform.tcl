# =============================================================================
# platform.tcl
# ASAP7 views, wire parasitics and cell choice
# =============================================================================
# The kit is read in place at run time, never copied.

set flow_home    [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set platform_vts {RVT LVT SLVT}

# Physical views
proc read_platform_lef {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $::platform_vts {
        set flavour [string map {VT ""} $vt]
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
}

# Timing views of one corner (SS, TT or FF)
proc read_platform_liberty {corner} {
    source $::platform_dir/liberty_suppressions.tcl
    set lib_dir $::platform_dir/lib/NLDM
    foreach vt $::platform_vts {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Timing views of several corners in one session, for repair
# Views and figures of one corner are written in sessions of their own,
# because a session with several gives the fast corner slow clock arrivals.
proc read_platform_corners {corners {macro_libs {}}} {
    define_corners {*}$corners
    source $::platform_dir/liberty_suppressions.tcl
    set lib_dir $::platform_dir/lib/NLDM
    foreach corner $corners {
        foreach vt $::platform_vts {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner [string map [list @CORNER@ $corner] $lib]
        }
    }
}

# Wire parasitics and cell choice, once the design is linked
# The sub-unit drives crowd the pins, DFFHQx4 has no scan twin, and clock
# gates stay as synthesis chose them. SLVT counts against the chip's leakage
# budget, so repair may use it only when allowed.
proc set_platform_rules {allow_slvt} {
    source $::platform_dir/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
    if {!$allow_slvt} {
        set_dont_use {*_ASAP7_75t_SL}
    }
}
