Counter clear ECO of the top (release 1.1)
==========================================

Release 1.1 lets firmware clear one event counter by writing its address (see
the interface specification, section Counter clear). The change touches the
register file and the counter crossing of the top only, so we made it as a
functional ECO on the released kit-update top (``rob_top_eco``, routed at the
raised capacitance), with the kit-update slices as released. The outline, the
pins, the slices and every cell that the clear does not need stay where
sign-off passed them.

Netlist patch
-------------

``make synth-clear`` synthesizes 1.1's top with the updated kit's don't-use list
(18,361 cells, against 18,213 for 1.0). ``eco/clear/netlist_patch.py`` then
compares it with the released top's routed netlist by simulation. Every net
gets a 131,072-bit signature from the same random values on the registers,
inputs and slice outputs of both netlists, and every register input, clock-gate
enable and output whose signature differs is an endpoint to patch. Half of the
patterns are biased, and in half of those ``apb_paddr`` takes the register
map's addresses, since random addresses almost never decode a counter. The
patch script writes ``build/clear/patch/patch.tcl``, the patched netlist and a
report, and it checks the patched netlist against 1.1's synthesis on two
further pattern sets before it writes anything.

The first version copied the whole cone of each changed endpoint from 1.1's
synthesis and reused an old net wherever its signature matched. Synthesis had
rebuilt the counters' adders, so it copied 556 cells, and its own check failed
at ``u_counter_cdc.counter[141]/D`` on the second pattern set, because a reused
net matched on the first set only. We then added one-gate rectification: where
the new function differs from the old endpoint only while one net of its cone is
high, and equals a constant or another net of the cone there, one gate goes in
front of the old cone. That patch had 263 cells and passed its own check, but it
had left ``request``, ``select`` and the clear flag's inputs unchanged, because
no pattern had decoded a counter's address. The listed addresses found them,
and at 32,768 patterns the check failed again on the clear flag, so the sets
went to 131,072 patterns. The patch that we kept changes 174 endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - change
   * - ``counter[0..159]/D``
     - mostly one gate in front of the old adder
   * - the five counter clock-gate enables
     - cones copied from 1.1's synthesis
   * - ``apb_pready``, ``apb_pslverr`` and ``request`` D
     - cones copied from 1.1's synthesis
   * - ``select[2:0]`` D
     - cones copied, now loaded on writes too
   * - ``select[2:0]`` RESET_B
     - tied high, as 1.1 has no reset there
   * - new register ``u_apb_regs.clear``
     - an ``sdfrbpq_1`` in chain 20, after ``select[0]``

It adds 271 cells (150 ``nor2b_1``, 24 ``buf_2``, 12 ``mux2_1``, 16
``nor2_1``, one scan flop, four tie cells and 64 other gates), removes 23 that
the moved pins left without loads, and moves 175 pins. 159 endpoints took one
gate in front of their old cone, a ``nor2b_1``, or a ``mux2_1`` where the
clear loads an increment bit, and the rest got copied cones. The equivalence checker proves the patched
netlist equal to 1.1's RTL (``make prove-clear-patch``), and ``make
clear-patch-fails`` shows the patch's own check refusing a patch with one new
gate changed. The own check is a simulation and can miss a rarely decoded
condition, as the second version showed, so only the proof counts.

Layout
------

``eco/clear/top_clear.tcl`` runs in the router on the released
``6_final.odb``, in the top's flow settings at 8 threads with a work folder of
its own (``build/clear/eco``). It reads the patch, makes the new nets and cells,
moves the pins, removes the dead cells and the wires of every net whose pins
changed, and stops if a changed net reaches a slice pin or a new register's
clock leaf would exceed 8 sinks. The new flop joins the leaf of ``select[0]``.
Each new cell starts at the centre of the cells of the start that it joins, and
legalization moves only new cells, with every other cell locked. Two rounds of
design, setup and hold repair with a 0.4 ns setup margin and incremental routing
follow, as in the kit-update ECO, then fill.

