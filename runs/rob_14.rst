Two fixes of 1.3 (release 1.4)
==============================

Release 1.4 is 1.3's design with two defects fixed, laid out anew at both
levels on 1.3's settings, limits, outlines and pins. The configurations are
``signoff/rob_slice_14.toml`` and ``signoff/rob_top_14.toml``, which include
1.3's locked limits. The RTL and bench are 1.3's with the patches in ``r14/``,
the constraints are 1.2's (``constraints/grade133``), the layout settings are
in ``flow/rob_slice_14`` and ``flow/rob_top_14``, which include 1.3's, and the
build is ``make signoff-14``. Releases 1.0 to 1.3 share the RTL of both defects
and stay as released.

The head behind the scanner
---------------------------

A head sector whose command had another sector land just before it left the
host port 22 or 23 cycles after its last beat, with nothing else in the block.
The arrival check compares each arriving sector's offset with its row's run
end, and the fast path of the next cycle extends the run at once when the
sector sits at the end, unless the row was marked as moving. 1.3 marked the
row whenever an arrival of the same command had been accepted in the cycle
before (the other sector 1 cycle ahead on ``ch_``) or the scanner delivered a
result for the row (9 cycles ahead, when the other sector's scoreboard set had
landed and sent the row back to the scanner). Neither moves the end unless it
extends the run, but both took the fast path and the idle bypass away from the
head, which then waited for its own scoreboard set and a scan.

The command table changes a row's run end only for an open, a fast-path
extension or a scan result that extends, so 1.4 marks the row for exactly
those (``r14/rtl_fast_path.patch``). The new bench run ``latency_spacing``
(``r14/bench_latency_spacing.patch``) sends another sector of the head's
command 0 to 16 cycles ahead of the head, on the other lane and on the same
lane (from 1 cycle, since one lane takes one beat a cycle), at offset 2 and at
offset 1, on every slice, 264 heads in all, and counts the worst in
``FIGURE release_latency_cycles``.

.. list-table:: Head latency in ``latency_spacing`` (``make sim-latency-14`` and its ``-fails``)
   :header-rows: 1

   * - RTL
     - other sector 1 cycle ahead
     - 9 cycles ahead
     - every other spacing
     - verdict
   * - 1.3
     - 22 cycles
     - 23 cycles
     - 14 cycles or fewer
     - BENCH FAIL, in all 16 sweeps (slice, lane form, offset)
   * - 1.4
     - 10 cycles
     - 10 cycles
     - 10 cycles
     - BENCH PASS

Sign-off's bench runs ``latency_spacing`` with the others on the RTL and on
the netlists of both levels. On 1.3's top, sign-off's bench and gate-level
checks of a copy of ``rob_top_133r`` whose bench is ``latency_spacing`` alone
fail on the RTL and on the synthesized and final netlists alike, with 22
cycles at 1 edge and 23 at 9 (``make sim-latency-14-fails-netlists``, after
``make views-133r``). The slice's synthesis came out 62 cells smaller
(16,927 against 16,989).

``presetn`` alone and the dispatcher
------------------------------------

In 1.3 either reset cleared both ends of the command FIFO through
``any_rst_n = rst_n & presetn``, asserted at once on both clocks. ``presetn``
alone therefore cleared the read pointer and the write pointer's synchronizer
at any phase of ``clk``, while the dispatcher, which only the core reset
clears, sampled ``read_valid`` and ``read_data`` at every edge. Zero-delay
simulation clears those flops at one instant and cannot show the fault. With
reset tree skew an edge inside the window dispatches ``entry[0]`` or
``entry[n mod 8]``, an open written earlier, and the slice that takes it loses
the command. In the same way ``rst_n`` alone cleared the write end, whose ready
and full the APB register file reads.

In 1.4 (``r14/rtl_reset_crossing.patch``) each end is reset asynchronously
only by its own domain's reset. The other domain's reset is taken as data
through a two-flop synchronizer (``u_apb_running_sync`` on ``clk``,
``u_core_running_sync`` on ``pclk``), which holds that end, masking
``read_valid`` or ``full`` and dropping the write end's ready, and clears its
pointer at its own edges. A pointer cleared by its own reset jumps by more
than one Gray step, so the pointer synchronizers have three stages: the jump
reaches the other side no earlier than the reset itself through the two-flop
synchronizer, which masks the comparison from then on.

