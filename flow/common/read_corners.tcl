# ============================================================================
# read_corners.tcl  Reads the slow and fast ASAP7 Liberty as two corners
# ============================================================================
#
# The caller may set macro_liberty_slow and macro_liberty_fast to the macro
# views of each corner. Flavours come from ASAP7_USE_VT.

set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM

# STA-1212 flags an output timing group in the kit's own Liberty
suppress_message STA 1212

define_corners slow fast

foreach {corner tag_corner} {slow SS fast FF} {
  foreach flavour $::env(ASAP7_USE_VT) {
    set tag [string map {VT {}} $flavour]
    foreach file [list \
      asap7sc7p5t_AO_${tag}VT_${tag_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${tag}VT_${tag_corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${tag}VT_${tag_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${tag}VT_${tag_corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${tag}VT_${tag_corner}_nldm_220123.lib] {
      read_liberty -corner $corner $liberty_dir/$file
    }
  }
}

if {[info exists macro_liberty_slow]} {
  foreach file $macro_liberty_slow {
    read_liberty -corner slow $file
  }
}
if {[info exists macro_liberty_fast]} {
  foreach file $macro_liberty_fast {
    read_liberty -corner fast $file
  }
}
