Top kit-update ECO
==================

The kit's late release bans ``sg13g2_mux4_1``, ``sg13g2_buf_1``,
``sg13g2_inv_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, and
raises the capacitance of Metal2 to Metal5 by 12%. The frozen routed top held
8,770 banned instances and no mux4. As at the slice, we changed it by a scripted
ECO on its routed database, now on the four ECO slices, so that the outline, the
pins, the slices and every cell that was not replaced stay where sign-off passed
them.

Cause
-----

At the raised capacitance the frozen top misses setup. Sign-off timed it with
the frozen slice views and the raised rules (``build/signoff/eco_top_before``)::

    FAIL  slack        44 of 45 items passed, 209 s
            fail setup/func/slow_1p08V_125C: -0.50845 ns (at least 0), u_crossbar.free_count[13]$_DFF_PP0_/Q to u_channel_reg.g_channel[5].u_buffer.main_data[27]$_DFFE_PP0P_/D; 184 of 9687 endpoints miss, by 40.25 ns in all

The failing paths run from the crossbar's slot counts to the channel
registers' enables in the south band. Two small gates on long wires carry most
of the delay there (``sg13g2_a221oi_1`` into 92 fF with a 1.8 ns slew, then
``sg13g2_nand4_1`` into 78 fF), and the raised wire load makes both slower. The
frozen top as the committed scripts build it keeps only 0.028 ns of setup even
at the kit's capacitance (``build/signoff/eco_top_frozen``), far less than the
0.3 ns that the plan keeps for the kit update.

The ECO
-------

``make eco-top-views`` first compares the ECO slice's LEF with the one that the
frozen top was built with (``make check-eco-lef``). The outline and all 321
pins with their 359 shapes are the same, and only the antenna figures differ.
``make check-eco-lef-fails`` shows the comparison rejecting a copy with one pin
moved by a track.

``eco/top_eco.tcl`` then runs in the router on the frozen ``6_final.odb``, in the
top's own flow settings with a work folder of its own (``build/rob_top/eco``)
and 4 threads. It reads the ECO slice's timing views and puts the four slices on
the ECO slice's abstract. The database already holds a library named after the
frozen slice's LEF, and the router will not read a second LEF of that name, so
the ECO LEF is read from a copy under another name and each slice is swapped to
its master in place. The replacement is the slice's: ``buf_1`` to ``buf_2``,
``inv_1`` to ``inv_2`` and both short delay cells to ``sg13g2_dlygate4sd3_1``,
with the banned cells on the don't-use list and every other cell locked. Repair
can put a new gate on a net that a slice drives or reads, so after each repair
the script puts a diode beside any slice input and any slice-driven gate that
has none on its net within 60 um, as the frozen flow does before global routing.
The touched nets are routed again incrementally, antennas are repaired and
routed until none is left, and fill goes in last. The flow's final report, the
GDS merge with the ECO slice's GDS (emptied of the kit's cells by
``flow/scripts/top_slice_gds.py``), the parasitics of each corner and the three
views follow as in the frozen flow, from the raised rules. The ECO takes about
two minutes and the views one more.

The first run repaired setup to 0.1 ns, as the slice does, in a single round.
Its whole sign-off run passed timing with +0.135 ns, but flat timing of the top
with its ECO slices (``make flat-timing-eco``) failed by 0.124 ns on a channel
register path inside the top, which sign-off reads 0.26 ns better on the slice
views. The frozen top read the same way (-0.144 ns flat at the kit's
capacitance), so the gap is not the ECO's. We now repair setup to 0.4 ns and run
a second round from an extraction of the routed first one. The first round gains
almost nothing, because it repairs on the old wires. The second added 89
buffers and took the ECO's own setup from 0.097 to 0.430 ns::

    before: setup -0.510 ns (slow), hold 0.015 ns (fast), 27340 cells, 476478 um2, hold buffers 1.12% of cell area
    replaced: 8770 cells
    round 1: setup 0.097 ns, hold 0.047 ns
    round 2: setup 0.430 ns, hold 0.049 ns
    cells: 451 added, 0 removed, 8770 resized, 5858 moved
    after: setup 0.430 ns (slow), hold 0.049 ns (fast), 27791 cells, 501832 um2, hold buffers 3.95% of cell area