The reset skew bench (``r14/rob_reset_skew_tb.sv``) writes 5, 13, 21 or 27
opens, lets the core take them or keeps one waiting, and asserts ``presetn``
alone for 100 to 130 ns at a random phase, with the asynchronous reset of one
group of the FIFO's flops held back by 0, 1 or 2 edges (the read pointer
first, the synchronizer first, or the write end late). It fails on any
dispatch that matches no written open, or repeats one.

.. list-table:: Reset skew bench, 72 resets a seed (``make sim-reset-skew-14`` and its ``-fails``)
   :header-rows: 1

   * - RTL
     - stale or repeated dispatches, seeds 1 to 3
   * - 1.3
     - 36, 38, 37
   * - 1.4
     - 0

One line of the 1.3 log::

   3346.300 ns: STALE in round "case 1, 5 opens, SYNC_LATE, 1 edges": slice 1 got open 5 (tag 05, length 1, FIFO entry 0 of round "case 1, 5 opens, SYNC_LATE, 1 edges") again

The refusal of an open during ``rst_n``
---------------------------------------

The first form of the reset fix gave the register file only synchronized
signals. The locked bench's ``reset_core`` run then failed three times::

   BENCH FAIL cycle 4836: 36282.6 ns: CMD_OPEN whose setup phase ended 4.8 ns after the reset was asserted did not end with pslverr

The specification ends such an access with ``pslverr`` from the first ``pclk``
edge of ``rst_n``, which a two-flop synchronizer cannot do. A reset
synchronizer of ``rst_n`` on ``pclk`` (``u_core_alive_sync``) was added and
its flag put into the register file's core ready. The review of this second
form (design review, RC1) showed that this splits the register file's state: with
``rst_n`` falling within about 0.25 ns before the edge of a waiting counter
read, ``request`` cleared while ``pready`` still saw the core ready, and the
APB bus hung until ``presetn``. 1.3 had the same hang at the edge that ends a
counter access's setup phase, through the write end's ready. In the released
1.4 the register file's request, busy and response state take only
synchronized inputs again, and the flag reaches two registers alone, the
``pslverr`` of a write and the ``READY`` bit of a ``STATUS`` read.

The APB skew model (``r14/apb_skew.py`` and ``r14/rob_apb_skew_tb.sv``) writes a
copy of the register file whose response registers take the inputs that
``rst_n`` changes at any phase 0.3 ns later than its control registers, or the
other way round, and drops ``rst_n`` 0.05 to 1 ns before the edge of a waiting
counter read or clear and of the setup phase of a read, a clear, a
``CMD_OPEN`` and a ``STATUS`` read, 120 accesses in all.

.. list-table:: APB skew model (``make sim-apb-skew-14`` and its ``-fails``)
   :header-rows: 1

   * - RTL
     - inputs modelled
     - hung accesses of 120
     - without skew
   * - 1.3
     - ``open_ready``, ``open_full``
     - 10
     - 0 of 60
   * - second form (``core_ready`` dropped at once)
     - ``core_ready``
     - 20
     - 0 of 60
   * - 1.4
     - ``core_alive``
     - 0
     - 0 of 60

The crossing check passes on both levels. The reset entry of ``rob_top_14``
reads that each reset is asserted only into its own domain and reaches the
other as data through a two-flop synchronizer, and that ``u_core_alive_sync``
reaches only the ``pslverr`` of a write and the ``READY`` bit of a ``STATUS``
read. It was reworded after the recorded run. The pointer entry names three
stages.

The layout
----------

Both changes alter logic inside the arrival check and the reset nets of the
command FIFO, and the top gains ten registers, so we built both levels again
from synthesis on 1.3's settings rather than patching 1.3's netlists. The slice
came out of the flow at its first attempt with SIGNOFF PASS.

The first top on 1.4's released RTL (top_14_first in the table of runs)
passed every check but the mutants (below) and ``levels`` (the slice's run of
that moment had no record), with setup +0.209 ns, hold +0.052 ns and
82.016 mW with its slices. Its figures here come from that run's report, which
the later record run of the released top replaced in the build. Its own cells
drew 40.83 mW, over the 40.75 mW of 1.2's top that 1.3 had to stay below. Sign-off's power check of the
rebuilt 1.3 top gave 40.035 mW for comparison, and the split showed where:

.. list-table:: The top's own power by kind (mW, workload run)
   :header-rows: 1

   * - top
     - clock
     - sequential
     - combinational
     - own cells
   * - 1.3 (rebuilt this release)
     - 9.192
     - 21.914
     - 8.928
     - 40.035
   * - first 1.4 top
     - 9.854
     - 21.926
     - 9.052
     - 40.832
   * - 1.4 top
     - 9.316
     - 21.897
     - 9.036
     - 40.249

