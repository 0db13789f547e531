===============
Design review
===============

Before design work started, the plan was reviewed independently of its writing,
from the requirements and the plan alone. The review worked concrete cases
through it, recomputed its budgets and kept only the faults it could show, which
are DR1 to DR10 below. A second reading of the plan against the
interface specification found DR11 to DR15. Every fault has been fixed in the
plan and the interface specification. Runs named ``test=...`` are runs of the
top-level testbench, and the message and pipeline models are the protocol
models of the plan. A row is marked covered once its test exists and passes.
Later changes of the architecture are reviewed the same way and add rows here.

A fault is rated high when it loses or corrupts data, leaks a slot or hangs the
block in ordinary traffic, and medium when it needs a narrower case or misses a
target.

The counter clear of release 1.1 was reviewed from its interface specification,
its RTL change with the unchanged synchronizer, reset and clock gate modules
around it, and the constraints of the new crossing. The review worked through
the clear's request and acknowledge between ``pclk`` and ``clk``, a reset of
either domain and of both in every cycle of the wait and the first access after
each, an event in the clear's own core cycle and a read right after its
``pready``, scan shift and test mode, and the accesses that firmware would try.
Small zero-delay simulations of the crossing alone swept each reset across the
wait in 2 ns steps, and the metastable cases were worked by hand. No fault was
found in the crossing, the resets, the event cycle or test mode. The select and
the clear flag hold from the request until the acknowledge has fallen, no clear
lands after ``presetn`` has risen, and the ``pslverr`` outcomes, the exception
of the last cycles and the reset lengths hold as specified. DR18 and DR19 are
about what firmware sees of the register file.

The plan of release 1.2, the 133 MHz speed grade (clk at 7.50 ns) built anew
from synthesis at both levels, was reviewed from its plan, the locked
limits and the released constraints. Its cases are SG1 to SG5. No RTL change
was made in 1.2, because no path report asked for one (see the run record of
1.2), so there was no RTL change to review. The one change to the bench, the
clear sweep's leads taken from the clock periods, was reviewed on its own by
reading the patch, the APB engine and the counter crossing, working the edge
counts at 8.47 ns and 7.50 ns by hand, and running the clear test of a copy
from 5.12 ns to 12.0 ns and with other seeds (SG6).

Release 1.3, the same grade brought to the specification's 53% partition
utilization with its power recovered, was reviewed from its plan, the locked
limits and 1.2's results. Its cases are AP1 to AP5. Its one RTL change, the row
select without registers for the groups that 32 commands leave empty, was
reviewed on its own by a reviewer who did not write it (RS1): by reading the
patch against the unpatched module, working the group pointer after a take in
the last real group, no request, requests in the last group alone, reset and
the hold counter through both versions, linting both at 32, 40 and 64 rows, a
testbench that drove both side by side for 500,000 cycles a run at 32, 33, 36,
40, 48, 57, 63 and 64 rows with random requests, takes and resets and compared
every output and register each cycle, and an induction proof of the two equal
at every row count from 32 to 64. The register names that sign-off's RTL check
pairs are unchanged. No fault was found at 32 rows.

