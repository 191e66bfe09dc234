.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

==================
Quinoa-MBE runs
==================

Each row below is one run of the flow on committed files, with the commit
whose RTL and scripts it used. Timing is at the slow corner (1.08 V,
125 C) with 220 ps setup uncertainty and 5% derates, from placement
parasitics and ideal clocks until a clock tree exists. Hold, overflow and
DRC are not measured before routing and are marked n/r. A commit of n/c
marks a run of scripts that were changed again before they were committed. Area is standard
cell area without the SRAMs or the lane blocks.

.. table:: Runs

   ===  ===========  ================  ======  ======  ======  ========  ===  ==========  ========  ======================
   Run  Level        Stage reached     WNS ns  TNS ns  Hold    Overflow  DRC  Area um2    Commit    Record
   ===  ===========  ================  ======  ======  ======  ========  ===  ==========  ========  ======================
   01   both         synthesis x4      n/r     n/r     n/r     n/r       n/r  see record  3b41512   01_trial_synthesis.rst
   02   quinoa_lane  global placement  +1.039  0.000   n/r     n/r       n/r  389,566     832bd83   02_lane_placement.rst
   02   quinoa_lane  detailed place    +0.727  0.000   n/r     n/r       n/r  393,774     832bd83   02_lane_placement.rst
   03   quinoa_mbe   scan (stopped)    n/r     n/r     n/r     n/r       n/r  n/r         e01f165   03_top_placement.rst
   04   quinoa_mbe   global placement  -0.023  -0.000  n/r     n/r       n/r  728,079     832bd83   03_top_placement.rst
   04   quinoa_mbe   detailed place    +0.205  0.000   n/r     n/r       n/r  730,483     832bd83   03_top_placement.rst
   05   quinoa_lane  sign-off FAIL     +0.858  0.000   +0.019  0         0    429,554     n/c       05_lane_route.rst
   05   quinoa_lane  sign-off PASS     +0.715  0.000   +0.030  0         0    427,741     377eec4   05_lane_route.rst
   07   quinoa_mbe   clock tree        +0.373  0.000   +0.080  n/r       n/r  760,771     d2d8810   07_top_route.rst
   07   quinoa_mbe   global route      +0.384  0.000   +0.079  1         n/r  769,699     d2d8810   07_top_route.rst
   07   quinoa_mbe   detailed route    +0.052  0.000   +0.054  n/r       0    769,743     d2d8810   07_top_route.rst
   08   quinoa_lane  detailed place    +0.727  0.000   n/r     n/r       n/r  393,774     3b906b6   08_checks_flat_idle.rst
   08   quinoa_mbe   detailed place    +0.298  0.000   n/r     n/r       n/r  n/r         3b906b6   08_checks_flat_idle.rst
   10   quinoa_lane  sign-off FAIL     +0.715  0.000   +0.030  0         0    427,741     3b906b6   10_lane_signoff_rerun.rst
   11   quinoa_lane  sign-off PASS     +0.693  0.000   +0.026  0         0    427,661     7aecf5b   11_final_pass.rst
   11   quinoa_mbe   sign-off FAIL     +0.544  0.000   +0.077  1         2    736,195     2904b88   11_final_pass.rst
   11   quinoa_lane  sign-off PASS     +0.693  0.000   +0.026  0         0    427,661     0416e2b   11_final_pass.rst
   11   quinoa_mbe   sign-off FAIL     +0.574  0.000   +0.079  0         0    743,022     0416e2b   11_final_pass.rst
   11   quinoa_mbe   sign-off PASS     +0.517  0.000   +0.086  0         0    751,826     bd22d8d   11_final_pass.rst
   12   quinoa_mbe   cycle model       n/r     n/r     n/r     n/r       n/r  n/r         a518e8f   12_rate_attempts.rst
   13   quinoa_mbe   sign-off OPEN     +0.518  0.000   +0.088  0         0    751,904     0cb1474   13_fill_timing.rst
   14   quinoa_lane  partial SO PASS   +0.693  0.000   +0.026  0         0    427,661     1aeb0ca   14_eco_stage.rst
   14   quinoa_mbe   partial SO PASS   +0.517  0.000   +0.086  0         0    751,826     1aeb0ca   14_eco_stage.rst
   15   quinoa_lane  filled GDS        +0.606  0.000   +0.032  0         0    427,661     7dfdba5   15_merged_gds.rst
   15   quinoa_mbe   filled GDS        +0.559  0.000   +0.074  1         0    750,042     7dfdba5   15_merged_gds.rst
   16   quinoa_lane  mutants, bench    n/r     n/r     n/r     n/r       n/r  n/r         296de79   16_mutants.rst
   16   quinoa_mbe   mutants, bench    n/r     n/r     n/r     n/r       n/r  n/r         296de79   16_mutants.rst
   17   quinoa_mbe   SRAM model        n/r     n/r     n/r     n/r       n/r  n/r         dc7e7ef   17_sram_model.rst
   18   quinoa_lane  hand-off          +0.606  0.000   +0.032  0         0    427,661     55228ab   18_handoff.rst
   18   quinoa_mbe   hand-off          +0.423  0.000   +0.079  0         0    751,826     55228ab   18_handoff.rst
   19   quinoa_mbe   peak power        n/r     n/r     n/r     n/r       n/r  n/r         b6b3066   19_peak_power.rst
   20   quinoa_lane  lane bench        n/r     n/r     n/r     n/r       n/r  n/r         f01b855   20_latency.rst
   21   quinoa_lane  sign-off PASS     +0.693  0.000   +0.026  0         0    427,661     8e3a598   21_release.rst
   21   quinoa_mbe   sign-off OPEN     +0.635  0.000   +0.078  0         0    750,260     8e3a598   21_release.rst
   21   quinoa_lane  sign-off PASS     +0.693  0.000   +0.026  0         0    427,661     d9f7b79   21_release.rst
   21   quinoa_mbe   sign-off OPEN     +0.635  0.000   +0.078  0         0    750,260     d9f7b79   21_release.rst
   21   quinoa_lane  release PASS      +0.693  0.000   +0.026  0         0    427,661     d9f7b79   21_release.rst
   21   quinoa_mbe   release FAIL      +0.635  0.000   +0.078  0         0    750,260     d9f7b79   21_release.rst
   22   quinoa_lane  partial SO PASS   +0.693  0.000   +0.026  n/r       n/r  427,661     ec83855   22_handoff_sdc.rst
   22   quinoa_mbe   partial SO PASS   +0.635  0.000   +0.078  n/r       n/r  750,260     ec83855   22_handoff_sdc.rst
   23   quinoa_lane  partial SO PASS   +0.693  0.000   +0.026  0         0    427,661     42f4bc0   23_antenna_margin.rst
   23   quinoa_mbe   partial SO PASS   +0.635  0.000   +0.078  1         0    750,314     42f4bc0   23_antenna_margin.rst
   24   quinoa_lane  partial SO PASS   +0.895  0.000   +0.086  n/r       n/r  n/r         3d6da3b   24_planned_trees.rst
   24   quinoa_mbe   partial SO PASS   +0.688  0.000   +0.082  n/r       n/r  n/r         3d6da3b   24_planned_trees.rst
   25   quinoa_lane  sign-off FAIL     +0.895  0.000   +0.086  0         0    n/r         3d6da3b   25_release.rst
   25   quinoa_lane  sign-off PASS     +0.895  0.000   +0.086  0         0    432,999     c3ef057   25_release.rst
   25   quinoa_lane  release PASS      +0.895  0.000   +0.086  0         0    432,999     c3ef057   25_release.rst
   25   quinoa_mbe   sign-off OPEN     +0.688  0.000   +0.082  0         0    762,150     c3ef057   25_release.rst
   25   quinoa_mbe   release FAIL      +0.688  0.000   +0.082  0         0    762,150     c3ef057   25_release.rst
   26   quinoa_lane  sign-off PASS     +0.895  0.000   +0.086  0         0    432,999     0810840   26_release.rst
   26   quinoa_lane  release PASS      +0.895  0.000   +0.086  0         0    432,999     0810840   26_release.rst
   26   quinoa_mbe   sign-off OPEN     +0.688  0.000   +0.082  0         0    762,150     0810840   26_release.rst
   26   quinoa_mbe   release FAIL      +0.688  0.000   +0.082  0         0    762,150     0810840   26_release.rst
   27   quinoa_lane  sign-off FAIL     +0.719  0.000   +0.085  0         0    435,320     9a167f4   27_release_1_1.rst
   27   quinoa_lane  sign-off PASS     +0.719  0.000   +0.085  0         0    435,320     387e972   27_release_1_1.rst
   27   quinoa_lane  release PASS      +0.719  0.000   +0.085  0         0    435,320     d9bbc50   27_release_1_1.rst
   27   quinoa_mbe   sign-off PASS     +0.723  0.000   +0.090  0         0    867,846     d9bbc50   27_release_1_1.rst
   27   quinoa_mbe   release PASS      +0.723  0.000   +0.090  0         0    867,846     d9bbc50   27_release_1_1.rst
   28   quinoa_mbe   ECO (stopped)     +0.507  0.000   +0.068  18        n/r  n/r         ac598ec   28_release_1_1.rst
   28   quinoa_lane  sign-off PASS     +0.719  0.000   +0.079  0         0    435,329     b039e32   28_release_1_1.rst
   28   quinoa_lane  release PASS      +0.719  0.000   +0.079  0         0    435,329     b039e32   28_release_1_1.rst
   28   quinoa_mbe   sign-off PASS     +0.816  0.000   +0.077  0         0    847,116     b039e32   28_release_1_1.rst
   28   quinoa_mbe   release PASS      +0.816  0.000   +0.077  0         0    847,116     b039e32   28_release_1_1.rst
   29   quinoa_lane  sign-off PASS     +0.719  0.000   +0.079  0         0    435,329     e7cd722   29_release_1_1_1.rst
   29   quinoa_lane  release PASS      +0.719  0.000   +0.079  0         0    435,329     e7cd722   29_release_1_1_1.rst
   29   quinoa_mbe   sign-off PASS     +0.816  0.000   +0.077  0         0    847,116     e7cd722   29_release_1_1_1.rst
   29   quinoa_mbe   release PASS      +0.816  0.000   +0.077  0         0    847,116     e7cd722   29_release_1_1_1.rst
   30   quinoa_mbe   staging FAIL      n/r     n/r     n/r     n/r       n/r  847,116     e7cd722   30_staging_reset.rst
   31   quinoa_lane  hand-off          +0.551  0.000   +0.061  0         0    505,744     bcffb3c   31_queue_floorplan.rst
   31   quinoa_mbe   hand-off          +0.698  0.000   +0.085  0         0    816,349     bcffb3c   31_queue_floorplan.rst
   32   quinoa_lane  detailed place    -0.021  -0.000  n/r     n/r       n/r  464,387     908b082   31_queue_floorplan.rst
   32   quinoa_mbe   global route      n/r     n/r     n/r     9         n/r  n/r         18be147   31_queue_floorplan.rst
   32   quinoa_mbe   global route      n/r     n/r     n/r     16        n/r  n/r         1c34cc1   31_queue_floorplan.rst
   32   quinoa_mbe   detailed route    n/r     n/r     n/r     2         n/r  n/r         a36fe20   31_queue_floorplan.rst
   33   quinoa_lane  sign-off PASS     +0.629  0.000   +0.088  0         0    504,860     85c1b07   33_release_1_2.rst
   33   quinoa_lane  release PASS      +0.629  0.000   +0.088  0         0    504,860     85c1b07   33_release_1_2.rst
   33   quinoa_mbe   sign-off FAIL     +0.809  0.000   +0.084  0         2    848,511     85c1b07   33_release_1_2.rst
   34   quinoa_lane  release proof     n/r     n/r     n/r     n/r       n/r  n/r         186bfb8   34_release_rule.rst
   35   quinoa_mbe   detailed route    +0.670  0.000   +0.086  1         0    n/r         bd563a8   35_top_grid.rst
   36   quinoa_lane  sign-off PASS     +0.629  0.000   +0.088  0         0    504,860     bd563a8   35_top_grid.rst
   36   quinoa_lane  release PASS      +0.629  0.000   +0.088  0         0    504,860     bd563a8   35_top_grid.rst
   36   quinoa_mbe   sign-off PASS     +0.789  0.000   +0.085  0         0    849,453     bd563a8   35_top_grid.rst
   36   quinoa_mbe   release PASS      +0.789  0.000   +0.085  0         0    849,453     bd563a8   35_top_grid.rst
   37   quinoa_lane  sign-off PASS     +0.629  0.000   +0.088  0         0    504,860     da00c6a   37_release_1_2.rst
   37   quinoa_lane  release PASS      +0.629  0.000   +0.088  0         0    504,860     da00c6a   37_release_1_2.rst
   37   quinoa_mbe   sign-off PASS     +0.789  0.000   +0.085  0         0    849,453     da00c6a   37_release_1_2.rst
   37   quinoa_mbe   release PASS      +0.789  0.000   +0.085  0         0    849,453     da00c6a   37_release_1_2.rst
   38   quinoa_mbe   floorplan (stop)  n/r     n/r     n/r     n/r       n/r  844,807     f567929   38_full_window_rate.rst
   38   quinoa_mbe   global route      n/r     n/r     n/r     362       n/r  n/r         f53364e   38_full_window_rate.rst
   38   quinoa_mbe   global route      -0.504  -6.903  +0.072  0         n/r  n/r         f53364e   38_full_window_rate.rst
   38   quinoa_mbe   detailed (stop)   n/r     n/r     n/r     0         n/r  n/r         f53364e   38_full_window_rate.rst
   39   quinoa_lane  sign-off PASS     +0.629  0.000   +0.088  0         0    504,860     fd6f96e   38_full_window_rate.rst
   39   quinoa_mbe   sign-off PASS     +0.789  0.000   +0.085  0         0    849,453     fd6f96e   38_full_window_rate.rst
   40   both         cycle model       n/r     n/r     n/r     n/r       n/r  n/r         0d06ca6   40_full_window_storage.rst
   41   quinoa_lane  sign-off PASS     +0.629  0.000   +0.088  0         0    504,860     ef0bb60   41_window_length.rst
   41   quinoa_lane  release PASS      +0.629  0.000   +0.088  0         0    504,860     ef0bb60   41_window_length.rst
   41   quinoa_mbe   sign-off PASS     +0.789  0.000   +0.085  0         0    849,453     ef0bb60   41_window_length.rst
   41   quinoa_mbe   release PASS      +0.789  0.000   +0.085  0         0    849,453     ef0bb60   41_window_length.rst
   ===  ===========  ================  ======  ======  ======  ========  ===  ==========  ========  ======================
