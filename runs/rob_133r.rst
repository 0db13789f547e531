The 133 MHz grade at 53% (release 1.3)
======================================

Release 1.3 is a new layout of 1.2's design, with 1.2's function, limits,
outlines and pins, made to bring the slice's partition utilization from 54.81%
to the specification's 53% and to lower the power of the slice and of the top's
own cells. The configurations are ``signoff/rob_slice_133r.toml`` and
``signoff/rob_top_133r.toml``; their limits are 1.2's, unchanged. The
constraints are 1.2's (``constraints/grade133``), the layout settings are in
``flow/rob_slice_133r`` and ``flow/rob_top_133r``, which include 1.2's, and the
build is ``make signoff-133r``.

Where the area is
-----------------

Before changing anything we tabulated the standard-cell area of 1.2's routed
slice and top by class (``make area-table-133r``, ``scripts/area_table.py``).
Each class has its cells' worst setup slack at the slow corner and worst hold
slack at the fast corner, timed in sta on the routed netlist with the parasitics
of the level's sign-off run, and the area of its cells with more than 1 ns of
setup slack. Cells present in the synthesized netlist are split into synthesis
buffers and logic by unit. Logic cells carry no unit in their names, so each is
given the unit of the registers, macros and ports that its cone reaches. Cells
added later are classed by name and by the first stage DEF that holds them.

.. list-table:: Standard-cell area by class, routed slice (um2)
   :header-rows: 1

   * - class
     - 1.0 slice
     - kit-update slice
     - 1.2 slice
     - 1.2 worst setup / hold (ns)
   * - scan flops and clock gates
     - 191,640
     - 191,639
     - 191,639
     - +0.791 / +0.059
   * - logic
     - 111,749
     - 111,749
     - 124,568
     - +0.149 / +0.092
   * - synthesis buffers and inverters
     - 7,833
     - 131
     - 4,721
     - +0.149 / +0.145
   * - design repair
     - 22,533
     - 6,594
     - 22,348
     - +0.399 / +0.059
   * - setup repair
     - 2,858
     - 1,203
     - 6,550
     - +0.791 / +0.135
   * - hold repair
     - 4,837
     - 5,115
     - 8,593
     - +1.521 / +0.059
   * - kit-update replacements
     - 0
     - 37,208
     - 0
     - none
   * - clock tree, ties and antenna diodes
     - 21,962
     - 21,657
     - 22,869
     - +0.106 / +0.059
   * - total
     - 363,412
     - 375,296
     - 381,287
     - +0.106 / +0.059

In 1.2's slice the last row is 11,661 um2 of clock tree, 10,865 of ties and 343
of diodes, and the scan swap adds 43,310 um2 to the synthesized 293,537 um2. The
kit-update slice puts its replaced cells in a class of their own, which is why
its buffer and repair rows are small. The ban of the kit update costs 1.2's slice an estimated
7,020 um2 (each buf_2, inv_2 or delay cell charged one site at the share that
1.0 used of the banned size in the same class). Four readings decided the plan:

* Ties, 1,497 cells and 10,865 um2. The floorplan gives each tied input a tie
  cell of its own and repair merges those of nearby flops, but 987 of the 1,000
  ``tielo`` cells drive one SRAM pin each (716 BIST pins, 128 mask pins, 128
  ``B_DIN`` pins). Shared up to the fanout limit of 8, about 460 ties would do.
* Constant registers. Synthesis without its rule that keeps every register
  removes 136 registers of the slice as constant zero (1.2's slice
  synthesized once with that rule taken out of a scratch copy of the script):
  96 of them are the row select's registers for the
  four groups of eight rows that 32 commands leave empty, in the release engine
  and the scanner. They cost 96 scan flops and the logic that loads them.
* Design repair in timing-driven placement kept 17,360 um2 of buffers, 12,694
  um2 of them on cells with more than 1 ns of slack. The fanout limit of 8
  needs at least 2,062 buffers in the trees that serve more than 8 sinks; they
  hold 2,988.
