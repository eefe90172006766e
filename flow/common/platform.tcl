# ASAP7 views of one corner (SS unless CORNER names TT or FF), or of the
# corners that a stage lists in timing_corners, wire values and cell choices
# for both levels

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach lef $block_lefs {
    read_lef $lef
}

if {![info exists timing_corners]} {
    set timing_corners [list $corner]
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}

# Each group by its release date, because the FF folder also holds a newer
# SIMPLE_RVT library, whose delays would replace those of the set
array set lib_release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach view $timing_corners {
    set corner_option {}
    if {[llength $timing_corners] > 1} {
        set corner_option [list -corner $view]
    }
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_$lib_release($group).lib*] {
                read_liberty {*}$corner_option $lib
            }
        }
    }

    # The SRAM has a typical view only, which the SDC derates. A block's
    # view of this corner replaces its slow one by name.
    read_liberty {*}$corner_option $lib_dir/fakeram_256x128.lib
    foreach lib $block_libs {
        regsub {_ss\.lib$} $lib "_[string tolower $view].lib" lib
        read_liberty {*}$corner_option $lib
    }
}

source $platform_dir/liberty_suppressions.tcl

# The FF view of XOR2 and XNOR2 in RVT has timing groups that the SS view,
# which defines the cells, lacks. The timer warns once when it first times the
# design, which may happen inside read_sdc, where any output stops the flow.
if {[llength $timing_corners] > 1} {
    suppress_message STA 1122
}

# Fractional drives are hard to reach on M1, so the kit's own flow bars them too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* SDFL*}

# Wire values
source $platform_dir/setRC.tcl
