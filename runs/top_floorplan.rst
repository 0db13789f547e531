Top floorplan and global route
==============================

The top was taken through floorplan, placement, clock tree and global routing
with ``make groute-top`` at 4 threads, on the synthesized top netlist (18,061
cells, 4,398 registers, slices as black boxes) and the flow constraints. The
slices are represented by an abstract written from the slice's own placed
database (1,420 x 1,030 um, 319 signal pins on Metal3 along its east edge from
y 245.6 to 782.4 um, Metal1 to Metal5 and TopMetal1 obstructed over the whole
outline, TopMetal1 supply straps as pins). The slice flow does not write an
abstract yet, so all figures below are estimates on that stand-in, and paths
into and out of the slices are untimed (no slice timing view).

The last run ends global routing with 7 tracks of overflow on 7 gcell edges,
one track over each, all at the foot of the spine and the west edge of its
cleared area. The spine itself
stays within its tracks.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,260 x 2,490 um
   * - core
     - (10.08, 11.34) to (3,249.60, 2,483.46) um, 654 rows
   * - ``u_slice0``
     - R0 at (10.08, 211.68), south-west
   * - ``u_slice1``
     - MY at (1,829.28, 211.68), south-east
   * - ``u_slice2``
     - R0 at (10.08, 1,304.10), north-west
   * - ``u_slice3``
     - MY at (1,829.28, 1,304.10), north-east
   * - spine
     - 399.2 um (x 1,430.08 to 1,829.28), 831 tracks on each of Metal2 and Metal4
   * - channel between the slices of a column
     - 62.42 um
   * - south band, north band
     - 200.34 um, 149.36 um
   * - south pins
     - 936 at 1.44 um, x 956.64 to 2,303.04 um: channels 0 to 3, credits,
       ``pt_out``, channels 4 to 7
   * - north pins
     - 375 at 0.96 um, x 1,450.08 to 1,809.12 um: scan, APB, ``pt_in`` with
       ``clk`` and ``rst_n`` in its middle, host stream, completions
   * - east and west pins
     - none

Slices 0 and 1 take the south row. Every slice serves the same share of the
tags, so the order only follows the index. The pins alternate between Metal2
and Metal4, so that neighbours stand two tracks apart on each layer.

The grid has Metal1 rails and TopMetal1 straps (2.2 um, 200 um pitch) over the
top's own rows, and TopMetal2 straps (6 um, 60 um pitch) over the whole die,
which are the top's supply pins. A macro grid for ``rob_slice`` only drops
TopMetal2 onto the slices' TopMetal1 pins. ``check_power_grid`` finds every
shape of VDD and VSS connected.

The placement regions hold these registers, each with the logic that feeds it:

.. list-table::
   :header-rows: 1

   * - region
     - registers
     - place
     - cells
   * - ``passthrough_north``
     - ``u_passthrough.north_q``
     - north band, under ``pt_in``
     - 144
   * - ``host_output``
     - ``u_merge.u_host_buffer``
     - north band, east of the passthrough
     - 183
   * - ``passthrough_south``
     - ``u_passthrough.south_q``
     - south band, over ``pt_out``
     - 144
   * - ``channel_registers``
     - ``u_channel_reg``
     - south band, 300 um past the channel pins, not under the spine
     - 7,282
   * - ``merge``
     - ``u_merge`` and the host multiplexer
     - spine, 400 um south and 200 um north of the channel, 60 um off each side
     - 4,196

Congestion: cause and fix
-------------------------

Regions are binding both ways here: their members stay in, and every other
cell stays out. The first try fenced the registers of the channel registers and
the crossbar in the whole south band. The crossbar's multiplexers, the port
buffers and the repair buffers were then pushed out of the band into the foot
of the spine, and 3,660 nets had to cross the band's upper edge where the
spine offers 1,463 tracks::

    [WARNING GRT-1285] 3660 nets must cross the edge of the area from (0.0, 0.0)
    to (3260.0, 216.0) um, but at these settings the router counts 1463 tracks
    across it, so the route can't finish.

Each region now takes its registers together with their fan-in logic, and a
30 um strip along the die edge stays free for buffers. With the whole crossbar
in the band, the placer spread its lane registers along the band, and the 784
lanes crowded into the foot of the spine from both sides (4,700 tracks of
overflow with a band 500 um past the pins, 4,900 with 700 um and an empty
foot). Left free, the crossbar settles just above the foot and the lanes run
straight up, so only the channel registers are held in the band.

