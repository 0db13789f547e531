===================
Integration notes
===================

Quickstep-ROB is delivered as one hardened block, ``rob_top``, which contains
four placed copies of the hardened slice ``rob_slice``. The chip sees only the
ports of ``rob_top``. The slice views are delivered as well, because the top's
own build and checks read them, and because flat timing of the block needs the
slice's netlist and parasitics. Every port, register and rule seen from outside
is specified in the interface specification. These notes collect what chip
integration needs from it and from the plan.


Hand-off views
==============

Release 1.0 delivers both levels twice, from the frozen databases and after
the kit-update ECO. Release 1.1 adds a third set, the top after the counter
clear ECO with the kit-update slice unchanged (see Release 1.1). The 1.1 views
are the ones to integrate, because they hold the counter clear, contain no
banned cell, are timed at the raised wire capacitance and have mode
constraints that stand alone. Each file is named after its level and, where
there is more than one, its corner or mode.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL.gds``
     - The full layout. The top's GDS contains the slices and the SRAM macros.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with the outline, signal pins, supply pins and obstructions.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners.
   * - Netlist
     - ``LEVEL.v``
     - The routed Verilog netlist with its scan chains, without supply pins.
       The top's netlist holds four instances of ``rob_slice``, whose own
       netlist is the slice's ``rob_slice.v``.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed database at each corner.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the functional and the scan shift mode.

``make views`` builds whatever is out of date in both levels' layouts, runs
both kit-update ECO stages, and collects the frozen views into
``build/views/frozen/rob_slice/`` and ``build/views/frozen/rob_top/`` and the
views after the ECO into ``build/views/eco/`` with the same names.
``make views-frozen`` and ``make views-eco`` only collect them. It then runs
1.1's ECO and writes 1.1's views into ``build/views/clear/`` (``make
clear-top-views``). Every collection fails if a file is missing or empty, or
if a 1.1 constraint file sources another file, and then removes that level's
folder, so that only complete sets are left to hand off.

Liberty
-------

Each corner's model is written in a session that loads only that corner. The
fast model then carries the fast clock-to-output of the slices and of the top.
With several corners loaded, each model got the slow figures, which would hide
hold misses in the chip. The models are written from the layout flow's
constraints, in which both clocks run at their functional periods and
``scan_en`` and ``test_mode`` are free. The scan ports therefore have arcs too.
The driving cell of the inputs is left out, because it would otherwise be
counted into the arcs.

Every model of both levels is timed on its own corner's SPEF. Release 1.0's
notes said that the slice's models were timed on the nominal SPEF, which held
for an earlier build but not for the released one. Written again, each in a
session of its own on its own corner's SPEF, the slice models of the release
build come out byte-identical to the released files, while a slow model
written on the typical SPEF reads 0.087 ns less clock-to-output
(``scan_out[3]``, 2.20 ns against 2.29 ns). 1.1's slice models are written
that way and checked equal to 1.0's kit-update models, so the fix that 1.1
carries is the check. 1.0's views stay as released.

The SPEF that the views are timed on is the router's. Sign-off extracts the
same DEF itself, and its clock tree reads slower. At the slow corner the mean
clock arrival of the kit-update top's registers is 2.30 ns on the router's
SPEF and 2.38 ns on sign-off's, and models of the slice written on sign-off's
extraction differ from the delivered ones by -7 to +36 ps at the slow corner
and +12 to +38 ps at the fast corner. These are estimates from the open timer
on an open extraction, which matched sign-off's own. Flat timing and the port
budgets are judged on sign-off's extraction, so the block's checks include the
difference, but a chip that times the block through its Liberty models sees
the block up to about 40 ps early.

The model of ``rob_top`` times paths from its ports to its first registers and
from its last registers to its ports, including those that start or end in a
slice, through the slice's own model. The scan chains of the slices are an
example, since ``scan_in[3]`` reaches the first register of chain 3 in
``u_slice0`` through an input buffer only. The paths inside the block are
covered by the block's own sign-off. The clock pins carry the insertion delay
of the block's tree, and the source latency is 0, so the chip adds its own.

