# ASAP7 views of one corner (SS unless CORNER names TT or FF), wire values and
# cell choices for both levels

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

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
}

# The SRAM has a typical view only, which the SDC derates
read_liberty $lib_dir/fakeram_256x128.lib
foreach lib $block_libs {
    read_liberty $lib
}

source $platform_dir/liberty_suppressions.tcl

# Fractional drives are hard to reach on M1, so the kit's own flow bars them too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* SDFL*}

# Wire values
source $platform_dir/setRC.tcl
