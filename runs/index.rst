.. ============================================================================
.. index.rst
.. Table of implementation and verification runs
.. ============================================================================

=============
Nith-POL runs
=============

Each run that decided something has a record beside this table. Slack figures
are setup at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of
uncertainty, on placement parasitics unless the stage says otherwise. A dash
means the stage did not produce the figure.

The runs are listed below. "fin" marks the flow's final report on the
nominal extraction, where sign-off did not run, and "est." an own STA
session on the flow's final extraction scaled as sign-off scales it; E2
and E4 give sign-off's
figures at the slow corner with the capacitance scaled by 1.12.

====  =========  ==========================  ==========  =========  =========  ======  ========  ====  =====================  =============================
Run   Level      Stage reached               WNS (ns)    TNS (ns)   Hold (ns)  Ovfl    DRC       Util  Cells                  Record
====  =========  ==========================  ==========  =========  =========  ======  ========  ====  =====================  =============================
P1    pol_part   placement, repaired         -0.028      -0.062     -          -       -         -     21,600 synthesized     ``p1_p2_partition_placement``
P2    pol_part   placement, repaired         -0.365      -0.520     -          -       -         51.1  19,192 synthesized     ``p1_p2_partition_placement``
T1    nith_pol   placement, repaired         -2.222      -75.322    -          -       -         52.5  26,851 synth, 32,192   ``t1_top_placement``
                                                                                                       placed