* The clock tree's 444 leaf buffers take 8,945 um2, 242 of them buf_8 driving
  8 sinks at most, because the leaves aim at the libraries' 84 ps.

The hold repair of 8,593 um2 is not a candidate: 1.2's slice ended at +0.059 ns
with its 0.15 ns margin, so the margin is in use.

On the top (505,374 um2) the same table gives 279,717 um2 of flops, 95,775 of
logic, 56,878 of design repair (33,766 from placement), 27,309 of setup repair,
13,996 of synthesis buffers, 13,574 of clock tree, 10,614 of antenna diodes and
4,532 of hold repair. The top's area is not a target; its power is.

Attempts on the slice
---------------------

Each attempt ran the slice to global route at 4 threads in a folder of its own
(``R13_SLICE_WORK``), on 1.2's synthesized netlist until the RTL change. The
cell area below is the global-routed DEF's, and setup and hold are the flow's
after its repair at global route, slow corner for setup and both corners for
hold (1.2's own slice read +0.04 and +0.15 ns there and ended at +0.106 and
+0.059 ns at sign-off). No attempt overflowed.

.. list-table:: Slice attempts at global route
   :header-rows: 1

   * - run
     - change
     - cell area (um2)
     - utilization
     - setup / hold (ns)
     - ties, rebuffers, fanout, hold, clock (um2)
   * - 1.2 (slice_133_rc)
     - none
     - 381,097
     - 54.78%
     - +0.04 / +0.15
     - 10,865, 22,591, 1,965, 8,593, 11,661
   * - slice_133r_tie1
     - SRAM pins share ties, eight within 30 um
     - 381,407
     - 54.83%
     - not read
     - 10,865 again: the tree builder gave every pin its own tie back
   * - slice_133r_tie2
     - as tie1, the shared ties and their nets dont_touch
     - 374,670
     - 53.86%
     - +0.08 / +0.15
     - 4,115, 22,925, 2,083, 9,446, 10,710
   * - slice_133r_keep0
     - tie2 and no buffers kept from timing-driven placement (``GPL_KEEP_OVERFLOW = 0``)
     - 372,671
     - 53.57%
     - +0.01 / +0.15
     - 4,195, 9,139, 8,223, 8,223, 10,179
   * - slice_133r_recover
     - keep0 and the router's power recovery after the tree repair, 0.3 ns kept
     - 372,295
     - 53.52%
     - +0.01 / +0.15
     - 4,195, 8,881, 8,172, 8,321, 10,179
   * - slice_133r_tie_recover
     - tie2 and the same recovery
     - 373,342
     - 53.67%
     - +0.08 / +0.15
     - 4,115, 22,676, 1,849, 9,578, 10,710
   * - slice_133r_slew150
     - keep0 and clock leaves aiming at 150 ps
     - 370,789
     - 53.30%
     - -0.07 / +0.15
     - 4,195, 8,657, 8,179, 8,428, 8,482
   * - slice_133r_slew120
     - keep0 and clock leaves aiming at 120 ps
     - 373,650
     - 53.71%
     - -0.04 / +0.15
     - 4,195, 9,767, 8,152, 8,544, 10,296
   * - slice_133r_rows
     - tie2 on 1.3's RTL (the row select without the empty groups)
     - 366,151
     - 52.64%
     - +0.03 / +0.15
     - 4,050, 22,225, 1,769, 7,929, 11,321
   * - slice_133r_rows_keep0
     - rows, keep0 and leaves at 150 ps
     - 365,736
     - 52.58%
     - -0.09 / +0.15
     - 4,042, 8,887, 9,125, 8,695, 8,641

The first tie run shared 1,128 SRAM pins among 198 ties, and the tree step
split them again, 930 ties added back (the router's message is quoted in
``tools/README.rst``).
Marked dont_touch they stay shared, and 0.97 points came off. Keeping no buffers
from timing-driven placement moved 13,800 um2 of placement buffers into 6,100
um2 more fanout buffers and cost 0.07 ns of setup at global route for 0.29
points. The router's power recovery resized 158 cells for 0.1% of area. Leaf
buffers aiming at 150 ps saved 1,700 um2 of clock tree but cost setup, and
sign-off's clock check allows 150 ps at a register's clock pin, which that aim
overshoots (on the top it left 8 pins at 152 ps). No layout change alone gave
53%; the best, slew150, missed by 0.30 points and setup.