The first run (``build/clear/eco_try1``) placed each new cell at the centre of
all its neighbours, new ones included. The control nets of the clear run to
all 32 bits of a counter, so the gates in front of the registers were pulled
away from them, and the ECO ended at -0.782 ns of setup on a counter's adder
path into ``counter[63]``, whose last gate drove 30 fF with 0.41 ns of delay.
The second run counts only the cells of the start where a cell has any, and
placed the gates beside their registers::

    before: setup 0.412 ns (slow), hold 0.072 ns (fast), 28431 cells, 506766 um2, hold buffers 3.99% of cell area
    patch: 271 cells added, 23 removed, 175 pins moved, 271 nets added
    patched: setup -3.272 ns (slow), hold 0.072 ns (fast), 28679 cells, 509184 um2
    round 1: setup 0.201 ns, hold 0.078 ns
    round 2: setup 0.424 ns, hold 0.078 ns
    cells: 307 added, 23 removed, 0 resized, 0 moved
    after: setup 0.424 ns (slow), hold 0.078 ns (fast), 28715 cells, 509603 um2, hold buffers 3.98% of cell area

The "patched" line times the new cells before any placement, at the origin. The
36 cells that repair added are 22 setup buffers, 3 hold buffers and 11 buffers
of design repair. No cell of the start was resized or moved, and
the 23 removed cells are the only entries of the ECO's frozen-placement list.
The run takes about a minute. GDS, parasitics and views follow as for the
kit-update top, the views with each corner's model in a session of its own.

.. image:: ../doc/images/rob_top_clear.png
   :width: 300px
   :alt: the north half of the top's spine, cells only, the counter clear's new cells in green

The north half of the top's spine between the slices (x from 1,420 to
1,840 um, y from 1,180 to 2,490 um), cells only, with the 270 cells of the
patch and the clear flag highlighted (``make image-clear``). They sit in the
band of the register file and the counters below the north pins.

Results
-------

The ECO column is the whole sign-off run of ``signoff/rob_top_clear.toml``
(``build/signoff/rob_top_clear``), the released column the recorded run of
``rob_top_eco`` (Release 1.0). Both at the raised capacitance.

.. list-table::
   :header-rows: 1

   * - figure
     - released kit-update top
     - 1.1 top
   * - setup slack, worst (ns)
     - +0.501
     - +0.501
   * - hold slack, worst (ns)
     - +0.078
     - +0.079
   * - placed top cells
     - 28,431
     - 28,715
   * - top cell area (um2)
     - 506,766
     - 509,603
   * - hold buffers, share of cell area
     - 3.99%
     - 3.98%
   * - wire length (um)
     - 4,176,890
     - 4,210,120
   * - power (mW)
     - 84.47
     - 84.49
   * - mutants caught, all and control logic
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst setup path of both is the crossbar's slot count into a channel
register's enable, which the clear does not touch. Flat timing of the 1.1 top with its slices
(``make flat-timing-clear``) gives +0.270 ns of setup and +0.036 ns of hold on
register paths, and -0.001 ns of hold at the fast corner on port paths, which
the port budgets of sign-off judge instead.

The mutant check's survivors, with our reading:

* 20, ``draining`` stuck at 0 in the clear's start (new logic): equivalent.
  ``draining`` is high only while ``busy`` is, and a transfer is decoded only
  while ``busy`` is low.
* 4, ``arrived[11]`` inverted for a slot's offset: the offset is then taken at
  the first beat of the sector instead of the last, and a channel holds the
  offset for the whole sector.
* 10, ``u_slice1.stat_ready`` never reset: masked by the other three slices,
  which end their clear in the same cycle.
* 23, the APB reset synchronizer's first stage never reset: the APB reset ends
  one ``pclk`` cycle early, which the specification allows.

