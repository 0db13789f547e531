=========================
Quickstep-ROB interface
=========================

``rob_top`` puts the sectors of up to 4 x ``COMMANDS`` outstanding read
commands (128 as delivered) back in order. Decoded 512-byte sectors come in on
eight flash channels along the south edge, in any order, and leave on one
64-bit AXI4-Stream host port along the north edge, in offset order within each
command. When the last sector of a command has left, a completion carrying the
command's tag and status is sent on the completion port. Firmware opens
commands and reads counters over APB3.

Inside the top, four identical slices (``rob_slice``, instances ``u_slice0`` to
``u_slice3``) each own a quarter of the tags. Tag ``t`` belongs to slice
``t[1:0]`` and uses row ``t[7:2]`` of that slice, which we call the command
index. The number of rows in a slice is ``COMMANDS``, set in ``rtl/rob_pkg.sv``
from the define ``ROB_COMMANDS`` (32 by default, as delivered, and values from
32 to 64 are accepted). The top never overrides a parameter of the slice,
because the slice is hardened. With ``COMMANDS`` below 64, a tag whose index
is ``COMMANDS`` or more is refused when it is opened and dropped when its
sectors arrive.

The core clock ``clk`` runs at 118 MHz (8.47 ns) and the APB clock ``pclk`` at
50 MHz (20 ns). The two are asynchronous. In shift mode both run at 25 MHz
(40 ns). The 133 MHz speed grade (release 1.2) runs ``clk`` at 7.50 ns and is
otherwise the same: every port, register and cycle count below holds for it.


Ports
=====

Every port of ``rtl/rob_top.sv`` is listed below. The edge is the side of the
block where the pin is placed. Channel ``c`` (0 to 7) occupies one slice of
each bused channel port, for example ``ch_data[64c+63:64c]``,
``ch_tag[8c+7:8c]``, ``ch_offset[7c+6:7c]`` and ``ch_guard[16c+15:16c]``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 9 56

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - Core clock, 8.47 ns in func mode and 40 ns in shift mode.
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     - north
     -
     - APB clock, 20 ns in func mode and 40 ns in shift mode.
   * - ``presetn``
     - in
     - 1
     - north
     - async
     - APB reset, active low.
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - High in shift mode. The reset pins then drive every reset directly.
   * - ``scan_en``
     - in
     - 1
     - north
     - static
     - Scan shift enable. It is also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 21
     - north
     - both
     - Scan chain inputs. Bits 0 to 19 are on ``clk`` and bit 20 on ``pclk``.
   * - ``scan_out``
     - out
     - 21
     - north
     - both
     - Scan chain outputs, numbered as ``scan_in``.
   * - ``ch_valid``
     - in
     - 8
     - south
     - ``clk``
     - A beat is offered on channel ``c``.
   * - ``ch_ready``
     - out
     - 8
     - south
     - ``clk``
     - Channel ``c`` takes the beat. Driven by a register.
   * - ``ch_data``
     - in
     - 512
     - south
     - ``clk``
     - Beat data, 64 bits a channel.
   * - ``ch_tag``
     - in
     - 64
     - south
     - ``clk``
     - Command tag, 8 bits a channel, the same on every beat of a sector. It
       has no meaning while ``ch_valid`` is low.
   * - ``ch_offset``
     - in
     - 56
     - south
     - ``clk``
     - Sector offset within the command, 7 bits a channel, the same on every
       beat of a sector. It has no meaning while ``ch_valid`` is low.
   * - ``ch_last``
     - in
     - 8
     - south
     - ``clk``
     - High on beat 63 of a sector.
   * - ``ch_guard``
     - in
     - 128
     - south
     - ``clk``
     - CRC-16 guard of the sector, 16 bits a channel, valid with ``ch_last``.
   * - ``crd_valid``
     - out
     - 8
     - south
     - ``clk``
     - A one-cycle pulse on bit ``2s+L`` returns one slot credit of lane ``L``
       of slice ``s``.
   * - ``host_tvalid``
     - out
     - 1
     - north
     - ``clk``
     - Host stream beat valid.
   * - ``host_tready``
     - in
     - 1
     - north
     - ``clk``
     - Host stream beat accepted.
   * - ``host_tdata``
     - out
     - 64
     - north
     - ``clk``
     - Sector data.
   * - ``host_tlast``
     - out
     - 1
     - north
     - ``clk``
     - High on beat 63 of each sector.
   * - ``host_tid``
     - out
     - 8
     - north
     - ``clk``
     - Tag of the sector.
   * - ``host_tuser``
     - out
     - 9
     - north
     - ``clk``
     - Final flag, error flag and offset of the sector (see Host stream).
   * - ``cpl_valid``
     - out
     - 1
     - north
     - ``clk``
     - A completion is offered.
   * - ``cpl_ready``
     - in
     - 1
     - north
     - ``clk``
     - The completion is taken.
   * - ``cpl_data``
     - out
     - 16
     - north
     - ``clk``
     - Status in bits 15:8 and tag in bits 7:0.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - ``pclk``
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - north
     - ``pclk``
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - north
     - ``pclk``
     - Read data.
   * - ``apb_pready``
     - out
     - 1
     - north
     - ``pclk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - ``pclk``
     - The access failed (see APB registers).
   * - ``pt_in``
     - in
     - 144
     - north
     - ``clk``
     - Passthrough bus in.
   * - ``pt_out``
     - out
     - 144
     - south
     - ``clk``
     - Passthrough bus out, ``pt_in`` delayed by two ``clk`` cycles.