The tree builder, with the same flags as 1.3 (leaves aiming at 120 ps), had
built 677 buffers with 536 leaves of ``sg13g2_buf_4`` driving 8 registers
each, where 1.3's tree had 948 with 742 leaves, mostly ``sg13g2_buf_2``
driving 5 or 6. Nothing in the RTL change explains it (the top has 4,214 clock
registers against 4,210). Naming ``sg13g2_buf_2`` as the leaf cell
(``-sink_clustering_buffer``, set in ``flow/rob_top_14/config.mk``) gave a tree of 1,035
buffers with 798 leaves of 5 or 6 registers, 0.54 mW less clock power, and
setup +0.644 ns. A trial at 4 threads in a folder of its own was judged by
sign-off's power, clocks, slack and electrical checks (``-D layout``), and the
rebuild at 8 threads came out with the same DEF.

Figures
-------

.. list-table:: 1.3 against 1.4, from the recorded sign-off runs and ``make owncheck-14``
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup slack, slice and top (ns)
     - +0.045, +0.755
     - +0.121, +0.644
   * - hold slack, slice and top (ns)
     - +0.114, +0.054
     - +0.080, +0.055
   * - flat timing, register paths, setup and hold (ns)
     - +0.030, +0.038
     - +0.106, +0.061
   * - synthesized cells, slice and top
     - 16,989, 18,549
     - 16,927, 18,544
   * - placed cells, slice and top
     - 20,520, 28,769
     - 20,624, 28,923
   * - cell area, slice and top (um2)
     - 366,298, 502,377
     - 367,213, 506,909
   * - partition utilization
     - 52.66%
     - 52.79%
   * - hold buffers, slice and top
     - 2.22%, 1.98%
     - 2.24%, 2.08%
   * - static IR drop, slice plus top
     - 1.28%
     - 0.99%
   * - power, slice, top's own cells, top with slices (mW)
     - 10.29, 40.04, 81.19
     - 10.30, 40.25, 81.43
   * - mutants, slice and top (all, control)
     - 29 of 30 and 17 of 20, 26 of 30 and 20 of 20
     - 29 of 30 and 17 of 20, 24 of 30 and 18 of 20
   * - release latency, worst of the bench
     - 10 cycles (23 with ``latency_spacing``)
     - 10 cycles

The slice's worst setup path is still the SRAM read of the scoreboard. The
top's worst setup path runs from the crossbar's ``first`` flags to a lane
register, and its worst hold path from ``ch_data`` into a channel register at
the fast corner, as in 1.3. The power figures rest on the SRAMs' typical
Liberty views and are estimates.

The mutants of the top
----------------------

The top's mutant check catches 24 of the 30 mutants drawn over all modules,
against a bar of 26, and 18 of 20 in control logic (bar 14)::

   FAIL  mutants      1 of 2 items passed, 845 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The draw follows each expression's text, and with the changed modules the
top's draw is not 1.3's. We read each of the six survivors against the
specification:

* 0 (and the control draws 91 and 108, the same kind) marks a scoreboard row
  for a rescan when another row is written. Rescans cost the scanner a few
  cycles and change no sector, order or status.
* 4 stores a slot's offset at the sector's first beat instead of its last.
  The specification holds the offset the same on every beat.
* 11 drops the reset of a slice's ready flag, which then clears at the first
  clock edge of the reset from the cleared scoreboard.
* 19 drops the drain from the counter start, which ``busy`` already blocks
  while a counter access drains.
* 20 drops the reset of the first stage of the APB reset synchronizer, which
  releases the APB side one ``pclk`` cycle earlier, within the two cycles that
  the specification allows an access that starts just after ``presetn``.
* 29 gives the slices the ``rst_n`` pin instead of its registered copy. The
  first credit then comes 259 cycles after ``rst_n`` rises instead of 262,
  both within the specification's 256 to 300. These two figures come from one
  ``reset_core`` run each on copies of the RTL, with and without that change,
  and of the bench with a line that prints the first credit's cycle. The
  copies are not kept in the tree.

A run of the mutant check alone with sign-off's patience of 2, which gives
its equivalence proofs twice the time, drew and caught the same. The top
therefore stays open on the item ``rob_top_14:mutants:all`` in
``signoff/pending``, and 1.4 is not signed off. The slice catches 29 of 30 and
17 of 20, as in 1.3.

