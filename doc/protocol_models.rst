Protocol models
===============

The slot and credit protocol of a slice is the main job of the block, so we model-check it in Murphi
before the slice RTL is written. Two models live in ``model/``. The message model (``message.m``)
follows one slice as a set of messages between firmware, the flash back-end, the slice and the host,
and treats every message that a state does not expect as an error. The pipeline model
(``pipeline.m``) follows the same slice cycle by cycle, with the tables and registers that the plan
gives it. ``make model`` installs the checker if it is missing, builds both verifiers with four
threads and fails on any error, deadlock or a run past five minutes. The transaction-level reference
model of the whole block is ``model/reference.py``, with its tests in ``tests/test_reference.py``
(``make model-test``, which runs them with ``python3 -m unittest``).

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
the scoreboard, and all timing. It checks 751,092 states in 37 s on four threads.

Pipeline model
--------------

The pipeline model steps one slice a cycle at a time. In every cycle each lane may carry a first
beat, a last beat or nothing, and firmware may open a tag. The slice contains:

- the write port with a slot table of two slots for each lane, and the arrival check that registers
  its result one cycle after the last beat (E3),
- the command table with open, pick, head, run and a scan request for each row,
- the scoreboard macro and its write queue, which merges writes for one word, drains on port A every
  cycle and on port B when the scanner is not reading,
- the fast path, which extends a run when an accepted arrival lands exactly at its end, and the idle
  bypass into the release engine,
- the scanner, which reads the word at the end of a run whenever the end has moved, gets its result
  one or two cycles later (the model chooses), forwards queued writes and accepted arrivals in the
  check stage, and applies the result only when the end has not moved since the read,
- a pick in two registered levels (round-robin choice, then the pick itself) and a release engine
  with a current and a next sector,
- a return counter for each pool that sends one credit pulse a cycle.

Commands are two sectors long and a scoreboard word holds two bits, so one word covers a command. A
release takes two cycles rather than 64 and a sector arrives in two beats, and the output port is
always ready. Tag 0 is reopened once and the back-end may send one copy, which is enough for both
lanes to complete in one cycle together with a release end, for an arrival to meet a pick and a head
advance in every relative cycle, and for a slow copy to meet a reopen. Sectors beyond the length or
the table and framing errors are left to the message model, as are the merge, output backpressure,
the scoreboard clear after reset and read-during-write collisions inside the macro (a read returns
the macro as it was before the writes of its own cycle, and forwarding covers the rest). The model
checks 414,656 states in 71 s on four threads.

Instead of a liveness property, which took far longer than five minutes to prove at this size, we
check completion as safety. A dropped original must have a copy of the same use standing in for it,
and a present head sector must be picked within six cycles. With the back-end keeping its rule,
these two mean that every command completes.

Properties and results
----------------------

Both models hold every property below at the sizes given.

======================================================================  =======  ========  ======
Property                                                                Message  Pipeline  Result
======================================================================  =======  ========  ======
Credits, credit pulses in flight and occupied slots add up to the pool  yes      yes       holds
A (tag, offset) is held by at most one slot                             yes      yes       holds
A first beat always finds a free slot                                   yes      yes       holds
Every accepted or released sector is the current use's data             yes      yes       holds
Within a command offsets are released in order, each once               yes      yes       holds
Completion only after every sector of the command                       yes      yes       holds
Completion status matches the sectors' framing flags                    yes      no        holds
A held sector lies at or beyond the pick pointer                        yes      yes       holds
Every command completes (liveness)                                      yes      no        holds
A run counts only accepted sectors, so a pick finds its slot            no       yes       holds
No sector is picked twice                                               no       yes       holds
The scoreboard (macro and queue) matches the held slots                 no       yes       holds
A held sector at the end of a run is counted or looked for              no       yes       holds
A present head sector is picked within six cycles                       no       yes       holds
A dropped original has a copy of its use standing in for it             no       yes       holds
The write queue stays within 2 x 2 + 2 entries                          no       yes       holds
======================================================================  =======  ========  ======

