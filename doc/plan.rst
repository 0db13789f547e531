===========================
Quickstep-ROB design plan
===========================

Quickstep-ROB reassembles the decoded read sectors of an SSD controller. Sectors
of up to 4 x ``COMMANDS`` outstanding commands (128 as delivered) come back from
eight flash channels in any order, and the block hands them to the host in
offset order within each command, checks each sector's CRC-16 guard, and
reports each command's completion. It is four identical slices (``rob_slice``,
hardened and placed as ``u_slice0`` to ``u_slice3``) under a top (``rob_top``).
The top holds the channel crossbar, the host merge, the completion port, the APB
register file and the passthrough bus. Each slice owns the tags whose bits 1:0
equal its index, and bits 7:2 of the tag (the command index) address its
tables.

The process is IHP SG13G2. The core clock ``clk`` runs at 118 MHz (8.47 ns) and
the APB clock ``pclk`` at 50 MHz (20 ns), asynchronous to it. The modes are
``func`` and ``shift``, where both clocks run at 25 MHz. Everything seen at the
ports and registers is specified in the interface specification. This plan
explains how the block is built and where the main sizes and margins come from.


Data flow
=========

Crossbar
--------

Every channel is registered at the south pins, in a channel register with a
skid buffer so that ``ch_ready`` comes from a register. For each slice and lane
the crossbar runs a 4:1 round-robin among the four channels of that lane's
parity whose current beat targets the slice, and loads the winner into the lane
register. A slice therefore takes at most two beats a cycle. The crossbar counts
the beats of each channel and latches the target slice at the first beat, so a
sector always ends at beat 63 and a wrong ``ch_last`` only sets the sector's
framing-error flag. It also keeps a free-slot count for each slice and lane,
raised by the slices' ``free_valid`` pulses, and grants the first beat of a
sector only while that count is not zero. A slice never has to refuse a beat.

Write port
----------

Each slice has 16 slots of one sector. Slots 0 to 7 form the pool of lane 0 and
live in bank 0, slots 8 to 15 form the pool of lane 1 and live in bank 1. A bank
is two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros side by side for the low and
high 32 bits, addressed by {slot[2:0], beat[5:0]}. Port A of a bank writes and
port B reads for release, so writes and reads never collide.

Beats of up to four channels interleave on a lane, so the write port keeps the
state of each of the 8 channels (slot and beat count). At a channel's first beat
it takes a free slot from the lane's pool and records the slot's command and
offset in the slot table, which has 16 entries of flops. At the last beat it
records the guard and the framing-error flag and raises an arrival.

Arrival check
-------------

An arrival is checked before it counts, by the five rules of the interface
specification in their order of precedence (stale slot, index out of range,
command not open, offset out of range, duplicate). A dropped arrival frees its
slot and pulses ``stat_drop``.

Two of the rules need care. The stale rule exists because a tag can be reused
while a slow copy of a sector from its previous use is still being received.
When a command is opened, every slot of that command index that has seen its
first beat and not yet its last is marked stale, and a stale arrival is dropped
with its credit returned. The duplicate rule compares each arrival with the
slots that are held, with the other lane in the same cycle and with arrivals
still in the check pipeline, so a duplicate is caught even when both copies end
together. The first to complete wins, and lane 0 wins a tie.

A sector with a framing error is accepted like any other, so that its command
still completes, and it is released with its error flag set.

Scoreboard
----------

The scoreboard is one ``RM_IHPSG13_2P_512x16_c2_bm_bist``. Word
{cmd[5:0], offset[6:4]} bit offset[3:0] is set when a sector is accepted and
cleared when it is released. A set bit therefore always has a slot behind it,
and a command's bitmap is empty when it completes. Sets and clears are masked
writes, so no write needs a read first.

