# Liberty of each hand-off corner, from the flow's variables

proc corner_libraries {corner} {
    set cells [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
    set libraries $::env($cells)
    # The macros have typical views only, so each corner reads the same ones.
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
        lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
    }
    return $libraries
}

proc read_corner_libraries {corner {scene ""}} {
    foreach library [corner_libraries $corner] {
        if {$scene eq ""} {
            read_liberty $library
        } else {
            read_liberty -corner $scene $library
        }
    }
}
