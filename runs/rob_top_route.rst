Top clock tree, routing and GDS
===============================

The top was taken from its synthesized netlist to a routed, filled and merged
GDS with ``make gds-top`` at 6 threads, on the slice's routed views (LEF
abstract, GDS, and a Liberty view of each corner written in a session of its
own). The flow copies those views into ``build/rob_top/slice_views`` first, so
that a slice run started meanwhile cannot change the top's inputs. A whole
rebuild, synthesis of the top included, takes about three and a half minutes
at 4 threads.

The last run routes with no global-route overflow and no router violations,
meets setup and hold at both corners on extracted wires, and has no antenna
violations by the technology LEF's rules.

Hold buffers
------------

At the global route of the floorplan record, hold repair had put in 4,318
buffers, 15% of the top's cell area. Its worst endpoint was
``u_passthrough.north_q[81]/D`` at -1.65 ns, and 2,027 endpoints missed, nearly
all at input ports. The port delays count from the registers' mean clock
arrival, which before the tree is the ideal edge, while the registers were
already timed on the propagated tree (about 1.6 ns later). Every input path
then looked 1.6 ns short.

The tree step now leaves repair to a hook that sets ``::clock_tree_built``,
reads the constraints again, and only then repairs setup and hold
(``flow/scripts/tree_repair.tcl``). With the slices' timing views loaded, the tree
builder also sees the slices' own insertion delay. Hold repair at the tree then
finds 112 endpoints and adds 110 buffers.

Global route overflow
---------------------

With the scan chains, the diodes and the real slice views the first route of
every net was nearly clean (2 tracks), but the repairs after it are routed
incrementally and left 29 tracks over on 27 gcell edges. The congestion report
placed them on the horizontal edges of the band just east of the spine's foot
(x 1,880 to 1,908 um, y 30 to 170 um), where channels 4 to 7 turn in towards
the crossbar::

    violation type: Horizontal congestion
        comment: capacity:22 usage:24 congestion:2
        bbox = (1893.6000, 57.6000) - (1900.8000, 64.8000) on Layer -

That column is the TopMetal1 pair at x 1,905 um, whose via stacks down to the
rails take part of every gcell's tracks. Its mirror stands at x 1,305 um on the
west side. Both pairs are now left out (``flow/scripts/top_pdn.tcl``), so the
rails beside the foot are fed from pairs 350 um apart.

After that, the post-repair overflow was 14 tracks spread over the foot's
edges and the spine below the north slices. A fresh route of every net after
the repairs (``flow/scripts/top_antenna.tcl``) left two edges, on Metal2 under
the spine strap at x 1,705 um beside the merge (17 tracks a gcell there). The
Metal2 adjustment went from 0.15 to 0.10. One more edge appeared on the next
run under the south-west slice's corner, where the west channels turn in, and
Metal3 went from 0.3 to 0.15.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after repair (tracks)
     - hold buffers
   * - floorplan record
     - black-box slices, repair before the port budgets follow the tree
     - 7
     - 4,318 (15%)
   * - views and tree hook
     - slice views, scan, diodes, repair after the tree
     - 29 on 27 edges
     - 1,376 at global route (2.5%)
   * - Metal3 0.2
     - horizontal margin
     - 10 (3 with a hold margin of 0.03)
     - 651
   * - no pair by the foot
     - TopMetal1 pairs at 1,305 and 1,905 um left out
     - 14, and 2 after a fresh route
     - 547
   * - fresh route, Metal2 0.10
     - all nets routed again after the repairs
     - 0
     - 1,146
   * - Metal3 0.15 (final)
     - with the slice views of the slice's later run
     - 0
     - 572 (1.4% at the end)

The spine report of the final run::

    line               y_um   layer crossing  tracks    use
    foot              208.8  Metal2      553     831  66.5%
    foot              208.8  Metal4      651     831  78.3%
    beside_south      309.6  Metal4      618     831  74.4%
    beside_north     1404.0  Metal4      575     831  69.2%

