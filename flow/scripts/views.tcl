set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set session $views/session

# corner libraries
# Each session loads one corner. With several loaded, write_timing_model takes the slow corner's delays for every
# view, which hides hold misses at the chip level.
set process [dict get {slow SS typical TT fast FF} $corner]
# The releases are those that the platform's configuration names, since some libraries come in two.
foreach vt {LVT RVT SLVT} {
  foreach name {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib
                SIMPLE_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $name ${vt}_$process]
  }
}
# The macro has a typical view only, which the SDC derates by 10% at every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
