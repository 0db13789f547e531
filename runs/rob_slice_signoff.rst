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
