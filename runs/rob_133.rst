The 133 MHz speed grade (release 1.2)
=====================================

Release 1.2 runs the core clock at 7.50 ns instead of 8.47 ns, with 1.1's
function, on the updated kit, in the chip slot of the released top. We built
both levels anew from synthesis: the slice first, then the top on four copies
of the new slice. The configurations are ``signoff/rob_slice_133.toml`` and
``signoff/rob_top_133.toml``, and the constraints are in
``constraints/grade133``.

Where 7.50 ns failed on the released databases
----------------------------------------------

Before changing anything we timed the released 1.1 top with its kit-update
slices, and the kit-update slice alone, at 7.50 ns. Both 1.2 configurations ran
with ``--only slack,clocks,electrical`` and ``-D layout`` (and ``-D
slice_views``) on the released databases, so the periods, derates, corners and
raised capacitance are sign-off's. ``make timing-table-133`` then timed every
endpoint in sta on the routed netlists and the parasitics of those two runs,
and grouped the failing ones by unit (``scripts/endpoint_classes.py``). It
reads the parasitics, the constraints and the parasitics again, as sign-off
does, so the port paths count from the registers' mean clock arrival. It gives
sign-off's own worst setup and endpoint count on both levels.

.. list-table:: Failing setup endpoints at 7.50 ns, slow corner, func mode
   :header-rows: 1

   * - level
     - class
     - endpoints
     - worst (ns)
     - total (ns)
   * - top alone
     - crossbar grant and slot count
     - 98
     - -0.469
     - -10.613
   * - top alone
     - ``ch_`` inputs
     - 23
     - -0.464
     - -5.236
   * - top alone
     - counter crossing (``u_counter_cdc``)
     - 2
     - -0.300
     - -0.511
   * - top alone
     - merge
     - 1
     - -0.064
     - -0.064
   * - top alone
     - ``scan_`` outputs
     - 1
     - -0.004
     - -0.004
   * - slice alone
     - memories (SRAM read data into ``captured``)
     - 14
     - -0.127
     - -0.814
   * - flat
     - ``ch_`` inputs
     - 27
     - -0.481
     - -5.871
   * - flat
     - crossbar grant and slot count
     - 95
     - -0.469
     - -10.401
   * - flat
     - counter crossing
     - 2
     - -0.300
     - -0.511
   * - flat
     - memories, four slices
     - 56
     - -0.127
     - -3.254
   * - flat
     - merge
     - 1
     - -0.064
     - -0.064

No path that crosses the slices' edge failed flat, and the slice's release and
CRC, scanner and scoreboard paths all met. Sign-off's own setup item on the top
read 124 failing endpoints, -16.51 ns in all, with the worst at -0.469 ns from
``u_crossbar.free_count[27]`` to a channel register's skid data; the table's
top rows add up to the same 124 endpoints and -16.42 ns. The slice also failed
its timing view's minimum period at the top (``u_slice*/clk``, -0.115 ns),
which is its SRAM path seen from above.

The worst grant path ran through the weak gates that 1.1 left open:

::

     2   95.9287    1.3070    1.1056    4.9051 v _18248_/Y (sg13g2_nand3_1)
     2   31.7213    0.6914    0.6869    6.9896 ^ remap10298/Y (sg13g2_a221oi_1)
     1    3.8141    0.0613    0.5971    9.8047 ^ hold13428/X (sg13g2_dlygate4sd3_1)
                                       -0.4690   slack (VIOLATED)

with a hold delay cell at its end, put there for the 8.47 ns part's fast corner.

.. list-table:: Clock insertion of the released databases (slow corner, late arrival of the rising edge)
   :header-rows: 1

   * - level
     - registers, mean (ns)
     - registers, range (ns)
     - macro clock pins (ns)
     - sign-off's figures
   * - top
     - 2.496
     - 2.292 to 2.626
     - slices 0.905 to 0.959
     - latency 2.377, skew 0.318, port registers 0.154 from the mean
   * - slice
     - 1.641
     - 1.558 to 1.704
     - SRAMs 1.414 to 1.461, 0.18 to 0.23 before the mean
     - latency 1.565, skew 0.139, port registers 0.079 from the mean

