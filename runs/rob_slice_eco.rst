Slice kit-update ECO
====================

The kit's late release bans five cells (``sg13g2_mux4_1``, ``sg13g2_buf_1``,
``sg13g2_inv_1``, ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``) and
raises the capacitance of Metal2 to Metal5 by 12%. The frozen routed slice held
4,718 banned instances and no mux4. We changed it by a scripted ECO on its routed
database rather than by a new run of the flow, so the outline, the pins, the
macros and every other cell stay where sign-off passed them.

Kit update
----------

``make kit-update`` writes the updated views into ``build/kit_update/``: the
extraction rules of sign-off and of the flow with the coupling and fringe terms
of every Metal2 to Metal5 table raised by 12%, the flow's layer RC for estimates
raised likewise, the cell LEF and the three Liberty files without the banned
cells, and the list of banned cells for synthesis and repair. The rules keep the
kit's file name, because sign-off spreads a file of that name to its maximum and
minimum RC (times 1.12 and 0.88), and the corners should keep that spread on top
of the raised values. ``make kit-update-fails`` shows the update refusing rules
without Metal4 and a slow Liberty without ``sg13g2_dlygate4sd2_1``.

The ECO
-------

``make eco-slice-views`` runs ``eco/slice_eco.tcl`` in the router on the frozen
``6_final.odb``, in the slice's own flow settings with a work folder of its own
(``build/rob_slice/eco``) and 4 threads. Each buffer and inverter was sized up
one drive (``buf_1`` to ``buf_2``, ``inv_1`` to ``inv_2``) and each short delay
cell became ``sg13g2_dlygate4sd3_1``. Each of these is one site wider, so with
fill removed and every other cell locked the legalizer placed about half of them
a few sites away (0.6 um on average, 27 um at most). Hold repair then added 201
buffers and moved more of the replaced cells to make room. The touched nets lost
their wires and were routed again incrementally, with no router violation left.
The router cured 47 antenna faults with 38 jumpers and 16 diodes. From there the
flow's final report, the GDS merge, the corner parasitics and the three views
ran as in the frozen flow, with the raised rules in place of the kit's. The
whole ECO takes about 30 seconds.

The raised capacitance costs more setup than the 0.3 ns that the plan keeps for
it. At the raised capacitance the frozen slice keeps only 0.47 ns of setup,
0.36 ns less than at sign-off. The stronger buffers win that back, and setup ends
slightly above the frozen figure. The faster hold buffers lost hold slack, which
repair restored with the 0.1 ns margin of the flow.

Cell area grew 3.3%, against the 2% of the plan: the wider cells themselves add
2.4% (8,560 um2), and the hold buffers and repair resizes the rest. The ECO
printed::

    before: setup 0.384 ns (slow), hold 0.064 ns (fast), 21431 cells, 363412 um2, hold buffers 1.37% of cell area
    replaced: 4718 cells
    rerouted: 7276 nets
    cells: 217 added, 0 removed, 4718 resized, 3370 moved
    after: setup 0.855 ns (slow), hold 0.123 ns (fast), 21648 cells, 375296 um2, hold buffers 2.58% of cell area

Its own timing reads setup 0.09 ns worse than sign-off on the frozen layout and
0.01 ns better on the ECO's, which is why repair keeps 0.1 ns of setup in hand.

Results
-------

The sign-off figures are from three runs. The frozen column is the slice's whole
run ``build/signoff/rob_slice`` at the kit's capacitance. The raised column is
``build/signoff/eco_slice_before``, the frozen layout timed at the raised
capacitance (``-D layout=...`` with ``--only slack,electrical``). The ECO column
is the whole run ``build/signoff/eco_slice``.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - raised
     - ECO
   * - banned instances (mux4, buf_1, inv_1, sd1, sd2)
     - 0, 2,015, 2,604, 83, 16
     - the same
     - 0, 0, 0, 0, 0
   * - setup slack, func slow (ns)
     - +0.832
     - +0.471
     - +0.843
   * - hold slack, func fast (ns)
     - +0.036
     - +0.053
     - +0.103
   * - placed cells
     - 21,431
     - 21,431
     - 21,648
   * - cell area (um2)
     - 363,412
     - 363,412
     - 375,296 (+3.3%)
   * - hold buffers (cells, share of cell area)
     - 432, 1.37%
     - 432, 1.37%
     - 735, 2.58%
   * - wire capacitance, typical (pF)
     - 202.2
     -
     - 229.0
   * - clock skew, port skew (ns)
     - 0.096, 0.050
     -
     - 0.139, 0.079
   * - static IR drop
     - 0.05%
     -
     - 0.05%