Up to two sets and one clear can come in one cycle, to three different words.
They enter a write queue that merges entries for one word and drains into port
A every cycle, and into port B when the scanner is not reading. Every queued set
belongs to a slot, so 16 sets and 2 clears bound its depth at 18, and an
assertion holds it there.

After reset the slice clears all 512 words, two a cycle over both ports, which
takes 256 cycles. Only then does it raise ``stat_ready`` and return its credits.
Because ``CMD_OPEN`` ends with ``pslverr`` until ``READY``, and ``READY``
includes every slice's clear, a command can never be opened over a word that
still holds bits from before the reset.

Command table and scanner
-------------------------

The command table has ``COMMANDS`` rows of flops. A row holds whether the
command is open, its length (1 to 128), its pick pointer (the next offset to
hand to the release engine), its head (the next offset to finish), its run (how
many sectors from the pick pointer are known to be present), and sticky CRC and
framing errors. A row with a run is ready.

An accepted arrival exactly at the end of a run extends the run at once. This is
the fast path. Other arrivals only set their bit, and the scanner finds them.
The scanner reads the word that holds the end of a run as soon as the end moves
into a word that it has not read, so at each 16-sector boundary it reads ahead
while the release engine is still busy. Three rules keep the run correct:

* Scan results only extend a run, and only a pick shortens it, so a scan can
  never undo a fast-path arrival.
* A scan read takes the bits of every write that is queued or in flight, and of
  every accepted arrival in the check pipeline. It never sees an arrival that
  the check will still drop, so it can never count a sector that has no slot.
* After every extension, by the fast path or by a scan, the scanner reads the
  end's word again until the bit at the end is clear. This includes arrivals
  accepted between a read and its result. Without it a run could stop at a
  present sector whose word had been read before that sector arrived.

The scanner picks the next ready row by round-robin over all rows, in two
registered levels of eight. The pick advances the pick pointer and shortens the
run in the same cycle, so a sector is never picked twice.

Release engine
--------------

The release engine takes one sector at a time. It finds the slot by matching
command and offset in the slot table, reads the 64 beats in order from port B of
the slot's bank, checks the CRC-16 guard and pushes the beats into a 4-entry
output FIFO. It receives the next pick before the current sector ends, so
sectors leave back to back, also within one command. When the release engine and
its FIFO are empty and no row is ready, a fast-path arrival goes straight to the
release engine together with its slot (the idle bypass), and the output register
is loaded directly while the FIFO is empty.

At the end of a sector the engine frees the slot, queues the scoreboard clear
and advances the head. A command whose head reaches its length is closed. The
slots freed in a pool, by releases and by drops, add to a return counter that
sends one ``free_valid`` pulse a cycle, so no credit is lost when two slots free
together.

Merge and completions
---------------------

The merge in the top takes whole sectors from the four slices by round-robin and
switches slices at ``host_tlast`` without a bubble. A waiting slice is therefore
granted within three grants to others, the bound derived for a four-requester
round-robin arbiter in the lesson "Stage 2 Arbiter Grant Latency and
Starvation" of the reference documents.

When the final sector of a command leaves the host port, the merge pushes a
completion into an 8-entry FIFO, so a completion never overtakes its data. The
entry is reserved at grant, so a final sector is granted only while the FIFO's
count plus the final sectors granted and not yet finished is below 8. When that
fails the round-robin stays on that slice and waits. We chose to wait rather
than skip, because skipping would let the other slices take any number of
grants and break the three-grant bound.

Command path and counters
-------------------------

Commands are opened over APB. A write of {tag, length} to ``CMD_OPEN`` passes
through an 8-entry asynchronous FIFO, with Gray pointers crossing through
``rob_sync``, into the core. There the dispatcher sends it to the slice that
owns the tag as a one-cycle ``cmd_valid``. The event counters live in the core
domain and are read from ``pclk`` by a request and acknowledge handshake. The
same handshake brings the core's ready state across for ``STATUS.READY``.

Passthrough
-----------