Sign-off's clocks check passed on both levels there. The port budgets count
from the mean arrival, so at 7.50 ns they leave 3.45 ns inside the top for the
``ch_`` inputs whatever the insertion; the ``ch_`` misses are that budget
against the path from the pin through the channel register's enable. The
insertion costs through OCV on the unshared branches, 5% of each side's
unshared tree, which on the worst grant path was 0.11 ns after the
reconvergence credit.

Plan and what was run
---------------------

The table pointed at logic that had been synthesized and repaired for 8.47 ns:
the grant path's gates were sized for a 0.3 ns margin at the old period, and
the counter increment and the channel input path had never been asked for more.
So the first attempt was the plain one, synthesis of both levels at 7.50 ns
with the updated kit from the start, and layout with 1.0's settings:

* ``make synth-slice-133`` and ``synth-top-133`` run synthesis at 7.50 ns with
  the banned cells as don't-use (slice 17,271 cells, met by 0.07 ns in its
  estimate; top 18,553 cells, 0.02 ns).
* ``make grade-platform`` mirrors the stock platform with the updated kit's
  layer RC, flow extraction rules, cell LEF and Liberty, so that every stage
  from the floorplan on estimates and extracts at the raised capacitance and
  none can place a banned cell.
* The layout settings (``flow/rob_slice_133``, ``flow/rob_top_133``) include
  1.0's. The slice's hold margin went from 0.1 to 0.15 ns after the first run.