The RTL change
--------------

``rob_row_select`` chooses among the command rows in two registered levels of
eight. With 32 commands, four of its eight groups hold no row, and their
``group_valid``, ``group_index``, ``group_payload`` and ``row_pointer``
registers only ever hold zero. ``grade133r/row_select_groups.patch`` gives
registers to the groups that hold rows and pads the second level's requests
with zeros, so 96 registers go in each slice (2,986 to 2,890) with every port
unchanged cycle by cycle. A review found that the first version read past the
end of an array for 33 to 56 rows, where the groups do not fill a power of two;
the second level now reads zero-padded copies of the group registers, and the
slice's netlist at 32 rows is byte-identical with and without that fix (design
review, RS1). ``make prove-rtl-133r`` proves 1.3's synthesized slice equal to
1.2's RTL with the equivalence checker in 7 s; ``-fails`` finds a changed gate
and an RTL whose padded group takes part in the choice. Sign-off's bench passed
13 of 13 items on the new RTL before any layout.

Synthesis gave 16,994 cells and 2,890 registers against 17,271 and 2,986, and
still meets 7.50 ns by its estimate (+0.10 ns against +0.07). With the shared
ties the slice reached 52.64% at global route with +0.03 ns of setup
(slice_133r_rows). Keeping no placement buffers and aiming the leaves at
150 ps gave 0.06 points more and 0.12 ns less setup, so 1.3 is the rows run:
1.2's settings, shared SRAM ties and the RTL change. Its full run at 8 threads
gave the same DEF as the trial at 4.

The 1.3 slice
-------------

.. list-table:: Routed slice, 1.2 and 1.3 (sign-off runs of rob_slice_133 and rob_slice_133r)
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - standard cells, cell area (um2)
     - 21,802, 381,287
     - 20,520, 366,298
   * - utilization, core less SRAMs / and their keep-outs
     - 54.81% / 58.57%
     - 52.66% / 56.26%
   * - registers, ties
     - 2,986, 1,497
     - 2,890, 558
   * - worst setup, worst hold (ns)
     - +0.106, +0.059
     - +0.045, +0.114
   * - power at the workload, clock tree's part (mW)
     - 10.995, 2.913
     - 10.288, 2.739

Of the 14,989 um2 that came off, 6,095 um2 are the 96 scan flops and 6,815 um2
the ties; setup repair took 713 um2 less, hold repair 664, the clock tree 339,
synthesis buffers 239 and design repair 82. The logic by unit is within 40 um2
of 1.2's; we have not traced why the removed registers' input logic left so
little area. The worst setup path is 1.2's:
``u_scoreboard.u_sram.u_macro/B_DOUT[0]`` to ``u_scoreboard.read_data[0]``,
an SRAM read, now at +0.045 ns against +0.106 ns; the placement of the logic
around the scoreboard moved with the smaller netlist, and the read paths have
no logic to repair. Hold rose from +0.059 to +0.114 ns with the same 0.15 ns
margin. The power fell by 0.71 mW, 0.55 of it in the registers (96 fewer clock
pins) and 0.17 in the clock tree. The slice's whole table is
``build/grade133r/area_table/rob_slice_133r.rst``.

The top's ``pclk`` tree
-----------------------

1.2's top clocked its ``pclk`` registers at 2.02 ns in the slow model, against
0.58 ns in 1.1, and the tree step's log said why: it built the tree up to
1,512 ps later than it could, because paths into it would otherwise miss hold
(the message is in ``tools/README.rst``). Timing the placed database with the
constraints that the tree step loads showed the paths: every one runs from a
``pclk`` register into a ``clk`` register of a crossing (``write_gray`` into
its synchronizer, the command queue's words into ``u_dispatch``, the counter's
request, select and clear) and missed hold by up to 1.39 ns at the slow corner,
although the constraints declare all of them false for hold.

