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

After the first attempt both levels met 7.50 ns at sign-off, so there was no
second or third, and no RTL change. The worst top path is now the counter
increment (``u_counter_cdc.drop_q[0]`` to ``counter[31]``, +0.333 ns). On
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
it could be (the tree builder's CTS-0957), so ``pclk`` reaches its registers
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

The locked bench at 7.50 ns
---------------------------

The whole sign-off runs of both configurations failed one bench run,
``test=clear``, and with it coverage, mutants and the gate-level runs, which
repeat it:

::

    FAIL  bench        12 of 13 items passed
            fail run/test=clear: BENCH FAIL cycle 4945: 37094.1 ns: DROP_COUNT: the sweep around
            the clear has no step with the event  after it, after: rob_tb: test clear seed
            123375340 clock 7.500 ns, COMMANDS 32
    clear: events from sweep step -1 -1 -1 -1 -1 on count after the clear

The clear sweep of 1.1's bench starts its events a fixed number of ``clk``
cycles after a point (89, 89, 22, 21 and 21 for the five counters) and writes
the clear 39 ``pclk`` cycles after the same point. At 8.47 ns the two meet
within the sweep's six steps (at step 3 for every counter). At 7.50 ns the
780 ns of the clear's lead are 104 core cycles instead of 92, so every event
lands before the clear, and no layout or RTL change can move the clear ahead of
its own write. The rest of the bench passes on 1.2: ``make
sim-clear-sweep-133`` runs a copy of the bench (outside ``tb/``) whose leads
are 12 cycles longer, and it passes with the boundary at step 3 for every
counter, as 1.1 does at 8.47 ns; ``make sim-clear-sweep-133-fails`` shows the
locked bench failing the same way outside sign-off. ``make signoff-sweep-133``
ran sign-off's bench, coverage, mutant and gate-level checks with that copy,
which sign nothing off:

.. list-table:: Sign-off's function checks on the copy with longer leads
   :header-rows: 1

   * - configuration
     - bench
     - coverage
     - gate level
     - mutants
   * - ``rob_slice_133``
     - 13 of 13
     - pass
     - 20 of 20
     - pass; survivors 29, 95, 101 and 106, 1.0's slice survivors
   * - ``rob_top_133``
     - 14 of 14
     - pass
     - 20 of 20
     - pass; survivors 4, 10, 20 and 23, 1.1's top survivors

The readings of those survivors are 1.0's and 1.1's (run records of the slice,
the top and the counter clear ECO). The bench is locked and is not ours to
change, so both configurations stay SIGNOFF FAIL on it.

Whole sign-off runs
-------------------

With the bench aside, every check of both levels passed in their whole runs:
the slice 25 checks (lock, design, size, structure, placement, crossings,
antenna, equiv, grid, parasitics, corners, electrical, slack, constrained,
clocks, exceptions, sdc, routing, rtl, power, macros, ir, lvs, drc, goals) and
the top 26 (those and frozen, with levels failing on the slice's verdict).
The frozen check holds the top's outline, pins and pin order to
``flow/rob_top_133/released_pins.def``, cut from the routed 1.1 top by
``scripts/released_pins.py``.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - figure
     - ``rob_slice_133``
     - ``rob_top_133``
   * - setup, hold (ns)
     - +0.165, +0.068
     - +0.333, +0.049
   * - synthesized cells
     - 17,266
     - 18,549
   * - cell area (um2)
     - 379,206
     - 516,026
   * - power (mW, workload run, typical corner)
     - 10.69
     - 83.93 with the slices
   * - static IR drop
     - 0.051%
     - 0.988%

The release run, ``make signoff-133 SIGNOFF_J=6 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``a896b83``, rebuilt
both levels in 56 minutes with synthesized netlists and routed DEFs
byte-identical to those above, gave the same verdicts and figures (the record
check held 17 of 17 and 18 of 18), and passed all 13 own checks of 1.2. It
adds no row.

Extra DRC rules
---------------

``make drc-extra-133`` ran the kit's extra rules on 1.2's GDS, each level in a
sign-off ``drc`` run of a copy of its configuration with the extra rules on.

.. list-table::
   :header-rows: 1

   * - level
     - groups finished
     - markers
     - time
   * - slice
     - all six, latch-up included
     - none
     - 19 minutes
   * - top
     - five of six; the largest took 109 minutes
     - none, M4.d included
     - latch-up group (LU.c, LU.c1) ended by sign-off's time-out after 180 minutes, without a result (185 minutes in all)

The Metal4 area marker of 1.1 (M4.d at a pin via of ``u_slice0``) does not
repeat on 1.2, whose slice is a new layout: the rule reads 0 errors on the
merged top. On 1.1's top, the same run of the group that holds M4.d, tried
again in a copy of the ``rob_top_clear`` configuration with the extra rules on,
still gave its one marker (``Rule M4.d: 1 error(s)``), so the ``tool:`` row of
1.1 stays. Not run: metal density, and the SRAMs' insides, which DRC and LVS
take as black boxes.
