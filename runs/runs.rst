Runs
====

Each row is one run that decided something; its record is named in the last
column. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps
setup uncertainty, from placement parasitics and ideal clocks unless the
stage says otherwise, so these figures are estimates. The register file has a
typical view only. A dash means the stage did not produce the figure.

=====  =======  ===========================  ========  =========  ==========  ========  ======  ====================  ========================
Level  Commit   Stage reached                WNS (ps)  TNS (ps)   Hold (ps)   Overflow  DRC     Area                  Record
=====  =======  ===========================  ========  =========  ==========  ========  ======  ====================  ========================
slice  --       synthesis, ENTRIES 20 to 32  --        --         --          --        --      25,317 cells at 32    01_first_synthesis
slice  --       placement (trial)            +7.7      0          --          --        --      53.2% utilization     02_slice_trial_placement
top    --       placement (trial)            -861.4    -10,978.8  --          --        --      805.7 x 110.7 um      03_top_trial_placement
slice  8f6c00e  placement                    +4.8      0          --          --        --      53.8% utilization     07_placement_committed
top    3978214  placement                    -353.2    -7,116.3   --          --        --      35.9% outside slices  07_placement_committed
slice  --       clock tree                   +3.7      0          +3.4 (FF)   --        --      55.7% utilization     06_slice_first_route
slice  --       global route                 -41.8     -14,899    -15.3 (FF)  0         --      --                    06_slice_first_route
slice  --       detailed route (stopped)     --        --         --          0         55,076  --                    06_slice_first_route
slice  5bf4424  placement                    -16.8     -656.7     --          --        --      54.0% utilization     08_top_placement_closed
top    5bf4424  placement                    +0.9      0          --          --        --      35.4% outside slices  08_top_placement_closed
slice  0c9f10f  clock tree                   +12.8     0          +5.6 (FF)   --        --      56.5% utilization     09_slice_route_size
slice  0c9f10f  detailed route (stopped)     --        --         --          0         41,927  56.9% utilization     09_slice_route_size
slice  68ac9b1  global route, repaired       +0.3      0          +8.6 (SS)   7         --      52.6% utilization     09_slice_route_size
slice  ccf5a02  detailed route, 5 passes     -79.7     -3,633.1   +5.4 (SS)   7         26,954  53% with macros       09_slice_route_size
top    --       clock tree (scratch views)   -1.7      -3.1       +6.8 (FF)   --        --      35.6% outside slices  10_top_side_buses
top    64178ef  placement                    +1.5      0          --          --        --      33.4% outside slices  10_top_side_buses
top    64178ef  clock tree                   -78.2     -1,419.6   +7.6 (FF)   --        --      37.2% outside slices  10_top_side_buses
top    --       global route (probe)         --        --         --          180,806   --      --                    10_top_side_buses
slice  --       global route, repaired       -56.1     -131.8     +2.3 (FF)   1,448     --      52.5% utilization     11_slice_route_convergence
slice  --       detailed route, 11 passes    -161.1    -15,493.9  +3.7 (FF)   1,448     775     53% with macros       11_slice_route_convergence
top    --       clock tree                   +3.3      0          +6.0 (FF)   --        --      --                    12_top_global_route
top    --       global route, repaired       +0.6      0          +3.1 (FF)   0         --      39.4% outside slices  12_top_global_route
top    a79798e  global route, repaired       +9.7      0          +0.4 (FF)   0         --      --                    13_top_route_signoff
top    a79798e  detailed route, extracted    +15.6     0          -2.4 (FF)   0         0       --                    13_top_route_signoff
slice  c8a6f9b  detailed route, 20 passes    -111.6    -14,206.6  -13.5 (FF)  1,489     289     52.5%, global route   14_slice_structure
slice  97b8048  global route, repaired       +11.5     0          +1.3 (FF)   1,148     --      52.3% utilization     14_slice_structure
slice  ea6e646  global route, repaired       +12.5     0          +5.3 (FF)   2,618     --      52.9% utilization     15_slice_clocks_ports
both   --       power grid, routed a79798e   --        --         --          0/1,452   --      IR 0.69% / 0.36%      16_power_grid
top    45d4c64  detailed route, 7 passes     -12.2     -150.4     -22.2 (FF)  0         0       routed, extracted     18_top_routed_repair
top    d24e22a  routed repair, 7 passes      +6.4      0          -2.0 (FF)   0         0       203 hold buffers      18_top_routed_repair
slice  4be1dc4  ECO edit, global route       --        --         --          --        --      4 cells added         19_eco_database
slice  c8a6f9b  channels against the plan    --        --         --          1,484     289     --                    20_channel_comparison
both   8bd4a54  hand-off views, base         -5.6      --         -31.8 (FF)  --        --      --                    21_handoff_base
slice  76835f2  global route, repaired       -29.6     -632.2     -8.6 (FF)   933       --      52.7% utilization     22_slice_merged_route
slice  76835f2  detailed route, 20 passes    -20.1     -384.5     -9.0 (FF)   933       292     routed, extracted     22_slice_merged_route
slice  d9edf3b  global route, repaired       -36.5     -260.4     +4.3 (FF)   744       --      straps split          22_slice_merged_route
top    a382952  routed repair, 10 passes     +2.7      0          +0.4 (FF)   0         0       347 hold buffers      23_top_new_grid
slice  --       global route, trials         --        --         --          1,237+    --      placement ideas       24_split_straps_routed
slice  0ae8417  detailed route, 20 passes    -33.3     -1,562.8   +6.2 (FF)   744       202     routed, extracted     24_split_straps_routed
top    4feec39  detailed route, 8 passes     -8.6      -11.5      -29.3 (FF)  0         0       ccf5a02 slice views   24_split_straps_routed
top    4feec39  routed repair, 64 passes     +2.7      0          +5.2 (FF)   0         304     IR 0.69% / 0.67%      24_split_straps_routed
slice  --       global route, trials         --        --         --          725+      --      seven ideas           25_macro_row_crossings
slice  11a0e29  detailed route, 20 passes    -32.4     -169.3     +1.4 (FF)   803       256     drain pins moved      25_macro_row_crossings
slice  0ae8417  routed, sign-off ir          --        --         --          744       202     IR 0.42% / 0.29%      25_macro_row_crossings
top    --       detailed route, 9 passes     -90.8     -1,227.7   -24.7 (FF)  0         0       rec. 24 slice views   25_macro_row_crossings
top    --       routed repair, 6 passes      -197.4    -2,460.8   -7.4 (FF)   0         0       78 slew pins at SS    25_macro_row_crossings
top    --       repair, hold cells freed     -16.3     -16.3      -7.2 (FF)   0         0       rerun of the repair   25_macro_row_crossings
slice  --       resumed route, passes 0-16   --        --         --          744       89      record 24's route     26_resumed_routes
slice  --       s7a resumed, to pass 12      --        --         --          803       187     stopped               26_resumed_routes
slice  --       global route, slew repaired  +10.2     0          +0.3 (FF)   768       --      54.3% utilization     26_resumed_routes
slice  --       detailed route, 20 passes    --        --         --          768       238     slew repaired at GRT  26_resumed_routes
slice  --       resumed route, passes 0-16   --        --         --          768       147     slew repaired at GRT  26_resumed_routes
slice  --       global route, valid macro W  +10.6     0          -21.9 (FF)  426       --      54.3% utilization     26_resumed_routes
slice  8c8b478  detailed route, 20 passes    --        --         --          426       200     valid macro W         27_macro_row_band
slice  8c8b478  resumed route, passes 0-16   --        --         --          426       96      valid macro W         27_macro_row_band
slice  --       global route, mouth buffers  --        --         --          --        --      30 nets still cross   27_macro_row_band
slice  --       global route, CUGR           --        --         --          --        --      257 nets cross        27_macro_row_band
slice  --       trunk guides, resumed        --        --         --          744       1,389   stopped at pass 11    27_macro_row_band
slice  --       trunk guides, 11 passes      --        --         --          426       924     stopped               27_macro_row_band
slice  --       global route, reserves       --        --         --          336       --      M4 0.10 (303 M2 too)  27_macro_row_band
slice  --       global route, drain pins up  --        --         --          1,563     --      valid macro W         27_macro_row_band
slice  --       placement, write fences      --        --         --          --        --      GPL-0305              27_macro_row_band
slice  --       global route, raised row     +13.0     0          -8.1 (FF)   516       --      valid macro first     28_raised_macro_row
slice  --       global route, raised row     +10.2     0          -6.8 (FF)   214       --      valid macro last      28_raised_macro_row
slice  --       global route, raised row     +10.6     0          -5.9 (FF)   485       --      valid macro fourth    28_raised_macro_row
slice  --       global route, foot 16.7 um   +11.1     0          -37.5 (FF)  1,677     --      valid macro last      28_raised_macro_row
slice  --       global route, band held      +12.1     0          +1.0 (SS)   378       --      54.2% utilization     28_raised_macro_row
slice  --       detailed route, band held    --        --         --          378       28,162  stopped at pass 2     28_raised_macro_row
slice  --       global route, foot 16.2 um   +10.2     0          -4.7 (FF)   1,095     --      band held             28_raised_macro_row
slice  --       global route, pins packed    +12.8     0          +0.6 (FF)   288       --      55.0% utilization     28_raised_macro_row
slice  --       detailed route, 20 passes    --        --         --          214       240     valid macro last      28_raised_macro_row
slice  --       resumed route, extracted     +17.5     0          -7.6 (FF)   214       45      valid macro last      28_raised_macro_row
slice  --       global route, single cuts    +11.4     0          +5.3 (FF)   197       --      54.9% utilization     28_raised_macro_row
slice  --       detailed route, 20 passes    --        --         --          197       127     single cuts           29_route_end_and_repair
slice  --       resumed route, extracted     +24.3     0          +2.1 (FF)   197       16      73 slew pins at SS    29_route_end_and_repair
slice  --       repair, 68 nets rerouted     --        --         --          197       189     stopped at pass 8     29_route_end_and_repair
slice  --       global route, slew again     +10.8     0          -2.6 (FF)   322       --      19 nets cross         29_route_end_and_repair
slice  --       global route, valid raised   +10.0     0          +8.7 (FF)   195       --      3 nets cross          29_route_end_and_repair
slice  --       detailed route, E2b, 14      --        --         --          195       37      stopped by mistake    29_route_end_and_repair
slice  --       global route, shift hold     +10.8     0          +0.6 (FF)   228       --      8 nets cross          29_route_end_and_repair
slice  --       detailed route, 20 passes    --        --         --          228       45      valid raised (E3)     29_route_end_and_repair
slice  --       resumed route, extracted     +7.9      0          +0.5 (FF)   228       10      31 slew pins at SS    29_route_end_and_repair
slice  --       repair on E3, 26 nets        -84.4     -10,012.1  +1.0 (FF)   228       13      not kept              29_route_end_and_repair
slice  --       global route, valid 7.68 up  +10.2     0          +3.0 (FF)   486       --      21 nets cross         29_route_end_and_repair
slice  --       global route, E5             +10.7     0          -12.0 (FF)  220       --      8 nets cross          29_route_end_and_repair
slice  --       global route, valid 5.76 up  +10.8     0          +11.8 (FF)  315       --      12 nets cross         29_route_end_and_repair
top    --       detailed route, 6 passes     --        --         --          0         0       s10i's slice views    29_route_end_and_repair
top    --       routed, extracted            -135.2    -2,929.4   -88.5 (FF)  0         0       repair stopped        29_route_end_and_repair
top    fc817d8  global route, repaired       -62.0     -929.6     -30.4 (FF)  0         --      on E3's slice views   29_route_end_and_repair
top    fc817d8  detailed route, 7 passes     --        --         --          0         0       on E3's slice views   29_route_end_and_repair
top    f331ecb  clock tree, SS and FF        +0.5      0          +5.4 (FF)   --        --      36.5% outside slices  30_top_clock_balance
top    f331ecb  global route, repaired       -46.7     -92.1      -6.2 (FF)   0         --      SLVT delay chain      30_top_clock_balance
slice  db39d90  prep, detour on E3           --        --         --          228       --      4 nets moved          31_macro_detours
slice  db39d90  detailed route, 20 passes    --        --         --          228       13      run B                 31_macro_detours
slice  db39d90  resumed route, extracted     +15.2     0          +0.2 (FF)   228       2       33 slew pins at SS    31_macro_detours
slice  --       prep repairs, all legalized  +10.8     0          +15.1 (FF)  --        --      C: 2,908 at pass 7    31_macro_detours
slice  --       prep repairs, new legalized  +10.8     0          +15.1 (FF)  --        --      E: 187 at pass 17     31_macro_detours
slice  152cec2  repair on B, 37 nets         +0.1      0          +0.5 (FF)   --        2       50 nets unrouted      31_macro_detours
top    fc817d8  repair on E3's views         -98.4     -741.6     +3.4 (FF)   --        0       855 nets rerouted     31_macro_detours
top    116979d  detailed route, 8 passes     --        --         --          0         0       B's first views       31_macro_detours
slice  8d774c6  detailed route, strips (R1)  --        --         --          228       17      net812's via left     32_edge_strips
slice  8d774c6  resumed route, extracted     +19.7     0          -0.1 (FF)   228       2       net812 only           32_edge_strips
slice  8d774c6  repair on R1, 34 nets        +0.2      0          +0.2 (FF)   --        3       15 slew pins at SS    32_edge_strips
slice  301ad0c  detailed route, M5 (R2)      --        --         --          228       26      stopped in resume     32_edge_strips
slice  5f80363  repair, net812 moved (R1b)   +0.2      0          +0.4 (FF)   --        0       first clean route     32_edge_strips
slice  396402c  repair, slew sizing (R1c)    +29.4     0          +0.3 (FF)   --        0       4 slew pins at SS     32_edge_strips
top    8d774c6  repair on R1's views (T1)    +1.8      0          -2.7 (FF)   --        0       15 slew pins at SS    32_edge_strips
top    e8848a4  hold swaps on T1             +1.8      0          +0.6 (FF)   --        0       2 cells slower        32_edge_strips
slice  273a4fd  ECO route on B2 (E1)         -91.2     -11,697.0  -2.9 (FF)   --        7       none on ECO nets      32_edge_strips
slice  7be2cc9  global route (S)             +11.2     0          +3.3 (FF)   261       --      55.0% utilization     33_cell_area
slice  --       global route, macros (T1)    +10.4     0          +7.0 (FF)   150       --      54.9% utilization     33_cell_area
slice  --       global route, buffers (T4)   +10.2     0          +2.3 (FF)   132       --      53.9% utilization     33_cell_area
slice  --       global route, chains (T6)    +10.1     0          +9.6 (FF)   118       --      53.2% utilization     33_cell_area
slice  74eab23  detailed route (S), extr.    +6.5      0          +3.1 (FF)   261       3       net591 over a macro   34_committed_flow_detours
slice  7be2cc9  repair, box guides (R1d)     --        --         --          --        62      stalled, stopped      34_committed_flow_detours
slice  3a52c4f  detailed route (S2), extr.   +10.5     0          +1.5 (FF)   261       1       5 slew nets           34_committed_flow_detours
slice  3036ee8  repair (S2)                  +11.3     0          +1.8 (FF)   --        2       6 straight guides     34_committed_flow_detours
slice  880ce83  resume and finish (S2)       +11.3     0          +1.7 (FF)   --        1       55.0% utilization     34_committed_flow_detours
slice  880ce83  sign-off run (S2)            +11.3     0          +1.7 (FF)   --        1       25 checks pass        34_committed_flow_detours
top    7be2cc9  global route (T3)            -31.6     -63.8      -7.0 (FF)   0         --      198 detours rerouted  34_committed_flow_detours
top    7be2cc9  detailed route (T3), extr.   -29.6     -196.9     -10.0 (FF)  --        0       6 slew nets           34_committed_flow_detours
top    7be2cc9  repair and finish (T3)       +6.9      0          +5.0 (FF)   --        433     no slew pin at SS     34_committed_flow_detours
slice  74aa7d1  ECO, nets reused (A)         -26.7     -1,848.5   +0.7 (FF)   --        0       0 cells added         35_eco_reused_nets
slice  eb49e6d  ECO, straight guides (B)     +29.4     0          +0.5 (FF)   --        2       none on ECO nets      35_eco_reused_nets
slice  ed485fd  global route (S3)            -8.5      -29.5      +8.3 (FF)   312       --      53.1% utilization     36_port_faults
slice  ed485fd  detailed route (S3)          --        --         --          312       116     13 at resume pass 10  36_port_faults
slice  ed485fd  route, resume round (S3)     --        --         --          --        7       --                    37_repaired_slice_route
slice  --       repair, no resume (Q)        +13.8     0          +10.4 (FF)  --        9,990   stopped at pass 5     37_repaired_slice_route
slice  13e66a1  repair (S3)                  +13.5     0          +10.7 (FF)  --        41      --                    37_repaired_slice_route
slice  13e66a1  finish (S3)                  +13.5     0          +10.7 (FF)  --        13      53% utilization       37_repaired_slice_route
slice  13e66a1  sign-off (S3)                +13.5     0          +8.0 (FF)   --        4       3,871.4 um2 cells     37_repaired_slice_route
slice  --       resume mend round (B)        --        --         --          --        0       4 VSS stacks off      38_slice_mend_sessions
slice  1f232e0  resume, one session (A)      --        --         --          --        9       edits unseen, stopped 38_slice_mend_sessions
slice  --       resume round 2, session (C)  --        --         --          --        0       4 VSS stacks off      38_slice_mend_sessions
slice  5c90849  resume stage, 8 threads (A2) --        --         --          --        0       DEF equal to C's      38_slice_mend_sessions
slice  5c90849  sign-off (S4)                +13.5     0          +8.0 (FF)   --        0       SIGNOFF PASS          38_slice_mend_sessions
top    --       global route (S3 views)      -189.6    -649.7     -15.1 (FF)  0         --      reroute stopped 108m  39_top_and_eco_on_s4
top    ca21d4c  global route (T4)            -36.8     -63.7      -4.5 (FF)   17        --      186 detours rerouted  39_top_and_eco_on_s4
top    ca21d4c  detailed route (T4), extr.   -25.2     -39.2      -7.9 (FF)   --        0       7 passes              39_top_and_eco_on_s4
top    2eed9a1  repair and finish (T4)       +1.3      0          +5.2 (FF)   --        0       101 nets rerouted     39_top_and_eco_on_s4
top    a4a2435  sign-off, no drc (T4)        -4.7      -4.7       +5.2 (FF)   --        0       1 lvs short           39_top_and_eco_on_s4
slice  f3aa6fd  ECO route (E4)               --        --         --          --        1       mend round 1: 1       39_top_and_eco_on_s4
slice  --       ECO mend, maze (E)           +13.0     0          +7.9 (FF)   --        0       17 slew pins at SS    39_top_and_eco_on_s4
slice  d2b881d  global route (S5)            +10.1     0          +10.4 (FF)  293       --      53.0% utilization     40_top_grid_cut_and_rebuild
slice  d2b881d  route, resume round (S5)     --        --         --          --        11      70 after pass 20      40_top_grid_cut_and_rebuild
slice  d2b881d  repair (S5)                  +23.4     0          +10.7 (FF)  --        109     23 nets rerouted      40_top_grid_cut_and_rebuild
=====  =======  ===========================  ========  =========  ==========  ========  ======  ====================  ========================

Rows without a commit were run on a working tree between commits; their
records say which scripts they used. The protocol models and the throughput
change are recorded in 05_protocol_models and 04_capacity_and_throughput, and
the ECO revision's RTL, bench and pipeline model in 17_eco_function. The
repairs of the two port faults, their tests and the stream capacity margin
sweep are recorded in 36_port_faults, and the repaired slice's route,
repair, resume and sign-off in 37_repaired_slice_route, and its mend rounds
and the slice's sign-off in 38_slice_mend_sessions; the top and the ECO
revision on that slice in 39_top_and_eco_on_s4; the top grid's cut from
the slices, the ECO slew buffers and the rebuild S5 in
40_top_grid_cut_and_rebuild. The
ECO row starts from the c8a6f9b slice, whose routing violations it keeps.
