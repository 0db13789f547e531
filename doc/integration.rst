===================
Integration notes
===================

Quickstep-ROB is delivered as one hardened block, ``rob_top``, which contains
four placed copies of the hardened slice ``rob_slice``. The chip sees only the
ports of ``rob_top``. The slice views are delivered as well, because the top's
own build and checks read them. Every port, register and rule seen from outside
is specified in the interface specification. These notes collect what chip
integration needs from it and from the plan.


Hand-off views
==============

Both levels are delivered twice, from the frozen databases and after the
kit-update ECO. The ECO views are the ones to integrate, because they contain no
banned cell and are timed at the raised wire capacitance.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The full layout. The top's GDS contains the slices and the SRAM macros.
   * - LEF
     - Abstract with the outline, signal pins, supply pins and obstructions.
   * - Liberty
     - Timing views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners, one file for each corner.
   * - Netlist
     - The routed Verilog netlist with its scan chains.
   * - SPEF
     - Parasitics of the routed database, for each corner.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.

``make views`` builds the views of the frozen databases into
``build/rob_slice/views/`` and ``build/rob_top/views/``, and ``make eco-views``
builds those after the ECO into ``build/rob_slice/eco/views/`` and
``build/rob_top/eco/views/``. The updated kit views that the ECO needs are made
from the installed kit during the build.

The Liberty view of ``rob_top`` times paths from its ports to its first
registers and from its last registers to its ports. The paths inside the block
are covered by the block's own sign-off.


Outline and pins
================

``rob_top`` is 3,260 x 2,490 um. The channel streams, their ready bits, the
credits and ``pt_out`` are on the south edge (936 pins). The host port, the
completions, APB, ``pt_in``, the clocks, the resets and the scan ports are on
the north edge (375 pins). The block routes signals on Metal1 to Metal5 and
carries its supply grid on TopMetal1 and TopMetal2, with its supply pins on
TopMetal2. It uses every layer of the stack, so no chip wiring can cross it.

Inside, the slices sit in two columns around a 400 um spine of top logic. The
west slices are placed R0 and the east slices MY, so that the ports of every
slice face the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Instance
     - Position
     - Orientation
     - Lower-left corner (um, about)
   * - ``u_slice0``
     - south-west
     - R0
     - (10, 210)
   * - ``u_slice1``
     - south-east
     - MY
     - (1,829, 210)
   * - ``u_slice2``
     - north-west
     - R0
     - (10, 1,303)
   * - ``u_slice3``
     - north-east
     - MY
     - (1,829, 1,303)

The specification's static drop of 3% a rail is shared as 1.5% in the slices
and 1.5% in the top, counted from the top's TopMetal2 supply pins. The chip's
drop up to those pins comes on top of it.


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

The two clocks are asynchronous and need no phase relation. No port uses a
divided or generated clock. Each reset can be asserted at any time and must
last at least 100 ns with both clocks running. The resets may be released in
either order. The flash back-end's credit counters and the receiver of the host
stream must be reset with ``rst_n``, because a core reset loses the sectors in
flight and can cut a sector off at the host port.

The port budgets are the specification's, counted from the mean clock arrival
at the block's port registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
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
   * - ``apb_*``
     - ``pclk``
     - 8 ns
     - 8 ns

Every input is timed with a ``sg13g2_buf_4`` driver and every output with a
load of 20 fF. The minimum delays are 0 ns.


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
