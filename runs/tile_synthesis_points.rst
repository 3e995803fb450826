.. ===========================================================================
.. tile_synthesis_points.rst  Run S1, tile cell count by interpolation points
.. ===========================================================================

===============================================
Run S1: tile cell count by interpolation points
===============================================

The tile was synthesized with the project's ORFS settings
(flow/mic_tile/config.mk: CORNER WC, LVT RVT SLVT, empty adder map, flat) at
each of six values of ``INTERP_POINTS``, on the RTL of commit bb8c5f3. The
parameter was overridden only in scratch copies of the synthesis run
(``VERILOG_TOP_PARAMS``); the committed RTL sets it as its default. The counts
are the cells of synth_stat.txt, before scan replacement, taps and buffers.

=====  ======  ==========  =====  =====================
P      Cells   Area (um2)  Flops  Distance from 22,000
=====  ======  ==========  =====  =====================
2      15,434  2,024       1,948  6,566
4      20,196  2,621       2,252  1,804
5      20,646  2,698       n/a    1,354
6      23,385  3,037       2,556  1,385
7      24,695  3,215       n/a    2,695
8      24,831  3,250       2,860  2,831
=====  ======  ==========  =====  =====================

P = 5 comes nearest the planned 22,000 cells a tile, and its 2,698 um2 of
cells also lies inside the plan's 2,600 to 2,900 um2 for a tile before scan.
``INTERP_POINTS`` is therefore 5. Lanes then share points as 0-1, 2-3, 4, 5-6
and 7, at lane indices 0, 2, 4, 5 and 7.

The counts move by about 4% with edits that change no function, because ABC's
mapping varies. The path fixes of commit 753f8e0 added about 1,200 cells at
P = 8 (24,831 to 26,017), of which about 60 are flops. The choice between 5
and 6 rests on a difference of 31 cells in this run; after those fixes P = 5
stays the nearer, since both counts rise by a similar amount. The count at P
= 5 on the fixed RTL is given in run T3.