Channel sectors
===============

A sector is 512 bytes, sent as 64 beats of 64 bits on one channel.
``ch_valid`` and ``ch_ready`` form a valid/ready handshake, so a beat moves on
a rising edge of ``clk`` where both are high. A beat that has not been taken
may be withdrawn. A channel finishes one sector before it starts the next, but
it may pause between beats. ``ch_tag`` and ``ch_offset`` must be the same on
every beat of a sector, and they have no meaning while ``ch_valid`` is low.
Byte ``n`` of the sector is carried in bits ``8(n mod 8)+7`` to ``8(n mod 8)``
of beat ``n/8``, so beat 0 holds bytes 0 to 7 with byte 0 in bits 7:0.

The block counts the beats of each channel itself, and a sector always ends at
its 64th beat. ``ch_last`` should be high on beat 63 and low on every other
beat. When it is missing on beat 63 or high on an earlier beat, the sector has
a framing error. It is still taken in and checked like any other sector (see
Arrival check), and it counts in ``FRAME_COUNT``. When it is released, it
leaves the host port with its error flag set and sets bit 1 of its command's
completion status.

``ch_guard`` is sampled on beat 63 by the block's own count. It must hold the
CRC-16 of the 512 bytes in order, with polynomial 0x8BB7, initial value 0, no
reflection of input or output and no final XOR (the CRC-16/T10-DIF, whose check
value for the ASCII string ``123456789`` is 0xD0DB). The guard is checked when
the sector is released, and a mismatch sets the error flag of the sector on the
host port and bit 0 of its command's completion status. As an example, a sector
whose byte ``n`` is ``n mod 256`` has beat 0 equal to 0x0706050403020100,
beat 63 equal to 0xFFFEFDFCFBFAF9F8, and a guard of 0x4F10.

Channel ``c`` always delivers to lane ``c mod 2`` of the slice that its tag
selects. For each slice and lane, the four channels of that parity whose
current beat is for the slice take turns by round-robin, one beat a cycle. A
slice therefore takes up to two beats a cycle, and all eight channels can move
a beat in the same cycle when no two channels of one parity target the same
slice. Beats of up to four channels interleave on a lane, while each channel's
beats stay in order.

``ch_ready`` comes from a register (a skid buffer in the channel register). It
is low while the core is in reset and until every slice has finished its
scoreboard clear after reset. After that it is low while the channel's
register holds two beats, which happens while its beats wait for their turn on
the lane, and while the first beat of a sector waits there for a free slot of
its pool. A slice never refuses a beat that the top has granted.


Slot credits
============

Each slice has two pools of 8 sector slots, one for each lane. Pool ``2s+L``
belongs to lane ``L`` of slice ``s``. A pulse of one cycle on
``crd_valid[2s+L]`` returns one credit of that pool to the flash back-end. After
reset and the scoreboard clear, every pool sends 8 pulses. From then on a pool
sends one pulse for each slot that it frees, whether the sector was released or
dropped, and at most one pulse a cycle. Two slots freed in one cycle give two
pulses in consecutive cycles, so no credit is lost.

The back-end must keep to the following rule, because the block has no other
way to avoid a deadlock of its slots.

