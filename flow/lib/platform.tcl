# ASAP7 views

# Read the kit's LEF and Liberty, slow and fast, and the wire values
proc read_platform {{macros {}}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }

    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {RVT LVT SLVT} {
            foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
            }
        }
        # The memories have a typical view only, so both corners read it.
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }

    source $platform/setRC.tcl
    set_dont_use [get_lib_cells $::dont_use]
}
