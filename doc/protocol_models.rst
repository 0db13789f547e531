Protocol models
===============

The slot and credit protocol of a slice is the main job of the block, so we model-checked it in
Murphi before the slice RTL was written, and we keep the models in step with the RTL. Three models
live in ``model/``. The message model (``message.m``) follows one slice as a set of messages between
firmware, the flash back-end, the slice and the host, and treats every message that a state does not
expect as an error. The pipeline model (``pipeline.m``) follows the same slice cycle by cycle, with
the tables and registers of the slice RTL. The counter clear model (``counter_clear.m``) follows the
counter handshake between ``pclk`` and ``clk`` that release 1.1 also uses for the counter clear.
``make model`` installs the checker if it is missing, builds the three verifiers with four threads
and fails on any error, deadlock or a run past five minutes.
The transaction-level reference model of the whole block is ``model/reference.py``, with its tests
in ``tests/test_reference.py`` (``make model-test``, which runs them with ``python3 -m unittest``).

Message model
-------------

The model has one slice, one channel for each lane, two slots in each pool and two commands of two
sectors. Firmware opens a tag, the back-end sends the first and the last beat of each sector as two
messages on the lane's channel, the slice allocates a slot at the first beat and checks the arrival
at the last, the release engine picks sectors in offset order and returns a credit for every freed
slot, and the host takes sectors and pushes a completion after the final one. Firmware takes the
completion and may then reopen the tag. Tag 0 is opened twice, tag 1 once.

The back-end holds the credits and keeps the rule of the plan: it starts a sector only with a credit
of that pool, and the last credit of a pool goes only to the head of a command, which we define as
the lowest offset of the command that the back-end has not yet sent. It may send one fault per run:
a copy of a sector it has already sent, a sector at an offset equal to the length, a sector of a
command index beyond the table, a sector of a tag that will not be opened again, or a sector whose
last beat carries a framing error. A copy can be a slow copy of the tag's earlier use that is still
on its way when the tag is reopened. Which lane a sector may take is set by one of three layouts,
chosen at the start: any lane, every sector on lane 0 (so both commands share one pool of two), or
lane (tag + offset) mod 2.

We assume that an open reaches the slice before the back-end starts any sector of that use. The
block cannot check this, so the specification must state it (firmware starts the flash read only
after its CMD_OPEN write has completed, and the command FIFO takes far less time than a flash read).

The model leaves out the crossbar's own free-slot count, the merge and the completion FIFO limit,
the scoreboard, and all timing. It checks 751,092 states in 32 s on four threads.

Pipeline model
--------------

The pipeline model steps one slice a cycle at a time and follows the slice RTL register by register,
with smaller sizes. A model cycle is a cycle in which a beat or an open sits in the slice's input
register, and in every cycle each lane may carry a first beat, a last beat or nothing while
firmware may open a tag. The slice contains:

- the write port and slot table with two slots for each lane, and the stale mark that an open sets
  on every slot of its command that is still being filled,
- the arrival check, which registers its result together with the at-end, at-pick and row-moving
  comparisons of the check cycle,
- the fast path, which extends a run by one, or by two when the other lane brings the next offset in
  the same cycle, and the idle bypass into the release engine,
- the command table with open, pick, end and a rescan flag for each row, where a row is ready when
  its end differs from its pick pointer,