* It keeps a credit counter for each pool, cleared by ``rst_n``, incremented by
  each pulse of ``crd_valid`` and decremented when it sends the first beat of a
  sector to that pool. The pool is set by ``tag[1:0]`` and the channel's parity.
* It sends the first beat of a sector only while it holds a credit of the pool.
* It keeps the last credit of each pool for a sector that is the head of its
  command, which is the lowest offset of the command not yet sent.
* It never holds a head sector on a channel behind a sector that waits for a
  credit.

With this rule a head sector always finds a slot, its release frees a slot, and
the pools cannot fill with sectors that can never leave. A sector that is sent
without a credit is not lost. Its first beat and at most one more are taken
into the channel register, and the channel then waits with ``ch_ready`` low
until a slot of its pool is freed, which can hang the lane.


Commands
========

A command is opened by a write to ``CMD_OPEN`` with its tag and its length (1
to 128 sectors). Its sectors have offsets 0 to length-1. The write passes
through an 8-entry asynchronous FIFO into the core, where it is sent to slice
``tag[1:0]``. Opens for one slice reach it in the order they were written.

The slice releases the sectors of a command in offset order as they become
present. When the sector at offset length-1 has been released, the command
closes in its slice. The completion follows when the last beat of that final
sector is accepted on the host port.

Firmware must keep to these rules:

* After any reset, it reads ``STATUS`` and opens commands only once ``READY``
  is 1.
* It opens a command before any of its sectors can arrive. A sector that
  reaches its slice before the open is dropped, because its command is not
  open.
* It reuses a tag only after the completion of its previous use has been seen
  on ``cpl_data``. Opening a tag that is still open has no defined outcome.
* It retries an open that ended with ``pslverr`` while ``OPEN_FULL`` was 1.

A sector from a tag's previous use can still be on its way when the tag is
reopened, for example a slow duplicate. If its first beat reached the slice
before the open, it is dropped as stale (rule 1 below). If its first beat comes
after the open, it cannot be told from the new command's data and is taken as
such, so the back-end must not start a sector for a command after that
command's completion.


Arrival check
=============

Each sector is checked in its slice once its last beat is in. The rules below
are tried in this order, and the first that matches drops the sector. A dropped
sector's slot is freed and its credit returned, and ``DROP_COUNT`` counts it.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Rule
     - The sector is dropped when
     - Example
   * - 1
     - It is stale, which means that its command index was opened after the
       sector's first beat reached the slice and before its check.
     - A slow duplicate from the tag's previous use.
   * - 2
     - ``tag[7:2]`` is ``COMMANDS`` or more.
     - Tag 0x85 with ``COMMANDS`` = 32.
   * - 3
     - The command is not open.
     - A sector sent before its open, or after its completion.
   * - 4
     - The offset is below the command's pick pointer, or not below its length.
     - Offset 9 of a command of length 8.
   * - 5
     - Another sector with the same tag and offset is held already. That is a
       sector accepted earlier and not yet released, or one completing on the
       other lane in the same cycle, or one still in the check. The first to
       complete is kept, and lane 0 wins a tie.
     - The same sector read twice by the back-end.

A sector that passes all five rules is accepted, and it will be released in
offset order. The pick pointer is the next offset that the slice hands to its
release engine, so an offset below it has been taken already and a sector
there can only be a duplicate. Rules 4 and 5 both drop such a duplicate, and
which of them catches it makes no difference at the ports.

A sector with a framing error passes through the same rules. When it is
accepted it is released with its error flag, and its command still completes.
``FRAME_COUNT`` counts every sector with a framing error, accepted or dropped.
The guard is checked only for sectors that are released.

.. list-table:: Counters
   :header-rows: 1
   :widths: 26 74

   * - Counter
     - Counts one for each
   * - ``DROP_COUNT``
     - sector dropped by the arrival check, in any slice
   * - ``FRAME_COUNT``
     - sector with a framing error, whatever its outcome
   * - ``CRC_COUNT``
     - released sector whose guard did not match
   * - ``SECTOR_COUNT``
     - sector whose last beat was accepted on the host port
   * - ``COMPLETION_COUNT``
     - completion pushed into the completion FIFO

``DROP_COUNT`` and ``FRAME_COUNT`` count a sector within 24 ``clk`` cycles after
its last beat is accepted on ``ch_``. ``SECTOR_COUNT`` and ``COMPLETION_COUNT``
count within 12 cycles after the ``host_tlast`` handshake, and ``CRC_COUNT``
counts a sector at its release, after its last beat on ``ch_`` and within 12
cycles after its ``host_tlast`` handshake.

