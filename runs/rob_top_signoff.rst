Top whole sign-off run
======================

This is the first whole ``signoff run signoff/rob_top.toml`` (6 threads), on the
top that ``make gds-top`` builds from the frozen RTL (commit ``38f95b2``) around
the slice views of run ``slice_route_32_final``. It was run without
``--record``, so its figures stand here and not yet in ``runs/signoff.csv``.

Most checks pass, DRC and LVS of the merged GDS among them::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    ERROR placement    2 of 3 items passed
            error legal: check_placement gave no verdict
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    FAIL  levels       0 of 1 items passed
    SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: mutants, structure, placement, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.492 ns
   * - hold slack
     - +0.072 ns
   * - clock skew, port skew
     - 0.18 ns, 0.11 ns
   * - top cell area
     - 483,973 um2
   * - static IR drop
     - 10.9 mV (0.91%), fed over the top's TopMetal2 pins; with the slice's 0.05% the sum is 0.96% (``make check-ir-sum``)
   * - power of the workload run
     - 71.9 mW
   * - cells of both levels
     - 79,977

The placement check's timer stops with a vector range error (654 against 653)
on the top, whose rows are cut around the slices and at the spine's foot. The
router's own legal-placement check on the same database finds no violation
(``make check-legal-top``), which stands in for it. The structure check's only
failure was the 16 write-data bits above bit 15, which no register takes; they
are now listed with their reason. The mutants ran on the bench before its new
cases; survivors 21 and 27 have no catching case yet. The level check fails
because the slice's own whole run fails on its mutants.

Rebuilt top with the foot under a blockage
------------------------------------------

The top was built again from a clean checkout of commit ``d4d6793`` (``make
views-slice`` and ``make gds-top`` at 8 threads, 2 and 3 minutes) and judged by a
whole sign-off run at ``-j 8``, which took 75 minutes. Two things changed since
the first run: the spine's foot keeps its rows under a placement blockage
instead of having them cut out, and the slice's Liberty views now read the
parasitics of their own corner (the slow view's wire capacitance is 12% above
nominal, as sign-off times it).

::

    PASS  placement    3 of 3 items passed, 161 s
    PASS  slack        45 of 45 items passed, 234 s
    PASS  drc          3 of 3 items passed, 4462 s
    ERROR lvs          10 of 11 items passed, 966 s
            error inside/rob_slice: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    OPEN  mutants      1 of 2 items passed, 1366 s
    SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: lvs; open: mutants, levels, record

The placement check now gives its verdict and passes, so the foot's rows were
the trigger of its stop, as the small case in ``tests/cases/cut_rows_region.tcl``
shows. The LVS error is one of order: in that clean checkout the slice had not
yet had its own sign-off run, which ``make signoff`` makes first. The slice's run
that followed passed LVS.

=====================  ==================  ==================
figure                 first run           rebuilt
=====================  ==================  ==================
setup, func slow       +0.49 ns            +0.028 ns
hold, func fast        +0.072 ns           +0.030 ns
cell area              478,007 um2         476,478 um2
IR drop                0.91%               0.94%
DRC time               about 9 minutes     74 minutes
=====================  ==================  ==================

Setup fell to 28 ps of margin. The worst path is the crossbar's known one, from
``u_crossbar.free_count`` through a lane's grant to a channel register's
enable, and it does not pass through a slice. Two weak gates with long loads
take most of it::

    Startpoint: u_crossbar.free_count[13]$_DFF_PP0_
    Endpoint: u_channel_reg.g_channel[5].u_buffer.main_data[27]$_DFFE_PP0P_
    5.2812 -> 6.6861   _18074_/Y (sg13g2_a221oi_1)
    6.6861 -> 8.3086   _22082_/Y (sg13g2_nand4_1)
    0.0280   slack (MET)

Why repair left these two gates at their smallest size in this build, where the
first build met by 0.49 ns, is not yet known. The foot's blockage is the one
change of the top's own layout between the two builds. Upsizing them in the
top's ECO, or a setup margin in the top's repair, is the next step; the path is
not yet fixed.
The DRC run took seven times as
long as before, with 8.6 GB against 1.5 GB for its main table, and the checked
GDS grew from 147 to 178 MB. That is not explained yet either.

Recorded run
------------

A second whole run on the same layout, from commit ``1d0d4a9`` with the bench's
directed cases and ``--record`` at ``-j 12`` (70 minutes, DRC 25 of them), wrote
the top's figures into ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 1045 s
    PASS  lvs          10 of 10 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1476 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN rob_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The level check reads the slice's last verdict, which failed only on the pending
row that its own recorded run made stale.
