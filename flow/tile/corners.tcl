# The stages after placement load SS and FF in one session, so that repair
# sees setup at SS and hold at FF together. A view session names one corner.
if {![info exists corners]} {
    set corners {SS FF}
}
define_corners {*}$corners
source $::platform_dir/liberty_suppressions.tcl
foreach corner $corners {
    foreach library [liberty_files $corner] {
        # the kit's RVT SIMPLE view at FF is also linked under the older date
        if {[string match *SIMPLE_RVT_FF_nldm_250407* $library]} continue
        read_liberty -corner $corner $library
    }
}
