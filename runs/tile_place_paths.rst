.. ===========================================================================
.. tile_place_paths.rst  Runs T1 and T2, tile placement and its long paths
.. ===========================================================================

==============================================
Runs T1 and T2: tile placement and long paths
==============================================

1 Run T1
========

Run T1 took the tile of commit bb8c5f3 (``INTERP_POINTS`` 8) through the
project's flow to detailed placement (``make tile-place``, 6 threads), with
scan flops, clock gates, 5% derates and 28 ps of setup uncertainty at SS in
func, clocks ideal. The core was 51.732 x 116.640 um at 57.9% at the
floorplan, and 60.5% after placement. Global routing on M2 to M5 showed no
overflow. Setup missed the target of -47 ps.

The worst paths, from build/mic_tile/reports/5_place_paths.txt, were these::

   dly_first_q -> u_interpolate.g_point[1].interp_beat_q[20]    -48.3 ps
   tile_index_q -> u_interpolate...offset_next_q                  -38.7 ps
   backend_threshold_q -> g_lane[*].subtract_q                    -36.6 ps

The window-start flag drove about 1,345 mux selects through a six-buffer
chain of about 610 ps ahead of a 21-bit add. The offset path multiplied the
tile term and the lane step in the same cycle as the tile-term muxes. The
subtract stage held the preliminary slice, the 4:1 beat select, the 13-bit
subtract, saturation and the enable mux.

2 Fix
=====

Commit 753f8e0 keeps a copy of the window-start flag for each point and
level, a copy of the tile index for each level, and moves the preliminary
slice one stage earlier, beside the interpolation register, using the
thresholds that the subtract stage would use for that word. No port cycle
moved. The bench passed all seven runs, and a scratch comparison of the old
and new tile over random inputs, 200,000 cycles a run at P = 2 to 8 and every
tile index, found no mismatch.

3 Run T2
========

Run T2 repeated T1 on the fixed RTL in a scratch build. The results of both
runs are compared below.

==========================  ===========  ===========
Figure                      T1           T2
==========================  ===========  ===========
WNS, SS func (ps)           -48.3        +8.0
TNS (ps)                    -4,273.0     0.0
Cells after synthesis       24,831       26,017
Placed cells without taps   26,414       25,567
Repair buffers              3,270        1,348
SLVT share                  16.8%        18.6%
==========================  ===========  ===========

The worst path of T2 runs from ``g_lane[7].preliminary_q`` to
``g_lane[7].subtract_q`` with +8.0 ps, a thin margin for the clock tree and
routing. Neither run went past placement, and hold was not judged.

4 Run T3
========

Run T3 took the tile of commit e73cb5e, with ``INTERP_POINTS`` 5, through
the same flow from a clean build directory. Synthesis gave 20,776 cells
(2,703 um2). The floorplan stage sized the core at 47.196 x 106.380 um
(57.96% with scan growth and taps), close to the plan's 47 x 106 um, and the
die at 48.276 x 107.460 um. The first attempt at this width failed the
floorplan check, since the nearest-track pin placement pushed three dly_data
bits out of their lanes and out of bit order. The lane pins now go east of
the one before. The tile's checks then passed in both modes::

   Checks: func, 456 ports on constrained paths
   Checks: shift, 457 ports on constrained paths
   Floorplan check: 2451 scan flops, 2451 on chains
   Floorplan check: 496 lane registers fixed in their slices
   PASS floorplan, pins, layers, scan chains and slices

Placement gave WNS +52.9 ps and TNS 0 at 58% utilization, with no overflow
in global routing (M2 31%, M3 36%, M4 4%, M5 2% of resources). The early
sign-off run of the placed tile passed lock, placement (taps), exceptions,
constrained and sdc.
