# kit cells, the SRAM and the tile's timing view for one corner
proc read_top_liberties {corner} {
    read_liberties $corner
    read_liberty $::library_dir/fakeram7_256x256.lib
    read_liberty $::env(TILE_VIEWS)/eme_tile_$corner.lib
}