When several slices report an event in the same cycle, the counter adds all of
them.


Host stream
===========

The host port is an AXI4-Stream of 64-bit beats. A sector leaves as 64
consecutive beats with ``host_tlast`` on beat 63, apart from cycles where
``host_tready`` is low. Sectors never interleave at the host port. Within a
command the sectors leave in offset order, and sectors of different commands
may follow each other in any order. ``host_tid`` carries the tag, with the
slice in bits 1:0 and the command index in bits 7:2.

.. list-table:: ``host_tuser``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 8
     - Final. The sector's offset is the command's length minus 1. Held for
       the whole sector.
   * - 7
     - Error. On the ``host_tlast`` beat it is high when the sector's guard did
       not match or the sector had a framing error. It is 0 on the other beats.
   * - 6:0
     - Offset of the sector. Held for the whole sector.

The merge takes whole sectors from the four slices by round-robin and switches
from one slice to the next at ``host_tlast`` without an idle cycle. A slice
that has a sector waiting is granted after at most three grants to other
slices. That is the bound of a round-robin arbiter with four requesters, as
derived in the lesson "Stage 2 Arbiter Grant Latency and Starvation" of the
reference documents (section "Check yourself").

The completion FIFO has 8 entries. A final sector is granted only while the
FIFO's count plus the final sectors granted and not yet finished is below 8.
When that fails, the round-robin stays on that slice and waits, so no other
slice passes it and the three-grant bound still holds. The host port then idles
until ``cpl_ready`` frees an entry.


Completions
===========

When the last beat of a command's final sector is accepted on the host port, a
completion is pushed into the completion FIFO, which drives ``cpl_valid``,
``cpl_ready`` and ``cpl_data``. A completion therefore never overtakes the data
of its command, and each opened command completes once. ``cpl_valid`` and
``cpl_data`` hold until ``cpl_ready`` takes the completion.

.. list-table:: ``cpl_data``
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Meaning
   * - 15:10
     - Always 0.
   * - 9
     - Status bit 1. Some released sector of the command had a framing error.
   * - 8
     - Status bit 0. Some released sector of the command failed its guard.
   * - 7:0
     - Tag.

The status bits collect over all released sectors of the command and are
cleared when the command is opened.


APB registers
=============

The register file is APB3 on ``pclk``, with a 12-bit byte address and 32-bit
data. Counters are 32 bits wide, wrap, live in the core domain and are cleared
by ``rst_n``. From release 1.1 firmware can also clear one counter by writing
to its address (see Counter clear). In release 1.0 a write to a counter ends
with ``pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 9 19 7 65

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4201.
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0 (``READY``) is 1 when the core is out of reset, every slice has
       finished its scoreboard clear, and the crossing is idle. Bit 1
       (``OPEN_FULL``) is 1 when the command FIFO is full. Bits 15:8 hold
       ``COMMANDS``. Other bits read 0.
   * - 0x008
     - ``CMD_OPEN``
     - WO
     - Bits 7:0 tag, bits 15:8 length (1 to 128). Other bits are ignored.
       Reads return 0.
   * - 0x010
     - ``DROP_COUNT``
     - WC
     - Sectors dropped by the arrival check, all slices.
   * - 0x014
     - ``FRAME_COUNT``
     - WC
     - Sectors with a framing error.
   * - 0x018
     - ``CRC_COUNT``
     - WC
     - Released sectors whose guard failed.
   * - 0x01C
     - ``SECTOR_COUNT``
     - WC
     - Sectors sent on the host port.
   * - 0x020
     - ``COMPLETION_COUNT``
     - WC
     - Completions pushed.

WC means read as is, and cleared by any write (release 1.1; read only in 1.0).
A read never clears a counter.

``ID``, ``STATUS``, ``CMD_OPEN``, every other address, and a counter access
that starts while ``READY`` is 0 answer without wait states. A counter read
is passed to the core by a request and acknowledge handshake, and ``pready``
stays low while it waits, for at most 10 ``pclk`` cycles. The value returned is
the counter as the core took the request. ``prdata`` has a meaning only for a
read that ends without ``pslverr``.