- the write queue, a first-in-first-out queue of one bit per entry that takes up to three writes a
  cycle (lane 0's set, lane 1's set, then the release's clear), drains the oldest on port A every
  cycle and the next on port B when the scanner is not reading and that entry holds another word,
- the scoreboard macro, in which a read returns the word as the writes of earlier cycles left it,
- the scanner, which takes a flagged row through its own round-robin select, reads the word at the
  row's end in the next cycle, has the data two cycles after the read and applies the result in the
  cycle after that, but only if the row's rescan flag is still clear and no fast path or open hits
  the row in that cycle,
- the pick, a two-level round-robin select whose output is two cycles old and is held for two
  cycles after each take, the next register with its slot search, and the current sector with the
  read pipeline behind it,
- a credit counter for each pool that sends one pulse a cycle.

Every set that port A or port B writes sets its row's rescan flag, so a row is read again after its
sets have landed. A read that meets a port A write to its own word is discarded and retried, and
the new end is counted from the end at the read, so a result only ever moves the end forward.

Commands are two sectors long and a scoreboard word holds two bits. One word then covers a command,
and the two lanes' sets and a release's clear can all meet in one word. A sector has two beats
instead of 64 and the read pipeline keeps its three stages, so a sector retires five cycles after
it starts. The output is always ready and the write queue has the RTL's eight entries.

The checker starts from two configurations. In the first, tags 0 and 1 are opened once each and
the back-end sends every sector once. In the second, tag 0 alone is opened twice and the back-end
may send one copy of a sector it has already sent, which covers duplicates, the lane tie and a slow
copy meeting a reopen. An original's two beats come back to back, while a copy may wait between
them. The back-end starts a sector of a new use no earlier than the cycle of the open, and a copy of
the previous use only before that cycle. Firmware may reopen a tag in any cycle after the close.

=====================================  =========  ==========================
Configuration                          States     Time
=====================================  =========  ==========================
Tags 0 and 1, no copy                  1,634,530  checked with the next row
Tag 0 twice, one copy                  32,464     10 s on one thread
Both, as ``make model`` runs them      1,666,994  104 s on four threads
=====================================  =========  ==========================

With the copy allowed in the first configuration too, the model checked 3,718,097 states in 279 s
without an error, with a wait limit of 64 cycles. That is too close to the five-minute limit, so the copy is left to the second
configuration. The model also leaves out the following:

- A reopen together with traffic on another row. The clear of the last sector of a use could then
  still wait in the queue when the scanner reads the new use's first word. The queue drains within
  eight cycles, and the completion's way to firmware and the open's way back into the slice take
  far longer.
- The four channels of a lane. With one channel a lane never ends sectors in consecutive cycles,
  while the two lanes do.
- Word boundaries. A command fills its single word, so the scanner never moves on to the next word
  after a full one and a command never ends short of its row.
- Output backpressure, the output FIFO, guards, framing errors and tags or offsets out of range,
  and the scoreboard clear and credit preload after reset. The message model covers framing errors
  and the cases out of range.

Instead of a liveness property we check completion as safety. A dropped original must have a copy
of the same use standing in for it, and once the sector at a pick pointer is present it must be
picked within 29 cycles. With the back-end keeping its rule, these two mean that every command
completes. A copy of the model with a limit of 28 fails. In its trace the head's check meets a scan
result for the same row, so the fast path is not taken, although that result moves nothing. The
scanner then serves the newly opened other row first, and its next result for the head's row is
discarded because a later set of that row landed after the read. Only the third read counts the
head, and the pick's round robin serves the other row once more before it.

Properties and results
----------------------

Both models hold every property below at the sizes given.

======================================================================  =======  ========  ======
Property                                                                Message  Pipeline  Result
======================================================================  =======  ========  ======
Credits, pulses and drops in flight and occupied slots add up to pool   yes      yes       holds
A (tag, offset) is held by at most one slot                             yes      yes       holds
A first beat always finds a free slot                                   yes      yes       holds
Every accepted or released sector is the current use's data             yes      yes       holds
Within a command offsets are released in order, each once               yes      yes       holds
A command closes only after every sector, with nothing of it left       yes      yes       holds
Completion status matches the sectors' framing flags                    yes      no        holds
A held sector lies at or beyond the pick pointer                        yes      yes       holds
Every command completes (liveness)                                      yes      no        holds
A run counts only accepted sectors and never ends below its pick        no       yes       holds
No sector is picked twice, and every pick finds its slot                no       yes       holds
A pick and an idle bypass never meet on one row                         no       yes       holds
A scan result only moves the end forward                                no       yes       holds
The scoreboard (macro, then queue in order) matches the held slots      no       yes       holds
A held sector at the end of a run is counted or looked for              no       yes       holds
The sector at a pick pointer is picked within 29 cycles of arriving     no       yes       holds
A dropped original has a copy of its use standing in for it             no       yes       holds
The two ports never write one scoreboard word in one cycle              no       yes       holds
The write queue stays within its eight entries                          no       yes       holds
======================================================================  =======  ========  ======

The write queue never holds more than three entries here. A copy with a depth of three passes, and
one with a depth of two fails at once, when both lanes' sets and a clear reach an empty queue in
one cycle.

Some checks of the RTL turned out not to be needed at these sizes, and copies of the model without
them pass. The pick's hold can be one cycle or none, because after a take the next register stays
full for the two cycles in which the select's output is stale. A scan result may ignore the rescan
flag and the fast path of its own cycle, because the end never moved between a read that found the
bit at the end set and its result, and the fast path has priority over a result anyway. The fast
path may also ignore the row-moving check, because an arrival at the end of a run while that end
moves is always a duplicate or stale, and is dropped. The RTL keeps these checks as margins. Two of
them cost latency, since the longest wait above comes from the row-moving check and the rescan
flag.

Counterexamples and decisions
-----------------------------

Each case below is written as the sequence that the checker printed. For the pipeline model, cycles
are counted from the first cycle of the run and the switch at the top of ``pipeline.m`` that gives
the case is named. Testbench cases are named by their run (``test=``) and their comment in the
testbench.

Open overtaking a slow copy (message model)
    Tag 0 is opened with length 2. The back-end starts sector 0 on lane 0 and a copy of sector 0 on
    lane 1, whose first beat is held up before the slice. Sectors 0 and 1 arrive on lane 0, leave,
    and the completion reaches firmware, which reopens tag 0. Only then does the copy's first beat
    reach the slice, and its last beat follows. The slot was not being filled at the open, so it is
    not stale, and the old data is accepted as sector 0 of the new use.

    The slice can only recognize a copy whose first beat reached it before the open. The
    specification must say that the back-end puts the first beat of every copy of a sector on its
    channel before it reports the command done, and that firmware reopens a tag only after that.
    Testbench case: errors, "Slow copy of the previous use, arriving after the tag was reopened".

Copy of the previous use in the cycle of the open (``BACKEND_COPY_IN_OPEN_CYCLE``)
    Tag 0 is opened in cycle 1, its two sectors arrive on lane 1 and take the idle bypass, and the
    command closes in cycle 10. In cycle 11 tag 0 is reopened, and in the same cycle lane 0 starts a
    copy of sector 0 of the first use. A first beat in the cycle of the open belongs to the new use,
    so the slot is not stale, and in cycle 12 the copy is accepted as new data.

    This is the same rule as above, seen at the edge. The RTL takes a first beat in the cycle of its
    command's open as the new use's, so the back-end may start the new use's sectors from that cycle
    on, but every copy of the previous use must have its first beat accepted before that use's
    completion is reported. The bench's back-end keeps the rule, so no testbench case sends such a
    copy.

First beat in the cycle of the open marked stale (``FIRST_BEAT_IN_OPEN_CYCLE_IS_STALE``)
    Tag 0 is opened in cycle 1 and lane 1 starts its sector 0 in the same cycle. If that slot were
    marked stale, the sector would be dropped at its last beat in cycle 2 with no copy to stand in
    for it, and tag 0 would never complete. This is why the RTL marks only slots whose first beat
    came before the open. Testbench case: errors, "A new use's sector whose first beat reaches the slice
    around the cycle of its open", sweeps the first beat across the open's cycle on every slice
    and lane and checks that it is dropped before the open and taken from the open's own cycle on.

Set landing after the scanner's read (``RESCAN_ON_WRITE``)
    Tags 0 and 1 are opened in cycles 1 and 2, and the open's rescan flag sends the scanner to
    row 0, which reads word 0 in cycle 5 and finds it empty. Sector (0, 1) ends on lane 1 in cycle 5
    and sector (0, 0) on lane 0 in cycle 6. The check of (0, 0) sees row 0 moving, because the set
    of (0, 1) is in its extend cycle, so the fast path is not taken. Both sets reach the macro in
    cycles 7 and 8, after the read, and the result finds nothing. If a written set did not flag its
    row, nothing would send the scanner back and both present sectors would wait for ever.

    Testbench case: races, "A sector present behind a fast-path arrival", where the gap of one cycle
    between the later sector and the head on the other lane is this sequence.

Read meeting a write to its word (``SCAN_DROPS_COLLISION``)
    Tags 0 and 1 are opened in cycles 1 and 2. Sector (0, 0) ends on lane 1 in cycle 3 and takes the
    idle bypass, which moves the pick and the end of row 0 to 1. In cycle 10 the scanner reads word
    0 of row 0 while port A writes the clear of (0, 0) into the same word. The macro gives no
    reliable data for such a read, and if the scanner used it, a result with bit 1 set would move
    the end of row 0 to 2 in cycle 13, though sector (0, 1) never arrived. The next pick would find
    no slot.

    Testbench cases: races, "Arrival from well before to after a head advance, inside a word and
    across a word boundary", whose shifts put the read of word 0 on the cycle of the head's clear,
    and "The run's word read while one lane lands sectors in it on consecutive cycles" for sets.

Two entries of one word at the head of the queue (``PORT_B_OTHER_WORD``)
    Tags 0 and 1 are opened in cycles 1 and 2. Sectors (0, 0) and (0, 1) end on lanes 0 and 1 in
    cycle 2, and both sets enter the queue in cycle 3. In cycle 4 port A would write one and port B
    the other into the same word, and a dual-port macro does not define the result. Port B therefore
    drains only an entry of another word. Testbench case: races, "Both lanes finish offsets n+1 and
    n in one cycle, inside a word and across a boundary".

Stale copy winning a tie (``TIE_SKIPS_STALE_LANE0``)
    Tag 0 is opened in cycle 1, its sectors arrive on lane 1 and the command closes in cycle 10. In
    cycle 10 lane 0 starts a slow copy of sector 0 of the first use. In cycle 11 tag 0 is reopened,
    which makes the copy's slot stale, and lane 1 starts the new use's sector 0. Both last beats are
    checked in cycle 12. The stale copy is dropped, and if lane 1 lost the tie to lane 0 regardless,
    the new sector would be dropped too and tag 0 would never complete. Lane 1 therefore loses a tie
    only to a lane 0 arrival that is not stale. Testbench case: errors, "One sector on both lanes,
    ending in one cycle: lane 0 wins", covers the tie with both copies current. The case "A stale
    copy on lane 0 ending in the same cycle as the new use's sector on lane 1" in the same run
    ends them in one cycle and one cycle either side, and checks that the stale copy is dropped
    and lane 1 is taken.

Framing error dropped (message model)
    The plan's data flow drops a sector with a wrong or missing ``ch_last``. With every sector on lane
    0, sector 0 of tag 0 arrives with a framing error and is dropped. The back-end has sent its only
    copy, so tag 0 never completes and the model deadlocks. We follow the interface contract instead:
    the sector is accepted, released with its error bit and counted in FRAME_COUNT, and the completion
    status has bit 1 set. The plan's sentence is wrong and the specification must not repeat it.
    Testbench case: errors, "Framing: ch_last missing on beat 63, and early".

Back-end without the head rule (message model)
    With every sector on lane 0, the back-end sends sector 1 of tag 0 and sector 1 of tag 1. Both are
    accepted and fill the pool, and neither head can get a credit, so the model deadlocks. The rule
    is needed, and the testbench's back-end keeps it.

Two more decisions came out of writing the models rather than from a trace. When both lanes reach
the check stage in one cycle, each compares its offset with the end of the run as it stood in the
check cycle, and the lane at the end extends the run by two when the other lane brings the next
offset. When two fast-path arrivals of different tags qualify for the idle bypass in one cycle, lane
0 takes it and lane 1 extends its run.

Counter clear model (release 1.1)
---------------------------------

A counter read, and from release 1.1 a counter clear, is passed from the register file on ``pclk``
to the counters on ``clk`` by a request and acknowledge handshake. The register file raises
``request`` and loads ``select`` and ``clear``, which have no reset. The core sees the request
through two synchronizer stages, and at the edge that first sees it the core copies the chosen
counter into the holding register, loads the counter with the events of that edge when the request
is a clear, and raises ``acknowledge_q``. The acknowledge goes back through two stages, the
register file takes the holding register and drops the request, and ``pready`` rises once the
acknowledge has fallen again. The model follows the 1.1 register file and counter crossing register
by register:

- the register file's response registers, ``request``, ``busy``, ``draining``, ``select`` and
  ``clear``, and the two-stage synchronizers of the acknowledge and of the core's ready,
- the reset synchronizers of both domains and the write side of the command FIFO, whose ready is
  part of ``READY`` and falls as soon as either reset is asserted,
- on the core side the slice reset register, ``core_ready``, the request synchronizer,
  ``acknowledge_q``, the holding register and two counters, one standing for the chosen counter
  and one for the other four,
- an APB master that reads or clears either counter, back to back or after idle cycles, and that
  is reset by ``presetn``.

Each counter may count one event at any ``clk`` edge outside reset, and the slices may report
ready at any edge after their reset, so the 256 cycles of the scoreboard clear are covered. Each
``pclk`` period holds two or three ``clk`` edges in any pattern, which covers the 8.47 ns core clock
at every phase and any core clock from 6.7 to 10 ns. Where edges of the two clocks meet, the checker
takes them in either order, so a synchronizer's first stage can take the old or the new value.
``rst_n`` and ``presetn`` each fall at any point between edges, alone or overlapping, and rise only
after they have spanned 11 ``clk`` edges and 5 ``pclk`` edges, the minimum of 100 ns in the
specification. A release close to a ``pclk`` edge may leave the first stage of the APB or the FIFO
reset synchronizer low for one more edge. The run starts with both resets asserted and with
``select``, ``clear`` and the holding register at any value.

The checker keeps, for each counter, the events since the last core reset less the values that
clears took, and the counter must always equal it. It also records each access as the master
makes it, and checks the outcome when the master sees ``pready``.

========================================================================================  ======
Property                                                                                  Result
========================================================================================  ======
Every counter equals its events since the core reset less the values taken by clears      holds
A read or clear without ``pslverr`` returns the counter as it was before the core's edge  holds
The core takes a request only from an access, once, with its select and clear             holds
A clear cut off by ``presetn`` reaches no other counter                                   holds
The core takes no request after ``presetn`` has risen, nor one from before its reset      holds
``select`` and ``clear`` are not loaded and do not change while the core may take them    holds
An access waits at most 10 ``pclk`` cycles, unless ``presetn`` ends it                    holds
An access to the core ends only when request, acknowledge and synchronizers are low       holds
``READY`` 0 at the start gives ``pslverr`` with no wait state                             holds
``READY`` 1 at the start and no core reset during the access give no ``pslverr``          holds
A core reset in the wait gives ``pslverr``, unless it fell within 3 edges of ``pready``   holds
========================================================================================  ======

In the last two runs of ``make model`` the counter clear model checked 2,204,604 states in 11 and
12 s on four threads, and the whole target, with the message and pipeline models, took 137 and
143 s. The core may take the request while ``presetn`` is low, in the first two ``clk`` edges after
it falls, so a clear cut off by ``presetn`` is applied or not, as the specification allows.

Copies of the model with other limits show how much margin each number has. A reset length is
lowered for that reset alone, and its count of the other clock's edges is then set to 1.

================================================================  =====  =========  ========
Limit                                                             Model  Passes at  Fails at
================================================================  =====  =========  ========
Wait of an access, ``pclk`` cycles                                10     8          7
Core reset before ``pready`` without ``pslverr``, ``pclk`` edges  3      2          1
The same with the release 1.0 drain                               3      3          2
``rst_n`` length, ``pclk`` edges                                  5      3          2
``presetn`` length, ``clk`` edges                                 11     2          1
================================================================  =====  =========  ========

So ``pready`` without ``pslverr`` after a core reset comes at most at the second ``pclk`` edge after
``rst_n`` falls. The release 1.0 drain (``DRAIN_CHECKS_CORE_READY`` false), which did not look at
``core_ready``, lets it come at the third edge, which the three cycles of the specification also
allow. A ``rst_n`` over only two ``pclk`` edges can end while the register file still holds the
request, and the core then answers it ("the core answers a request from before its reset"). A
``presetn`` over a single ``clk`` edge lets the core take the cut-off request after ``presetn`` has
risen. A counter access that starts in the first cycle after ``presetn`` rises is refused after one
wait state, or two when the release misses the first edge of the APB reset synchronizer.

Release 1.0 reset ``select`` with ``presetn``. The switch ``SELECT_RESET_BY_PRESETN`` at the top of
``counter_clear.m`` brings that reset back, and ``make model-counter-clear-fails`` checks that the
model rejects it. In the trace both resets rise after the 11th ``clk`` edge, the slices report ready
at ``clk`` edge 15, and ``READY`` reaches ``pclk`` at edge 9, where firmware starts a read of
counter 1. The decode at ``pclk`` edge 10 raises the request with ``select`` at 1, and ``clk`` edge
21 takes it into the first synchronizer stage. ``presetn`` then falls and resets ``select`` to 0
while the request is still on its way, and the invariant "select and clear hold while the core may
take them" fails after about 655,000 states in 4 s (the count varies a little between runs on four
threads). With that invariant removed, the checker finds the same sequence for a clear of counter 1,
and two ``clk`` edges after ``presetn`` falls the core clears counter 0 ("a clear cut off by presetn
reaches another counter").

With ``CLEAR_KEEPS_SAME_EDGE_EVENTS`` false, the clear loads 0 instead of the events of its edge.
The first clear whose edge has an event of that counter leaves the counter at 0 while the checker
expects 1, and "every event is counted once across clears" fails.

The model leaves out the following:

- Counter values. The counters have two bits and wrap at 4, and each counts at most one event an
  edge, while the RTL adds up to four. The reference model's tests cover 32-bit values and wrap.
- The other registers and the command FIFO apart from its write-side ready, the clock gates (only
  their enable condition is kept), scan and test mode.
- Timing within a cycle. The holding register is taken by ``pclk`` only after the acknowledge has
  crossed, and the model checks that it changes only when the core takes a request. That its bits
  settle in time is left to the constraints.
- A master that keeps an access running through ``presetn``, and clocks that stop.

Reference model
---------------

The reference model takes opens and sectors and gives what the host port, the completion port and
the counters must show. Sectors leave as soon as they are in order, so its host order is one that
the block may produce, and a testbench compares each tag's stream and the completions, not the
interleaving of tags.

=============================================  ===================================================
Call                                           Meaning
=============================================  ===================================================
``Rob(commands=64, counter_clear=False)``      a block with ``COMMANDS`` rows per slice, and the
                                               counter clear of release 1.1 when set
``ready``                                      ``READY``, True unless set otherwise
``open(tag, length)``                          CMD_OPEN, False where the write ends with pslverr
``begin(channel, tag, offset)``                first beat of a sector
``end(channel, beats, guard, last_ok)``        last beat, returns "accepted" or the drop reason
``arrive(channel, tag, offset, beats, ...)``   both at once
``host``, ``output(tag)``                      sectors sent, with ``tuser`` {final, error, offset}
``completions``                                ``data`` is {status, tag}
``counters``                                   DROP, FRAME, CRC, SECTOR and COMPLETION
``count(events)``                              events of one ``clk`` edge, by counter name
``read_counter(address, events)``              the value, None where the read ends with pslverr
``write_counter(address, events)``             the value before the clear, None on pslverr
``crc16_t10dif(data)``, ``sector_crc(beats)``  the guard over bytes in address order
=============================================  ===================================================

The ``events`` of a counter access are those of the ``clk`` edge that takes it. A read counts them
after the value it returns, and a clear loads the chosen counter with them while the other counters
add theirs. Without ``counter_clear`` a counter write ends with ``pslverr`` and changes nothing, as
in release 1.0.

The 36 tests pass. A copy of the model that took each beat's bytes from bit 63 down failed the byte
order test, and a copy without the stale check failed the three stale tests. Of the counter tests, a
copy whose clear dropped the events of its own edge failed the same-edge and the add-up tests, a
copy that cleared without ``counter_clear`` failed the release 1.0 test, and a copy that cleared
while ``READY`` was 0 failed the not-ready test.