The cause is the scan swap after the floorplan
(``flow/scripts/scan_swap.tcl``): it makes every flop anew under its name, which
drops every timing exception that names a flop or one of its pins, and the
floorplan then writes its constraints without six of them, whose objects are
gone, and leaves out the hold false path to the synchronizers too. Placement
and the tree
step read that file; the tree repair reads the constraints again, so every
later report looked right. 1.3's top sources its constraints once more after
the floorplan's hook (``IO_CONSTRAINTS`` in ``flow/rob_top_133r/config.mk``),
and the tree step then sees all 11 exceptions. No constraint changed. The
slice's floorplan drops none, since its constraints name no flop.

.. list-table:: Tree step of the top, 1.2's settings, with and without the constraints read again
   :header-rows: 1

   * - figure
     - 1.2
     - constraints read again
   * - tree built later than it could
     - 1,512 ps later
     - absent
   * - ``pclk`` latency, depth, buffers
     - 2.09 to 2.11 ns, 18 to 20, 89
     - 0.79 to 0.82 ns, 5 to 7, 62
   * - ``clk`` latency
     - 1.10 to 2.71 ns
     - 1.10 to 2.70 ns

The remaining 0.5 ns of ``pclk`` (slow model) is its own depth through the
command queue's clock gates.

The top's power
---------------

The first 1.3 top (1.2's settings, the constraints read again, on the 1.3
slices) passed every sign-off check, but drew 82.24 mW with its slices and
41.09 mW in its own cells, against 1.2's 40.75 mW: its clock tree took 10.11 mW
(9.87 in 1.2) and its logic 9.02 (8.82). The slices' savings hid that. The top's
clock leaves drive up to 8 register clock pins and aimed at the libraries'
84 ps, with buf_8 and buf_16 leaves. Two top layouts aimed the leaves at
150 ps and 120 ps (the slew that the tree builder's leaves aim at), each judged by sign-off's
power, slack and clocks checks with ``-D layout``:

.. list-table:: Top with different leaf slews, sign-off's figures
   :header-rows: 1

   * - run
     - own cells (mW)
     - clock tree (mW)
     - setup, hold (ns)
     - clocks check
   * - top_133r_first (84 ps)
     - 41.09
     - 10.11
     - +0.576, +0.021
     - pass
   * - top_133r_slew150
     - 39.60
     - 8.68
     - +0.584, +0.023
     - fails: 8 of 4,400 clock pins at 152 ps, over sign-off's 150 ps
   * - top_133r_slew120 (1.3)
     - 40.04
     - 9.19
     - +0.755, +0.054
     - pass

1.3's top aims at 120 ps, 80% of sign-off's limit (``R13_TOP_CTS_SLEW`` in
``tools/grade133r.mk``). Its tree has 992 smaller buffers of 11,516 um2 against
776 of 13,574 um2 in 1.2. The full build at 8 threads gave the same DEF as the
trial at 4. ``make check-power-133r`` holds both levels against 1.2's recorded
power: the slice 10.288 mW against 10.995, the top's own cells 40.035 against
40.748, the whole top 81.19 against 84.73 mW. The clock trees take 26.6% of the
slice's power and 23.0% of the top's own. These rest on the SRAMs' typical
Liberty and are estimates.

A top that kept no buffers from timing-driven placement (top_133r_keep0, at
global route on the 1.2 slice views) read -0.93 ns in the flow against
-0.37 ns with them and was dropped. The top's remaining hold buffers (6,488 um2,
1.29%) sit on ``ch_`` inputs and the passthrough bus; its hold is +0.054 ns at
``ch_`` inputs of the channel registers, as in 1.2.

Margins
-------

