source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# technology and cells, RVT and LVT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# slow corner
# The sequential cells come from the copies that make timing_libs writes, as in every timing session.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$group
  }
  read_liberty $build/liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out of repair
# The Q-output flip-flops have no scan twin, and the smallest sizes crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# wires
source $platform/setRC.tcl
# The platform's clock wire value assumes thin layers; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
