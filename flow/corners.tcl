set platform $::env(FLOW_HOME)/platforms/asap7
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $threshold_flavours {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
        }
    }

    # the macros have a typical view only, which serves both corners
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
