# Measurement views

# Read the kit, the memories and the wire values at one corner
# The measurements time one corner a session, as sign-off does, so that no
# view or latency mixes two corners.
proc read_corner_views {corner} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory {fakeram_256x128 fakeram7_256x256} {
        read_lef $platform/lef/$memory.lef
    }

    set tag [dict get {SS SS FF FF TT TT slow SS fast FF typical TT} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
        }
    }

    # The memories have a typical view only, so every corner reads it.
    foreach memory {fakeram_256x128 fakeram7_256x256} {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    source $platform/setRC.tcl
}

# Take a setting from the environment, or fail with its name
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    error "measure: $name is not set"
}

# Fail unless each file exists
proc need_files {args} {
    foreach path $args {
        if {![file readable $path]} {
            error "measure: cannot read $path"
        }
    }
}
