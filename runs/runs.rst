Runs
====

Slice runs go through ``make place-slice`` at 8 threads unless noted. Setup and
hold are at placement, with ideal clocks, placement parasitics, 5% derates and
the constraints' uncertainty (slow corner for setup, the worse of both corners
for hold). Overflow is the number of congested global-routing cells from
``flow/scripts/place_congestion.tcl`` on the placed database. Cell area is the
standard-cell area without fill. Utilization is that area over the core less
macros, as the plan defines it (the slices count as macros at the top), and the
free-core share is over the core less macros and placement keep-outs. On the
planned slice outline the two denominators are 695,628 and 651,030 um2, on the
taller outline 1,131,962 um2 and about 1,088,000 um2, and at the top 2,158,020 um2
and about 1,928,000 um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization (%)
     - free-core share (%)
   * - slice_place_first
     - detailed placement
     - +0.30
     - 0
     - -0.66
     - 399
     - not routed
     - 517,799
     - 74.4
     - 79.5
   * - slice_place_tall
     - detailed placement
     - -0.51
     - -7.30
     - -0.64
     - 3
     - not routed
     - 517,835
     - 45.7
     - 47.6
   * - slice_place_plan
     - detailed placement
     - +0.26
     - 0
     - -0.64
     - 322
     - not routed
     - 510,677
     - 73.4
     - 78.4
   * - slice_place_latest
     - detailed placement
     - +0.02
     - 0
     - -0.65
     - 274
     - not routed
     - 528,208
     - 75.9
     - 81.1
   * - top_groute
     - global route (top)
     - -0.13
     - -0.37
     - +0.01
     - 7 tracks on 7 edges
     - not routed
     - 368,173
     - 17.1
     - 19.1
   * - slice_route_64_first
     - global route
     - +0.77
     - 0
     - +0.10
     - 1,111
     - not routed
     - 535,050
     - 76.9
     - 82.2
   * - slice_route_64
     - detailed route
     - +0.78
     - 0
     - +0.10
     - 4
     - 0
     - 535,459
     - 77.0
     - 82.2
   * - slice_route_32
     - GDS and views
     - +0.90
     - 0
     - +0.05
     - 1
     - 0
     - 400,146
     - 57.5
     - 61.5
   * - slice_route_32_metal2
     - GDS and views
     - +0.64
     - 0
     - +0.03
     - 0
     - 0
     - 399,995
     - 57.5
     - 61.4
   * - slice_route_32_tree
     - GDS and views
     - +0.97
     - 0
     - +0.05
     - 0
     - 0
     - 396,983
     - 57.1
     - 61.0
   * - slice_route_32_final
     - GDS, whole sign-off
     - +0.83
     - 0
     - +0.036
     - 0
     - 0
     - 363,412
     - 52.2
     - 55.8
   * - top_route_views
     - global route (top)
     - -0.03
     - -0.03
     - 0.00
     - 29 tracks on 27 edges
     - not routed
     - 481,467
     - 22.3
     - 25.0
   * - slice_place_density_080
     - detailed placement
     - +0.66
     - 0
     - -0.61
     - 0
     - not routed
     - 348,430
     - 50.1
     - 53.5
   * - slice_place_density_062
     - detailed placement
     - +0.80
     - 0
     - -0.65
     - 0
     - not routed
     - 349,597
     - 50.3
     - 53.7
   * - top_route
     - GDS (top)
     - +0.50
     - 0
     - +0.05
     - 0
     - 0
     - 478,007
     - 22.2
     - 24.8
   * - slice_rebuild
     - GDS, whole sign-off
     - +0.83
     - 0
     - +0.036
     - 0
     - 0
     - 363,412
     - 52.2
     - 55.8
   * - top_foot_blockage
     - GDS, whole sign-off (top)
     - +0.03
     - 0
     - +0.030
     - 0
     - 0
     - 476,478
     - 22.1
     - 24.7
   * - eco_slice
     - ECO, GDS, whole sign-off
     - +0.84
     - 0
     - +0.103
     - 0
     - 0
     - 375,296
     - 54.0
     - 57.6
   * - eco_top
     - ECO, GDS, whole sign-off (top)
     - +0.27
     - 0
     - +0.079
     - 0
     - 0
     - 501,832
     - 23.3
     - 26.0
   * - top_setup_margin
     - GDS, whole sign-off (top)
     - +0.77
     - 0
     - +0.073
     - 0
     - 0
     - 488,932
     - 22.7
     - 25.4
   * - eco_top_margin
     - ECO, GDS, whole sign-off (top)
     - +0.50
     - 0
     - +0.078
     - 0
     - 0
     - 506,766
     - 23.5
     - 26.3
   * - clear_eco_first
     - counter clear ECO, routed (top)
     - -0.78
     - not read
     - +0.078
     - 0
     - 0
     - 509,300
     - 23.6
     - 26.4
   * - clear_eco
     - counter clear ECO, GDS, whole sign-off (top)
     - +0.50
     - 0
     - +0.079
     - 0
     - 0
     - 509,603
     - 23.6
     - 26.4
   * - released_at_750_slice
     - sign-off's slack of the kit-update slice at 7.50 ns
     - -0.13
     - -0.81
     - +0.103
     - not run
     - not run
     - 375,296
     - 54.0
     - 57.6
   * - released_at_750_top
     - sign-off's slack of the 1.1 top at 7.50 ns
     - -0.47
     - -16.51
     - +0.079
     - not run
     - not run
     - 509,603
     - 23.6
     - 26.4
   * - slice_133_first
     - GDS and views, sign-off's slack (1.2 slice)
     - +0.17
     - 0
     - -0.011
     - not read
     - 0
     - not read
     - not read
     - not read
   * - slice_133
     - GDS and views, whole sign-off (1.2 slice)
     - +0.165
     - 0
     - +0.068
     - 0
     - 0
     - 379,206
     - 54.5
     - 58.2
   * - slice_133_recover
     - global route, stopped (1.2 slice with power recovery)
     - not reached
     - not reached
     - not reached
     - not read
     - not routed
     - not read
     - not read
     - not read
   * - top_133
     - GDS and views, whole sign-off (1.2 top)
     - +0.333
     - 0
     - +0.049
     - 1
     - 0
     - 516,026
     - 23.9
     - 26.8
   * - slice_133_rc
     - GDS and views, whole sign-off (1.2 slice, each corner's capacitance)
     - +0.106
     - 0
     - +0.059
     - 1
     - 0
     - 381,287
     - 54.8
     - 58.5
   * - top_133_rc
     - GDS, sign-off's slack (1.2 top on slice_133_rc, views on the router's SPEF)
     - +0.684
     - 0
     - +0.044
     - not read
     - not read
     - not read
     - not read
     - not read
   * - top_133_open
     - GDS and views, whole sign-off (1.2 top on the views from the open extraction)
     - +0.864
     - 0
     - +0.029
     - 3
     - 0
     - 505,374
     - 23.4
     - 26.2
   * - slice_133r_tie1
     - global route (SRAM pins share ties)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 381,407
     - 54.83
     - 58.58
   * - slice_133r_tie2
     - global route (ties shared and dont_touch)
     - +0.08
     - 0
     - +0.15
     - 0
     - not routed
     - 374,670
     - 53.86
     - 57.55
   * - slice_133r_keep0
     - global route (tie2, no placement buffers kept)
     - +0.01
     - 0
     - +0.15
     - 0
     - not routed
     - 372,671
     - 53.57
     - 57.24
   * - slice_133r_recover
     - global route (keep0, power recovery)
     - +0.01
     - 0
     - +0.15
     - 0
     - not routed
     - 372,295
     - 53.52
     - 57.19
   * - slice_133r_tie_recover
     - global route (tie2, power recovery)
     - +0.08
     - 0
     - +0.15
     - 0
     - not routed
     - 373,342
     - 53.67
     - 57.35
   * - slice_133r_slew150
     - global route (keep0, leaves at 150 ps)
     - -0.07
     - -0.26
     - +0.15
     - 0
     - not routed
     - 370,789
     - 53.30
     - 56.95
   * - slice_133r_slew120
     - global route (keep0, leaves at 120 ps)
     - -0.04
     - -0.05
     - +0.15
     - 0
     - not routed
     - 373,650
     - 53.71
     - 57.39
   * - slice_133r_rows
     - global route (tie2 on 1.3's RTL)
     - +0.03
     - 0
     - +0.15
     - 0
     - not routed
     - 366,151
     - 52.64
     - 56.24
   * - slice_133r_rows_keep0
     - global route (rows, keep0, leaves at 150 ps)
     - -0.09
     - -0.09
     - +0.15
     - 1
     - not routed
     - 365,736
     - 52.58
     - 56.18
   * - slice_133r
     - GDS and views, whole sign-off (the rows run at 8 threads)
     - +0.045
     - 0
     - +0.114
     - 0
     - 0
     - 366,298
     - 52.66
     - 56.26
   * - top_133r_io
     - global route (1.2 slice views, constraints read again)
     - -0.37 (flow)
     - -0.50 (flow)
     - +0.05
     - 0
     - not routed
     - 504,485
     - 23.38
     - 26.17
   * - top_133r_keep0
     - global route (io, no placement buffers kept)
     - -0.93 (flow)
     - -397.8 (flow)
     - +0.05
     - 0
     - not routed
     - 504,340
     - 23.37
     - 26.16
   * - top_133r_first
     - GDS and views, whole sign-off (1.3 slices, constraints read again)
     - +0.576
     - 0
     - +0.021
     - not read
     - 0
     - 506,573
     - 23.47
     - 26.27
   * - top_133r_slew150
     - GDS, sign-off power, slack and clocks (leaves at 150 ps)
     - +0.584
     - 0
     - +0.023
     - 2
     - 0
     - 502,988
     - 23.31
     - 26.09
   * - top_133r
     - GDS and views, whole sign-off (leaves at 120 ps)
     - +0.755
     - 0
     - +0.054
     - 2
     - 0
     - 502,377
     - 23.28
     - 26.06
   * - slice_14
     - GDS and views, whole sign-off (1.4 RTL, 1.3 settings)
     - +0.121
     - 0
     - +0.080
     - 1
     - 0
     - 367,213
     - 52.79
     - 56.40
   * - top_14_first
     - GDS and views, whole sign-off (1.4 slices, 1.3 settings)
     - +0.209
     - 0
     - +0.052
     - 4
     - 0
     - 506,571
     - 23.47
     - 26.27
   * - top_14
     - GDS and views, whole sign-off (leaves of sg13g2_buf_2)
     - +0.644
     - 0
     - +0.055
     - 4
     - 0
     - 506,909
     - 23.49
     - 26.29
   * - top_15_first
     - GDS and views, whole sign-off (1.5 RTL, 1.4 settings)
     - +0.843
     - 0
     - +0.054
     - not read
     - not read
     - 511,118
     - 23.68
     - 26.51
   * - top_15
     - GDS and views, whole sign-off (clock port loads moved)
     - +0.622
     - 0
     - +0.057
     - 4
     - 0
     - 512,541
     - 23.75
     - 26.58

From ``slice_route_64_first`` on, runs go through ``make views-slice`` or as far
as the stage given. Their setup and hold are at global route after repair
(``slice_route_64*``) or from sign-off's slack check on the routed DEF
(``slice_route_32*``: setup at the slow corner, hold at the fast one). Overflow is
then the flow's own global route after the clock tree, and DRC the router's count.

The row slice_route_32_final is the frozen RTL's slice, judged by the whole
sign-off run in ``rob_slice_signoff.rst``. Its free-core share is computed with
the keep-outs of the placement record, since that run reported only the plan's
figure.

Records: ``rob_slice_place_plan.rst`` (the first and last rows of placement),
``rob_slice_place_tall.rst``, ``rob_slice_density.rst`` (the two density rows, placed at 4 threads) and ``rob_slice_route.rst`` (the routed rows). The rows slice_rebuild and top_foot_blockage are whole sign-off runs of both levels built from a clean checkout of commit ``d4d6793``, recorded in ``rob_slice_signoff.rst`` and ``rob_top_signoff.rst``. The rows eco_slice and eco_top are the kit-update ECOs of the slice and of the top on the ECO slices, judged at the raised capacitance and recorded in ``rob_slice_eco.rst`` and ``rob_top_eco.rst``. The
row top_groute, the top through global routing on a slice abstract from the
slice's placed database, is recorded in ``top_floorplan.rst``; its WNS and TNS
are those of ``clk`` at placement.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout
of commit ``03b8733``, rebuilt both levels and both ECOs with DEFs
byte-identical to those that the rows eco_slice and eco_top and the pictures
were made from, and its figures equal those of the rows slice_rebuild,
top_foot_blockage, eco_slice and eco_top, so it adds no row of its own. That run also showed the top missing flat timing by
0.144 ns. The rows top_setup_margin and eco_top_margin are the top with a 0.3 ns
setup margin and its ECO, from the signed-off run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``c668c39``, recorded at
the end of ``rob_top_signoff.rst`` and ``rob_top_eco.rst``. Its four sign-off runs are recorded
at the end of ``rob_slice_signoff.rst``, ``rob_top_signoff.rst``,
``rob_slice_eco.rst`` and ``rob_top_eco.rst``.

The three release runs, ``make signoff SIGNOFF_FLAGS=--release`` on clean
checkouts of commits ``f0ce87b``, ``a1703ff`` and ``6e74af3``, rebuilt every
layout with byte-identical DEFs and the figures of the signed-off run to the
last digit, so they add no row. Each gave
SIGNOFF PASS on all four configurations with every own check passing; the last
two also ran the strict antenna check on both merged tops, and the last,
Release 1.0, had the bench's row sweep. They are recorded at the end of the four
sign-off records.

The rows clear_eco_first and clear_eco are the counter clear ECO of release 1.1
on the released kit-update top, recorded in "Counter clear ECO of the top
(release 1.1)". The first is the ECO's own figure at the slow corner with the
RC spread, with the cell area from the ECO's report; it placed the new
cells at the centre of all their neighbours and missed setup, so it was not
judged by sign-off. The second is the whole sign-off run of
``signoff/rob_top_clear.toml`` with ``--record``.

The release run of 1.1, ``make signoff SIGNOFF_J=8 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``59f1625``, rebuilt
1.0 and 1.1 with routed DEFs byte-identical to those of the rows eco_top and
clear_eco, gave SIGNOFF PASS on all five configurations with every own check
passing, in 158 minutes, so it adds no row. It is recorded at the end of
"Counter clear ECO of the top (release 1.1)".

The rows from released_at_750_slice on are release 1.2, the 133 MHz grade,
recorded in ``rob_133.rst``. The first two time the released kit-update slice
and 1.1 top at 7.50 ns with sign-off's slack check (``-D layout`` on the 1.2
configurations); their WNS is the worst setup path and their TNS sign-off's
total over failing setup endpoints. The 1.2 rows are routed at the raised
capacitance on the updated kit, with setup and hold from sign-off (slow and
fast corner), overflow from the flow's final global-route congestion report
and DRC the router's count. slice_133 and top_133 are the whole sign-off runs
recorded with ``--record``. slice_133_recover stopped in the flow's power
recovery at global route (STA-0103) and was dropped. slice_133_rc,
top_133_rc and top_133_open are the rebuilds that the flow's timing terms
asked for (``rob_133.rst``, "The flow's timing against sign-off's");
slice_133_rc and top_133_open are the released layouts, recorded with
``--record``, and top_133_rc was overwritten by top_133_open before its
area and routing were read.

