Slice whole sign-off run
========================

This is the first whole ``signoff run signoff/rob_slice.toml`` on the frozen
RTL (commit ``38f95b2``), on the layout that ``make views-slice`` builds from it
at 8 threads (17,031 cells after synthesis, 21,431 placed). It was run with
``--record``, so its figures stand in ``runs/signoff.csv``.

Every check passes except the mutants::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      2 of 2 items passed
    FAIL  mutants      0 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
            fail control: 50 % (at least 70), 10 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL rob_slice (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.832 ns
   * - hold slack, fast corner
     - +0.036 ns
   * - cell area
     - 363,412 um2 (52.2% of the core less the macros; sign-off's figure with the macros is 76.0%)
   * - static IR drop
     - 0.56 mV (0.05%), fed over the 20 TopMetal1 pin shapes of each rail
   * - power of the workload run
     - 9.40 mW
   * - coverage
     - 99.6% of lines, 98.8% of branches

Two runs came before this one. The first, on the RTL before the row-select fix,
failed gatesim from a random start and could not start the mutants, because the
RTL as read by the mutation check stalled the workload run: the row select's
padded groups (4 to 7 of 8 with 32 rows) were written only by the reset, and
synthesis left those bits undriven. The fix loads every group register each
cycle (commit ``38f95b2``). The gatesim failure was the bench judging the ports
at the first clock edge of a reset that was already low at a random start; the
bench now judges from the second edge. The first run was stopped during the
decks' extra rules, which now are left out as at a release.

The mutants fail because the slice's own bench entry lists only the workload
run, so directed cases for duplicates, stale copies, framing errors and resets
do not count there. The survivors (for example a held duplicate on the same lane
and the frame bit of a reused row) are the next work of the bench.

Rebuild from a clean checkout
-----------------------------

The slice was built again from a clean checkout of commit ``d4d6793`` and judged
by a whole sign-off run at ``-j 6`` (17 minutes). Its layout figures are those of
the first run to the last digit: setup +0.832 ns, hold +0.0355 ns, 363,412 um2 of
cells, 1,271,755 um of wire, IR drop 0.047%. DRC and LVS pass. Two checks do not:

::

    OPEN  mutants      1 of 2 items passed, 995 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    FAIL  record       14 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_release_latency_cycles
            fail power_mw: 11.713, recorded as 9.4023 (within 0.188)

Power moved although the layout did not. Its activity comes from the bench,
which changed after the recorded run, and the cause was not examined further.
The next whole run is made with ``--record``.

A whole run with ``--record`` on commit ``b347484``, with the bench's directed
cases, passed 29 checks, mutants among them (29 of 30, and 16 of 20 in control
logic), and renewed the slice's row of ``runs/signoff.csv``. It failed only on
the pending row for the record that it made stale, and that row was removed.

Release run
-----------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``03b8733`` (``build/`` empty) rebuilt the slice to GDS and its views
in about 15 minutes, and its sign-off run took 14 minutes::

    PASS  drc          3 of 3 items passed, 653 s
    PASS  lvs          11 of 11 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 835 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its routed DEF is byte-identical to that of the rebuild above, and so are its
figures: setup +0.832 ns, hold +0.0355 ns, 363,412 um2 of cells, IR drop 0.047%,
power 11.71 mW, clock skew 0.096 ns, port skew 0.050 ns. Mutants caught 29 of
30 (96.7%) and 16 of 20 in control logic (80%). The survivors are 29, 95, 99,
101 and 106, listed with their reasons in the bench's record.

Not checked in this run: the kit's extra DRC rules, which a release of over
10,000 cells leaves out, metal density, and the insides of the SRAM macros,
which DRC and LVS take as black boxes. The equivalence of the routed netlist
with the RTL rests on random simulation for 25 of 10,485 compare points (the
CRC register bits), as the rtl check notes.

The five survivors, with what a catching case would need as we read them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 29
     - lane 1's command bit 5 held at 1 in the same-cycle open compare
     - Only a lane 1 sector that ends in the very cycle its command is opened
       again loses its stale mark. The bench's sweep of the open's cycle does
       not catch it, and why is not yet known.
   * - 95
     - slot 15 never freed
     - The slice then works with 15 slots. A case must fill all 16 slots after
       slot 15 has been used once and check that the sixteenth sector is taken.
   * - 99
     - the output register loads only while the host is ready
     - ``out_valid`` then waits for ``out_ready``, which the stream protocol
       forbids. A case must hold ``out_ready`` low before the first beat and
       check that ``out_valid`` still rises.
   * - 101
     - a collided scan read may still extend a run
     - The collided read is always scanned again, so the run is extended from
       an old word at most one scan early. Not analysed further.
   * - 106
     - slot 15's guard is also loaded at allocation
     - The guard is read only after the arrival loads it again, so we take this
       one to be equivalent in function. Sign-off's mutant check did not prove
       it.

Signed-off run
--------------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``c668c39`` rebuilt and judged the slice again, with the same layout and
figures::

    PASS  lvs          11 of 11 items passed, 738 s
    PASS  drc          3 of 3 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 975 s
    SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, which is
why 29 checks pass here against 30 in the release run.

Release 1.0
-----------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``6e74af3`` rebuilt the slice (its routed DEF byte-identical to those of the two release runs
before it) and judged it in 8 minutes::

    PASS  drc          3 of 3 items passed, 352 s
    PASS  lvs          11 of 11 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.832 ns, hold +0.036 ns, 363,412 um2 of cells and 11.71 mW, as recorded.
The release runs of commits ``f0ce87b`` and ``a1703ff`` before it gave the same
figures and verdict. Mutants
caught 29 of 30 and 17 of 20 in control logic: the bench's new host stalls catch
99, which left the output register waiting for ``out_ready``. Only the stall
from beat 60 shows it, where the merge holds the last two beats and the slice's
own output is empty, so a fifth beat overwrites the first.

The four survivors, as we now read them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 29
     - lane 1's command bit 5 held at 1 in the same-cycle open compare
     - With 32 commands that bit is never set, so the compare never matches
       for lane 1. A tag may be opened again only after its completion, when
       its last sector has left, so the arrival is dropped by the rule for
       closed tags, with the same count and credit. It differs only when an
       open tag is opened again, which the specification leaves undefined.
   * - 95
     - slot 15's freed flag held at 0 in the stale-mark logic
     - Our earlier reading (slot 15 never freed) was wrong: only the stale
       flag sees the change. It differs only when slot 15 is freed and marked
       stale in the same cycle, and a freed slot is always a held one while a
       marked one is still filling, so we take it to be equivalent.
   * - 101
     - a collided scan read may still extend a run
     - A collided read returns the old word, which can only lack bits still
       being set, and clears always lie below the pick pointer, so a run
       extended from it is still right.
   * - 106
     - slot 15's guard also loaded at the first beat
     - The guard is loaded again at arrival and read only when the held slot's
       release starts.

These readings are ours; the mutant check proved none of them equivalent.
