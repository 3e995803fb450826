# ============================================================================
# read_liberty.tcl  Reads the ASAP7 Liberty views of one corner
# ============================================================================
#
# The caller sets liberty_corner (SS, TT or FF). The flavours are the ones
# that synthesis used, from ASAP7_USE_VT.

set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM

# STA-1212 flags an output timing group in the kit's own Liberty
suppress_message STA 1212

foreach flavour $::env(ASAP7_USE_VT) {
  set tag [string map {VT {}} $flavour]
  foreach file [list \
    asap7sc7p5t_AO_${tag}VT_${liberty_corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${tag}VT_${liberty_corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${tag}VT_${liberty_corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${tag}VT_${liberty_corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${tag}VT_${liberty_corner}_nldm_220123.lib] {
    read_liberty $liberty_dir/$file
  }
}