The last three are the survivors of 1.0's top under other numbers. Draws with
other seeds and one with every module outside the clear left unmutated caught
28 of 30 and 27 of 30. Their survivors in the new logic were unreachable or
equivalent cases, and one (a bit of a counter's gate enable) became caught by
a case of two frame errors in one cycle.



Extra DRC rules
---------------

Sign-off leaves the kit's extra rules out of blocks this large, so we ran them
once on 1.1's GDS, each in a sign-off ``drc`` run of a copy of the
configuration with ``extra_rules = true`` at 4 threads (``build/clear/drc``,
made by hand as ``make drc-extra-clear`` now does). The kit-update slice
passed in 21 minutes::

    PASS  drc          3 of 3 items passed, 1243 s
            note: density was not checked

On the top, five of the six groups finished, and one marker came out::

    Rule M4.d: 1 error(s)
    polygon: (1428.855,550.055;1428.855,550.345;1428.86,550.345;1428.86,550.72;1429.06,550.72;1429.06,550.345;1429.065,550.345;1429.065,550.055)

The shape is the Metal4 landing of a Via3 and a Via4 at a pin of ``u_slice0``.
In 1.1's GDS the Via3's Metal4 box reaches 45 nm above the landing, and the
merged shape measures 0.1449 um2 against the kit's 0.144 um2, as it does at the
same pin of the other three slices, which drew no marker. The GDS that the deck
reads lacks that box at ``u_slice0`` alone, which gives the 0.1359 um2 of the
marker. The row in ``signoff/pending`` keeps it open as a fault of the check,
and ``make check-clear-metal-area`` measures the four shapes instead (``make
check-clear-metal-area-fails`` shows it rejecting a 0.1359 um2 shape). The
latch-up group (LU.c and LU.c1) had run for more than 3 h 40 min on one core
without a result when 1.1 was released, so the top is not judged against it.

Not covered
-----------

The clear ECO keeps the released clock tree. The new flop adds one sink to an
existing leaf, so the top's clock insertion delay stays as released, and so do
the crossbar's weak gates on long nets, whose wires the ECO left as they were.

The bench ties scan off, so the clear flag's place in chain 20 is checked only
by the scan shift of the routed netlist (``make scan-shift-top-clear``, all 21
chains). The ``pslverr`` that 1.1 gives when the core leaves ready during the
drain cannot be told from 1.0's behaviour under the specification's three-cycle
exception, and the bench passes without it. A clear that lands after
``presetn`` has risen looks the same as one that landed before, when no event
comes between, so the bench checks that case only through the counts, and the
protocol model covers it. From some random starts that sign-off does not use
(``+verilator+seed+4`` on the backpressure run), 1.0's bench reports
``apb_pready`` high while ``presetn`` is low before the reset has acted. 1.1's
bench waits for the second ``pclk`` edge in reset, and 1.0's bench stays as
released. From ``+verilator+seed+2``, the assertion at line 365 of
``rob_release.sv`` fires at 6 ns, before reset, in both releases.

Release run
-----------

``make signoff SIGNOFF_J=8 THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ``59f1625`` rebuilt 1.0 and 1.1 and gave SIGNOFF PASS with
the release bars on all five configurations: ``rob_slice`` 29, ``rob_top`` 30,
``rob_slice_eco`` 30, ``rob_top_eco`` 31 and ``rob_top_clear`` 31 checks
passed. The checkout had no lock folder beside it, so each lock check had
nothing to judge there. ``--only lock`` from the working checkout passed on all
five. The record check of ``rob_top_clear`` compared its 18 figures with the
recorded run and passed, and the routed DEFs of the kit-update top and of 1.1's
top are byte-identical to those of the build that this record describes::

    SIGNOFF PASS rob_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS rob_top_clear: 31 passed; not applicable: lock, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 912 s
    PASS  record       18 of 18 items passed, 0 s

Every own check of the same run passed, 9 of the frozen design, 11 of the
kit-update ECO and the 16 of ``make owncheck-clear``. The whole run took 158
minutes. From its summary of 1.1's checks::

    prove-clear        PASS     4 s  prove-clear: .../6_final.v equals 1.1's RTL, PASS
    prove-clear-fails  PASS    11 s  prove-clear-fails: the released top differs from 1.1's RTL, as it must, PASS
    check-clear-slices PASS     1 s  slices of 1.1: PASS
    check-clear-banned PASS     2 s  banned cells: PASS
    scan-shift-top-clear PASS   128 s  scan shift rob_top: 0 of 21 chains failed, PASS
    flat-timing-clear  PASS   244 s  flat timing: PASS
    check-antenna-strict-clear PASS  1179 s  antenna strict rob_top: PASS, no marker in 31 categories (20 min)
    check-standalone-sdc-top-clear PASS    82 s  standalone SDC: PASS, 356 of 356 figures within 1 ps of sign-off
