# Hand-off session settings

# Split a list from the environment, empty where it is unset
proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# Read the kit's LEF and the macros' LEF
proc read_handoff_lef {} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [env_list HANDOFF_LEF] {
        read_lef $lef
    }
}

# Read the kit's Liberty and the macros' at one corner
# With timing set, the libraries go to that timing corner of the session.
proc read_handoff_liberty {corner {timing ""}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }
    foreach file [concat $files [env_list HANDOFF_LIBERTY_$corner]] {
        if {$timing eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $timing $file
        }
    }
}