No flow margin changed. The slice keeps its 0.15 ns hold margin and ended at
+0.114 ns at sign-off's fast corner (func), the top its 0.05 ns hold margin
(+0.054 ns) and 0.3 ns setup margin (+0.755 ns). The flow's final timing
(``make report-final-133r``) equals sign-off's: slice +0.045 and +0.11 ns, top
+0.756 (not from ``scan_en`` or ``test_mode``) and +0.05 ns.

Sign-off and the release run
----------------------------

The recorded runs of ``rob_slice_133r`` and ``rob_top_133r`` (``--record``)
gave SIGNOFF PASS on 30 and 31 checks (the top's first record run, of the
first top, failed only ``levels``, because the slice's run of that day had no
record yet). ``make owncheck-133r`` passed every one of its 25 checks on that
build, the strict antenna check of the top's merged GDS in 23 minutes.

The release run, ``make signoff-133r SIGNOFF_J=6 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``3288507`` with an
empty ``build/``, cloned beside the lock folder, took 75 minutes. Its lock
check read the locked files on both configurations::

   PASS  lock         3 of 3 items passed, 0 s
         files: 0 of 12 locked files are missing or changed

It gave SIGNOFF PASS on ``rob_slice_133r`` (31 checks, record 17 of 17) and
``rob_top_133r`` (32 checks, record 18 of 18), and all 25 own checks of 1.3
passed. From its logs::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rob_slice_133r: 31 passed; not applicable: rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1119 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rob_top_133r: 32 passed; not applicable: rebuilt, faults
   check-utilization-133r PASS     2 s  utilization: 20520 cells, 366298 um2 over 695627 um2 of core less 691082 um2 of macros, 52.66% (limit 53%), PASS
   check-power-133r   PASS     1 s  power levels: 1.3 below 1.2 at the slice and the top's own cells, PASS
   check-antenna-strict-133r PASS  1255 s  antenna strict rob_top: PASS, no marker in 31 categories (21 min)

The mutants' survivors are those of the earlier releases, with their readings
in the earlier records: slice 29, 95, 101 and 106, top 4, 10, 20 and 23. Its synthesized netlists and routed DEFs are byte-identical to those of
the recorded build, and the top's GDS differs only in the dates of its 337
library and cell records, so the release run adds no row to the runs table.

Extra DRC rules
---------------

``make drc-extra-133r`` on the 1.3 slice's GDS (a sign-off ``drc`` run of a
copy of ``rob_slice_133r`` with the extra rules on) passed every rule with no
marker, latch-up included, in 19 minutes. On the top, ``make drc-tiles-133r``
took the four slices out of the merged GDS and cut what is left into 24 tiles
of whole row pairs, kit cells whole and routing left out, as 1.2's
``drc-tiles-133`` did, but 24 from the start, since 1.2's eighth tile of eight
did not finish in two hours. No tile has a marker. The tiles took 2 to 57
minutes each, three at a time and 103 minutes in all; the slowest were the
north band's top rows (48 and 57 minutes) and a tile of the spine (38). Each
tile's run fails only sign-off's check of the database's cells and wires, which
the tiles leave out by design.

.. list-table:: Latch-up group on the 1.3 top's row tiles (minutes of the drc check)
   :header-rows: 1

   * - tiles
     - rows
     - minutes
     - markers
   * - 0 to 8
     - south band and the spine's foot
     - 4 to 12
     - 0
   * - 9 to 17, 19 to 21
     - the spine between the slices
     - 2 to 9
     - 0
   * - 18
     - the spine by the channel between the slices
     - 38
     - 0
   * - 22, 23
     - north band
     - 48, 57
     - 0

The whole 1.3 top
.................