The 451 added cells are 93 buffers from setup and design repair, 246 hold
buffers and 112 antenna diodes (3 of them beside slice pins). Hold repair also
turned 679 of the ``buf_1`` cells into ``sg13g2_dlygate4sd3_1`` rather than
``buf_2``, which is most of the rise in the hold-buffer share. The ECO's own "before" line times the
frozen top on the ECO slice views, and sign-off's "raised" column below on the
frozen ones.

The slices stand where they stood. They are cells of the start like any other,
so the frozen placement check of sign-off covers them, and it passes with only
the 5,858 moved replaced cells excepted, none of them a slice. The ECO itself
stops if any cell that it did not replace has moved or gone.

Results
-------

The frozen column is ``build/signoff/eco_top_frozen``, the frozen top at the
kit's capacitance (``signoff/rob_top.toml`` with ``--only slack,electrical``).
The raised column is ``build/signoff/eco_top_before``, the frozen top and slice
views at the raised capacitance (``signoff/rob_top_eco.toml`` with
``-D layout=...`` and ``-D slice_views=...``). The ECO column is the whole run
``build/signoff/eco_top``. Cell counts and hold-buffer shares come from the
ECO's report and ``scripts/check_hold_buffers.py`` on each DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - raised
     - ECO
   * - banned instances (mux4, buf_1, inv_1, sd1, sd2)
     - 0, 4,312, 4,257, 189, 12
     - the same
     - 0, 0, 0, 0, 0
   * - setup slack, func slow (ns)
     - +0.028
     - -0.508
     - +0.270
   * - hold slack, func fast (ns)
     - +0.030
     - +0.027
     - +0.079
   * - placed top cells
     - 27,340
     - 27,340
     - 27,791
   * - top cell area (um2)
     - 476,478
     - 476,478
     - 501,832 (+5.3%)
   * - hold buffers (cells, share of cell area)
     - 500, 1.12%
     - 500, 1.12%
     - 1,414, 3.95%
   * - clock skew, port skew (ns)
     -
     -
     - 0.364, 0.155
   * - wire capacitance, typical (pF)
     -
     -
     - 853.0
   * - static IR drop
     -
     -
     - 9.9 mV (0.83%)

For the slice that the top reads, the start column is the slice ECO's own
timing of the frozen slice at the raised capacitance, and the ECO column its
whole run ``build/signoff/rob_slice_eco``. The record "Slice kit-update ECO"
gives its sign-off figures before the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - ECO
   * - banned instances (mux4, buf_1, inv_1, sd1, sd2)
     - 0, 2,015, 2,604, 83, 16
     - 0, 0, 0, 0, 0
   * - setup slack, func slow (ns)
     - +0.384
     - +0.843
   * - hold slack, func fast (ns)
     - +0.064
     - +0.103
   * - hold buffers (cells, share of cell area)
     - 432, 1.37%
     - 735, 2.58%

Sign-off's frozen check gives 339 cells added (the diodes are not counted),
none removed, 8,770 resized, 5,858 moved and 15,420 nets rerouted, and passes
outline, pins, pin order and placement. Every check of the top's whole run
passes but two::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rob_slice: build/signoff/rob_slice_eco/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rob_top_eco: run once with --record, and commit it
    SIGNOFF FAIL rob_top_eco (not signed off): 30 passed; failed: levels, record; not applicable: rebuilt, faults

The slice's whole run fails only its own record check, for the same reason, and
its failure is what the top's level check reports. Neither run was made with
``--record``. The placement check passed, legal placement included. The first
ECO's whole run, with the 0.1 ns margin, ended the same way, with setup at
+0.135 ns and hold at +0.075 ns.

Own checks
----------