Sign-off's frozen check gives 201 cells added, none removed, 4,718 resized, 3,370
moved and 7,488 nets rerouted. It passes outline, pins, pin order and placement,
with the 3,370 moved cells taken from the list that the ECO writes. All of them
are replaced cells, and the ECO stops if any other cell moves. The hold-buffer
share is that of the project's own check (``scripts/check_hold_buffers.py``),
which passes on the ECO's DEF. The scan shift passes through all four chains of
the ECO slice (``make scan-shift-slice`` with ``SCAN_SLICE_DEF`` set to its
DEF), and ``make check-eco-banned`` counts no banned instance in its netlist and
DEF.

The first whole run failed only on mutants and record::

    FAIL  mutants      1 of 2 items passed, 1363 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rob_slice_eco: run once with --record, and commit it
    SIGNOFF FAIL rob_slice_eco (not signed off): 29 passed; failed: mutants, record

The mutants are the slice's open item, unchanged by a layout ECO. The run was
made without ``--record``, so the record check has no row to compare with yet.

Release run
-----------

The slice's figures were recorded first by a run of the figure checks alone
(``--only bench,size,placement,routing,power,slack,constrained,exceptions
--record``, 5 minutes), since a release run compares with the record and
cannot write it. ``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``03b8733`` then ran the ECO on the slice that the same run
had just rebuilt. The ECO's DEF is byte-identical to the one above apart from
the five SRAMs, which now keep their FIXED status (``eco/eco_procs.tcl``
restores every held cell's status after the ECO). Sign-off took 16 minutes::

    PASS  frozen       5 of 5 items passed, 470 s
            note: placement: frozen.except allows 3370 changes
    PASS  drc          3 of 3 items passed, 784 s
    PASS  lvs          11 of 11 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 939 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rob_slice_eco: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.843 ns, hold +0.103 ns, 375,296 um2 of cells, IR drop 0.047%, power
11.88 mW, clock skew 0.139 ns and port skew 0.079 ns, all at the raised
capacitance. Mutants caught 29 of 30 and 16 of 20 in control logic, with the
frozen slice's survivors. The kit's extra DRC rules and metal density were not
checked, as at the frozen slice.

The signed-off run, ``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``c668c39``, judged the same ECO slice again and gave
SIGNOFF PASS with 30 checks, the record check being not applicable while it is
written. Its figures are those above.

Not checked
-----------

No mux4 stood in the slice, so the mux4 split never ran on it. The split is
tested by ``make check-mux4-split`` in CI instead: the ECO's own procedure
splits three mux4 of a small netlist (one with an open input, one behind
another), and the netlists before and after are simulated side by side on the
kit's cell models over every input combination. A copy of the procedure with S0
and S1 traded fails it (``make check-mux4-split-fails``). The legalization of
the three new cells is not part of that test. Power is not compared: the ECO
run read a testbench with changes newer than the frozen run's, and the SRAMs'
share of power moved with it. The views' own timing was not compared with flat
timing at the top, which has not taken the ECO slice yet.

Release 1.0
-----------

The release run, ``make signoff SIGNOFF_J=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``6e74af3``, rebuilt the ECO slice and gave
SIGNOFF PASS with 31 checks (``frozen`` 5 of 5, ``record`` 17 of 17): setup
+0.843 ns, hold +0.103 ns, 375,296 um2 of cells, 11.88 mW. The release runs of
commits ``f0ce87b`` and ``a1703ff`` gave the same figures from byte-identical DEFs. Before that run the
repair rounds of both ECO scripts became one shared procedure; a rebuild from a
clean checkout gave DEFs and ECO reports byte-identical to the release run of
commit ``f0ce87b``, which was made with the two loops.