M1    pol_part   bench, coverage, mutants    -           -          -          -       -         -     -                      ``m1_partition_mutants``
C1    both       make ci from a clean copy   -           -          -          -       -         -     -                      ``c1_ci_time``
R1    pol_part   detailed route, stopped     -0.646 CTS  -30.19     0.000      0       14,183    -     23,653 after CTS       ``r1_partition_route``
M2    nith_pol   bench, coverage, mutants    -           -          -          -       -         -     -                      ``m2_block_mutants``
C2    both       .ci/run from a clean clone  -           -          -          -       -         -     52.1  -                      ``c2_ci_time``
F1    pol_part   GRT, upright macros, stop   -0.272      -          -          ovfl    -         56.7  19,518 synthesized     ``f1_f2_upright_macros``
F2    pol_part   GRT, upright macros, stop   -0.236 CTS  -          0.000      13706   -         43.8  25,078 after CTS       ``f1_f2_upright_macros``
F3    pol_part   detailed route, stopped     -0.994 CTS  -120.2     0.000      0       4,141     -     -                      ``f3_f4_partition_bands``
F4    pol_part   clock tree (4 threads)      -0.175 CTS  -1.499     0.000      -       -         -     24,819 after CTS       ``f3_f4_partition_bands``
R2    pol_part   GDS, sign-off on a copy     -1.365      -23.43     -0.134     0       0         -     24,944 routed          ``r2_partition_route``
T2    nith_pol   global route, stopped       -2.969 CTS  -1040.6    0.000      1141    -         -     37,493 after CTS       ``t2_top_route``
E1    pol_part   ECO to GDS, sign-off        -0.269      -1.339     met        0       density   49.4  25,941 routed          ``e1_partition_eco``
R4    pol_part   GDS again (scripts moved)   -0.922 fin  -4.376     0.000      0       -         -     25,820 routed          ``r4_e2_partition_eco``
E2    pol_part   ECO with reroute, sign-off  -0.267      -0.790     met        0       TM2.c     -     26,931 final           ``r4_e2_partition_eco``
E3    pol_part   ECO, sign-off stopped       -0.155 fin  -0.350     0.000      0       -         -     27,007 final           ``e3_e4_partition_eco``
E4    pol_part   ECO to GDS, sign-off        -0.420      -0.957     met        0       TM2.c     51.3  26,993 final           ``e3_e4_partition_eco``
T3    nith_pol   global route, stopped       -5.841 CTS  -2615.7    -0.024     -       -         -     36,956 after CTS       ``t3_t5_top_clock``
T4    nith_pol   clock tree                  -6.067 CTS  -1904.0    -0.438     -       -         -     -                      ``t3_t5_top_clock``
T5    nith_pol   global route, overflow      -5.085 CTS  -2133.0    0.000      224094  -         53.9  38,732 after CTS       ``t3_t5_top_clock``
T6    nith_pol   global route, overflow      -2.750 CTS  -840.2     0.000      5       -         -     39,044 after CTS       ``t6_t10_top_floorplan``
T7    nith_pol   global route, overflow      -2.696 CTS  -833.9     0.000      1       -         -     39,518 after CTS       ``t6_t10_top_floorplan``
T8    nith_pol   global route, overflow      -2.775 CTS  -879.4     0.000      1       -         54.3  34,979 placed          ``t6_t10_top_floorplan``
T9    nith_pol   global route, overflow      -           -          -          1       -         -     -                      ``t6_t10_top_floorplan``
T10   nith_pol   detailed route, unfinished  -2.394 GRT  -813.5     -0.332     0       6,688     -     -                      ``t6_t10_top_floorplan``
T11   nith_pol   global route, overflow      -           -          -          1141    -         -     -                      ``t6_t10_top_floorplan``
E5    pol_part   ECO, route stopped          -           -          -          0       74        -     -                      ``e5_e7_partition_eco``
E6    pol_part   ECO, stopped (no guides)    -           -          -          -       -         -     -                      ``e5_e7_partition_eco``
E7    pol_part   ECO to GDS, sign-off        -0.200      -0.506     met        0       TM2.c     -     26,966 final           ``e5_e7_partition_eco``
T12   nith_pol   floorplan, stopped          -           -          -          -       -         -     -                      ``t12_t14_top_route``
T13   nith_pol   detailed route, stopped     -2.466 GRT  -886.6     -0.303     0       29,710    -     40,544 at GRT          ``t12_t14_top_route``
T14   nith_pol   GDS, sign-off               -1.689      -265       -0.285     0       24,688    -     40,491 final           ``t12_t14_top_route``, ``t14_t15_top_signoff_eco``
T15   nith_pol   ECO to GDS, sign-off        -0.098      -1.077     met        0       not run   -     40,937 final           ``t14_t15_top_signoff_eco``
K0    pol_part   clock tree, stock (E7)      -0.194 CTS  -0.663     0.000      -       -         -     idle clock 1.109 mW    ``k0_k6_clock_trees``
K1-4  pol_part   clock tree trials           -0.056 CTS  -0.731     0.000      -       -         -     idle 0.553-0.598 mW    ``k0_k6_clock_trees``
K5    pol_part   clock tree, chosen          -0.066 CTS  -0.066     0.000      -       -         -     idle clock 0.270 mW    ``k0_k6_clock_trees``
K6    pol_part   clock tree trial            -0.076 CTS  -0.078     0.000      -       -         -     idle clock 0.229 mW    ``k0_k6_clock_trees``
K7    pol_part   clock tree trial            -0.076 CTS  -0.125     0.000      -       -         -     idle clock 0.361 mW    ``k0_k6_clock_trees``
K8    pol_part   clock tree, chains re-set   -0.135 CTS  -0.189     0.000      -       -         -     idle clock 0.264 mW    ``k0_k6_clock_trees``
H1    both       flat timing of T15 again    -0.115      -          0.152      -       -         -     -                      ``h1_flat_timing_liberty``
A1    nith_pol   antenna trace of T15        -           -          -          -       -         -     -                      ``a1_t15_antenna_trace``
M3    nith_pol   bench, coverage, mutants    -           -          -          -       -         -     -                      ``m3_block_mutants``
E8    pol_part   make to GDS, sign-off       -0.037      -0.037     0.060      0       clean     49.9  26,906 final           ``e8_t16_closure``
T16   nith_pol   make, route stopped (ANT)   -1.491 GRT  -91.9      -0.303     0       -         -     40,974 at GRT          ``e8_t16_closure``
E9    pol_part   make, routed, before ECO    -0.449 fin  -3.524     0.000      0       -         -     -                      ``e8_t16_closure``
T17   nith_pol   make, placement             0.004 pl.   -          -          -       -         -     -                      ``e8_t16_closure``
E10   pol_part   ECO, chain cuts, sign-off   0.121       -          0.018      0       clean     -     26,877 final           ``e10_e11_t18_closure``
E11   pol_part   second ECO round, sign-off  0.102       -          0.078      0       clean     -     26,948 final           ``e10_e11_t18_closure``
T18   nith_pol   make to ECO on E10 views    -1.270 fin  -          -0.378     0       -         -     -                      ``e10_e11_t18_closure``
E12   pol_part   kept wire, SIGNOFF PASS     0.102       -          0.072      0       clean     -     26,948 final           ``e10_e11_t18_closure``
T19   nith_pol   make to GDS, full sign-off  -0.237      -7.709     0.041      0       clean     -     41,298 final           ``t19_top_closure``
T20   nith_pol   second ECO, SIGNOFF PASS    0.126       -          0.047      0       clean     -     41,363 final           ``t20_top_second_eco``
H2    pol_part   views against derated STA   -           -          -          -       -         -     -                      ``h2_partition_view_derates``
E13   pol_part   clean build, sign-off FAIL  -0.0005     -          0.074      0       1 short   -     27,003 final           ``e13_e14_release_build``
E14   pol_part   third ECO, SIGNOFF PASS     0.087       -          0.082      0       clean     -     27,020 final           ``e13_e14_release_build``
T21   nith_pol   release run, FAIL           -0.006      -0.006     0.033      0       clean     -     41,315 final           ``t21_release_top``
T22   nith_pol   third ECO, SIGNOFF PASS     0.040       -          0.033      0       clean     -     41,357 final           ``t21_release_top``, ``t22_release_signoff``
D1    pol_part   diodes at input gates, try  -           -          -          -       -         -     -                      ``d1_v1_port_diodes_view_derates``
V1    pol_part   views with derates, try     -           -          -          -       -         -     -                      ``d1_v1_port_diodes_view_derates``
E15   pol_part   one-commit build, lost      -           -          -          -       -         -     -                      ``e15_t23_one_commit_build``
T23   nith_pol   one-commit build, lost      -0.012 CTS  -          -          -       -         -     -                      ``e15_t23_one_commit_build``
E16   pol_part   first pass, sign-off FAIL   -0.128      -1.221     0.040      0       clean     -     26,973 final           ``e16_t24_sweep_mend_build``
E16   pol_part   SRAM clock taps, PASS       0.042       -          0.039      0       clean     -     26,981 final           ``e16_t24_sweep_mend_build``
T24   nith_pol   sign-off, macros FAIL       0.022 eco2  -          -          -       -         -     -                      ``e16_t24_sweep_mend_build``
E17   pol_part   stage after last round      -0.008      -0.008     0.039      0       clean     -     26,985 final           ``e17_t25_core_box_build``
E17   pol_part   box from first ECO, PASS    0.030       -          0.040      0       clean     -     26,981 final           ``e17_t25_core_box_build``
T25   nith_pol   sign-off, record FAIL       0.0048      -          0.030      0       clean     -     -                      ``e17_t25_core_box_build``
T25   nith_pol   --release, SIGNOFF PASS     0.0048      -          0.030      0       clean     -     41,439 final           ``t25_record_release``
E18   pol_part   make sign-off, PASS         0.024       -          0.040      0       clean     -     20,626 synthesized     ``e18_t26_fill_antenna_build``
T26   nith_pol   third round, sign-off FAIL  -0.032      -0.157     0.045      0       clean     -     27,611 synthesized     ``e18_t26_fill_antenna_build``
T26   nith_pol   sizing stage, flow report   -0.027 fin  -          -          0       -         -     -                      ``e18_t26_fill_antenna_build``
T26   nith_pol   sizing, sign-off FAIL       -0.025      -0.125     0.044      0       clean     -     27,611 synthesized     ``e18_t26_fill_antenna_build``
E19   pol_part   make sign-off, PASS         0.024       -          0.040      0       clean     -     27,002 placed          ``e19_t27_t28_sram_read_clock_build``
T27   nith_pol   SRAM clock stage, FAIL ANT  0.087       -          0.035      0       clean     -     41,471 placed          ``e19_t27_t28_sram_read_clock_build``
T28   nith_pol   antenna repair, record run  0.087       -          0.035      0       -         -     -                      ``e19_t27_t28_sram_read_clock_build``
T28   nith_pol   make sign-off, PASS         0.087       -          0.035      0       clean     -     41,473 placed          ``e19_t27_t28_sram_read_clock_build``
====  =========  ==========================  ==========  =========  =========  ======  ========  ====  =====================  =============================
