The top's mutants (release 1.5)
===============================

Release 1.4 passed every sign-off check of both levels but the top's mutants:
the bench caught 24 of the 30 mutants drawn over the top's modules, against the
bar of 26. Release 1.5 answers two of the six survivors, one by taking out
logic that serves no function and one by a test, and lays the top out again.
The slice is 1.4's, unchanged. The configurations are
``signoff/rob_slice_15.toml`` and ``signoff/rob_top_15.toml``, which include
1.3's locked limits, the RTL and bench are 1.4's with the patches in ``r15/``,
the top's layout settings are ``flow/rob_top_15``, which includes 1.4's, and
the build is ``make signoff-15``.

Two terms of the counter start
------------------------------

Survivor 19 of 1.4 was ``draining`` stuck at 0 in the register file's counter
start, ``decode && !request && !draining && counter_address && ready_bit``,
with ``decode = apb_psel && !busy``. ``busy`` is set at the decode that raises
``request`` and falls only at the edge after ``apb_pready``, and ``apb_pready``
stays low while ``request`` or ``draining`` is 1, up to the edge that clears
it. So ``busy`` is 1 in every cycle in which either is 1, ``decode`` is 0
there, and the two terms never change the counter start. 1.5's RTL
(``r15/rtl_counter_start.patch``) reads ``decode && counter_address &&
ready_bit``. We found no other condition of the register file that ``busy``
implies in this way: the ``if (request) ... else if (draining) ... else if
(decode)`` chain of the response registers is the same implication in another
form, but it picks which of three branches acts and gives no term to remove.