.. list-table:: Accesses that end with ``pslverr``
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Ends with ``pslverr`` when
   * - Write to ``CMD_OPEN``
     - ``READY`` is 0, or ``OPEN_FULL`` is 1, or the length is 0 or above 128,
       or ``tag[7:2]`` is ``COMMANDS`` or more. Nothing is queued.
   * - Read of a counter, and in release 1.1 a write to a counter
     - ``READY`` is 0 when the access starts, or the core enters reset while
       the access waits (see Counter clear for the last cycles of the wait).
   * - Write to ``ID`` or ``STATUS``, and in release 1.0 a write to a counter
     - Always.
   * - Any access to another address
     - Always. This includes 0x00C, addresses above 0x020 and any address
       whose bits 1:0 are not 0.

Reads of ``ID`` and ``STATUS`` never fail.


Counter clear
-------------

In release 1.1 a write to the address of a counter clears that counter in the
core domain, and the write data is ignored. The write uses the same request
and acknowledge handshake as a counter read. ``pready`` stays low until the
core has applied the clear and the handshake is idle again, at most 10
``pclk`` cycles, and the write then ends without ``pslverr``. A write while
``READY`` is 0 ends at once with ``pslverr`` and clears nothing.

The core applies the clear at one ``clk`` edge, the edge at which it takes the
request. At that edge the counter is loaded with the events that it counts at
the same edge, instead of adding them. So an event is never lost and never
counted before the clear. For example, when ``DROP_COUNT`` is 41 and two
slices drop a sector in the cycle that the clear takes effect, the counter
reads 2 after the clear. The other four counters are not changed.

The block drives ``prdata`` during the clear with the value that the counter
held just before that edge, 41 in the example. APB defines no read data for a
write, and common requesters and bridges drop it, so firmware should not rely
on it. A read followed by a clear therefore leaves the events counted between
the read's edge and the clear's edge unreported. Firmware that must see every
event reads the counters without clearing them and takes the difference of two
reads, since the counters wrap at 2^32.

A read of the counter that starts after the clear's ``pready`` returns the
events counted from the clear's edge on, which is 0 when no event has happened
since.

When the core enters reset while the clear waits, every counter is cleared by
the reset, and the write ends with ``pslverr``. The last cycles of the wait are
the exception. The APB side sees the core's reset through a two-stage
synchronizer, so a core reset asserted less than three ``pclk`` cycles before
``pready`` can end the write without ``pslverr``. The counters are 0 in either
case. The same holds for a counter read, which returns its value without
``pslverr`` only when the reset came too late to be seen. In release 1.0 a read
whose acknowledge had already reached ``pclk`` also ended without ``pslverr``.

When ``presetn`` is asserted while the clear waits, the write ends with the
reset and no response. The chosen counter may or may not have been cleared,
because the core may have taken the request before the reset reached it. No
other counter changes, and no clear is applied after ``presetn`` has risen,
because the minimum reset length covers the whole handshake (see Resets).
Firmware that needs to know reads the counter again once ``READY`` is 1.


Latency and throughput
======================

The latency of a sector is counted in ``clk`` cycles from the edge that accepts
its last beat on ``ch_`` (E0) to the edge that accepts its first beat on the
host port (E10). It holds for every sector that completes the run at the head
of its command without contention: ``host_tready`` is high, and no other sector
waits for its lane, the release engine, the merge or the host port. Sectors
that arrived before it are not contention. Under contention the latency has no
bound of its own, and the throughput figure holds. The limit is 14 cycles.
The design takes 10, along these registers:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Level
     - Register loaded at this edge
   * - E0
     - top
     - Channel register (the last beat is accepted on ``ch_``).
   * - E1
     - top
     - Crossbar lane register.
   * - E2
     - slice
     - Slice input register.
   * - E3
     - slice
     - Arrival check result, with the last beat written to its bank.
   * - E4
     - slice
     - Release read address of beat 0.
   * - E5
     - slice
     - Address sampled by the SRAM.
   * - E6
     - slice
     - Read data register at the SRAM pins.
   * - E7
     - slice
     - Slice output register, with the output FIFO bypassed while empty.
   * - E8
     - top
     - Merge input register.
   * - E9
     - top
     - Host output register, ``host_tvalid`` rises.
   * - E10
     - top
     - First beat accepted on the host port.

The path relies on the idle bypass. When the release engine and its FIFO are
empty and no command is ready, an accepted arrival that extends its command's
run at once goes straight to the release engine together with its slot.