.. list-table:: 1.2 runs (sign-off's slack check; rows also in the runs table)
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - what it showed
   * - slice_133_first
     - +0.166
     - -0.011
     - hold at the fast corner into an SRAM data input
       (``g_lane[0].data_q[10]`` to ``A_DIN[10]``), one endpoint; the flow
       aimed 0.1 ns past zero on a capacitance 1/0.88 of sign-off's fast one
   * - slice_133
     - +0.165
     - +0.068
     - hold margin 0.15 ns; every slack item passed
   * - slice_133_recover
     - not reached
     - not reached
     - a trial of the flow's power recovery for area stopped at global route
       (STA-0103, the flow's power report does not take two corners), and was
       dropped
   * - top_133
     - +0.333
     - +0.049
     - every slack item passed; the flow's own report read -0.43 ns with both
       corners loaded, and sign-off is the judge
   * - slice_133_corner_rc, top_133_corner_rc
     - +0.106, +0.684
     - +0.059, +0.044
     - both levels from the floorplan with each corner's capacitance scaled
       as sign-off scales it (next section); views still on the router's SPEF
   * - top_133_open_spef
     - +0.864
     - +0.029
     - the top again on the slice's views written on the open extraction; the
       released layouts (the slice is the row above)

After the first attempt both levels met 7.50 ns at sign-off with no RTL
change; the later two rows are the rebuilds that the flow's timing terms asked
for, and the paragraphs below describe the first layouts. Their worst top path
was the counter increment (``u_counter_cdc.drop_q[0]`` to ``counter[31]``, +0.333 ns). On
sign-off's parasitics the grant path from ``free_count`` keeps +0.85 ns, and
its weakest gate is a ``sg13g2_nor2_1`` driving 32 fF with 0.43 ns slew; the
``nand3_1`` and ``a221oi_1`` of 1.1 are gone. The crossbar's worst path
(+0.601 ns) now starts at a channel register's ``main_valid`` flop, an
``sg13g2_sdfrbpq_1`` that drives 207 fF with 1.31 ns slew across the spine. It
meets timing, so we left it, and it is listed in the README. By class, the 1.2
top's worst setup slacks are +0.333 ns (counter crossing), +0.399 ns (``ch_``
inputs), +0.463 ns (channel registers), +0.601 ns (crossbar), +0.687 ns
(release and CRC) and +0.739 ns (``host_`` inputs); the slice's worst are its
SRAM read paths at +0.165 ns (``make timing-table-133 TABLE_SLACK_BELOW=1.5
TABLE_CLASSES="--below 1.5"``).

.. list-table:: Clock insertion of 1.2 (as above)
   :header-rows: 1

   * - level
     - registers, mean (ns)
     - registers, range (ns)
     - macro clock pins (ns)
     - sign-off's figures
   * - top
     - 2.730
     - 2.518 to 2.959
     - slices 1.010 to 1.041
     - latency 2.600, skew 0.420, port registers 0.218 from the mean
   * - slice
     - 1.522
     - 1.455 to 1.591
     - SRAMs 1.279 to 1.297, 0.23 to 0.24 before the mean
     - latency 1.449, skew 0.129, port registers 0.063 from the mean

The slice's tree is 0.12 ns shorter than the kit-update slice's. The top's is
0.23 ns longer, because its registers are balanced against the slices' clock
pins plus the slices' own tree, and the ``pclk`` tree was built 1 ns later than
it could be (by the tree step's own log), so ``pclk`` reaches its registers
at 1.80 ns in the slow model against 0.58 ns in 1.1. Neither costs a port
budget, and both levels keep their margins, so the tree was left as 1.0's
settings build it.

.. image:: ../doc/images/rob_top_133.png
   :width: 600px
   :alt: the routed 1.2 top, four slices around the spine, the channel registers in the south band

The routed 1.2 top (``make image-133``), with 1.0's regions: the channel
registers in the south band beside the foot of the spine, the second
passthrough stage over ``pt_out``, the merge in the spine level with the
channel between the slice rows, and the first passthrough stage and the host
output register in the north band. The crossbar is left free and settles just
above the foot.

The clear sweep at 7.50 ns
--------------------------

The first whole sign-off runs of both configurations failed one bench run,
``test=clear``, and with it coverage, mutants and the gate-level runs, which
repeat it:

::

    FAIL  bench        12 of 13 items passed
            fail run/test=clear: BENCH FAIL cycle 4945: 37094.1 ns: DROP_COUNT: the sweep around
            the clear has no step with the event  after it, after: rob_tb: test clear seed
            123375340 clock 7.500 ns, COMMANDS 32
    clear: events from sweep step -1 -1 -1 -1 -1 on count after the clear

The clear sweep of 1.1's bench releases its events a fixed number of ``clk``
cycles after a point (89, 89, 22, 21 and 21 for the five counters), and the
register file takes the clear at the ``pclk`` edge after its setup phase, 41
``pclk`` cycles (820 ns) after the same point. At 8.47 ns that edge is 97 core
cycles on and the six steps meet the clear at step 3 for every counter. At
7.50 ns it is 109 cycles on, so every event lands before the clear, and no
layout or RTL change can move the clear ahead of its own write. 1.1's bench
still fails this way at 7.50 ns (``make sim-clear-sweep-133-fails``).

1.2's bench is 1.1's with ``grade133/clear_sweep_leads.patch`` applied after
1.1's patches. Each step counts the ``clk`` edges from the point to that
``pclk`` edge, from the two periods and the phase that the sweep's wait has
left, and subtracts the counter's own distance from its first event to the
clear (8, 8, 75, 76 and 76 cycles). Runs, seeds, steps, checks and messages are
1.1's. On a copy run from 6.0 ns to 10.5 ns in 0.5 ns steps the boundary was
at step 3 for every counter, except at exactly 10.0 ns, where both benches
stall before the sweep. The review of the patch (design review, SG6) found the
limits of the method, which the grades do not reach.

.. list-table:: The clear sweep's boundary, step by counter
   :header-rows: 1

   * - run
     - leads (cycles)
     - boundary
   * - 1.1's bench at 8.47 ns (``rob_top_clear``)
     - 89, 89, 22, 21, 21
     - 3 3 3 3 3
   * - 1.1's bench at 7.50 ns
     - 89, 89, 22, 21, 21
     - -1 -1 -1 -1 -1 (fails)
   * - 1.2's bench at 8.47 ns
     - 89, 89, 22, 21, 21
     - 3 3 3 3 3
   * - 1.2's bench at 7.50 ns, sign-off of both 1.2 configurations
     - 101, 101, 34, 33, 33
     - 3 3 3 3 3

``make sim-sweep-leads-118`` runs every run of ``rob_top_clear`` at 8.47 ns,
as sign-off starts them, and the clear test once more with every sweep step
logged, on both benches, and compares the logs line for line without the
simulator's closing lines: all 11 are the same (the verbose clear run 7,894
lines). ``make sim-sweep-leads-118-fails`` gives the last counter's lead one
cycle less and sees 2 of the 11 logs differ. Both run in CI, as do ``make
sim-clear-sweep-133`` and its ``-fails``. Before the patch, a copy with every
lead 12 cycles longer stood in for it; that copy and its sign-off variants are
gone, and no figure here comes from them.

The flow's timing against sign-off's
------------------------------------

On the first 1.2 layouts the stock final report of the top read -0.43 ns
(``6_finish.rpt``, both corners loaded) where sign-off read +0.333 ns. ``make
timing-terms-133`` times the flow's worst path and sign-off's worst path of each
level at the slow corner under seven sets of inputs, from the stock final
report's to sign-off's, changing one input at a time: the router's nominal
extraction (``flow``), its capacitance scaled to the slow corner (``scaled``),
the open extraction of the slow corner (``open``), sign-off's own extraction,
the installed library for the updated kit's, the constraints read from their
source in sign-off's order, and sign-off's func mode. Each step is the
difference that one input makes. The slice's timing model is the same file in
the flow and in sign-off (the target compares them byte for byte), and the
derates (5%) and uncertainty (0.25 ns setup, 0.05 ns hold) come from the same
constraint file, so neither is a term. The kit-update library only drops cells,
and its step is 0.000 on every path.

.. list-table:: Slack (ns) on the first 1.2 layouts (release run of ``a896b83``), slow corner; ``open`` was not a step of that table
   :header-rows: 1

   * - inputs
     - top, flow's worst (``test_mode`` to a channel register's reset)
     - top, sign-off's worst (counter crossing)
     - slice, both worst (SRAM read)
   * - router's nominal extraction, the flow's written constraints
     - -0.429
     - +0.479
     - +0.161
   * - capacitance scaled by 1.12
     - -0.491
     - +0.327
     - +0.162
   * - sign-off's extraction
     - -0.565
     - +0.333
     - +0.165
   * - installed library
     - -0.565
     - +0.333
     - +0.165
   * - constraints from their source, sign-off's order
     - -0.655
     - +0.333
     - +0.165
   * - sign-off's func mode (``test_mode`` and ``scan_en`` held at 0)
     - untimed
     - +0.333
     - +0.165

