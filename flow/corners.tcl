# the slow and fast corners in one session, for repair after the clock tree; each reads the kit's
# Liberty of its corner and the SRAM views, which are typical only and derated in the SDC
proc read_corner_views {corners} {
  global platform
  define_corners {*}$corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  foreach corner $corners {
    foreach vt {R L SL} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]] 0]
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  }
}
