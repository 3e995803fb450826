.. ===========================================================================
.. runs.rst  Table of flow runs
.. ===========================================================================

=====================
Tucana-MIC flow runs
=====================

Each run below went through the project's flow from the named commit. Setup
figures are at SS in func with 5% derates and 28 ps of uncertainty, clocks
ideal; "n/a" marks a figure that the run did not reach. Overflow is that of
the global route that placement runs for its congestion estimate. Area is the
placed cell area without taps, against the core.

===  ==========  =======  ==========  ========  ========  =====  ========  ===  ====================  =========================
Run  Level       Commit   Stage       WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)            Record
===  ==========  =======  ==========  ========  ========  =====  ========  ===  ====================  =========================
S1   mic_tile    bb8c5f3  synthesis   n/a       n/a       n/a    n/a       n/a  2,698 at P = 5        tile_synthesis_points.rst
T1   mic_tile    bb8c5f3  placement   -48.3     -4,273.0  n/a    0         n/a  3,649 of 6,034        tile_place_paths.rst
T2   mic_tile    753f8e0  placement   +8.0      0.0       n/a    0         n/a  3,602 of 6,034        tile_place_paths.rst
T3   mic_tile    e73cb5e  placement   +52.9     0.0       n/a    0         n/a  2,910 of 5,021        tile_place_paths.rst
P1   tucana_mic  8c6e4ce  placement   -71.1     -118.7    +19    n/a       n/a  3,730 of 16,632 rows  top_place.rst
P2   tucana_mic  cbb5444  placement   -12.6     -38.2     +19    n/a       n/a  3,693 of 16,632 rows  top_place.rst
P3   tucana_mic  54fcf33  placement   -35.3     -94.5     n/a    n/a       n/a  n/a                   top_place.rst
P3   tucana_mic  a8b661a  clock tree  -419.4    -3,090.8  +2.3   n/a       n/a  55,857 with macros    top_place.rst
T4   mic_tile    d08f083  sign-off    +19.1     0.0       +2.0   0         0    3,044 of 5,021        tile_route.rst
P4   tucana_mic  004830b  placement   -93.9     -509.0    n/a    n/a       n/a  n/a                   top_place.rst
P5   tucana_mic  a87cf42  placement   -5.7      -5.7      +8.5   n/a       n/a  4,024 std. cells      top_place.rst
P6   tucana_mic  b9a74da  placement   -1.8      -1.8      n/a    n/a       n/a  n/a                   top_place.rst
P6   tucana_mic  e236264  clock tree  -18.6     -170.0    +9.1   n/a       n/a  55,697 with macros    top_place.rst
P6   tucana_mic  cbc9139  sign-off    -10.7     -13.7     -2.8   0         0    55,749 with macros    top_place.rst
T5   mic_tile    8b74a85  sign-off    +16.8     0.0       +4.6   0         0    2,959 of 4,859        tile_route.rst
P7   tucana_mic  8fe74d9  placement   -125.5    -657.8    n/a    n/a       n/a  n/a                   top_place.rst
P7   tucana_mic  8fe74d9  clock tree  -75.2     n/a       n/a    n/a       n/a  n/a                   top_place.rst
P8   tucana_mic  a65b67d  placement   +16.1     0.0       n/a    n/a       n/a  53,776 with macros    top_place.rst
P8   tucana_mic  a65b67d  clock tree  -3.7      -4.9      +7.1   n/a       n/a  54,432 with macros    top_place.rst
P8   tucana_mic  6782399  sign-off    +3.4      0.0       +1.3   0         0    4,772 std. cells      top_place.rst
T6   mic_tile    8d8e908  sign-off    +25.4     0.0       +6.5   0         0    2,964 of 4,859        tile_route.rst
P9   tucana_mic  e6e4f04  placement   +5.2      0.0       n/a    n/a       n/a  n/a                   top_place.rst
P9   tucana_mic  e6e4f04  clock tree  +3.4      0.0       +7.4   n/a       n/a  n/a                   top_place.rst
P9   tucana_mic  c449d88  sign-off    +17.9     0.0       +2.3   0         0    4,853 std. cells      top_place.rst
P9   tucana_mic  b76abbc  sign-off    +17.9     0.0       +2.3   0         0    4,853 std. cells      top_place.rst
P10  tucana_mic  ac87311  placement   +5.2      0.0       n/a    n/a       n/a  n/a                   top_place.rst
P10  tucana_mic  dfc1490  clock tree  -7.8      -19.6     +14.8  n/a       n/a  54,484 with macros    top_place.rst
T7   mic_tile    0ea6f4b  sign-off    +25.4     0.0       +6.5   0         0    2,964 of 4,859        tile_route.rst
P10  tucana_mic  0ea6f4b  sign-off    +19.5     0.0       +7.5   0         0    4,981 std. cells      top_place.rst
H1   tucana_mic  3fe07d6  clock tree  -13.7     -35.6     +14.8  n/a       n/a  n/a                   top_place.rst
H2   tucana_mic  dd83a42  clock tree  -21.9     -61.1     +14.0  n/a       n/a  n/a                   top_place.rst
C1   tucana_mic  79b78ca  clock tree  +8.3      0.0       +14.0  n/a       n/a  54,134 with macros    recovery.rst
C2   tucana_mic  79b78ca  clock tree  +22.3     0.0       +9.0   n/a       n/a  54,071 with macros    recovery.rst
T8   mic_tile    7b7b522  sign-off    +13.2     0.0       +1.8   0         0    2,890 of 4,859        tile_route.rst
TG1  mic_tile    4bde84f  sign-off    +18.5     0.0       +7.2   0         0    3,094 of 4,859        clock_gating.rst
P11  tucana_mic  d6c4c49  clock tree  +20.3     0.0       +8.6   n/a       n/a  n/a                   recovery.rst
P11  tucana_mic  d6c4c49  global rt.  +20.5     0.0       n/a    0         n/a  n/a                   recovery.rst
T10  mic_tile    60f543c  sign-off    +14.4     0.0       +6.7   0         0    2,884 of 4,859        release_1_1.rst
P12  tucana_mic  60f543c  clock tree  +21.2     0.0       +9.0   n/a       n/a  n/a                   release_1_1.rst
P12  tucana_mic  60f543c  global rt.  +20.0     0.0       n/a    0         n/a  n/a                   release_1_1.rst
P12  tucana_mic  96efd14  sign-off    +20.4     0.0       +2.1   0         0    4,587 std. cells      release_1_1.rst
T11  mic_tile    052c0fa  sign-off    +15.1     0.0       +8.0   0         0    2,884 of 4,859        eco_hold.rst
E1   tucana_mic  913d696  sign-off    +20.5     0.0       +2.1   0         0    4,592 std. cells      eco_hold.rst
P13  tucana_mic  5c4a93a  sign-off    +18.6     0.0       +1.6   0         0    4,601 std. cells      eco_hold.rst
E2   tucana_mic  5c4a93a  sign-off    +19.3     0.0       +1.6   0         0    4,606 std. cells      eco_hold.rst
SP1  mic_tile    4acd8a8  finish      n/a       n/a       n/a    0         0    2,934 at the tree     release_1_3.rst
RS1  tucana_mic  4acd8a8  clock tree  +3.5      n/a       +8.6   n/a       n/a  n/a                   release_1_3.rst
RS1  tucana_mic  4acd8a8  global rt.  +20.2     n/a       +6.9   n/a       n/a  n/a                   release_1_3.rst
RS2  tucana_mic  4acd8a8  ECO         +18.4     0.0       +5.9   n/a       n/a  n/a                   release_1_3.rst
RS3  mic_tile    4acd8a8  ECO         +15.1     0.0       +11.2  n/a       n/a  n/a                   release_1_3.rst
GR1  tucana_mic  25f5d34  global rt.  +20.9     0.0       -5.3   n/a       n/a  n/a                   release_1_3.rst
GR2  tucana_mic  5bf7288  global rt.  +20.1     0.0       +10.0  n/a       n/a  n/a                   release_1_3.rst
T12  mic_tile    3981b46  sign-off    +16.6     0.0       +10.1  0         0    2,912 of 4,859        release_1_3.rst
P14  tucana_mic  3981b46  sign-off    +2.3      0.0       -1.0   0         0    4,670 std. cells      release_1_3.rst
P15  tucana_mic  bbf9ba9  sign-off    +2.3      0.0       +0.3   0         0    4,670 std. cells      release_1_3.rst
P16  tucana_mic  6fe612c  sign-off    +16.3     0.0       +3.8   0         0    4,599 std. cells      release_1_3.rst
===  ==========  =======  ==========  ========  ========  =====  ========  ===  ====================  =========================