Sign-off and the release run
----------------------------

The recorded runs of ``rob_slice_14`` and ``rob_top_14`` (``--record``) gave
SIGNOFF PASS on the slice (30 checks) and 30 passed checks on the top, which
failed only its mutants. ``make owncheck-14`` passed all 35 of its checks on
that build, the strict antenna check of the top's merged GDS in 25 minutes.

The release run, ``make signoff-14 SIGNOFF_J=6 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``bd00c50`` with an
empty ``build/``, cloned beside the lock folder, took 83 minutes. Its lock check
read the locked files on both levels ("0 of 12 locked files are missing or
changed"). Its synthesized netlists and routed DEFs and netlists are
byte-identical to those of the recorded build. From its logs::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rob_slice_14: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1298 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rob_top_14 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The release bars let no pending row stand, so the top's open mutants item
fails there. All 35 own checks of 1.4 passed in that run, and the flow's final
timing (``make report-final-14``) equals sign-off's at both levels. Later commits move the top's leaf slew and leaf
cell from the make file into the top's layout settings, where a rebuild of the
top gave the same DEF and netlist, and give the two skew benches one shared
instance of ``rob_top``, with the same verdicts.

Extra DRC rules
---------------

Sign-off leaves the kit's extra rules out of blocks of over 10,000 cells, so
they ran outside the release run, each as a sign-off ``drc`` check of a copy of
the configuration with the extra rules on (``make drc-extra-14``). On the 1.4
slice they passed, 3 of 3 items and 862 rules with no marker, in 3,217 s while
other runs shared the machine. The kit's rules across the slices' edges
(``make drc-edges-14``) passed on the merged top GDS, with no marker more than
1 um from the band's cut lines and 940 markers at them, each touching one.

On the whole 1.4 top, with patience 2 and its groups four at a time, every
group but latch-up had finished when 1.4 landed. The main rules gave no
marker, and the extra rules gave ten, all M4.d (Metal4 area at least
0.144 um2), from the group that took 223 s::

   Number of DRC errors for maximum rule set: 10

Nine are 0.21 x 0.29 um shapes between x = 1429.335 and 1429.545 um and y =
961.655 and 984.625 um, 0.0609 um2 each, and one is 0.20 x 0.52 um at
(1428.86, 938.745) um, 0.1040 um2. They are Metal4 pin shapes on the east
edge of ``u_slice0``, which the check reads as a black box. Measured in the
merged GDS, where the slice's metal goes on, the ten shapes hold 0.1449 to
0.7329 um2 (``make check-metal-area-14``, whose ``-fails`` case finds nothing
at those points once the slices are taken out). 1.1's top had one marker of
this kind, listed as a ``tool:`` row, and these are listed the same way. The
group of the extra front-end rules took 7,741 s, against 6,006 s on 1.3. The
latch-up group (LU.c, LU.c1), which took 10,523 s on 1.3, had no result after
2 h 49 min and was stopped so that 1.4 could land. The run repeated in full
after 1.4's release passed every rule (run record of 1.5, Extra DRC rules).

What failed or went unchecked
-----------------------------

* The first form of the reset fix refused nothing during the first ``pclk``
  cycles of ``rst_n`` and failed the locked bench's ``reset_core`` run three
  times. The second form hung the APB bus in the review's skew model (RC1). A
  whole sign-off run of the top on the second form was stopped when the review
  reported it. Both are described above.
* The first 1.4 top drew 0.08 mW over 1.2's top in its own cells. Why the tree
  builder picked larger leaves for it than for 1.3 was not traced further; the
  leaf cell is now named.
* The top stays open on its mutants (above), so 1.4 is not signed off.
* The reset skew bench and the APB skew model run on the RTL alone, because
  their forces and the skewed copy name the RTL's nets and registers. They
  model skew as whole groups held back by whole edges, or two register groups
  0.3 ns apart, and do not model skew between single bits of a pointer,
  metastable settling, or skew at the release of a reset. The APB model takes
  ``pclk`` as free-running. ``latency_spacing`` runs on the netlists in
  sign-off's bench.
* The whole-top run of the kit's extra DRC rules on 1.4 was first started with
  two threads, which ran the extra deck as one process, and was stopped after
  95 minutes to run its groups four at a time, as for 1.3. Its latch-up group
  was stopped without a result (Extra DRC rules).
* Density rules have not run, and the block carries no metal fill.