The first release run of 1.2, on a clean checkout of commit ``a896b83``,
rebuilt the first layouts with DEFs byte-identical to those of slice_133 and
top_133 and the same figures. The release run of the signed-off 1.2, ``make
signoff-133 SIGNOFF_J=6 THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``1004486``, rebuilt slice_133_rc and top_133_open with
byte-identical DEFs and the same figures. Neither adds a row.

The rows from slice_133r_tie1 on are release 1.3, recorded in ``rob_133r.rst``.
The slice attempts ran to global route at 4 threads in folders of their own;
their setup and hold are the flow's after its repair at global route and their
overflow the flow's final global-route congestion. The top's rows at global
route give the flow's slack, which includes its own ``scan_en`` and
``test_mode`` paths. slice_133r and top_133r are the whole sign-off runs
recorded with ``--record``; top_133r_first was judged by a whole sign-off run
and top_133r_slew150 by sign-off's power, slack and clocks checks with ``-D
layout``, and it failed the clocks check (8 clock pins at 152 ps). The extra DRC runs on
the 1.3 GDS (the slice, 24 row tiles of the top, the whole top and the band
along the slices' edges) judge the layouts of slice_133r and top_133r and add
no row; they are in the run record's section on the extra DRC rules.

The rows from slice_14 on are release 1.4, recorded in the run record "Two
fixes of 1.3 (release 1.4)". Their overflow is the flow's final global-route
count of gcell edges short of tracks. slice_14 and top_14 are the whole sign-off runs recorded with
``--record``; top_14_first was judged by a whole sign-off run with
``--record`` that top_14's record replaced. top_14's leaf cell was tried first
at 4 threads in a folder of its own and judged by sign-off's power, clocks,
slack and electrical checks with ``-D layout``; the rebuild at 8 threads gave
the same DEF, so the trial adds no row. The extra DRC runs on the 1.4 GDS judge
the layouts of slice_14 and top_14 and add no row; they are in the run record's
section on the extra DRC rules, and the whole top's run repeated from commit
``911ebc9`` is in the run record of 1.5.

The rows from top_15_first on are release 1.5, recorded in the run record "The
top's mutants (release 1.5)". 1.5 takes the slice of slice_14 unchanged, so it
adds no slice row. top_15_first and top_15 are whole sign-off runs recorded
with ``--record``, top_15's record replacing top_15_first's. top_15_first failed
sign-off's electrical check (``pclk`` with 9 loads against 8), and the rebuild
with the clock port hook overwrote its flow logs before its overflow and the
router's DRC count were read; sign-off's drc check passed on it. The extra DRC runs on the 1.5
top judge the layout of top_15 and add no row.