The report counts route guides. The wires that detailed routing laid down use
more Metal4 and less Metal2 than the guides: at the foot 90.0% of the Metal4
tracks against 78.3%, and 56.0% of Metal2 against 66.5%. From the routed DEF of
the same run (``make report-spine-top``, which counts the distinct vertical wire tracks
that cross each line between the slices)::

    line           layer       y (um)     used
    foot           Metal2      211.68  465 (56.0%)
    foot           Metal4      211.68  748 (90.0%)
    beside_south   Metal2      311.68  327 (39.4%)
    beside_south   Metal4      311.68  769 (92.5%)
    channel        Metal2     1272.89  240 (28.9%)
    channel        Metal4     1272.89  668 (80.4%)
    beside_north   Metal2     1404.10  273 (32.9%)
    beside_north   Metal4     1404.10  704 (84.7%)

The 831 tracks include those under the Metal4 supply straps in the spine, so
Metal4 beside the south slices is close to full. That is where the next change
of the top would hurt first: a wider lane bus or more crossbar logic at the foot
must move to Metal2, which still has about 500 free tracks there, or widen the
spine. The routed picture (``doc/images/rob_top_routed.png``) shows the
horizontal wiring densest in the south half of the spine and at the foot, where
the channel registers and the crossbar's lane registers sit.

Recovery and removal
--------------------

The recovery miss of 1.19 ns on the path from ``test_mode`` through the reset
bypass came from the same cause as the hold buffers: repair at placement and at
the tree saw ports and registers on different clock references. With the
constraints read on the tree, the repair buffers the reset nets, and the
``test_mode`` path to the channel registers meets with 0.57 ns at the slow
corner after routing. The registered slice resets meet the slices' own hold
check on ``rst_n`` from their timing views. No RTL was changed, and no extra
register stage was needed.

Scan
----

The flops are swapped for scan flops after the floorplan
(``flow/scripts/scan_swap.tcl``) and stitched by place after a first placement
inside the placement regions (``flow/scripts/top_scan_stitch.tcl``). The core
flops are cut into four strips of equal count from west to east, and each
chain runs south through the west half of its strip and back north, so that it
starts and ends at the scan pins on the north edge.

=======  ======  =====  ===================================================
chain    clock   flops  ends
=======  ======  =====  ===================================================
16       clk     1,052  channel registers to ``u_counter_cdc``
17       clk     1,052  ``u_counter_cdc`` to ``u_passthrough.north_q``
18       clk     1,052  ``u_passthrough.north_q``
19       clk     1,050  host buffer to channel register 4
20       pclk    193    ``u_apb_regs``
=======  ======  =====  ===================================================

No chain ends on a synchronizer's first stage. ``scan_en`` reaches the 4,399
scan flops through an input buffer and 881 leaf nets of at most 8 loads.

Clock tree
----------

The tree builder ran with clusters of 8, a buffer every 500 um at most and a
skew bound of 0.2 ns. It reports 878 buffers on ``clk`` and 53 on ``pclk``::

    [INFO CTS-0901]  Latency 822.0 - 2309.7 ps, skew 1487.7 ps, largest slew at a register 115.8 ps
    [INFO CTS-0901]  Latency 752.1 - 790.0 ps, skew 37.9 ps, largest slew at a register 69.0 ps

The lower end of ``clk`` is the slices' clock pins, which the tree reaches
early by their own insertion delay. After routing, on extracted wires:

======  ====================  ===================  ==========================
corner  slice clock pins      slice insertion      top's own ``clk`` flops
======  ====================  ===================  ==========================
slow    0.62 to 0.74 ns       0.84 to 1.16 ns      1.63 to 2.23 ns
fast    0.30 to 0.35 ns       0.37 to 0.52 ns      0.72 to 0.96 ns
======  ====================  ===================  ==========================