The 144-bit passthrough bus is the controller's host-to-flash write path. It
has exactly two register stages on ``clk``, in ``rob_passthrough``. The first
(``north_q``) sits in the north band next to ``pt_in``, the second
(``south_q``) in the south band next to ``pt_out``, and only wire and buffers
lie between them down the spine.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 36 10 24

   * - Use
     - Macro
     - Per slice
     - Size (um)
   * - Slot buffer, two banks of 64 bits
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 685.49 x 219.77
   * - Scoreboard
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 1
     - 402.61 x 219.77

One slice holds 4 x 150,650 + 88,482 = 691,082 um2 of macros, and the 20
macros of the block take 2.76 mm2. Their signal pins all lie on the bottom edge
on Metal2, and their supply pins are Metal4 stripes in the bottom 47 um. They
block Metal1 to Metal4, so only Metal5 crosses them. ``A_DLY`` and ``B_DLY`` are
tied high and the built-in test ports are tied inactive. SRAMs, clock gates
(``sg13g2_slgcp_1``) and synchronizers sit behind the wrappers
``rob_sram_512x32``, ``rob_sram_512x16``, ``rob_clock_gate``, ``rob_sync`` and
``rob_reset_sync``.


Flow control
============

The back-end may send the first beat of a sector only while it holds a credit
of the target pool, and it keeps the last credit of each pool for a head sector
(the rule is given in full in the interface specification). The argument for
freedom from deadlock is short. A command can only make progress through its
head sector. Because the last credit of every pool is kept for a head, a head
sector always finds a slot. Its release frees a slot again, and the sectors
behind it become releasable in turn. Without the rule, eight non-head sectors
could fill a pool while the heads they wait for are refused.


Protocol models
===============

The arrival, scoreboard and release protocol is the main job of the block, so
it is model-checked in Murphi before its RTL is written. ``make model`` runs the
models outside CI.

The message model has one slice, one channel for each lane, two slots in each
pool and two commands of two sectors. It includes duplicates, drops, framing
errors and the reuse of a tag with a slow copy from its previous use. The
pipeline model follows one slice cycle by cycle, with the command table, the
slot table, the scoreboard and its write queue, the fast path, the forwarding,
the scanner's re-read and the release engine, and only the stalls and bypasses
of this plan. It lets both lanes complete in one cycle together with a release
end, and lets an arrival meet a head advance or a scan result in every relative
cycle. Both models check slot ownership, data, order and deadlock, and each
counterexample becomes a case of the testbench.


Latency and throughput
======================

The limit is 14 cycles from the edge that accepts a sector's last beat on a
channel to the edge that accepts its first beat on the host port, without
contention. The interface specification lists the path register by register
(E0 to E10). Grouped by unit it adds up as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Edges
     - Cycles
   * - Channel register and crossbar (top)
     - E0 to E2
     - 2
   * - Arrival check
     - E2 to E3
     - 1
   * - Release read through the SRAM
     - E3 to E6
     - 3
   * - Slice output register
     - E6 to E7
     - 1
   * - Merge and host output register (top)
     - E7 to E9
     - 2
   * - Host handshake
     - E9 to E10
     - 1
   * - Total
     -
     - 10

That leaves 4 cycles for registers that timing closure may still add. The
uncontended path passes neither the scanner's two selection levels nor the
output FIFO, because the idle bypass and the FIFO bypass take them out of it.

Throughput needs a beat in every cycle at the host port, one sector every 64
cycles. The release engine reads one beat a cycle, the next pick reaches it
before the current sector ends, and the scanner stays a word ahead of the
release. The 4-entry output FIFO covers the round trip between the slice output
register and the merge, and the merge arbitrates during the last beat of a
sector. None of this depends on ``COMMANDS``.


Timing
======

SRAM read path
--------------