The table gives a few figures of the top's models, at the smallest slew and
load of each table, as the release build of 1.1 writes them (frozen, after the
kit-update ECO, and 1.1). Release 1.0's notes gave 2.19 ns for the frozen
``clk`` insertion delay at the slow corner from an earlier build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc (frozen, kit-update, 1.1)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` insertion delay, late
     - 2.22, 2.28, 2.28
     - 1.37, 1.40, 1.40
     - 0.91, 0.92, 0.92
   * - ``pclk`` insertion delay, late
     - 0.58, 0.58, 0.58
     - 0.36, 0.36, 0.36
     - 0.25, 0.25, 0.25
   * - ``clk`` to ``ch_ready[0]``
     - 3.03, 2.95, 2.95
     - 1.86, 1.82, 1.82
     - 1.21, 1.19, 1.19
   * - ``clk`` to ``scan_out[3]`` (from ``u_slice0``)
     - 3.78, 3.92, 3.93
     - 2.30, 2.38, 2.39
     - 1.46, 1.50, 1.51

The ``clk`` insertion delay has not been reduced. The clear ECO kept the
released tree and added one sink to a leaf, so 1.1's tree delays equal the
kit-update top's to within 2 ps.

Note that the model cannot hold path exceptions that end on a clock or pass
through a pin. It therefore keeps setup and hold checks of ``scan_en`` and
``test_mode`` against ``pclk``, which the constraints leave untimed. Both
inputs are static in either mode, and the chip can waive those checks.
``apb_pwdata[31:16]`` have no arcs, because no register reads them.

SPEF
----

The kit has one set of extraction rules, made with a reference extractor, and
it holds a single model, the nominal one. The flow, the kit's own flow set-up
and sign-off all extract with it. The kit also carries open-tool rule sets for
minimum, nominal and maximum wires. They differ from the reference set by far
and the kit does not use them, and neither do we.

We extract each level once with the reference rules and write the nominal
result as the typical SPEF. The slow and fast SPEF are the same extraction
with all capacitance scaled through the file's capacitance unit, by 1.12 and
0.88, which is how sign-off times those corners. Resistance stays nominal.
The top's SPEF covers the top's own nets only. For flat timing, each slice's
SPEF is read for its instance (``read_spef -path u_slice0`` and so on).

SDC
---

Each mode's file has the level's shared constraints written in. The port
budgets count from the mean clock arrival at the block's registers. In 1.0's
files a procedure of the sign-off installation finds that mean, so they cannot
be read without it. As an example, a ``ch_data`` bit must arrive within 3.8 ns
of the clock edge at the registers, which at the slow corner is about 6 ns
after the edge at the ``clk`` pin.

1.1's files stand alone. They name, for each clock and corner, the register
clock pin whose arrival is nearest that mean, and give the budgets with
``-reference_pin`` on it. A table in each file lists the mean and the pin's
arrival per corner. Set ``rob_corner`` to ``slow``, ``typ`` or ``fast`` before
reading the file to time that corner. Without it, the file takes the pin that
is nearest the mean at all three corners, within 1.3 ps for ``clk`` and 0.7 ps
for ``pclk`` on the 1.1 top. The pins are measured by
``scripts/standalone_sdc.py`` in the open timer on an open extraction of the
routed DEF, which picks the same pins as sign-off. ``make
check-standalone-sdc-top-clear`` and ``make check-standalone-sdc-slice-clear``
load the files in a plain ``sta`` session with an empty ``HOME`` and no
sign-off installation on the path, on the sign-off run's netlist and parasitics,
and compare the worst setup and hold slack of every port group at each corner
and mode with the sign-off run's. Every figure must agree within 1 ps.


Outline and pins
================

``rob_top`` is 3,260 x 2,490 um. The channel streams, their ready bits, the
credits and ``pt_out`` are on the south edge (936 pins, from x = 957 um to
x = 2,303 um at a pitch of 1.44 um). The host port, the completions, APB,
``pt_in``, the clocks, the resets and the scan ports are on the north edge (375
pins, from x = 1,450 um to x = 1,809 um at a pitch of 0.96 um). Both rows are
centred on the spine, and neighbouring pins alternate between Metal2 and
Metal4, so that pins on one layer are two pitches apart. Each pin is
0.2 x 0.72 um. The block routes signals on Metal2 to Metal5 and carries its
supply grid on TopMetal1 and TopMetal2. Its abstract blocks all layers up to
TopMetal2 over the whole outline, which means that no chip wiring can cross
it.

Inside, the slices sit in two columns around a 400 um spine of top logic. The
west slices are placed R0 and the east slices MY, so that the ports of every
slice face the spine. The positions are those of the frozen top.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Position
     - Orientation
     - Lower-left corner (um)
   * - ``u_slice0``
     - south-west
     - R0
     - (10.08, 211.68)
   * - ``u_slice1``
     - south-east
     - MY
     - (1,829.28, 211.68)
   * - ``u_slice2``
     - north-west
     - R0
     - (10.08, 1,304.10)
   * - ``u_slice3``
     - north-east
     - MY
     - (1,829.28, 1,304.10)

``rob_slice`` is 1,420 x 1,030 um. Its 319 pins are on Metal3 along the east
edge, between y = 246 um and y = 782 um, in the window between the two rows of
SRAMs. It routes signals on Metal2 to Metal5 and leaves TopMetal2 free, which
the top's grid crosses.

The block's LEF, like any abstract that OpenROAD writes, carries no antenna
values. The chip's router therefore cannot see how much wire the block's inputs
may take, and a long chip net into one of them can break the antenna rule in the
merged GDS while the router's check passes. We place a diode
(``sg13g2_antennanp``) beside every gate of the top that a slice drives and
beside every slice input, and the chip should do the same for ``rob_top``'s
inputs, or check the merged GDS with a deck that counts a diode only from the
layer where it is joined, as we do for the top.


Supply
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Pins
     - Grid
   * - ``rob_top``
     - ``VDD``, ``VSS`` on TopMetal2
     - TopMetal2 stripes 6 um wide across the whole width, 41 of ``VDD`` and
       42 of ``VSS`` at a 60 um pitch for each net, 30 um apart. TopMetal1
       straps feed the Metal1 rails of the top's own rows, and TopMetal2 drops
       onto the slices' TopMetal1 pins.
   * - ``rob_slice``
     - ``VDD``, ``VSS`` on TopMetal1
     - 20 straps of each net, 2.2 um wide, at a 75.6 um pitch, running
       north to south. Over the bank SRAMs, Metal5 straps join the SRAMs'
       Metal4 supply pins to them.

The chip joins the block on its TopMetal2 pins. The specification's static drop
of 3% a rail is shared as 1.5% in the slices and 1.5% in the top, counted from
those pins. The chip's drop up to them comes on top of it. The whole sign-off
run of the frozen top measured 0.91% in the top.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Pin
     - Func / shift
     - Use
   * - ``clk``
     - 8.47 ns / 40 ns
     - Core clock of the channels, credits, host port, completions,
       passthrough and scan chains 0 to 19.
   * - ``pclk``
     - 20 ns / 40 ns
     - APB clock, and scan chain 20.
   * - ``rst_n``
     - async
     - Core reset, active low, released inside through a synchronizer.
   * - ``presetn``
     - async
     - APB reset, active low, released inside through a synchronizer.

Both clocks have 0.25 ns of setup and 0.05 ns of hold uncertainty in the
constraints. The two clocks are asynchronous and need no phase relation. No
port uses a divided or generated clock. Each reset can be asserted at any time
and must last at least 100 ns with both clocks running. ``pclk`` may stop
between APB accesses while neither reset is asserted. The resets may be
released in either order. Their paths are bounded to 8.47 ns from the pin and
have no hold check. The flash back-end's credit counters and the receiver of
the host stream must be reset with ``rst_n``, because a core reset loses the
sectors in flight and can cut a sector off at the host port.


Port budgets
============

The budgets are the specification's, counted from the mean clock arrival at
the block's port registers. Inputs are timed with a ``sg13g2_buf_4`` driver
and outputs with a load of 20 fF, and the minimum delays are 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``rob_top`` ports
     - Clock
     - Input delay
     - Output delay
   * - ``ch_*`` inputs
     - ``clk``
     - 3.8 ns
     -
   * - ``ch_ready``, ``crd_valid``
     - ``clk``
     -
     - 4.2 ns
   * - ``host_*``, ``cpl_*``, ``pt_*``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - ``scan_*`` (chains 0 to 19), ``scan_en``, ``test_mode``
     - ``clk``
     - 3.4 ns
     - 3.4 ns
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 3.4 ns
     - 3.4 ns
   * - ``apb_*``
     - ``pclk``
     - 8 ns
     - 8 ns

In shift mode every port keeps its functional budget against the 40 ns clocks.

Each port of ``rob_slice`` has a register on both sides, the slice's own at
the pin and the top's across the spine. The 8.47 ns period less 0.25 ns of
uncertainty leaves 8.22 ns between the two. A slice port gets 4.2 ns outside
for input and output alike, and the slice keeps the rest.


Firmware
========

Firmware keeps to the rules of the interface specification (Commands), which in
short are these:

* After any reset it reads ``STATUS`` and opens commands only once ``READY`` is
  1. Until then ``CMD_OPEN`` and counter reads end with ``pslverr``.
* It opens a command, with a length of 1 to 128 and a command index below
  ``COMMANDS``, before any of its sectors can arrive.
* It reuses a tag only after the completion of its previous use has been read
  from the completion port, and never opens a tag that is still open.
* It retries an open that failed while ``STATUS.OPEN_FULL`` was 1.
* After a reset of the APB side alone it resets the core as well if it needs to
  know which recent opens took effect.


Flash back-end
==============

The back-end holds credits for the 8 slot pools (pool ``2s+L`` for lane ``L``
of slice ``s``, where lane ``L`` serves the channels of parity ``L``). Its
counters start at 0 with ``rst_n``, and each pool receives 8 credits on
``crd_valid`` once the block is ready. It sends the first beat of a sector only
while it holds a credit of the target pool, keeps the last credit of each pool
for a sector that is the head of its command, and never holds a head sector
behind a sector that waits for a credit. The block relies on this rule to stay
free of deadlock. A channel must finish a sector before it starts the next and
hold the tag and offset for all 64 beats. It must not start a sector of a
command after that command's completion.


Scan
====

The block has 21 scan chains, each inside one clock domain. They shift at
25 MHz with ``scan_en`` and ``test_mode`` high and ``rst_n`` and ``presetn``
held high. Chains are numbered by their bit of ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Level
     - Clock
   * - 0 to 3
     - ``u_slice0``
     - ``clk``
   * - 4 to 7
     - ``u_slice1``
     - ``clk``
   * - 8 to 11
     - ``u_slice2``
     - ``clk``
   * - 12 to 15
     - ``u_slice3``
     - ``clk``
   * - 16 to 19
     - top core logic
     - ``clk``
   * - 20
     - top APB logic
     - ``pclk``

After shifting, the block is brought back to ``func`` by setting ``scan_en``
and ``test_mode`` low and asserting both resets for at least 100 ns. Firmware
then waits for ``READY``, which includes the scoreboard clear of every slice.


Passthrough
===========

The 144-bit passthrough bus enters on ``pt_in`` at the north edge and leaves on
``pt_out`` at the south edge, two ``clk`` cycles later. The first register
stage sits next to ``pt_in`` and the second next to ``pt_out``, with only wire
and buffers between them, so each end meets the 3.4 ns budget with a short
path. The stages have no reset, and the bus keeps moving while the core is in
reset. In shift mode its registers are part of the top's core chains.


Kit-update ECO
==============

The kit's late release bans some standard cells and raises the capacitance of
the routing layers. We take it into both hardened levels as an ECO on the
frozen databases, and the frozen RTL, netlists and scripts stay as they are.
The ECO changes the following:

* Every instance of a banned cell (``sg13g2_buf_1``, ``sg13g2_inv_1``,
  ``sg13g2_mux4_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``) is
  replaced by an allowed cell of the same function, and the touched nets are
  routed again.
* The wire capacitance of Metal2 to Metal5 is raised by 12% in the extraction
  rules, and timing is repaired against it. The corners of the ECO's SPEF
  are scaled from the raised rules in the same way as above.

The outline, the pins, the supply pins and the placement of the macros and
slices are unchanged. A chip floorplan made with the frozen LEF stays valid.
The ECO has its own sign-off configuration with the frozen design's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - after the ECO
   * - setup, slice and top (ns)
     - +0.832, +0.774
     - +0.843, +0.501
   * - hold, slice and top (ns)
     - +0.036, +0.073
     - +0.103, +0.078
   * - cell area, slice and top (um2)
     - 363,412, 488,932
     - 375,296, 506,766
   * - power with the slices (mW, workload run)
     - 82.31
     - 84.47

The figures are those of the release run of commit ``6e74af3``, the ECO's at
the raised capacitance. Flat timing of the ECO top with its ECO slices on
register paths is +0.270 ns setup and +0.035 ns hold.


Release 1.1
===========

Release 1.1 lets firmware clear one event counter by writing its address, as
the interface specification describes (Counter clear). The counters'
access type becomes WC. A write returns no count that firmware can rely on, so
firmware that must see every event reads the counters without clearing them and
takes differences, since a read followed by a clear leaves the events between
the two edges unreported. A counter write while ``READY`` is 0 still ends with
``pslverr`` and changes nothing.

The change was made as a functional ECO on the kit-update top. It adds 271
cells and one scan register to chain 20, which is now one register longer, and
removes 23. Nothing else changes for the chip:

* The ports, pins, outline, supply pins, slice placement and clock tree are
  those of the kit-update top. A chip floorplan made with 1.0's LEF stays valid.
* The slice views are the kit-update slice's. Its LEF, GDS and netlist are
  byte-identical to 1.0's kit-update views (``make check-clear-slices``).
* The SDC files stand alone (see SDC), and every model is written in a session
  of its own on its own corner's SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 after the kit-update ECO
     - 1.1
   * - setup, top (ns)
     - +0.501
     - +0.501
   * - hold, top (ns)
     - +0.078
     - +0.079
   * - cell area, top (um2)
     - 506,766
     - 509,603
   * - power with the slices (mW, workload run)
     - 84.47
     - 84.49
   * - flat timing, register paths, setup and hold (ns)
     - +0.270, +0.035
     - +0.270, +0.036

The 1.1 figures are those of the whole sign-off run of ``rob_top_clear`` and of
``make owncheck-clear`` in the build that the release run repeats. All are at
the raised capacitance.

Release 1.2
===========

Release 1.2 is the 133 MHz speed grade of the block: ``clk`` at 7.50 ns,
``pclk`` at 20 ns and scan shift at 40 ns as before, with 1.1's function and
register map. Both levels were built anew from synthesis on the updated kit,
so the netlists, the slice's LEF pins inside the outline, the clock trees and
every model differ from 1.1's. For the chip the part drops into the same slot:

* The top's outline, pins and pin order are those of the released 1.1 top,
  checked by sign-off's frozen check against a cut of that top's DEF
  (``flow/rob_top_133/released_pins.def``).
* The port budgets are the same in ns as above, counted from the mean clock
  arrival at the port registers. At 7.50 ns they leave 3.45 ns inside the top
  for the ``ch_`` inputs, 3.05 ns for ``crd_valid`` and ``ch_ready``, and
  3.85 ns for the ``host_``, ``cpl_`` and ``pt_`` ports. Each slice port gets
  4.2 ns outside and 3.05 ns inside.
* The crossings and asynchronous resets are bounded by 7.50 ns in both modes.
* The hand-off views are written as 1.1's (LEF, each corner's Liberty on that
  corner's SPEF, SPEF, netlists, GDS and standalone SDC) into
  ``build/views/grade133/`` by ``make views-133``. The SPEF of every corner is
  the open extraction of the routed DEF, scaled as sign-off scales it, which
  is the extraction that sign-off times.

.. list-table:: Clock insertion of 1.2 (slow corner)
   :header-rows: 1

   * - clock
     - 1.1, slow Liberty model (ns)
     - 1.2, slow Liberty model (ns)
     - 1.2, sign-off's mean arrival at the port registers (ns)
   * - ``clk`` of ``rob_top``
     - 2.28
     - 2.50
     - 2.49
   * - ``pclk`` of ``rob_top``
     - 0.58
     - 2.02
     - 2.05
   * - ``clk`` of ``rob_slice``
     - 1.51
     - 1.45
     - 1.48

The model figures are the first entries of each clock pin's
``max_clock_tree_path`` table. The top's ``clk`` insertion grew because its
registers are balanced against the slices' clock pins plus the slices' own
trees, and the tree builder delayed ``pclk`` by more than 1 ns against the
fastest tree it could build. Neither changes a port budget, which
counts from the mean arrival, but a chip that balances its clock tree to the
block's insertion must take 1.2's figures. Inside the top, the port registers
of ``clk`` lie within 0.126 ns of their mean at the slow corner (sign-off allows
0.5 ns), and those of ``pclk`` within 0.027 ns. Inside the slice the SRAMs'
clock pins are clocked 0.19 to 0.24 ns before the registers' mean.

.. list-table:: Worst port slack of the 1.2 top at 7.50 ns (slow corner, func mode)
   :header-rows: 1

   * - ports
     - worst setup slack (ns)
   * - ``ch_`` inputs
     - +0.94
   * - ``host_`` inputs
     - +0.88
   * - ``cpl_`` inputs
     - +1.32
   * - ``scan_`` inputs and outputs
     - +1.06 and +0.89
   * - ``crd_`` outputs
     - +1.22
   * - every other port
     - over +1.5

These come from ``make timing-table-133 TABLE_SLACK_BELOW=1.5
TABLE_CLASSES="--below 1.5"`` on the parasitics of the whole sign-off run of
``rob_top_133``. The worst hold slack at a port path is +0.029 ns
(``ch_data[341]`` into a channel register, fast corner).

The power of the top with its four slices is 84.73 mW at 133 MHz in sign-off's
power check, at the typical corner, with the activity of the workload run of
the bench at 7.50 ns: 40.8 mW in the top's own cells and 10.99 mW in each
slice. 1.1's was 84.49 mW at 118 MHz (37.0 mW in the top, 11.88 mW a slice).
The top's own part grows with the clock, 10% for 13% more frequency. The
slice's went down by 7%, which we have not broken down further. All power
figures rest on the SRAMs' typical Liberty views and are estimates.

1.2 is signed off on 1.1's bench with the clear sweep's leads taken from the
clock periods (the run record of 1.2 gives the cause). The function is 1.1's
RTL unchanged.

Extra DRC rules and fill
------------------------

Sign-off leaves the kit's extra DRC rules out of blocks of over 10,000 cells.
We ran them once on the GDS that 1.1 delivers (``make drc-extra-clear``, a
sign-off ``drc`` run with the extra rules turned on in a copy of each
configuration). The kit-update slice's GDS passed with no marker in 21
minutes. On the top's merged GDS five of the six groups of rules finished and
gave one marker, M4.d (Metal4 area at least 0.144 um2), at (1428.86, 550.10) um
on the Metal4 landing of a pin via inside ``u_slice0``. In the delivered GDS
that shape measures 0.1449 um2, as do its copies in the other three slices,
which drew no marker. The GDS that the check reads lacks the upper 45 nm of the
via's landing at that one place, and there it measures 0.1359 um2. The slice
stays as released, and the marker is listed as a fault of the check
(``make check-clear-metal-area`` measures the shape instead). The sixth group,
the latch-up rules LU.c and LU.c1, had not finished on the top after more than
three hours on one core when 1.1 was released, so the top is not checked
against them.

On 1.2's GDS (``make drc-extra-133``) the released slice passes every extra
rule, latch-up included. Sign-off's DRC of a top reads its slices as black
boxes, so a top's run judges the spine, the bands and their rows. On the first
1.2 top five of the six groups finished with no marker, M4.d included, and the
latch-up group ran for 180 minutes on one core until sign-off's own time-out
ended it. On that top with its slices taken out every group passed, latch-up
in 10,794 s of the 10,800 s allowed. On the released top the latch-up rules
are judged on eight tiles of whole cell rows (``make drc-tiles-133``):
no tile has a marker. The metal rules over the released top's routing were not run
again, and no run judges the edges where a slice meets the top, such as a top
row near a slice whose ties lie inside it. The chip's own DRC should cover
those edges.

The block carries no metal fill. Its rows are filled with the kit's filler
cells, but no layer holds fill shapes, and the kit's density rules have not
been run on either level. The chip's fill step must fill over the whole
outline of ``rob_top`` on every metal layer, at the kit's spacing to the
block's own shapes, and the density rules must then pass on the merged chip
GDS. Fill over the block adds capacitance that none of the block's SPEF files
holds, so the block's sign-off does not cover timing with the chip's fill in
place. The chip should extract the block with its fill, or keep the fill's
density to what its own extraction assumes.


Release 1.3
===========

Release 1.3 is the 133 MHz grade laid out again, with 1.2's function, register
map, clocks, port budgets and constraints. For the chip it drops into the same
slot as 1.2:

* The top's outline, pins and pin order are those of the released 1.1 top, as
  in 1.2. The slice's outline, pins and pin order are 1.2's, held by sign-off's
  frozen check against a cut of 1.2's routed slice
  (``flow/rob_slice_133r/released_pins.def``), so the top's channels and
  slots are 1.2's.
* The slice has 96 registers fewer (2,890): the row select of the release
  engine and of the scanner no longer holds registers for the four groups of
  command rows that 32 commands leave empty. Every port behaves as in 1.1,
  cycle by cycle, and the slice's netlist is proved equal to 1.2's RTL.
* The hand-off views are written as 1.2's into ``build/views/grade133r/`` by
  ``make views-133r``.

.. image:: images/rob_top_133r.png
   :width: 600px
   :alt: the routed 1.3 top, four slices around the spine, the channel registers in the south band

The routed 1.3 top (``make image-133r``): the four slices in their 1.2 slots,
the spine between them and the channel registers in the south band.

.. list-table:: Clock insertion of 1.3 (slow Liberty model)
   :header-rows: 1

   * - clock
     - 1.2 (ns)
     - 1.3 (ns)
   * - ``clk`` of ``rob_top``
     - 2.50
     - 2.31
   * - ``pclk`` of ``rob_top``
     - 2.02
     - 0.51
   * - ``clk`` of ``rob_slice``
     - 1.45
     - 1.39

``make check-insertion-133r`` reads these from the slow models and holds the
top's ``clk`` to 1.2's 2.50 ns. 1.2's ``pclk`` tree was built late for hold on
crossings whose exceptions the scan swap had dropped from the constraints that
placement and the tree step read; 1.3's top reads its constraints again after
the swap, and its ``pclk`` tree is back to its own depth through the command
queue's clock gates. A chip that balances its trees to the block's insertion
must take 1.3's figures.

The power at 133 MHz in sign-off's power check, at the typical corner with the
workload run's activity, is 81.19 mW with the four slices: 10.29 mW a slice
(1.2: 10.99) and 40.04 mW in the top's own cells (1.2: 40.75). The clock trees
take 26.6% of the slice's power and 23.0% of the top's own. The top's clock
leaves aim at a 120 ps slew at the register clock pins, under sign-off's
150 ps limit. These figures rest on the SRAMs' typical Liberty views and are
estimates.

The worst hold slack of the top is +0.054 ns at a ``ch_`` input into a channel
register at the fast corner, and the worst setup slack +0.755 ns. The slice's
worst setup slack is +0.045 ns, an SRAM read of the scoreboard. The kit's extra
DRC rules pass with no marker on the 1.3 slice and on the whole 1.3 top,
latch-up included, each slice read there as a black box, and the kit's rules
across the edges where the slices meet the top pass on a band 10 um each side
of them (``make drc-edges-133r``; see the README). Density rules have not run
and the block carries no metal fill, so the chip's fill and density checks
must cover it.


Release 1.4
===========

Release 1.4 is 1.3 with two fixes, laid out anew on 1.3's settings. It drops
into 1.3's slot. The outlines, pins and pin order of both levels are 1.3's,
held by sign-off's frozen check, and the hand-off views are written into
``build/views/r14/`` by ``make views-14``. The register map, clocks, port
budgets and constraints are unchanged. Two behaviours change at the ports:

* A head sector leaves the host port 10 cycles after its last beat also when
  another sector of its command arrived just before it. 1.3 took 22 or 23
  cycles when that sector's last beat came 1 or 9 cycles ahead.
* A reset of one domain reaches the other domain's end of the command FIFO
  through a two-flop synchronizer. After ``presetn`` alone, an open still in
  the FIFO is either dispatched whole in the first two or three ``clk`` cycles
  or lost, and no other open is dispatched. After ``rst_n`` alone a
  ``CMD_OPEN`` ends with ``pslverr`` from the first ``pclk`` edge of the reset,
  as in 1.3, and the write end of the FIFO clears within three ``pclk``
  cycles. The reset
  lengths and the release behaviour are those of the interface specification.

.. image:: images/rob_top_14.png
   :width: 600px
   :alt: the routed 1.4 top, four slices around the spine, the channel registers in the south band

The routed 1.4 top (``make image-14``).

.. list-table:: Clock insertion of 1.4 (slow Liberty model)
   :header-rows: 1

   * - clock
     - 1.3 (ns)
     - 1.4 (ns)
   * - ``clk`` of ``rob_top``
     - 2.31
     - 2.44
   * - ``pclk`` of ``rob_top``
     - 0.51
     - 0.63
   * - ``clk`` of ``rob_slice``
     - 1.39
     - 1.20

``make check-insertion-14`` reads these from the slow models and holds the
top's ``clk`` to 1.2's 2.50 ns. The top's tree is deeper than 1.3's because its
leaves are driven by ``sg13g2_buf_2`` with 5 or 6 registers each, which draws
less power than the larger leaves that the tree builder picked on its own. A
chip that balances its trees to the block's insertion must take 1.4's figures.

The power at 133 MHz in sign-off's power check, at the typical corner with the
workload run's activity, is 81.43 mW with the four slices: 10.30 mW a slice and
40.25 mW in the top's own cells, below 1.2's 10.99 and 40.75 mW. These figures
rest on the SRAMs' typical Liberty views and are estimates.

The worst setup slack of the top is +0.644 ns, from the crossbar's first-beat
flags through its grant to a lane register, and its worst hold slack +0.055 ns at a ``ch_`` input into
a channel register at the fast corner. The slice's worst setup slack is
+0.121 ns, the SRAM read of the scoreboard. The kit's extra DRC rules pass on
the 1.4 slice and on the whole 1.4 top, latch-up included, each slice read
there as a black box, and the kit's rules pass across the edges where the
slices meet the top (``make drc-edges-14``). Density rules
have not run and the block carries no metal fill, so the chip's fill and
density checks must cover it.


Release 1.5
===========

Release 1.5 is 1.4 with two terms of the APB register file's counter start
taken out, which never changed it, and a stricter bench. Nothing changes at
the ports, and the register map, clocks, port budgets and constraints are
1.4's. The slice is 1.4's, unchanged, and the top was laid out again on 1.4's
settings. It drops into 1.4's slot with the same outlines, pins and pin order,
held by sign-off's frozen check, and the hand-off views are written into
``build/views/r15/`` by ``make views-15``.

An APB access whose setup phase ends at the second ``pclk`` edge after
``presetn`` rises ends after exactly one wait state in simulation, at every
phase of the rise, and the bench holds it to that. The specification allows up
to two, to leave room for the reset synchronizer to take one edge more in
silicon, and firmware should allow for two.

.. image:: images/rob_top_15.png
   :width: 600px
   :alt: the routed 1.5 top, four slices around the spine, the channel registers in the south band

The routed 1.5 top (``make image-15``).

.. list-table:: Clock insertion of 1.5 (slow Liberty model)
   :header-rows: 1

   * - clock
     - 1.4 (ns)
     - 1.5 (ns)
   * - ``clk`` of ``rob_top``
     - 2.44
     - 2.23
   * - ``pclk`` of ``rob_top``
     - 0.63
     - 0.65
   * - ``clk`` of ``rob_slice``
     - 1.20
     - 1.20

``make check-insertion-15`` reads these from the slow models and holds the
top's ``clk`` to 1.2's 2.50 ns. The command queue's eight clock gates on
``pclk`` sit behind a buffer of their own, one buffer's delay later than in
1.4. A chip that balances its trees to the block's insertion must take 1.5's
figures.

The power at 133 MHz in sign-off's power check, at the typical corner with the
workload run's activity, is 81.35 mW with the four slices: 10.30 mW a slice and
40.16 mW in the top's own cells, below 1.2's 10.99 and 40.75 mW. These figures
rest on the SRAMs' typical Liberty views and are estimates.

The worst setup slack of the top is +0.622 ns and its worst hold slack
+0.057 ns at the fast corner. The slice's are 1.4's, +0.121 ns and +0.080 ns.
The kit's extra DRC rules pass on the slice, which is 1.4's, and the kit's
rules pass across the edges where the slices meet the 1.5 top (``make
drc-edges-15``). The extra rules have not been judged on the whole 1.5 top
(README, What 1.5 leaves open). Density rules have not run and the block carries no metal fill,
so the chip's fill and density checks must cover it.
