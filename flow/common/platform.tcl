# ASAP7 views with the same threshold flavours as synthesis, at the corners in ::lib_corners (SS alone
# unless set)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
if {![info exists ::lib_corners]} {
  set ::lib_corners SS
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The corners must be named before the first library is read.
set corner_option {}
if {[llength $::lib_corners] > 1} {
  define_corners {*}$::lib_corners
}
foreach corner $::lib_corners {
  if {[llength $::lib_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  # The library dates are named, because FF has a second, later SIMPLE file for RVT alone.
  foreach vt {L R SL} {
    foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_$lib
    }
  }
  # The SRAM has a typical view only, which serves every corner under its own derate.
  read_liberty {*}$corner_option $lib_dir/fakeram_256x64.lib
}