Timing
------

Each corner is timed in a session of its own (``make report-top``), on
placement estimates after the tree and on the extracted wires of
``6_final.spef`` after routing. In the table of runs the global-route row
takes setup at the slow corner and hold at the fast one from these sessions,
and the routed row from sign-off's slack check below.

=================  =============  =============  =============  =============
check              tree, slow     tree, fast     routed, slow   routed, fast
=================  =============  =============  =============  =============
setup WNS          +0.67 ns       +2.88 ns       +0.57 ns       +3.02 ns
setup TNS          0              0              0              0
hold               +0.17 ns       +0.06 ns       +0.20 ns       +0.07 ns
recovery           met            met            +0.57 ns       +3.02 ns
removal            met            met            +0.72 ns       +0.26 ns
=================  =============  =============  =============  =============

Routing
-------

The router reached zero violations in its fifth pass, in 12 s. Its antenna
check then found 621 violations, which two rounds of diodes and rerouting
cleared. 1,631 diodes stand at the slices' edges (880 beside slice inputs, 751
beside gates that the slices drive) and 357 more came from the repair after
global routing.

Run times of the final run at 6 threads: floorplan 6 s, placement 30 s, clock
tree 34 s, global route 35 s, detailed route 12 s, fill 1 s, GDS merge 20 s,
report 8 s. A second run from the same inputs at 4 threads gave the same
databases.

GDS
---

The merged GDS is ``build/rob_top/flow/results/ihp-sg13g2/rob_top/base/6_final.gds``.
The stock merge reads the standard cells' GDS and then each file of
``ADDITIONAL_GDS``, and adds every file's shapes to the cells of the same name.
The slice's own GDS holds full copies of the standard cells and the SRAMs, so
merged as it is, every standard cell of the top came out with its shapes twice
(88 in ``sg13g2_buf_1`` against the kit's 44). The flow now merges a copy of the
slice's GDS with the kit's cells emptied (``flow/scripts/top_slice_gds.py``),
and the two SRAM GDS files of the kit, so that every cell has its shapes once.

Sign-off checks
---------------

``signoff run signoff/rob_top.toml --only slack,electrical,clocks`` on the routed
DEF, with ``-D slice_views=build/rob_top/slice_views``, passed every item of the
three checks. Each check still fails on one item, the row of ``signoff/pending``
that names it and under which nothing fails any more::

    FAIL  slack        45 of 46 items passed, 243 s
            fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 599 s
    FAIL  electrical   19 of 20 items passed, 242 s
    figures: period_ns=8.47 setup_slack_ns=0.4954 hold_slack_ns=0.050662

=====================  ========  ========
figure                 slow      fast
=====================  ========  ========
setup, func            +0.50 ns  +3.32 ns
hold, func             +0.19 ns  +0.05 ns
setup, shift           +3.72 ns  +6.52 ns
hold, shift            +0.19 ns  +0.05 ns
mean ``clk`` arrival   2.03 ns   0.86 ns
=====================  ========  ========

The clock skew is 0.43 ns, the port skew 0.25 ns and the clock slew 78 ps.
``make scan-shift-top`` traced and shifted all 21 chains (the slices' 16 and
the top's 5) on the routed netlists, 16,343 flops, with no chain failed.

Not done or not checked
-----------------------

- Static IR drop of the top grid was not analysed, nor the longer rail runs
  beside the foot where two TopMetal1 pairs were left out.
- The kit's antenna deck, made stricter so that a driver joined only by a
  higher metal does not count, ran on the
  merged GDS in 46 minutes and left no marker. It was not seen to fail on a bad
  input. DRC, LVS and sign-off's antenna and routing checks were not run.
- The figures rest on the slice's timing views and abstract. Flat timing with
  the slices' netlists and parasitics was not run.
- The netlist was synthesized from the working tree at the time of the run,
  which held RTL changes of the top that were landing in those minutes.