``make owncheck-eco`` runs the project's own checks on the ECO's layouts and
sign-off runs, and every one passes:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-eco-lef``
     - outline and 321 pins equal to the frozen slice's
   * - ``check-eco-banned``
     - no banned instance in the ECO's slice and top netlists and DEFs, nor in
       the hand-off netlists of ``make views-eco``
   * - ``check-utilization-eco``
     - slice 53.95% of the core less its SRAMs (limit 54.1%, the plan's 53% and
       the 2% of cell area that it gives the ECO)
   * - ``check-hold-buffers-eco``
     - slice 2.58%, top 3.95% (limit below 10%)
   * - ``check-channels-eco``
     - widest plain channel 62.42 um (limit 80 um)
   * - ``check-passthrough-eco``
     - 144 of 144 bits with two flops and only buffers between
   * - ``check-ir-sum-eco``
     - 0.875% summed over both levels (limit 3%)
   * - ``scan-shift-slice-eco``, ``scan-shift-top-eco``
     - all 4 slice chains and all 21 top chains shift
   * - ``flat-timing-eco``
     - registers setup +0.466 ns (func slow), hold +0.043 ns (fast, both
       modes); the first ECO read -0.124 ns setup here

The utilization check is new (``eco/check_utilization.py``), because the
floorplan check holds a placed DEF to a band meant for placement. It counts the standard cells without
fill, decap and taps over the core less the macros, as the plan defines it, and
``make check-utilization-eco-fails`` shows it rejecting the ECO slice with every
buffer turned into a delay cell (56.11%). Flat hold with the ports is -0.020 ns
at the fast corner, where the flat mean clock arrival takes in the slices'
registers, as the record "Flat timing across the hierarchy" explains. The check
judges register paths and leaves the port budgets to sign-off.

Release run of the first ECO
----------------------------

The figures of the ECO top were recorded first by a run of the figure checks
alone (``--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``). The release run of commit ``03b8733`` then passed every check of
the ECO top but the record::

    PASS  frozen       5 of 5 items passed, 866 s
            note: placement: frozen.except allows 5858 changes
    PASS  drc          3 of 3 items passed, 1365 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 83.743, recorded as 36.235 (within 0.725)
    SIGNOFF FAIL rob_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The recorded power left the slices out. Sign-off counts each hardened slice
with the power of the slice's own whole run, and a run of the figure checks
alone finds no such run, so it records the top's own 36.2 mW. Counted with the
slices, as in a whole run, the ECO top takes 83.7 mW. A record for a top
therefore has to come from a whole run made after its slice's. In the same
release run the project's flat timing of the frozen top failed (-0.144 ns),
which led to the top's setup margin and a new frozen top, so this ECO top is
superseded.

Signed-off run
--------------

The ECO on the top with the 0.3 ns setup margin replaced 8,918 banned cells,
added 165 and moved 5,924. ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit ``c668c39`` gave SIGNOFF PASS with 31 checks: setup
+0.501 ns, hold +0.078 ns, 506,766 um2 of cells (+3.6%), IR drop 0.82%, power
84.47 mW with the ECO slices counted. ``make owncheck-eco`` passed, with flat
timing at +0.270 ns setup and +0.035 ns hold on register paths and hold buffers
at 3.99%.

Not checked
-----------

No mux4 stood in the top either, so the mux4 split never ran on it; it is
tested on a small netlist instead (``rob_slice_eco.rst``). Power is
not compared with the frozen top, whose last whole run read an older bench.
The frozen slice's own sign-off figures at the raised capacitance were not
remade here, so its column gives the ECO's own timing of the start.

Release 1.0
-----------

The release run, ``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``6e74af3``, rebuilt the ECO top on the ECO slices and gave SIGNOFF PASS with 32 checks (``frozen`` 5 of 5, ``levels`` and
``record`` passing): setup +0.501 ns, hold +0.078 ns, 506,766 um2 of cells,
84.47 mW with the ECO slices counted. The release runs of commits ``f0ce87b``
and ``a1703ff`` gave the same figures from byte-identical DEFs.

Flat timing of the ECO top with its ECO slices passed on register paths
(setup +0.270 ns, hold +0.035 ns at the fast corner). The port paths printed
beside them read hold -0.005 ns at the fast corner in both modes, against
+0.015 ns on the frozen top of the same run. As
``flat_timing.rst`` explains, flat port paths count their input delay from a
mean clock arrival that takes in the slices' earlier registers, so the port
budgets are judged by the top's own sign-off run, which passes them; the 5 ps is
still the thinnest figure of the ECO top. The strict antenna check found no marker
in its merged GDS (``rob_top_signoff.rst``).