The host port sustains one sector every 64 cycles, a beat in every cycle, while
sectors are ready. The testbench prints three figures that the top's limits
hold:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Figure
     - Limit
     - Measured as
   * - ``sector_cycles``
     - 64.0 at most
     - Host-port cycles per sector over at least 512 sectors of the workload,
       after its first 64.
   * - ``release_latency_cycles``
     - 14 at most
     - The largest latency above, over every slice and lane.
   * - ``merge_wait_grants``
     - 3 at most
     - The most grants to other slices while a slice waited.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, either order can occur and
both give a correct result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both lanes of a slice set bits of one scoreboard word in the same cycle,
       possibly together with a release clearing a bit of that word
     - All of the sets and the clear take effect. The order is free, and each
       sector is released once.
   * - An arrival and a pick on one command in the same cycle
     - Both take effect. An arrival at the end of the run extends it while the
       pick takes the sector at the pick pointer, so no sector is picked twice
       or skipped. An arrival at the offset being picked is a duplicate and is
       dropped.
   * - One tag and offset arriving on both lanes
     - The copy that reaches the check first is kept and the other is dropped.
       When both reach the check in the same cycle, the lane 0 copy (even
       channel) is kept. Without other traffic to the slice, two last beats
       accepted on ``ch_`` at the same edge reach the check together.
   * - One tag and offset arriving twice on one lane
     - Their last beats cannot reach the check in the same cycle. A copy whose
       last beat is accepted on ``ch_`` more than 8 cycles after the other's is
       dropped. Closer together, either copy may be kept.
   * - An open and an arrival check of the same command in the same cycle
     - The open takes effect first, so the arriving sector is stale and is
       dropped.
   * - An open while a sector of that tag is being received
     - The sector is stale and is dropped with its credit returned when its
       last beat is in. A sector whose first beat reaches the slice in the
       same cycle as the open counts as received after the open and is taken.
   * - An open that is written on APB while the back-end starts a sector of
       that tag
     - The open reaches the slice a few core cycles after the write ends (two
       synchronizer stages, the dispatcher and the slice's input register), so
       the sector can fall on either side of it. The back-end must not start a
       sector of a command until 32 core cycles after the write of its open
       has ended.
   * - Completion FIFO full
     - No final sector is granted. The merge stays on the waiting slice and the
       host port idles until ``cpl_ready`` frees an entry. No completion is
       lost.
   * - A release and a drop freeing slots of one pool in the same cycle
     - Both credits are returned, in consecutive cycles.
   * - ``CMD_OPEN`` written while the command FIFO is full
     - The write ends with ``pslverr`` and nothing is queued.
   * - ``CMD_OPEN`` written during the scoreboard clear after reset
     - ``READY`` is 0, so the write ends with ``pslverr``.
   * - A counter read in the cycle the counter changes
     - The order is free, and either value is returned.
   * - A counter clear (1.1) and an event of that counter at the same ``clk``
       edge
     - The event is kept as the first count after the clear, so the counter
       reads 1 (or the number of events at that edge) and no event is lost.
   * - A counter read (1.1) that starts in the first ``pclk`` cycle after a
       clear's ``pready``
     - It returns the events counted from the clear's edge on.
   * - A counter clear (1.1) while ``rst_n`` is asserted, alone or together
       with ``presetn``
     - Every counter is 0 after the core reset. With ``rst_n`` alone the
       write ends with ``pslverr``, apart from the last cycles of the wait (see
       Counter clear). With both resets the write ends with ``presetn``.
   * - A counter clear (1.1) while ``presetn`` alone is asserted
     - The chosen counter is either cleared or left as it was, and no other
       counter changes. No clear is applied after ``presetn`` rises.
   * - APB accesses during and right after a reset
     - See the table in Resets.


Resets
======

Both resets are active low and asserted asynchronously. Each is released
through a two-stage reset synchronizer of its own domain. A reset of either
domain clears both ends of the command FIFO. Each end is reset asynchronously
only by its own domain's reset. The other domain's reset reaches it through a
two-stage synchronizer on its own clock, then holds that end so that no open is
taken or dispatched, and clears it synchronously. Both clocks must run during a
reset. ``pclk`` may stop between APB accesses while neither reset is asserted.

A reset of the core alone (``rst_n``) clears the crossbar, the slices, the
merge, the completion FIFO, the counters and the command FIFO. Sectors in
flight and open commands are lost, and the back-end must clear its credit
counters with the same reset. A sector that was leaving the host port is cut
off with ``host_tvalid`` low, so the host side must be reset with ``rst_n``
too. The APB side stays usable. ``ID`` and ``STATUS`` answer as usual, and
accesses that need the core end with ``pslverr`` until ``READY`` is 1 again. A
counter read that is waiting when the core enters reset ends with ``pslverr``,
and so does a counter clear in release 1.1 (see Counter clear for the last
cycles of the wait).

A reset of the APB side alone (``presetn``) clears the APB interface and the
command FIFO. Core traffic goes on, and the counters keep their values, apart
from a counter whose clear was waiting, which may or may not be cleared. An
open still in the FIFO is either dispatched whole in the first two or three
``clk`` cycles of the reset or lost, while opens that have reached their slice
stay. Because firmware cannot tell which of the two happened to an open written just
before the reset, it should reset the core as well when it needs a known state.

Each reset must last at least 100 ns. The longest chain that a reset must
clear is the counter handshake between the two domains. When one domain is
reset, the other domain sees it through its two-stage synchronizer up to three
of its own periods later (two stages and one for the phase), and drops any
request or acknowledge that it holds. That change must then pass the two
stages of the reset domain, again up to three of its periods, before the reset
ends, so that the reset domain never answers a request from before its reset.
A counter clear (release 1.1) is carried by the same request, so it is either
applied before the reset ends or not at all.
With ``pclk`` at 20 ns and ``clk`` at 8.47 ns the chain takes
3 x 20 + 3 x 8.47 = 85.4 ns in either direction, and 100 ns covers it with
about 15 ns to spare for the reset trees. A reset of 100 ns spans at least 5
rising edges of ``pclk`` and 11 of ``clk``. At 7.50 ns the chain takes
3 x 20 + 3 x 7.50 = 82.5 ns, and a reset of 100 ns spans at least 13 rising
edges of ``clk``.

After ``rst_n`` rises, each slice clears all 512 words of its scoreboard, two
words a cycle over both ports of the SRAM, which takes 256 cycles. When every
slice has finished, each pool sends its 8 credits, one a cycle. ``ch_ready``
rises and the first of each pool's 8 credits is sent no earlier than 256
``clk`` cycles after ``rst_n`` rises, and the eighth no later than 300.
``READY`` is 1 for an access that starts 4 or more ``pclk`` cycles after the
first credit.

.. list-table:: Ports during and after reset
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - First cycles after the reset
   * - ``ch_ready``
     - Low during ``rst_n``.
     - Low until every slice has finished its clear.
   * - ``crd_valid``
     - Low during ``rst_n``.
     - Low until every slice has finished its clear, then 8 pulses a pool.
   * - ``host_tvalid``, ``cpl_valid``
     - Low during ``rst_n``. The other outputs of these ports have no meaning.
     - Low until a sector or completion is ready. ``host_tready`` and
       ``cpl_ready`` are ignored while the valid is low.
   * - APB, ``ID`` and ``STATUS``
     - During ``presetn``, ``pready`` is low and no access ends. During
       ``rst_n`` alone they answer, with ``READY`` 0.
     - An access that starts in the first ``pclk`` cycle after ``presetn``
       rises is held with ``pready`` low for up to two cycles, then completes.
   * - APB, ``CMD_OPEN`` and counters
     - During ``presetn``, ``pready`` is low. During ``rst_n`` alone they end
       with ``pslverr``.
     - They end with ``pslverr`` until ``READY`` is 1. After ``presetn`` alone,
       ``READY`` is 1 for an access that starts 6 or more ``pclk`` cycles after
       ``presetn`` rises.
   * - ``pt_out``
     - Keeps following ``pt_in`` two cycles later, because the passthrough
       has no reset.
     - Unchanged.
   * - ``scan_out``
     - No meaning in func mode.
     - No meaning in func mode.

The outputs that are low during reset go low asynchronously when the reset is
asserted.


Test mode
=========

Scan is full, with 21 chains. Chains 0 to 15 are in the slices (chains
``4s`` to ``4s+3`` in slice ``s``), chains 16 to 19 are the top's core chains
and chain 20 is the APB chain. Chains 0 to 19 shift on ``clk`` and chain 20 on
``pclk``, both at 40 ns, with ``scan_en`` and ``test_mode`` high. ``scan_en`` is the test enable of every
clock gate, so every register shifts. Release 1.1 adds one register, the
counter clear flag, to chain 20.

In test mode every reset synchronizer, and every register that carries a reset
(the top's registered reset to each slice), is bypassed by the reset pin, so
shifting never resets a slice. ``rst_n`` and ``presetn`` must be held high
while shifting.

After shifting, every register and the scoreboard may hold any value. To
return to func mode, ``scan_en`` and ``test_mode`` are set low, both resets are
asserted for at least 100 ns with both clocks running, and firmware waits for
``READY``. The scoreboard clear that follows ``rst_n`` removes the scan data
from the scoreboard.


Passthrough
===========

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles. The first
register stage sits next to ``pt_in`` on the north edge and the second next to
``pt_out`` on the south edge, with only wire and buffers between them. The
stages have no reset. They are in module ``rob_passthrough``, with registers
named ``north_q`` and ``south_q``.


Slice interface
===============

This section is for the integration of ``rob_slice`` in the top. Every input of
the slice is registered at its boundary and every output comes from a
register. The lane inputs have no ready signal. The top keeps a free-slot count
for each slice and lane, which is 0 at reset, rises with each pulse of
``free_valid`` and falls when the top grants the first beat of a sector. The top
grants a first beat only while that count is above 0, so the slice always has
a free slot and never refuses a beat.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock, and the top's registered reset (the pin itself in test
       mode).
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Chains of the slice. ``scan_out`` is tied to 0 in the RTL.
   * - ``laneL_valid``
     - in
     - 1
     - A beat of lane ``L`` is present this cycle.
   * - ``laneL_channel``
     - in
     - 2
     - Channel within the lane (channel ``c`` is ``c/2`` on lane ``c mod 2``).
   * - ``laneL_cmd``
     - in
     - 6
     - Command index ``tag[7:2]``, held for the sector.
   * - ``laneL_offset``
     - in
     - 7
     - Sector offset, held for the sector.
   * - ``laneL_last``
     - in
     - 1
     - Beat 63 of the channel's sector, by the crossbar's count.
   * - ``laneL_error``
     - in
     - 1
     - Framing error of the sector, valid with ``laneL_last``.
   * - ``laneL_guard``
     - in
     - 16
     - CRC-16 guard, valid with ``laneL_last``.
   * - ``laneL_data``
     - in
     - 64
     - Beat data.
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1 each
     - Handshake of each beat to the merge.
   * - ``out_data``
     - out
     - 64
     - Beat data.
   * - ``out_last``
     - out
     - 1
     - Beat 63 of the sector.
   * - ``out_cmd``, ``out_offset``
     - out
     - 6, 7
     - Command index and offset, held for the sector.
   * - ``out_final``
     - out
     - 1
     - The offset is the command's length minus 1, held for the sector.
   * - ``out_error``
     - out
     - 1
     - With ``out_last``, the guard did not match or the sector had a framing
       error. 0 on other beats.
   * - ``out_status``
     - out
     - 8
     - Completion status, valid with ``out_last`` of the final sector.
   * - ``free_valid``
     - out
     - 2
     - One pulse for each slot freed in pool ``L``, at most one a cycle. Eight
       pulses a pool after the scoreboard clear.
   * - ``cmd_valid``
     - in
     - 1
     - Opens a command, for one cycle. The slice always accepts it.
   * - ``cmd_index``, ``cmd_length``
     - in
     - 6, 8
     - Row and length (1 to 128) of the command.
   * - ``stat_ready``
     - out
     - 1
     - High once the scoreboard clear after reset has finished, and stays high.
   * - ``stat_drop``, ``stat_frame``, ``stat_crc``
     - out
     - 1 each
     - One-cycle pulses for each dropped arrival, each sector with a framing
       error and each released sector whose guard failed.

A slice sends the 64 beats of a sector in order and without gaps, apart from
cycles where ``out_ready`` is low. Sectors of one command leave in offset
order, and sectors of different commands interleave only at sector boundaries.

An open sets the row's length, clears its pick pointer, head, run and error
flags, and marks as stale every slot of that command index whose first beat has
been received and whose last beat has not. The arrival check then follows the rules of
the Arrival check section, where a tie between the lanes is a cycle in which
both lanes present an arrival to the check.