With this change alone the bench passed every run, and the mutant check drew
``counter_address`` stuck at 1 in ``decode && counter_address`` where 1.4's
draw had the drain term. The ``apb`` run catches it: 25 of 30 (run
``mutants_top_15_rtl_only``, ``signoff run signoff/rob_top_15.toml --only
lock,design,bench,mutants`` on 1.4's bench).

The access after ``presetn``
----------------------------

Survivor 20 of 1.4 leaves the first stage of the APB side's reset synchronizer
(``u_reset_ctrl.u_apb_sync.stage1``) out of reset. Stage 1 then keeps its 1
through ``presetn``, and the APB side leaves reset one ``pclk`` edge early.
The specification allows an access right after ``presetn`` to be held for up
to two cycles, so the bench allowed two and did not see it. In simulation the
RTL gives one exact figure: an access whose setup phase ends at the second
``pclk`` edge after the rise meets a register file still held by the
synchronizer, which takes the transfer in its access phase and answers after
exactly one wait state. With the fault it answers with none.

The bench's ``reset_apb`` run (``r15/bench_apb_release.patch``) now asserts
``presetn`` alone 80 times, for 119 to 139 ns, so that it rises at a point in
each eighth of the ``pclk`` period, and starts an access at the first ``pclk``
edge after each rise: ``ID``, ``STATUS`` and ``CMD_OPEN`` reads, a valid open
and one of length 0, a write to ``ID`` or ``STATUS``, a write and a read of an
unused address, a counter read and a counter clear. Each must take exactly one
wait state and end with the RTL's ``pslverr``. ``READY`` is still 0 in that
cycle, so the open and the counter accesses end with ``pslverr`` and no
handshake, and ``check_counters`` then confirms that no clear was applied.
``make sim-apb-release-15-fails`` runs ``reset_apb`` on a copy of 1.5's RTL
with the fault (``tests/cases/apb_sync_stage1_no_reset.py``), which fails:

.. code-block:: text

   BENCH FAIL cycle 38177: 286334.1 ns: ID read in the first pclk cycle after presetn
     (rise 0.8 ns after a pclk edge, setup 1.5 ns after a clk edge) took 0 wait states, expected exactly 1
   BENCH FAIL stopping after 25 errors

On 1.4's RTL the new bench passes every run, as on 1.5's. The bench's run time
grew by about 0.1 s (``make sim-15``: 22 s for the 11 runs).

.. list-table:: The top's mutant check on the sources (``make mutants-top-15``)
   :header-rows: 1

   * - sources
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors of the draw over all modules
   * - 1.4
     - 24 of 30
     - 18 of 20
     - 0, 4, 11, 19, 20, 29
   * - 1.4 bench, 1.5 RTL
     - 25 of 30
     - 18 of 20
     - 0, 4, 11, 19 (the first stage), 29
   * - 1.5
     - 26 of 30
     - 18 of 20
     - 0, 4, 11, 29

The draw changed with the counter start, so the numbers after 18 moved: the
synchronizer's first stage is 19 in 1.5's draw, and 21 is the new
``counter_address`` mutant. The four survivors are 1.4's, read in 1.4's
pending row: 0 adds rescans of a row only, 4 records a slot's offset at the
sector's first beat instead of its last, which the specification holds the
same, 11 leaves a slice's ready flag to clear at the first clock edge of the
reset, and 29 gives the slices the ``rst_n`` pin instead of its registered
copy, which sends the first credit three cycles earlier, still within the
specification's bound. The control draw keeps 1.4's survivors 91 and 108,
which only add rescans.

Layout and sign-off
-------------------

The top was synthesized again from 1.5's RTL and laid out on 1.4's settings
from the floorplan on, in one run of ``make views-15`` at 8 threads; no ECO was
made, so 1.5 brings no ECO scripts or patches. The 1.4 slice was rebuilt in the
same run with a synthesized netlist and routed DEF byte-identical to 1.4's
recorded build. Synthesis gave the top 18,345 cells (1.4: 18,548), with an
estimated area 0.4% larger.

The first 1.5 top failed one sign-off check, electrical, in every mode and
corner:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 9 (at most 8)

The tree builder had left the command queue's eight clock gates on the
``pclk`` port's net beside the tree's root buffer, and the flow's report after
the tree already showed it (``pclk 8 9 -1 (VIOLATED)``). In 1.4 the same step
had put the gates under the root buffer. The top's hook after the tree
(``flow/scripts/top_clock_ports.tcl``, named in ``flow/rob_top_15``) now moves
every load of a clock port's net that is not a buffer behind one
``sg13g2_buf_8`` of its own, at the loads' centre, when the net has more than
8 loads, and then runs 1.4's repair against the tree. On the rebuild it moved
8 of 9 loads, and sign-off passed.

.. list-table:: 1.4 and 1.5 (recorded sign-off runs, ``make owncheck-15``)
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5, first top
     - 1.5
   * - sign-off verdict, top
     - FAIL (mutants)
     - FAIL (electrical)
     - PASS, 31 checks
   * - setup, slice and top (ns)
     - +0.121, +0.644
     - +0.121, +0.843
     - +0.121, +0.622
   * - hold, slice and top (ns)
     - +0.080, +0.055
     - +0.080, +0.054
     - +0.080, +0.057
   * - flat timing, register paths, setup and hold (ns)
     - +0.106, +0.061
     - +0.106, +0.076
     - +0.106, +0.068
   * - top: placed cells, cell area (um2)
     - 28,923, 506,909
     - 29,101, 511,118
     - 29,152, 512,541
   * - top: hold buffers, share of cell area
     - 2.08%
     - 1.38%
     - 2.58%
   * - static IR drop, slice plus top
     - 0.99%
     - 0.95%
     - 0.89%
   * - power: slice, top's own cells, top with slices (mW)
     - 10.30, 40.25, 81.43
     - 10.30, 40.28, 81.47
     - 10.30, 40.16, 81.35
   * - ``clk`` and ``pclk`` insertion of the top's slow model (ns)
     - 2.44, 0.63
     - not built
     - 2.23, 0.65
   * - top mutants, all and control
     - 24 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The power figures rest on the SRAMs' typical views and are estimates. The
top's hold buffers grew from 616 to 1,019 between the two 1.5 tops. The hook
adds one buffer's delay to the gated branch of ``pclk``, and the flow inserted
188 hold buffers after the tree against 159 in 1.4, so most of the growth came
in the repairs at global route, which we did not trace further. It stays far
under the 10% limit.

Sign-off and the release run
----------------------------

The recorded runs on the build of commit ``f66e6f2`` (``make signoff-15
SIGNOFF_J=6 THREADS=8 SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS on
``rob_slice_15`` (30 checks) and ``rob_top_15`` (31 checks). Their first
``make owncheck-15`` failed three checks, the ``-fails`` cases of the power,
insertion and edge checks, which were 1.4's targets and read 1.4's top, which
a build of 1.5 does not make. 1.5 now has its own (commit ``81a3313``), each
rejecting its bad input.

The release run, ``make signoff-15 SIGNOFF_J=6 THREADS=8
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``81a3313`` cloned
beside the lock folder, built 1.5 from nothing in 72 minutes. Its synthesized
netlists and routed DEFs of both levels are byte-identical to the recorded
build's. The lock check read "0 of 12 locked files are missing or changed".

.. code-block:: text

   SIGNOFF PASS rob_slice_15: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rob_top_15: 32 passed; not applicable: rebuilt, faults

All 40 own checks passed, and the flow's final timing matches sign-off's
worst slacks (top +0.37 ns at the slow corner with the flow's own ``scan_en``
and ``test_mode`` paths, +0.623 ns without them, against sign-off's
+0.622 ns).

Extra DRC rules
---------------

The notice to try every ``tool:`` row again met the same sign-off version
(1.6d) that had made 1.4's rows. ``make drc-extra-14
R14_DRC_CONFIGS=rob_top_14 DRC_THREADS=3 R13_DRC_PATIENCE=2``, from commit
``911ebc9`` on 1.4's recorded build, ran every group to the end in 11,993 s,
latch-up included. The deck still wrote the ten M4.d markers on the Metal4 pin
shapes of ``u_slice0`` into its report, but sign-off counted no violation and
failed only on 1.4's pending rows, under which nothing failed any more:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 11993 s
           fail pending/rule/LU.c: nothing fails under the pending row rob_top_14-extra:drc:rule/LU.c: remove the row
           fail pending/rule/LU.c1: nothing fails under the pending row rob_top_14-extra:drc:rule/LU.c1: remove the row
           note: nothing fails under the pending row rob_top_14-extra:drc:rule/M4.d in signoff 1.6d: remove the row if its fault is mended

The three rows of ``rob_top_14-extra`` are removed, so the whole 1.4 top
passes the kit's extra rules. 1.1's M4.d row and 1.2's whole-top row were not
tried again: each needs a whole-top run of over three hours, and 1.1's top a
rebuild first, which did not fit before 1.5 landed.

The run on the 1.5 top (``make drc-extra-15 DRC_THREADS=3
R13_DRC_PATIENCE=2``) started at the same time as the recorded sign-off run of
the slice, which empties its folder first. Sign-off then found no passed run
of the slice and checked the merged top with the slices' layout in it (a GDS
of 187 MB against 154 MB for 1.4's run with black boxes), so every group took
longer: 78 minutes for one that took 14 on 1.4. With three runs on the
machine, the group of the extra front-end rules reached 16.8 GB and was
killed at the memory limit::

   Out of memory: Killed process 23975 (klayout.bin) total-vm:22454724kB, anon-rss:16845908kB

The run was stopped when 1.5 landed. By then the main deck's front-end and well
groups and four of the six groups of the extra rules, the one that holds M4.d
among them, had finished with no marker. The latch-up group had run for 3 h
41 min without a result, and the main deck's back-end group and its tiled
rules had not finished, so the whole 1.5 top is not judged by the extra rules. The 1.5 slice is
1.4's, which passes every extra rule alone. ``make drc-edges-15`` passed on
the 1.5 top with no marker more than 1 um from the band's cut lines, and
``make check-metal-area-15`` finds the ten Metal4 landings at 0.1449 um2 or
more, as in 1.4.

What failed or went unchecked
-----------------------------

* The first 1.5 top failed sign-off's electrical check (above), and its own
  checks were stopped in the strict antenna check once the cause was found.
* The first ``make owncheck-15`` failed on three ``-fails`` cases that read
  1.4's top (above).
* The two skew benches run on the RTL alone, as in 1.4.
* The growth of the top's hold buffers after the clock port hook was not
  traced past the flow's step counts.
* The kit's extra DRC rules were not judged on the whole 1.5 top (Extra DRC
  rules), and 1.1's and 1.2's ``tool:`` rows were not tried again.
* Density rules have not run, and the block carries no metal fill.
