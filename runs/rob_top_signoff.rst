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

Cause of the setup drop
~~~~~~~~~~~~~~~~~~~~~~~

Neither gate exists in a larger size in the kit, so repair can only buffer or
rebuild around them. ``_18074_`` stands just east of the foot and drives
252 um of net (82.5 fF at sign-off), and ``_22082_`` drives 317 um (70.4 fF)
with 1.65 ns of slew at its input::

    2   82.5337   1.6515   1.4049   6.6861 ^ _18074_/Y (sg13g2_a221oi_1)
    2   70.3561   1.3698   1.6226   8.3086 v _22082_/Y (sg13g2_nand4_1)

The flow and sign-off extract the same capacitance (68.7 fF on ``_18074_``'s net
in both), but sign-off's slow corner scales every capacitance by 1.12 and the
flow's does not. With sign-off's slow SPEF set back to 1.00 times the
capacitance, the same path reads +0.51 ns, which is the flow's own final figure
(+0.50 ns). The scale takes 0.34 to 0.48 ns from each build's worst path, and
the most where weak gates drive long nets. Every setup repair of the top runs
with a margin of zero, so the repair after global routing stopped once this
endpoint read +0.21 ns. On the way it removed the inverter that had buffered
``_22082_``'s load, and no setup repair follows the antenna hook's final route.

The flow is deterministic: a trial rebuild of the first layout gave a
byte-identical database. Each build's worst path, timed again on its own
databases (func, slow corner, ns):

.. list-table::
   :header-rows: 1

   * - build
     - after the tree
     - after global route
     - flow final
     - sign-off at 1.00 x C
     - sign-off
   * - first (rows cut)
     - 1.56
     - 0.83
     - 0.80
     - 0.84
     - 0.49
   * - foot blockage, old slice views
     - 1.75
     - 1.14
     - 0.73
     - 0.74
     - 0.34
   * - rebuilt (foot blockage, new slice views)
     - 1.57
     - 1.08
     - 0.50
     - 0.51
     - 0.028

Each row is that build's own worst path, so the rows are three different paths.
The blockage did not lengthen these nets. It changed only the last detailed
placement step (325 um of wire in 3.7 m), and the slice's new slow and fast
views, which now read their corner's parasitics, changed the top's repair from
the floorplan on (1,324 failing endpoints at the tree instead of 574). Each
reshuffled a grant cone whose paths sit 0.5 to 0.8 ns from failing at the
flow's capacitance, and in the rebuild one path came out with two unbuffered
weak stages in series. The split of the drop between the blockage (about
0.15 ns) and the views (about 0.31 ns) is an estimate, since no build with cut
rows and the new views exists.

The fix would be a setup margin of about 0.5 ns in the top's repairs
(``SETUP_SLACK_MARGIN``), which covers the scale, or timing the flow at
sign-off's slow capacitance. We tried the margin once, in a work folder of its
own (``make gds-top TOP_WORK=build/rob_top/margin_trial THREADS=4
SETUP_SLACK_MARGIN=0.5``, about 3.5 minutes), and judged it with sign-off's
slack and electrical checks. Setup rose to +0.684 ns and hold stayed at
+0.045 ns, but the electrical check failed on the ``pclk`` port, which then
drives 9 pins against the fanout limit of 8::

    FAIL  electrical   13 of 19 items passed, 194 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst pclk 9 (at most 8)
    PASS  slack        45 of 45 items passed, 195 s
    figures: period_ns=8.47 setup_slack_ns=0.68443 hold_slack_ns=0.04525

The tree builder had hung the command FIFO's eight clock gates on the port
itself, beside the root buffer.

The release run below then showed what the 28 ps meant: the project's flat
timing of the top with its slices missed by 0.144 ns on the same path, while
sign-off passed on the slices' views::

    flat timing func slow: registers setup -0.144 ns, hold 0.159 ns; with ports setup -0.144 ns, hold -0.027 ns FAIL