The models keep a switch for each rule that we had to decide, and turning one off gives one of the
counterexamples below. We also removed the head rule of the back-end, the stale mark and the
pick-pointer check from copies of the message model, and each copy failed. A head sector can wait
five cycles at these sizes, so a copy of the pipeline model with a limit of four fails, and
one with a queue bound of one fails in cycle 5, when both lanes set bits of different tags.

Counterexamples and decisions
-----------------------------

Each case below is written as the sequence that the checker printed, with cycles counted from the
first cycle of the run for the pipeline model. Every one of them is a directed testbench case.

Open overtaking a slow copy (message model)
    Tag 0 is opened with length 2. The back-end starts sector 0 on lane 0 and a copy of sector 0 on
    lane 1, whose first beat is held up before the slice. Sectors 0 and 1 arrive on lane 0, leave,
    and the completion reaches firmware, which reopens tag 0. Only then does the copy's first beat
    reach the slice, and its last beat follows. The slot was not being filled at the open, so it is
    not stale, and the old data is accepted as sector 0 of the new use.

    The slice can only recognize a copy whose first beat reached it before the open. The
    specification must say that the back-end puts the first beat of every copy of a sector on its
    channel before it reports the command done, and that firmware reopens a tag only after that.
    Testbench case: start a copy of sector 0, hold its later beats until after the completion has
    been read and the tag reopened, then finish it. The copy must be dropped (DROP_COUNT rises by
    one) and the new use's sector 0 must leave with the new data.

First beat in the cycle of the open (pipeline model)
    Tag 0 is opened in cycle 1 and its two sectors arrive and leave by cycle 10. In cycle 11 tag 0 is
    reopened and, in the same cycle, lane 1 carries the first beat of a slow copy of sector 0 of the
    earlier use. If only slots already being filled become stale, this slot escapes, and in cycle 12
    the copy is accepted as new data.

    Decision: a first beat in the same cycle as the open of its command counts as received before
    the open, so its slot is stale. The back-end never starts a sector of the new use in that cycle,
    because it learns of the use from the open. Testbench case: a copy's first beat timed so that it
    reaches the slice in the cycle of the reopen, swept over a few cycles around it.

Pick of the same row twice (pipeline model)
    Tags 0 and 1 are opened in cycles 1 and 2. In cycle 3 lane 0 starts sector (0, 0) and lane 1
    starts sector (1, 0), and both end in cycle 4. In cycle 5 sector (0, 0) takes the idle bypass and
    (1, 0) extends the run of tag 1 to one. In cycle 6 the first pick level chooses tag 1, and in
    cycle 7 the second level picks it. The first level, working on the registered run, chooses tag 1
    again in the same cycle, and in cycle 8 the second level picks sector (1, 1), which is not there.

    Decision: the second level checks that the run of the chosen row is still above zero (or the
    first level masks the row being picked). Testbench case: two one-sector commands on different
    rows completing together into an idle slice, then one command of two sectors, all present, with
    the check that each (tag, offset) leaves exactly once.

Scan result counted twice (pipeline model)
    Tag 0 is opened. Sector (0, 0) arrives on lane 1 in cycles 2 and 3 and takes the bypass in cycle
    4, which moves the end of tag 0 to 1 and requests a scan. In cycle 4 lane 0 starts sector (0, 1).
    The scanner reads word 0 in cycle 5, in the cycle the last beat of (0, 1) is checked. In cycle 6
    (0, 1) extends the run by the fast path, and the scan result, which forwards (0, 1) from the
    check stage, extends it again. The run counts three sectors of a two-sector command.

    Decision: a scan result is applied only if the end of the run has not moved since the read, the
    fast path of the result's own cycle included, and the count is taken from the end at the read.
    Otherwise the scanner reads again. Testbench case: the head sector arriving alone, then its
    successor ending one, two and three cycles later.