We found three causes and fixed two of them.

* The flow timed the slow and fast corners on the nominal wire capacitance, in
  every stage's estimates and in the final report, where sign-off scales each
  extraction by 1.12 at the slow corner and 0.88 at the fast one. On sign-off's
  worst path of the top that was 0.152 ns of optimism. Both 1.2 configurations
  now give ``flow/scripts/corner_rc.tcl`` as the layer parasitics file, which
  sets each loaded corner's layer and wire capacitance from the platform's
  values with sign-off's scale. At the tree stage of the top the estimate read
  -1.051 ns with it against -0.945 ns without. This changes every stage from
  the floorplan on, so both levels were built again from the floorplan.
* The router's extraction of a routed level reads the clock tree faster than the
  open extraction that sign-off runs (capture latency 2.385 against 2.475 ns at
  the top's channel registers), so the slice's timing views and the flow's final timing were on
  parasitics that sign-off never reads. An open extraction of sign-off's own
  database reproduced sign-off's slacks to the last digit. 1.2's SPEFs now come
  from ``scripts/layout_parasitics.tcl`` on the routed DEF, the slice's views
  are written on them, and the top was built again on those views. Written on
  the open SPEFs of the same slice, the slice's views moved the top's worst
  paths through the slice pins by up to 0.035 ns, the router's views being the
  more pessimistic, and left the top's worst setup and hold unchanged.
* ``scan_en`` and ``test_mode`` are free in the flow, so that the shift paths
  and the reset bypass get hold repair, and the flow therefore times their
  transitions at 7.50 ns, which neither sign-off mode does. That is the flow's
  intended pessimism and we left it. It is the whole of the top's negative
  slack in the flow: 1,227 endpoints behind ``test_mode`` on the first top, and
  -0.278 ns at ``u_slice1/rst_n`` on the released one.

Two smaller terms are left. The flow re-reads its constraints after the clock
tree, as the port budget helper asks, and the reference register that it picks
then is 0.08 ns off the registers' final mean after hold repair and routing; it
makes the top's ``ch_`` inputs 0.082 ns pessimistic (``ch_valid[4]``, written
constraints against their source on sign-off's parasitics) and its ``scan_out``
outputs 0.083 ns optimistic, and every port
path keeps more than 0.85 ns at sign-off. The stock final report still reads
the router's nominal extraction at both corners, because the flow has no hook
between its extraction and its report. The flow's final figure is now ``make
report-final-133``, which times each level in the open timer, one corner a
session, on the open SPEF of that corner with the flow's source constraints in
sign-off's order. Run in the router's own session instead, the same files gave
the ``scan_out[19]`` budget a reference register 0.25 ns early and read
+0.764 ns where sign-off reads +0.894 ns, so that session is not used.

.. list-table:: Slack (ns) on the released 1.2 layouts, slow corner (``make timing-terms-133``)
   :header-rows: 1

   * - inputs
     - top, flow's worst (``test_mode`` to ``u_slice1/rst_n``)
     - top, sign-off's worst (crossbar)
     - slice, both worst (SRAM read)
   * - router's nominal extraction, the flow's written constraints (stock report)
     - -0.131
     - +1.157
     - +0.103
   * - capacitance scaled by 1.12
     - -0.217
     - +0.856
     - +0.110
   * - open extraction, slow corner (the flow's SPEF now)
     - -0.278
     - +0.864
     - +0.106
   * - sign-off's extraction
     - -0.278
     - +0.864
     - +0.106
   * - installed library
     - -0.278
     - +0.864
     - +0.106
   * - constraints from their source, sign-off's order
     - -0.195
     - +0.864
     - +0.106
   * - sign-off's func mode
     - untimed
     - +0.864
     - +0.106

.. list-table:: The flow's final timing against sign-off's on the released layouts (ns)
   :header-rows: 1

   * - level
     - ``report-final-133``, setup at slow and hold at fast
     - sign-off, setup and hold
   * - slice
     - +0.106, +0.06
     - +0.106, +0.059
   * - top, paths not from ``scan_en`` or ``test_mode``
     - +0.864, +0.03
     - +0.864, +0.029

The rebuild cost the slice 2,081 um2 of cells (379,206 to 381,287 um2, 54.51%
to 54.81% utilization) and took its worst setup from +0.165 to +0.106 ns, the
SRAM read paths of a new placement, which the added repair cannot shorten. The
top came out 10,652 um2 smaller (516,026 to 505,374 um2) with 1.37% of hold
buffers against 4.80%, and its worst setup went from +0.333 to +0.864 ns; its
worst hold fell from +0.049 to +0.029 ns, at a ``ch_data`` input at the fast
corner, still met. The hold margin of the top's flow stays 0.05 ns, as in 1.0.

Whole sign-off runs
-------------------

The whole runs of the released layouts passed every check of both levels:
the slice 29 (lock, design, size, structure, placement, crossings, antenna,
equiv, grid, parasitics, corners, bench, coverage, mutants, gatesim,
electrical, slack, constrained, clocks, exceptions, sdc, routing, rtl, power,
macros, ir, lvs, drc, goals) and the top 31 (those and frozen and levels). The
frozen check holds the top's outline, pins and pin order to
``flow/rob_top_133/released_pins.def``, cut from the routed 1.1 top by
``scripts/released_pins.py``. The first layouts had failed only the bench,
coverage, mutants, gatesim and (on the top) levels checks, all on
``test=clear``.

.. list-table:: Figures of the whole runs, first and released layouts
   :header-rows: 1

   * - figure
     - ``rob_slice_133``, first
     - ``rob_slice_133``
     - ``rob_top_133``, first
     - ``rob_top_133``
   * - setup, hold (ns)
     - +0.165, +0.068
     - +0.106, +0.059
     - +0.333, +0.049
     - +0.864, +0.029
   * - synthesized cells
     - 17,266
     - 17,266
     - 18,549
     - 18,549
   * - cell area (um2)
     - 379,206
     - 381,287
     - 516,026
     - 505,374
   * - power (mW, workload run, typical corner)
     - 10.69
     - 10.99
     - 83.93 with the slices
     - 84.73 with the slices
   * - mutants, all and control
     - not run (bench failed)
     - 29 of 30, 17 of 20
     - not run (bench failed)
     - 26 of 30, 20 of 20

The survivors are those of the earlier releases: slice 29, 95, 101 and 106
(1.0's, read in the slice's run record) and top 4, 10, 20 and 23 (1.1's, read
in the counter clear ECO's run record).

The release run, ``make signoff-133 SIGNOFF_J=6 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``1004486``
(``build/`` empty), built both levels from nothing in 72 minutes with
synthesized netlists and routed DEFs byte-identical to those recorded, gave
SIGNOFF PASS on both with the record check holding 17 of 17 and 18 of 18
figures, and passed all 13 own checks of 1.2: flat timing +0.085 ns setup and
+0.040 ns hold on register paths, hold buffers 2.31% and 1.37%, IR sum
0.959%, scan shift through all 21 chains of the top, the strict antenna check
with no marker, and the standalone constraints within 1 ps of sign-off
(462 and 372 figures). The checkout had no lock folder beside it, so lock
was not applicable there; it passed in the recorded runs from the working
checkout. An earlier release run of commit ``c21b672``, before the flow's final
timing moved to the open timer, gave the same verdicts, figures and DEFs in
66 minutes.

Extra DRC rules
---------------

``make drc-extra-133`` runs the kit's extra rules on 1.2's GDS, each level in a
sign-off ``drc`` run of a copy of its configuration with the extra rules on.
Sign-off's DRC of the top reads each slice as a black box ("not checked
inside: rob_slice"): of the slices it keeps only the metal near their pins and
the SRAM marker layer, so the top's run judges the spine, the bands and their
rows, and the slice's run judges the slice.

.. list-table::
   :header-rows: 1

   * - run
     - groups finished
     - markers
     - time
   * - slice, first layout
     - all six, latch-up included
     - none
     - 19 minutes
   * - top, first layout
     - five of six; the largest took 109 minutes
     - none, M4.d included
     - latch-up group (LU.c, LU.c1) ended by sign-off's time-out after 180 minutes, without a result (185 minutes in all)
   * - top without its slices, first layout (``make drc-spine-133``)
     - all six
     - none
     - 183 minutes, of which 10,794 s in the latch-up group against the time-out of 10,800 s
   * - slice, released layout
     - all six, latch-up included
     - none
     - 21 minutes
   * - top, released layout
     - none; four groups were ended by the machine's memory limit while other runs shared it, and the run was stopped
     - not read
     - not repeated before the release
   * - top without its slices in eight row tiles, released layout (``make drc-tiles-133``)
     - all six in every tile
     - none in any tile
     - tiles 0 to 6 in 4 to 38 minutes; tile 7 (the north band and the top of the spine) stopped after 116 minutes, and its rows run as tiles 21 to 23 of a split into 24 in 11 to 41 minutes

The latch-up group runs flat on one core and grows faster than the layout: on
the top it takes about three hours whether or not the slices are in the GDS,
because the slices are black boxes either way, while a tile of the same top
finishes it within 40 minutes. ``flow/scripts/top_without_slices.py`` takes the four
slice instances and their cells out of the merged GDS, and
``flow/scripts/gds_row_tiles.py`` splits what is left into tiles of whole row
pairs, balanced by the cells that are not fillers. Every kit cell stays whole
in its tile, each tile ends on the VSS edge between two rows so that no shared
n-well is cut, and the routing and the grid are left out. Every run on a tile
therefore fails sign-off's check of the database's cells and wires, and only
its rules are read (``scripts/drc_tile_summary.py``, which fails on a marker or
a run without a result). LU.c and LU.c1 read only Activ, GatPoly, the
implants, NWell and Cont, which are the cells' own layers and which the tiles
hold whole. The metal rules
over the routing are judged on the first layout only, and on the released
slice. Neither the slice's run nor the top's judge the edges where a slice
meets the top, such as a top row near a slice whose ties lie inside it.

The Metal4 area marker of 1.1 (M4.d at a pin via of ``u_slice0``) does not
repeat on 1.2's first top: the rule reads 0 errors on the merged top. On 1.1's
top, the same run of the group that holds M4.d, tried again in a copy of the
``rob_top_clear`` configuration with the extra rules on, still gave its one
marker (``Rule M4.d: 1 error(s)``), so the ``tool:`` row of 1.1 stays. Not run:
metal density, and the SRAMs' insides, which DRC and LVS take as black boxes.