We built the top twice more with smaller margins, each in its own work folder
at 4 threads, and judged each by the same two sign-off checks and by flat
timing:

.. list-table::
   :header-rows: 1

   * - setup margin (ns)
     - sign-off setup (ns)
     - sign-off hold (ns)
     - electrical
     - flat setup, func slow (ns)
   * - 0 (as built)
     - +0.028
     - +0.030
     - pass
     - -0.144
   * - 0.2
     - +0.732
     - +0.063
     - pass
     - not run
   * - 0.3
     - +0.774
     - +0.073
     - pass
     - +0.525
   * - 0.5
     - +0.684
     - +0.045
     - fail (pclk drives 9 pins)
     - +0.500

The top now repairs setup to 0.3 ns (``SETUP_SLACK_MARGIN`` in its settings).
The top's kit-update ECO already repaired at the raised and scaled capacitance
with a margin of 0.4 ns.

The DRC run of that first rebuilt run took seven times as long as before, with
8.6 GB against 1.5 GB for its main table, and the checked GDS grew from 147 to
178 MB. The later runs on the same GDS took 25 minutes, and the cause of the
slow one is not known.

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

First release run
-----------------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``03b8733`` rebuilt the top on the slice of the same run, and the top's
sign-off run took 25 minutes, DRC being the last check to end::

    PASS  lvs          10 of 10 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1432 s
    PASS  drc          3 of 3 items passed, 1467 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, rebuilt, faults

The routed DEF is byte-identical to the rebuilt one, and the figures are the
same: setup +0.028 ns, hold +0.030 ns, 476,478 um2 of cells, IR drop 0.94%,
power 81.56 mW (each slice counted with its own 11.71 mW), clock skew 0.278 ns,
port skew 0.114 ns. Mutants caught 26 of 30 (86.7%) and 18 of 20 in control
logic (90%).

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 0
     - one bit of a written row's compare held at 0 in the command table
     - The row's write is seen one scan late, so the command is scanned again
       and completes the same. Only extra scans result.
   * - 4
     - slot 11's offset loaded at allocation instead of at arrival
     - Every beat of a sector carries the same offset, so the slot keeps the
       right one.
   * - 10
     - a slice's ``stat_ready`` not reset
     - Only the first cycles after reset differ, inside the bounds that the
       specification gives for ``READY``.
   * - 21
     - the APB reset synchronizer's first stage not reset
     - Only the first cycles after reset differ, inside the specified bounds
       for the reset's release.
   * - 91
     - a written row's compare held at 1
     - Like mutant 0, it only sends commands back to the scanner.
   * - 108
     - the scoreboard's drain treated as always writing a set bit
     - It sends commands back to the scanner more often, which costs only
       scans.

These readings are ours and the mutant check did not prove any of them
equivalent. A case that counted rescans or the cycle of ``READY`` exactly would
catch 0, 10, 21, 91 and 108.

Not checked in this run: the kit's extra DRC rules, which a release of over
10,000 cells leaves out, metal density, and the slices' insides, which DRC and
LVS take as black boxes that passed in the slice's run of the same release.
The top is timed on the slices' Liberty views, not flat; flat timing is the
project's own check.

In the same run the project's flat timing of this top failed by 0.144 ns (see
above), so this top was replaced by one that repairs setup to 0.3 ns.

Signed-off run
--------------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``c668c39`` rebuilt the top with the 0.3 ns margin and judged it after
the slice of the same run::

    PASS  lvs          10 of 10 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1519 s
    PASS  mutants      2 of 2 items passed, 1530 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - no margin
     - 0.3 ns margin
   * - setup, func slow (ns)
     - +0.028
     - +0.774
   * - hold, func fast (ns)
     - +0.030
     - +0.073
   * - placed cells
     - 27,340
     - 28,266
   * - cell area (um2)
     - 476,478
     - 488,932
   * - wire length (m)
     - 4.03
     - 4.13
   * - clock skew, port skew (ns)
     - 0.278, 0.114
     - 0.225, 0.099
   * - IR drop
     - 0.94%
     - 0.92%
   * - power (mW, slices counted)
     - 81.56
     - 82.31