Read without forwarding (pipeline model)
    Tag 0 is opened. Sectors (0, 0) and (0, 1) end on lanes 0 and 1 in cycle 3. In cycle 4 (0, 0)
    takes the bypass and the set of (0, 1) enters the write queue. In cycle 5 the scanner reads word
    0 from the macro, before the queued set has been written, sees bit 1 clear and drops its request.
    Sector (0, 1) is held but neither counted nor looked for, so tag 0 never completes.

    Decision: the scanner forwards every queued write and every accepted arrival in the check stage,
    and a queued write overrides an earlier one for the same bit, clears included. Testbench case:
    both lanes' last beats and a release end in one cycle, with the successor of the released sector
    among them.

Stale copy winning a tie (pipeline model)
    Tag 0 is opened in cycle 1, its sectors arrive by cycle 4 and leave by cycle 10. In cycle 11 tag
    0 is reopened while lane 0 starts a slow copy of sector 0 of the earlier use, so its slot is
    stale. In cycle 12 lane 1 starts the new use's sector 0, and both last beats are checked in cycle
    13. The stale copy is dropped, and if lane 1 loses the tie to lane 0 regardless, the new sector
    is dropped too and tag 0 never completes.

    Decision: lane 1 loses a tie only to a lane 0 arrival that passes every other check. Testbench
    case: the same (tag, offset) ending on both lanes in one cycle, once with both copies current
    (lane 0 wins, one drop) and once with lane 0 carrying a stale copy (one drop, lane 1's data
    leaves).

Framing error dropped (message model)
    The plan's data flow drops a sector with a wrong or missing ``ch_last``. With every sector on lane
    0, sector 0 of tag 0 arrives with a framing error and is dropped. The back-end has sent its only
    copy, so tag 0 never completes and the model deadlocks. We follow the interface contract instead:
    the sector is accepted, released with its error bit and counted in FRAME_COUNT, and the completion
    status has bit 1 set. The plan's sentence is wrong and the specification must not repeat it.
    Testbench case: ``ch_last`` missing on beat 63 of a head sector, and present on beat 10 of another.

Back-end without the head rule (message model)
    With every sector on lane 0, the back-end sends sector 1 of tag 0 and sector 1 of tag 1. Both are
    accepted and fill the pool, and neither head can get a credit, so the model deadlocks. The rule
    is needed. The testbench's back-end must keep it, and a directed case fills a pool with seven
    non-head sectors of seven commands before their heads arrive.

Two more decisions came out of writing the models rather than from a trace. When both lanes reach
the check stage in one cycle, each compares its offset with the end of the run as it stood at the
start of the cycle, so two sectors that arrive together are counted by the fast path and the
scanner, not by a chain of comparisons. When two fast-path arrivals of different tags qualify for
the idle bypass in one cycle, lane 0 takes it and lane 1 extends its run.

Reference model
---------------

The reference model takes opens and sectors and gives what the host port, the completion port and
the counters must show. Sectors leave as soon as they are in order, so its host order is one that
the block may produce, and a testbench compares each tag's stream and the completions, not the
interleaving of tags.

=============================================  ===================================================
Call                                           Meaning
=============================================  ===================================================
``Rob(commands=64)``                           a block with ``COMMANDS`` rows per slice
``open(tag, length)``                          CMD_OPEN, False where the write ends with pslverr
``begin(channel, tag, offset)``                first beat of a sector
``end(channel, beats, guard, last_ok)``        last beat, returns "accepted" or the drop reason
``arrive(channel, tag, offset, beats, ...)``   both at once
``host``, ``output(tag)``                      sectors sent, with ``tuser`` {final, error, offset}
``completions``                                ``data`` is {status, tag}
``counters``                                   DROP, FRAME, CRC, SECTOR and COMPLETION
``crc16_t10dif(data)``, ``sector_crc(beats)``  the guard over bytes in address order
=============================================  ===================================================

The 29 tests pass. A copy of the model that took each beat's bytes from bit 63 down failed the byte
order test, and a copy without the stale check failed the three stale tests.