Release 1.4 fixes two defects of 1.3 that were found after its release, BH1
and BH2 below. The review of its RTL change, from the requirements, the plan,
the interface specification and the two patches, worked the run end and pick
pointer of a row through every event that moves them, counted the
synchronizer edges of both resets at 7.50 ns and 8.47 ns, and ran zero-delay
simulations with skewed reset and input arrival and 198 bench runs over six
seeds at both periods. It found RC1 in the second form of the reset fix, and
the released form does not have it. No fault was found in the fast path, the
three-stage pointer synchronizers, the reset lengths or the release orders.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 28 24 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR1
     - high
     - Both lanes complete sectors of different commands in the cycle a release
       ends. That is two sets and a clear to three scoreboard words with one
       write port. A lost set stalls its command and leaks the slot, and a lost
       clear leaves a stale bit for the tag's next use.
     - A write queue takes two sets and a clear a cycle and drains into port A
       every cycle and into port B when the scanner is idle, never writing one
       word on both ports at once. An assertion holds it within its 8 entries.
       Every set that lands in the macro sends its command back to the
       scanner, so a scan never misses a queued bit.
     - ``test=races`` (both last beats and a release end in one cycle, to three
       words), the assertion that every accepted sector's bit is set before the
       pick pointer reaches it, and the pipeline model.
     - covered (races; the model checks the older merging queue)
   * - DR2
     - high
     - One long command with every sector present. With only a ready bit and a
       scan after each release, its next sector is either picked twice or found
       6 to 7 cycles late, and the same gap comes back at each 16-sector word.
       That gives 64.4 to 71 cycles a sector.
     - Pick pointer, head and run for each command, and a fast path at the end
       of a run. The scanner reads the next word as soon as the run's end enters
       it. A pick moves the pointer and shortens the run at once, and the next
       pick reaches the release engine before the current sector ends.
     - ``test=workload`` with long single-command runs (all present with the
       head last, in order over two channels, 128 sectors over 8 channels),
       ``FIGURE sector_cycles`` of 64.0, and the check in every run that each
       tag and offset leaves once.
     - covered (workload, 64.00 cycles a sector)
   * - DR3
     - high
     - ``cpl_ready`` is held low and one-sector commands come back to back. The
       merge grants sector 9 while the completion FIFO holds 7, sector 8's push
       fills it, and sector 9's completion has no entry. Skipping a slice whose
       final sector cannot be granted would let the other slices take any
       number of grants.
     - The completion entry is reserved at grant, so a final sector is granted
       only while the FIFO's count plus the granted unfinished final sectors is
       below 8. When that fails the round-robin waits on that slice instead of
       skipping it.
     - ``test=backpressure`` with ``cpl_ready`` low across 20 final sectors and
       ``host_tready`` high, an assertion that nothing is pushed into a full
       FIFO, each tag completing once, and ``FIGURE merge_wait_grants`` of at
       most 3.
     - covered (backpressure)
   * - DR4
     - medium
     - The head advances in cycle R and the scanner reads the new head's word.
       Sector h is in the arrival check in R+1 and makes the command ready by
       the fast path. The older scan result, with bit h clear, then sets ready
       back to 0 and the command stalls for good.
     - Scan results only extend a run, and only a pick shortens it. A result is
       applied only if nothing moved the run's end since its read, and every
       write that lands sends the command back to the scanner.
     - The pipeline model, and ``test=races`` with arrivals in each cycle from
       R-2 to R+3 around a head advance.
     - covered (races; the model checks the older scheme)
   * - DR5
     - medium
     - The latency path left out the scanner's two selection levels and the
       output FIFO. It came to 12 cycles rather than 10, which left only 2 for
       the long paths that the plan itself expects to split.
     - An idle bypass from the arrival check to the release engine with its
       slot, and a bypass of the output FIFO while it is empty. The interface
       specification keeps the register table E0 to E10.
     - ``test=latency``, with ``FIGURE release_latency_cycles`` for every slice
       and lane and the head sector arriving last into an idle block, on the RTL
       and on the netlists.
     - covered on the RTL (10 cycles), and on the synthesized and routed
       netlists by sign-off's gate-level runs of ``test=latency``, which fail
       above 14 cycles; the figure itself comes from the RTL run
   * - DR6
     - high
     - At 1,420 x 980 um the slice reaches 53% only with no core margin at all.
       With the flow's margins and halos it lands at 54% to 57%, and sign-off's
       ``utilisation_pct``, which counts the macros, reads 75% to 80%.
     - Utilization is defined as standard-cell area without fill and decap over
       the core less the macros and their halos, on the routed database. The
       slice becomes 1,420 x 1,030 um and the top is derived again. The
       project's script reports both figures, and the ECO's growth separately.
     - The utilization script, in CI on the placed DEF and in ``make signoff``
       on the routed database.
     - covered (52.2% on the routed slice)
   * - DR7
     - medium
     - The slice ports must sit between the macro rows, so the south slices'
       lanes run beside the north slices' lanes and the passthrough. The spine
       carries about 930 bits rather than 600, which is 74% of the Metal2 and
       Metal4 tracks of a 300 um spine.
     - A spine of 400 um (56% of its tracks) and a top of 3,260 x 2,490 um
       (1.31:1).
     - Global route of the top floorplan with the slices' real pins, with no
       overflow and the spine's Metal2 and Metal4 congestion in the run record.
     - covered (no overflow after the tree, run top_route)
   * - DR8
     - medium
     - In one cycle the release engine frees a slot and a dropped arrival frees
       another in the same pool. A single pulse loses a credit for good, and
       after eight such losses the pool is closed and every command on that
       lane hangs.
     - A return counter for each pool, which sends one pulse a cycle.
     - ``test=races`` with drops timed to the cycle a release ends, and the
       check at idle that back-end credits plus occupied slots equal 8 in every
       pool.
     - covered (errors, races)
   * - DR9
     - medium
     - (a) The same sector on both lanes, ending in one cycle, where each check
       misses the other. (b) ``ch_last`` missing on beat 63, so the slot never
       frees and the next sector starts without a credit. (c) ``COMMANDS`` of 32
       with a tag index of 33, which aliases another row.
     - (a) The lanes and the arrivals in flight are compared, the first to
       complete wins and lane 0 wins a tie. (b) The crossbar counts beats and a
       sector ends at beat 63 (its outcome is settled in DR12). (c) The index
       is checked against ``COMMANDS`` at the open and at arrival. Every
       outcome is in the interface specification.
     - ``test=errors``, the build with ``ROB_COMMANDS`` = 32 driven with tags up
       to 0xFF, and the duplicates and drops of the message model.
     - covered (errors; the 32-row build is now the default)
   * - DR10
     - medium
     - (a) In shift mode the register that carries the reset to a slice is a
       scan flop, so shifting a 0 through it resets the slice chains in the
       middle of a load, and after shift the scoreboard holds random bits.
       (b) An APB read of a core register during a core reset hangs on the
       handshake or returns stale data without an error.
     - ``test_mode`` bypasses the output of every register that carries a reset,
       at both levels. After shift both resets and the scoreboard clear are
       required. Core registers answer with ``pslverr`` during a core reset and
       until the crossing is idle.
     - The scan shift simulation through all 21 chains with alternating
       patterns, and ``test=reset_core`` and ``test=reset_both`` with an APB read and write in every
       ``pclk`` cycle of a minimum-length core reset and in the first cycle
       after it.
     - covered (all 21 chains shifted on the routed netlists; reset runs)
   * - DR11
     - high
     - A tag is reused while a slow duplicate from its previous use is still
       being received. The duplicate completes after the new open and is taken
       as the new command's data.
     - An open marks as stale every slot of its command index that is still
       being filled. A stale arrival is dropped and its credit returned.
     - ``test=races`` with an open during a slow duplicate's fill and in the
       cycle of its check, and a reused tag with a slow copy in the message
       model.
     - covered (errors, message model)
   * - DR12
     - high
     - A sector with a bad ``ch_last`` is dropped. Its command then never
       completes, and repeated cases fill the pools with sectors of commands
       that can never finish.
     - The sector is accepted with its framing-error flag and released with its
       error bit set, and the command completes with status bit 1.
     - ``test=errors`` with ``ch_last`` early and missing, each such command
       completing with status bit 1.
     - covered (errors)
   * - DR13
     - high
     - A command opened while the slices still clear the scoreboard after reset
       reads arrival bits left from before the reset.
     - ``CMD_OPEN`` ends with ``pslverr`` until ``READY``, which includes the
       end of every slice's clear.
     - ``test=apb`` with ``CMD_OPEN`` written during the clear, and the reset
       runs with core accesses until ``READY``.
     - covered (apb, reset runs)
   * - DR14
     - high
     - The scanner takes an arrival from the check pipeline that the check then
       drops and extends a run over it. The release engine then finds no slot
       for that sector.
     - A scan sees an arrival only once its bit is written, which happens only
       after the check accepted it.
     - The pipeline model, and ``test=races`` with duplicate and out-of-range
       arrivals landing at the end of a run.
     - partly: races passes, but its timing is swept, not confirmed
   * - DR15
     - medium
     - A run stops at a present sector because its word was read before that
       sector arrived and is not read again. The command stalls for good if no
       later arrival moves its end.
     - After every extension, by the fast path or by a scan, the scanner reads
       the end's word again until the bit at the end is clear. This includes
       arrivals accepted between a read and its result.
     - The pipeline model, and ``test=races`` with arrivals in each cycle
       between a scan read and its result.
     - partly: races passes, but its timing is swept, not confirmed
   * - DR16
     - medium
     - A stale copy of a tag's previous use on lane 0 ends in the same cycle
       as the new use's sector on lane 1. If lane 0 won that tie regardless,
       the new sector would be dropped as a duplicate and the command would
       never complete. Found by the pipeline model.
     - A tie goes to lane 0 only when its arrival is not stale.
     - The pipeline model, and ``test=errors`` with the stale copy ending in
       the same cycle as the new sector and one cycle either side, on every
       slice.
     - covered (errors), which passes on the RTL and both netlists in every
       whole sign-off run of the top
   * - DR17
     - medium
     - A sector whose first beat reaches the slice in the very cycle its
       command is opened is marked stale and dropped with no copy to stand
       in for it. Found by the pipeline model.
     - An open marks stale only slots whose first beat came before it.
     - The pipeline model, and ``test=errors`` sweeping the first beat across
       the open's cycle on every slice and lane.
     - covered (errors), which passes on the RTL and both netlists in every
       whole sign-off run of the top
   * - DR18
     - medium
     - Firmware reads ``SECTOR_COUNT`` and then writes it to clear it, while
       the host port sends a sector every 64 cycles. The value that the clear
       took comes back only on ``prdata`` of the write, which an APB3
       requester does not return, so the events counted between the read's
       capture and the clear's edge are lost. In a zero-delay simulation of the
       crossing alone, 200 such pairs reported 79 of 160 sectors.
     - The interface specification no longer says that a write returns the
       value. It says that APB defines no read data for a write, that a read
       followed by a clear leaves the events between the two edges
       unreported, and that firmware that must see every event takes the
       difference of two reads instead of clearing. A read alias that clears
       would close the gap in the block, and is not in 1.1, which keeps the
       register map of 1.0.
     - Interface specification, section Counter clear. ``test=clear`` checks
       that the value a clear takes plus the count read after it equals every
       event counted, so no event is lost inside the block.
     - fixed in the specification; the events between a read and a clear
       stay unreported, as specified
   * - DR19
     - medium
     - The register table gives the counters the access type RC, which in the
       usual register conventions (IP-XACT and UVM register models) means
       cleared by a read. A register model or driver built from the table
       expects 0 on a second read of a counter, while the block clears only on
       a write and returns the same count again.
     - The access type becomes WC (read as is, cleared by any write), in the
       table and in the sentence that defines it.
     - ``test=apb`` and ``test=clear`` read each counter several times
       against the bench's running count less what each clear took, so a
       read that cleared, or a clear that did not, fails the next read.
     - covered (apb, clear), which pass on 1.1's RTL and both netlists in the
       whole sign-off run of ``rob_top_clear``
   * - SG1
     - medium
     - The first timing table of the released databases at 7.50 ns times the
       port paths from the clock pin or from an ideal clock, not from the
       registers' mean clock arrival that the budgets count from, and so
       points the plan at the wrong paths.
     - ``scripts/endpoint_slacks.tcl`` reads the parasitics, the mode's
       constraints with the budget helper, and the parasitics again, in
       sign-off's order. On the released top it finds sign-off's worst setup
       (-0.469 ns) and its 124 failing endpoints (-16.42 ns in all, sign-off
       -16.51 ns), and on the slice sign-off's 14 endpoints and -0.814 ns.
     - ``make timing-table-133`` on the runs of ``signoff/rob_*_133.toml``
       with ``-D layout`` on the released databases, and sign-off's clocks
       check on the port registers, which passed there (top 0.154 ns, slice
       0.079 ns, at most 0.5 ns) and in the whole runs of 1.2 (top 0.218 ns,
       slice 0.063 ns).
     - covered
   * - SG2
     - medium
     - 1.0's constraints hold 8.47 ns as a literal for every crossing and
       reset bound, so a copy run at 7.50 ns keeps bounds longer than the
       period, and a Gray pointer that changes every core cycle could reach
       its synchronizer in two bits at once.
     - 1.2's constraints set ``core_period`` to 7.50 ns once and take the
       clock period and ``crossing_delay`` from it. Shift mode changes the
       clock's period alone, so every bound stays 7.50 ns in both modes.
     - Sign-off's sdc and constrained checks of ``rob_top_133`` in both modes
       under the limits' 7.50 ns bound (``max_delays_ns=7.5``), on the
       released databases and in the whole run of 1.2.
     - covered
   * - SG3
     - medium
     - An RTL change for speed moves a register or changes a port's cycle,
       and the locked bench, timed in 1.1's cycles, does not notice.
     - Each RTL change is proved equal to 1.1's RTL by the equivalence
       checker, or shown by the locked bench and a directed run where a
       register moves.
     - No RTL change was needed: both levels met 7.50 ns at sign-off with
       1.1's RTL (``grade133/`` holds no RTL patch, only the bench's of SG6).
       1.2's netlists are proved against 1.1's RTL by sign-off's equiv and rtl
       checks.
     - covered, no change made
   * - SG4
     - medium
     - The release run lists a 1.2 miss in ``signoff/pending`` under a row
       that hides it, such as a bench or hold row.
     - Only 7.50 ns timing rows and ``tool:`` rows may name a 1.2
       configuration there.
     - ``signoff/pending`` holds no row of ``rob_slice_133`` or
       ``rob_top_133``, and one ``tool:`` row of the extra-rules copy of the
       top (the latch-up group that sign-off's time-out ended). The locked
       bench's failure at 7.50 ns is not listed, so both configurations
       report it (run record of 1.2).
     - covered
   * - SG5
     - medium
     - A file that 1.0 or 1.1 builds from is edited for 1.2, so that a
       released design no longer builds with its figures.
     - ``tests/cases/release_inputs.sha256`` and, for ``tools/``,
       ``tools/release_inputs.sha256`` list the content of every such file at
       commit ``38f0952``, where 1.2 starts, and
       ``make check-release-inputs`` compares the tree with it.
     - ``make check-release-inputs`` and ``make check-release-inputs-fails``,
       which adds one byte to ``constraints/rob_top.sdc`` in a copy and must
       see that file named; both run in CI.
     - covered
   * - SG6
     - high
     - The clear sweep of 1.1's bench releases its events 89, 89, 22, 21 and
       21 core cycles after a point, and the register file takes the clear
       41 ``pclk`` cycles (820 ns) after the same point, 97 core cycles at
       8.47 ns but 109 at 7.50 ns. At 7.50 ns every event of the six steps
       lands before the clear, and ``test=clear`` fails on every counter
       ("events from sweep step -1 -1 -1 -1 -1").
     - ``grade133/clear_sweep_leads.patch`` counts the ``clk`` edges from the
       point to the ``pclk`` edge that takes the clear, from the two periods
       and the phase that the sweep's wait leaves, and subtracts each
       counter's own distance (8, 8, 75, 76 and 76 cycles). The leads come out
       89, 89, 22, 21 and 21 at 8.47 ns and 101, 101, 34, 33 and 33 at
       7.50 ns.
     - ``make sim-sweep-leads-118``: every run of ``rob_top_clear`` and a
       verbose clear run log the same at 8.47 ns on both benches, line for
       line (``-fails``: the last counter's lead one cycle shorter changes 2
       of the 11 logs). ``make sim-clear-sweep-133`` and sign-off's bench of
       both 1.2 configurations: boundary at step 3 for every counter at
       7.50 ns. Found by the review and left: at 8.47 ns, in 67 of the 407
       phases that the sweep's wait admits (only when it takes the first
       ``pclk`` edge that it looks at), the count is one lower than 1.1's fixed
       lead, where 1.2 keeps the boundary at step 3 and 1.1 moves it to step 2;
       no run of either bench reaches such a phase. The two sector-event leads
       reach zero near 10.65 ns and the test fails from about 11.3 ns (1.1's
       bench fails at 12.0 ns too). Where the clearing ``pclk`` edge falls
       exactly on a ``clk`` edge (5.44 ns, 11.2 ns) the count can come out one
       short and the boundary moves by one step without a failure. At exactly
       10.0 ns both benches stall before the sweep, because every ``pclk``
       edge then has the same phase and the wait never ends.
     - covered at 7.50 ns and 8.47 ns; the limits above are open
   * - AP1
     - medium
     - The release run's lock check finds no lock folder beside a checkout
       that sits elsewhere, and passes on nothing, so the locked limits and
       bench of 1.3 are not judged in the run that releases it.
     - The release checkout is cloned beside the lock folder, where its lock
       check reads the locked files, and the run record shows the lock item.
     - The release run of 1.3, a clean checkout of commit ``3288507`` beside the
       lock folder: its lock check read "0 of 12 locked files are missing or
       changed" on both configurations (run record of 1.3).
     - covered
   * - AP2
     - medium
     - Where 53% is missed after three attempts, a release target that drops
       the utilization check, or runs it at a looser bar, would report 1.3 as
       passing.
     - ``make check-utilization-133r`` runs ``eco/check_utilization.py
       --limit 53.0`` on the routed slice inside ``make owncheck-133r``, and
       nothing lowers or skips it.
     - The check passes on 1.3 at 52.66% and its ``-fails`` rejects 1.2's
       slice at 54.81%. 1.3 met 53%, so the fallback was not needed.
     - covered
   * - AP3
     - medium
     - The slices' savings hide growth in the top's own cells: the first 1.3
       top drew 82.24 mW with its slices, below 1.2's 84.73 mW, while its own
       cells drew 41.09 mW against 1.2's 40.75 mW.
     - ``make check-power-133r`` takes the top's own cells as its figure less
       four slices, against 1.2's recorded figures in ``runs/signoff.csv``,
       and fails unless both the slice and the top's own cells are lower. The
       top's clock leaves now aim at 120 ps, which took its own cells to
       40.04 mW.
     - ``make check-power-133r`` in ``make owncheck-133r``; its ``-fails``
       lowers 1.2's recorded top by 2 mW and must fail on the top's own cells.
     - covered
   * - AP4
     - medium
     - A flow margin is lowered for area without evidence that it is unused,
       and hold or setup then fails at sign-off's corners.
     - A margin changes only with the measured gap between the flow's repair
       and the routed sign-off figure at that corner in both modes, in the run
       record.
     - No flow margin changed in 1.3: the slice keeps 0.15 ns of hold margin
       (+0.114 ns at sign-off) and the top 0.05 ns and its 0.3 ns setup
       margin (run record of 1.3).
     - covered, no margin changed
   * - AP5
     - high
     - A 1.3 make file sets a variable that an earlier release's rule reads,
       so that an earlier target builds differently although none of its files
       changed.
     - 1.3's variables and targets carry 1.3 names. ``make
       check-release-make-133r`` plans every target that ``make help`` listed
       at commit ``9d32ec7`` with ``make -n`` in a clean copy of the tree and
       compares the commands, every variable that a make file sets and the
       recipes' environment with records written from that commit.
     - ``make check-release-make-133r`` and its ``-fails``, a copy with one
       more make file that sets ``GRADE_DIR`` to 1.3's folder, which must be
       named with the ten 1.2 targets it changes; both run in CI.
     - covered
   * - RS1
     - low
     - The row select of 1.3 reads ``group_index`` and ``group_payload`` with a
       three-bit group number, and for 33 to 56 rows (five to seven groups)
       synthesis finds that read able to pass the end of the array. The
       chosen group always has registers, so behaviour is unchanged, but the
       RTL gains an open value that the equivalence proof then treats as free.
     - The second level reads zero-padded copies of the group registers, sized
       to the next power of two. At 32 rows the slice's netlist is the same
       byte for byte with and without the fix.
     - ``make prove-rtl-133r`` (1.3's slice against 1.2's RTL at 32 rows) and
       sign-off's bench. Other row counts are covered only by the review's
       side-by-side runs and proof, not by a test of the project.
     - fixed
   * - BH1
     - medium
     - A head sector left the host port 22 cycles after its last beat when
       another sector of its command ended 1 cycle earlier, and 23 cycles when
       it ended 9 cycles earlier, with nothing else in the block. The arrival check took any accepted arrival of the
       command and any scan result of its row as a move of the run's end, so
       the fast path and the idle bypass were lost.
     - Only an open, a fast-path extension or a scan result that extends marks
       the row as moving, which are the only events that change its run end.
     - ``test=latency_spacing`` (another sector of the head's command 0 to 16
       cycles ahead, on the other lane and on the same lane, at offset 1 and
       2, on every slice): 10 cycles in 1.4, 22 and 23 cycles on 1.3's RTL
       (``make sim-latency-14`` and its ``-fails``).
     - fixed in 1.4
   * - BH2
     - high
     - ``presetn`` alone cleared the read end of the command FIFO at any phase
       of ``clk``, while the dispatcher, which only the core reset clears,
       sampled ``read_valid`` and ``read_data``. With reset tree skew between
       the read pointer and the write pointer's synchronizer, a stale open
       (``entry[0]`` or ``entry[n mod 8]``) was dispatched to a slice, whose
       command then never completed or completed at a wrong length.
       ``rst_n`` alone likewise cleared the write end that the register file
       reads.
     - Each end is reset asynchronously only by its own domain's reset. The
       other domain's reset is taken as data through a two-flop synchronizer,
       which holds that end and clears it at its own edges. The pointer
       synchronizers have three stages, so that the jump of a pointer cleared
       by its own reset arrives no earlier than that hold.
     - The reset skew bench (``make sim-reset-skew-14``): no stale, mixed or
       repeated dispatch in 72 resets a seed on 1.4, 36 to 38 on 1.3's RTL
       (``-fails``). The APB skew model (RC1) covers the write end.
     - fixed in 1.4
   * - RC1
     - medium
     - In the second form of the reset fix the register file's core ready
       input was dropped at once by ``rst_n``. When ``rst_n`` fell within
       about 0.25 ns before a ``pclk`` edge of a waiting counter read,
       ``request`` cleared while ``pready`` still saw the core ready, so
       ``busy`` stayed set and the APB bus hung until ``presetn``. 1.3 had the
       same hang at the edge that ends a counter access's setup phase, through
       the write end's ready that ``rst_n`` cleared at once.
     - The register file's request, busy and response state take only
       synchronized inputs. The flag that ``rst_n`` drops at once, which the
       interface specification needs to refuse an open from the first edge,
       reaches only the ``pslverr`` of a write and the ``READY`` bit of a
       ``STATUS`` read, one register each.
     - ``make sim-apb-skew-14``: the register file's response and control
       registers see such inputs 0.3 ns apart, with ``rst_n`` falling 0.05 to
       1 ns before the edge. No hang in 120 accesses on 1.4, 10 on 1.3
       (``-fails``) and 20 on the second form.
     - fixed in 1.4