Every SRAM output goes straight into a register placed at the macro pins. At
the slow corner the macros take 6.6 ns from clock to data. With the 5% derate
that is 6.93 ns, and with 0.25 ns of setup uncertainty and about 0.3 ns of setup
for a scan flop, 8.47 - 6.93 - 0.25 - 0.3 = 0.99 ns is left for the wire. No
logic may sit on that path. The macro inputs need up to 1 ns of hold at the slow
corner, which the repair step meets with delay cells, within the limit of 10% of
cell area for hold buffers.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so the
clock tree must bring those registers close to the mean. The top's budgets
follow from the specification's port delays.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Ports
     - Outside delay
     - Left inside the top
   * - ``ch_*`` inputs
     - 3.8 ns
     - 8.47 - 3.8 - 0.25 = 4.42 ns from pin to channel register
   * - ``ch_ready``, ``crd_valid``
     - 4.2 ns
     - 8.47 - 4.2 - 0.25 = 4.02 ns from register to pin
   * - ``host_*``, ``cpl_*``, ``pt_*``
     - 3.4 ns
     - 8.47 - 3.4 - 0.25 = 4.82 ns
   * - ``apb_*``
     - 8 ns
     - 20 - 8 - 0.25 = 11.75 ns

All slice ports are registered on both sides, inside the slice and in the top,
so the path between the two registers is split about evenly. Every slice port
gets an outside delay of 4.2 ns, about half the period. That leaves
8.47 - 4.2 - 0.25 = 4.02 ns inside the slice, and 4.2 ns for the top's register
and its wire to the slice pin. The longest of these wires runs from the
crossbar in the south band to the ports of a north slice, about 1.7 mm
(100 + 1,030 + 60 + 515 um to the middle of the slice's port edge).

At 7.50 ns (the 133 MHz grade of release 1.2) the same port delays leave
7.50 - 3.8 - 0.25 = 3.45 ns for the ``ch_*`` inputs, 3.05 ns for ``ch_ready``
and ``crd_valid``, 3.85 ns for the host, completion and passthrough ports and
3.05 ns inside the slice, and the SRAM read path keeps
7.50 - 6.93 - 0.25 - 0.3 = 0.02 ns for its wire. That path is the slice's worst
at 7.50 ns. It passes at sign-off by 0.165 ns because the tree clocks the SRAMs
about 0.23 ns before the registers that capture their data.

Long paths
----------

The long paths known now are the slot-table match, the 64-row selection with
the head fan-out, the arrival checks and the 64-bit CRC update. Each is split by
a register where it does not fit, using the 4 spare cycles of the latency
budget only where the path lies on the uncontended release path.


Floorplan
=========

Slice
-----

Utilization in this plan is the area of all standard cells except fill and
decap, divided by the core less the macros, measured on the routed database
(``eco/check_utilization.py``). The slice is sized for 53% at RTL freeze. The
density that placement sees is higher, because the keep-outs around the macros
hold no cells, so we give the figure over the core less the macros and their
keep-outs beside it.

The cell area is an estimate. About 15,000 cells come to roughly 350,000 um2
after the clock tree and repair. The macros take 691,082 um2 and their keep-outs
about 45,000 um2 more, and at about 55% of the core left outside both the cells
need some 640,000 um2 there, so the core must hold about 1,380,000 um2. Its width is set by
a row of two 512x32 macros (2 x 685.49 = 1,370.98 um) with a little room between
them, which makes the core about 1,390 x 1,000 um. With a core margin of 15 um
the slice is 1,420 x 1,030 um.

On sites and rows the core comes to 1,389.6 x 997.9 um, or 1,386,700 um2. The
keep-outs are a 10 um halo along the inner edge of each row
(2 x 1,389.6 x 10 = 27,800 um2), the 18.6 um gap between the two macros of a
row, which is too narrow to route out of (2 x 18.6 x 219.8 = 8,200 um2), and a
10 um halo around the scoreboard (8,600 um2). That leaves
1,386,700 - 691,100 - 44,600 = 651,000 um2 of free core. The core less the
macros is 695,600 um2, so 53% holds 368,700 um2 of cells. The 350,000 um2
estimate gives 50.3% there and 53.8% over the free core. Sign-off's
``utilisation_pct`` counts the macros too and divides by the whole core,
(350,000 + 691,082) / 1,386,700 = 75%.

.. list-table:: Routed slices against the plan's 53%
   :header-rows: 1

   * - slice
     - cell area (um2)
     - core less macros
     - core less macros and keep-outs
   * - 1.0 (frozen RTL)
     - 363,412
     - 52.24%
     - 55.82%
   * - 1.0 after the kit update, 1.1
     - 375,296
     - 53.95%
     - 57.65%
   * - 1.2
     - 381,287
     - 54.81%
     - 58.57%
   * - 1.3
     - 366,298
     - 52.66%
     - 56.26%

The figures are those of ``make area-table-133r`` on each release's routed
slice; ``eco/check_utilization.py`` gives the same first figure.

Bank 1 forms a row along the north edge of the slice, placed R0 with its pins
facing south. Bank 0 forms a row along the south edge, placed MX with its pins
facing north. Each row fills the width of the core, with one macro flush with
each side. The logic lies in the band between the rows, which is
997.9 - 2 x 219.77 = 558 um high. The scoreboard sits at the outer (west) end of
that band, centred between the rows and turned R90 so that its pin edge faces
east into the logic. The command table and the scanner lie around it. Turned,
its Metal4 supply stripes run east to west, parallel to the Metal5 straps, so it
takes its supply from the TopMetal1 straps directly (see Power).

The ports sit on the spine-side edge (east in the slice's own view) between the
two rows, because the rows leave only the 15 um core margin beside them. The
lane inputs and the write port lie near that edge and the release engine in the
middle of the band. The slice has 319 signal ports (196 lane inputs, 90 on the
output stream, 15 on the command port, 2 for credits, 4 status, 8 scan and 4
clock, reset and test). At three Metal3 tracks a pin (1.26 um) they take
402 um of the 558 um of edge between the rows.


Top
---

The slices sit in two columns around a vertical spine of top logic. The west
slices are placed R0 and the east slices MY, so every slice has its ports on the
edge that faces the spine. The plain channel between the two slices of a column
is 60 um, within the specification's 80 um. A south band holds the channel
registers and the crossbar next to the south pins, and a north band holds the
host output, the completions, the APB logic and passthrough stage one. The merge
sits in the spine at the height of the channel between the rows, so the outputs
of all four slices reach it with short wires and only the 83-bit host stream
climbs to the north band.

The outline follows from these parts with a margin of 10 um all round:

* width 2 x 1,420 (slices) + 400 (spine) + 2 x 10 = 3,260 um,
* height 2 x 1,030 (slices) + 60 (channel) + 200 (south band) + 150 (north band)
  + 2 x 10 = 2,490 um.

That is 3,260 / 2,490 = 1.31:1, close to the 1.3:1 of the specification. The
south edge carries 936 pins (the eight channels, their ready and credit bits,
and ``pt_out``), and the north edge 375.

Spine
-----

Beside the south slices the spine carries the lanes of all four slices and the
passthrough. A lane is 98 bits (64 data, 16 guard, 7 offset, 6 command,
2 channel, and valid, last and error), so that is 8 x 98 + 144 = 928 bits. The
vertical layers Metal2 and Metal4 have a pitch of 0.48 um, which gives
2 x 400 / 0.48 = 1,667 tracks in a 400 um spine. The bits take 56% of them
before repeaters and supply vias. A spine of 300 um would have reached 74%,
which is why the spine is 400 um.


Clocks, reset and test
======================

``clk`` enters at the north edge above the spine. The top's tree runs down the
spine to the four slice clock pins and the top's own registers, balanced
against the slices' insertion delay from their timing views. ``pclk`` serves
only the APB logic in the north band. Clock gates (``rob_clock_gate``) take
``scan_en`` as their test enable.

``rst_n`` is synchronized in the top and reaches each slice through one more
register, which gives the release a full cycle to cross the spine. ``presetn``
is synchronized in the ``pclk`` domain. Each end of the command FIFO is reset
when either reset is asserted, through a synchronizer in its own domain. The
minimum reset length of 100 ns and its derivation are in the interface
specification.

Scan is full. Each slice has 4 chains and the top has 4 core chains and one APB
chain, 21 in all, and each chain stays inside one clock domain. The chains are
inserted by the flow and ordered by placement. Shift runs at 25 MHz on both
clocks. ``test_mode`` bypasses the reset synchronizers and the output of every
register that carries a reset, in the top and in the slices, so that shifting
never resets a slice. After a change from ``shift`` to ``func`` both resets and
the scoreboard clear are required.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Layer
     - Use
   * - slice
     - Metal1
     - Standard-cell rails.
   * - slice
     - Metal5
     - Horizontal straps over the bank macros, crossing their upright Metal4
       supply stripes.
   * - slice
     - TopMetal1
     - Vertical straps, which are the slice's supply pins. Over the turned
       scoreboard they cross its Metal4 stripes directly. They are offset so
       that a VDD strap lands on its periphery supply (``VDD!``), which covers
       only the 47 um next to its pin edge.
   * - top
     - Metal1
     - Rails of the top's own cells.
   * - top
     - TopMetal1
     - Straps over the spine and the bands.
   * - top
     - TopMetal2
     - Straps over the whole block, joining the slices' TopMetal1 pins.

The drops of the two levels add, so the specification's 3% static drop is
shared as 1.5% in the slice and 1.5% in the top, which is 18 mV of the 1.2 V
supply in each.


Kit update
==========

After sign-off the kit bans five cells and raises the capacitance of Metal2 to
Metal5 by 12%. A script builds the updated views from the installed kit at
build time. The ECO replaces every banned instance on the frozen routed
databases at both levels and repairs timing, with outlines, pins and macro
placement unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Banned cell
     - Replacement
     - Added area
   * - ``sg13g2_mux4_1``
     - Three ``sg13g2_mux2_1`` (the kit has no other 4-input mux)
     - 16.3 um2
   * - ``sg13g2_buf_1``
     - ``sg13g2_buf_2``
     - 1.81 um2
   * - ``sg13g2_inv_1``
     - ``sg13g2_inv_2``
     - 1.81 um2
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - ``sg13g2_dlygate4sd3_1``
     - 1.81 um2

Most swaps add one site (0.48 x 3.78 = 1.81 um2). We expect about 2% more cell
area, 7,000 um2 in a slice, which is about 3,900 one-site swaps. We expect most
of them to be delay cells on the SRAM hold paths. This is an estimate until the frozen
netlists are counted. The core less the macros takes it, and the utilization script
reports the figure after the ECO (about 54%).

The added capacitance slows mainly wire-dominated stages, by at most about 12%.
On the longest of them, the slice-to-top port paths, we expect about 2.5 ns of
wire and load-dependent driver delay, so we keep 0.3 ns of setup margin at
sign-off for the ECO (12% of 2.5 ns). This too is an estimate, which the ECO's
own sign-off checks.


Verification
============

This specification and a reference model come before the RTL. The
self-checking top-level testbench is written from the specification by someone
other than the RTL's author, and tests the slices where they stand. Its runs
cover the sustained workload, the uncontended latency cases, errors, races of
requests on one resource, both resets alone and together, backpressure on the
host and completion ports, and APB. Arrival orders are drawn by weighted
constrained-random generation, as described in "BDD-based constrained random
generation" of the reference documents. The default build, with
``COMMANDS`` = 32, is driven with tags up to 0xFF. The design review lists which
run covers each fault found in the plan.