Mutants caught 26 of 30 and 18 of 20 in control logic, with the same survivors
as above.


Antennas across the slices' edge
--------------------------------

Sign-off's antenna check and the router see a slice only through its abstract,
and the kit's antenna deck counts a net as protected once any layer joins it to
a diode, even where the lower metal charges the gate before that layer is
reached. The top therefore places a diode beside every slice input and every
gate that a slice drives, and ``make check-antenna-strict`` runs a copy of the
kit's deck on the merged GDS in which a layer's area is protected only where the
diode is already joined at that layer. The copy is written at run time, and the
check stops if any of its anchors in the kit's deck is not found exactly once.

On three small layouts of an inverter with 200 um of Metal1 and Metal2 on its
input (``make check-antenna-strict-fails``, in CI), the check rejects the bare
gate with 14 markers (ratio 273.8 on Metal1, 688.9 from Metal2 up) and the gate
whose diode only Metal3 joins, which the kit's deck passes, and it passes the
gate with its diode on the Metal1 wire.

=====================  ==================================  ========
layout                 result                              time
=====================  ==================================  ========
frozen top             no marker in 31 categories          20 min
ECO top                no marker in 31 categories          20 min
=====================  ==================================  ========

Both are from the release run of commit ``6e74af3``, on one core each. The same
layouts passed in the release runs of commits ``f0ce87b`` (17 and 18 minutes)
and ``a1703ff`` (20 and 20 minutes). The deck counts any diffusion of over
0.16 um2 as protection, a driver's
drain included, as the kit's deck does, and once a diode is joined it applies no
limit to that layer.

Release 1.0
-----------

``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ``6e74af3`` rebuilt the top with the 0.3 ns margin on the slice of the same
run (its routed DEF byte-identical to those of the two release runs before it)
and judged it in 12 minutes, DRC included::

    PASS  lvs          10 of 10 items passed, 668 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 731 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rob_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.774 ns, hold +0.073 ns, 488,932 um2 of cells and 82.31 mW with the
slices counted, as recorded. The release runs of commits ``f0ce87b`` and
``a1703ff`` before it gave the same figures and verdict. DRC took 11 to 12
minutes in all three, against 25 to 74 minutes in earlier runs of equal layouts
on another machine; the cause of the 74 minutes is still not known.

Mutants caught 27 of 30 and all 20 in control logic. Two new cases in
``+test=races`` catch three former survivors. The next head after a clear on
the scoreboard's second port catches 108. A sweep of every row's head behind
the scoreboard sets of each row one index bit away, on both ports, catches 0
and 91: each makes the scanner read one row again on its partner's sets, and
that row's head then leaves 23 cycles after its last beat instead of 10, which
breaks the 14-cycle latency. In the run of ``a1703ff``, before the sweep, the
top caught 26 of 30 and 19 of 20. The survivors, as we now read them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 4
     - slot 11's offset taken at the first beat instead of the last
     - Every beat of a sector carries the same offset, as the specification
       requires, so only input outside it would show the change.
   * - 10
     - slice 1's ``stat_ready`` not reset
     - It follows the scoreboard's ready, which is low in reset, at the first
       clock edge in reset, while the counters it feeds are still held.
   * - 21
     - the APB reset synchronizer's first stage not reset
     - The APB side leaves reset one ``pclk`` cycle early, inside the bounds
       of the specification, and ``READY`` is still low then.

These readings are ours; the mutant check proved none of them equivalent. The
sweep tries only partners one bit away and always sets both ports in one cycle;
a set on the first port alone is covered only by the single case before it.