The overflow left sat in the gcell rows of the foot, where the lanes, the
passthrough and the channel feeds all turn north. The router's report showed
16 instead of 24 vertical tracks in the gcells under each TopMetal1 strap,
because of the via stacks down to the rails, and two straps stood right on the
spine's edges, where the band's wires turn in. The straps were moved to a
200 um pitch, two pairs in the spine 75 um in from its edges, and the rows
under the spine's foot, and 30 um to either side of it, were taken out, so that
no cells, rails or via stacks stand there.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
   * - free
     - only the passthrough and host registers held; the merge drifted beside
       the north slices' ports and the channel registers up the spine
     - 0
   * - band, registers only
     - channel registers and crossbar registers over the whole band
     - route failed
   * - band with fan-in
     - crossbar with its logic in the band, 500 um past the pins
     - 4,671
   * - channel registers
     - only the channel registers in the band, crossbar free
     - 382
   * - empty foot
     - and no cells in the spine's foot
     - 31
   * - merge spread
     - merge region at a third full
     - 30
   * - slice pins
     - the slice's own pin positions in place of a drawn abstract
     - 61
   * - straps
     - TopMetal1 straps off the spine's edges, two pairs in the spine
     - 11
   * - no rows at the foot
     - rows taken out under the foot
     - 8 and 11 in two runs
   * - wider foot
     - the cleared foot 30 um wider on each side (final)
     - 7

Final figures
-------------

From the router::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Metal2          502919        149715           29.77%             0 /  1 /  2
    Metal3          477315         96145           20.14%             1 /  0 /  3
    Metal4          502919        182647           36.32%             0 /  1 /  2
    Metal5          594678        117517           19.76%             0 /  0 /  0
    Total          2077831        546024           26.28%             1 /  2 /  7
    [INFO GRT-9011] Tightest area (1785.6, 201.6) (1814.4, 230.4) um: 113% of
    what detailed routing can fill; 2.0% of the die is above 100%.

The spine report (``reports/.../5_1_spine.rpt``) counts the routes that cross a
line across the spine on each layer, against the spine's tracks before the
router's 15% margin on Metal2 and Metal4:

.. list-table::
   :header-rows: 1

   * - line
     - y (um)
     - Metal2
     - Metal4
   * - foot (upper edge of the south band)
     - 208.8
     - 549 of 831 (66.1%)
     - 579 of 831 (69.7%)
   * - beside the south slices, under their ports
     - 309.6
     - 476 of 831 (57.3%)
     - 531 of 831 (63.9%)
   * - level with the channel
     - 1,267.2
     - 396 of 831 (47.7%)
     - 480 of 831 (57.8%)
   * - beside the north slices
     - 1,404.0
     - 411 of 831 (49.5%)
     - 506 of 831 (60.9%)

Beside the south slices the spine carries 1,007 wires on its 1,662 vertical
tracks (61%). The plan's estimate of 56% counted the 930 bits of the lanes and
the passthrough before repeaters, the clock and the supply vias.

Placed timing
-------------

At the slow corner after detailed placement, with ideal clocks and placement
parasitics, ``clk`` has a setup WNS of -0.13 ns and a TNS of -0.37 ns over 5
endpoints (-0.21 and -0.29 ns in the two runs before), and ``pclk`` meets with
7.9 ns to spare. Hold meets at placement (+0.01 ns). The worst ``clk`` paths
run from ``u_crossbar.free_count`` through the grant of a lane to the pop of a
channel register, and then through a chain of buffers that spreads the pop over
the 96 enables of that channel's skid buffer, from the crossbar above the
spine's foot to the channel registers in the band. Recovery misses by 1.19 ns
(1.77 ns in the run before) on a path from ``test_mode`` through the reset
bypass multiplexer and a chain of about 30 buffers to the channel registers.
The flow constraints leave ``test_mode`` free, so this path is constant in the
functional mode, but the real core reset takes the same tree down to the band.

Run times
---------

On 4 threads a whole ``make groute-top`` takes about 2 minutes: placement
24 s, clock tree 14 s and global routing with its repairs 23 s. From a clean
checkout with an empty home folder, ``make place-top`` ran in 1 min 25 s,
synthesis of the top included.

Not done or not checked
-----------------------

- The slice abstract comes from the slice's placed database, not from a routed
  slice, and no slice timing view exists, so the slices stay black boxes.
- The 7 tracks of overflow at the spine's foot are not cleared. Detailed
  routing was not run.
- The recovery path into the channel registers is not repaired, and the clock
  tree was not balanced against the slices' insertion delay.
- No antenna cells are placed beside the slices' inputs yet.
- Static IR drop of the top grid was not analysed.
- The picture ``doc/images/rob_top_groute.png`` shows the cells and regions at
  global routing, drawn by OpenROAD from the stage DEF with
  ``flow/scripts/top_image.tcl``. The router's congestion map cannot be drawn
  from its database, so the picture has none.