``make drc-extra-133r R13_DRC_CONFIGS=rob_top_133r DRC_THREADS=4
R13_DRC_PATIENCE=2`` ran sign-off's ``drc`` check with the extra rules on the
released top's GDS (its DEF byte-identical to the release run's), started at
the beginning of a session with no other run on the machine. Patience 2
doubles sign-off's time-out of each tool, since the latch-up group alone had
taken 10,794 s of the 10,800 s allowed on 1.2's top without slices; here it
took 10,523 s. The check passed, 3 of 3 items, in 10,780 s: no shape of the
database missing from the GDS, no cell differing, and 862 KLayout rules with
no marker. Sign-off read the four slices as black boxes ("black boxes, not
checked inside: rob_slice") and noted that density was not checked, and that
nothing fails under the pending row of ``rob_top_133r-extra``, which was then
removed. Its verdict lines:

::

    PASS  drc          3 of 3 items passed, 10780 s
            note: black boxes, not checked inside: rob_slice (passed in build/signoff/rob_slice_133r/report.json)
            note: density was not checked
    SIGNOFF PARTIAL rob_top_133r-extra (not signed off): 1 passed; not run: lock, design, bench, ...

The run's groups, four at a time on one core each, from their logs:

.. list-table:: The kit's rules on the whole 1.3 top (sign-off ``drc``, patience 2)
   :header-rows: 1

   * - group
     - rules
     - seconds
     - markers
   * - main rules, front end
     - Activ, Cont, GatPoly, pSD, latch-up tables and the rest
     - 215
     - 0
   * - main rules, wells
     - NWell, nBuLay
     - 299
     - 0
   * - main rules, back end
     - metal, vias, pins
     - 185
     - 0
   * - extra, front end
     - Activ, GatPoly, Cont and the rest of the front end
     - 6,006
     - 0
   * - extra, metal
     - Metal1 to Metal5 enclosure and area, slits, fillers
     - 202
     - 0
   * - latch-up
     - LU.a
     - 650
     - 0
   * - latch-up
     - LU.d
     - 408
     - 0
   * - latch-up
     - LU.d1
     - 384
     - 0
   * - latch-up
     - LU.c, LU.c1
     - 10,523
     - 0

The slices' edges
.................

Sign-off judges the top with its slices taken out and each slice alone, so
no sign-off run checks the shapes on the two sides of a slice's edge against
each other. ``make drc-edges-133r`` (``scripts/slice_edges.py``) cuts a band
of the merged top GDS, 10 um each side of every edge of the four slices
(392,000 um2, 8,776 shapes on 15 layers: metal, vias, pins, and the n-well
and p+ edges of the top's cells west of slices 1 and 3, which reach 0.16 um
past the band's outer line), runs the kit's deck on it, main and
extra rules without density, and counts every marker more than 1 um from the
band's cut lines. It passed in 14 s: no counted marker; the 1,132 markers
within 1 um of a cut line all touch one (Metal2 to TopMetal2 width, area and
enclosure, vias, n-well width, p+ of shapes cut there). No active area,
poly or Metal1 of either level lies in the band, so it judges the metal and
vias across the edges. Latch-up is left out of this check, since it needs
whole wells and taps; the whole-top run and the slice's own run judge it. The
check is seen to fail on a band with a Metal2 square of 0.1 um on slice 0's
west edge (``make drc-edges-133r-fails``: M2.a and M2.d counted there).

What failed or went unchecked
-----------------------------

* The first tie run (tie1) was undone by the tree step, and the power recovery
  gave back 0.1%; slew150 broke sign-off's clock slew limit on the top.
* The first release run, of commit ``19b07c6``, passed both sign-off runs and
  every own check that it reached, but its utilization check's bad input was
  1.2's routed slice, which a checkout that builds 1.3 alone does not have. It
  was stopped; the bad input is now 1.3's own slice with its buffers made delay
  cells, and the release was run again.
* The row select's fix for 33 to 56 rows rests on the review's runs; the project
  builds 32 rows only.
* Why the logic by unit did not shrink with the 96 registers was not traced.
* The whole-top run of the extra rules was first started with sign-off's
  default patience and stopped after three minutes, to give its latch-up group
  patience 2. The first cut of the edge check flattened each slice whole
  before clipping it (7 GB and over four minutes) and was stopped; it now
  reads only the shapes that touch each edge's strip (4 s).
* The edge check judges only what lies in its band: a rule whose reach is
  longer than 9 um from an edge, or one that needs whole wells and taps
  (latch-up, left out), is not judged across the edges by it.
