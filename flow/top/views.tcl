# kit cells, the SRAM and the tile's timing view for one corner
proc read_top_liberties {corner} {
    read_liberties $corner
    read_liberty $::library_dir/fakeram7_256x256.lib
    read_liberty $::env(TILE_VIEWS)/eme_tile_$corner.lib
}

# several corners in one session, for repair at the slow and fast corners
proc read_top_corners {corners} {
    define_corners {*}$corners
    source $::platform_dir/liberty_suppressions.tcl
    foreach corner $corners {
        foreach library [liberty_files $corner] {
            # the kit's RVT SIMPLE view at FF is also linked under the older date
            if {[string match *SIMPLE_RVT_FF_nldm_250407* $library]} continue
            read_liberty -corner $corner $library
        }
        read_liberty -corner $corner $::library_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $::env(TILE_VIEWS)/eme_tile_$corner.lib
    }
}
