Slice clock tree and routing
============================

The slice was taken from placement to a filled GDS three times on the planned
1,420 x 1,030 um outline. The first two runs used the 64-row netlist (3,997
registers) and decided the global-routing capacity. The third used the 32-row
netlist (18,788 cells, 3,197 registers) and went through ``make views-slice``
to the GDS, the LEF abstract and the three Liberty views.

Global routing at 64 rows
-------------------------

With the capacity reductions that usually speed up detailed routing on this kit
(0.65 on Metal2, 0.5 on Metal3, 0.15 above), global routing after the tree left
1,111 tracks of overflow, all of it on the horizontal layers::

    Metal2           69926         33732           48.24%             0 /  1 / 51
    Metal3          117428         67627           57.59%             3 /  0 / 653
    Metal4          198342         77393           39.02%             0 /  1 /  3
    Metal5          341290         92759           27.18%             3 /  0 / 404

The congestion map put every overflowed cell in a column from x = 600 to 800 um,
over the whole height of the logic band. The scanner sits beside the scoreboard
at the west end and the write ports, the slot table and the release engine sit
at the east end, so the command table in between is read from both sides. We
counted 2,400 nets whose pins straddle x = 720 um, against about 2,560 Metal3 and
Metal5 tracks across the 538 um band, and half of the Metal3 tracks were taken
away by the adjustment. This is a cut through the slice, not a local hot spot, so
spreading cells would not help.

We kept Metal2 at 0.65 for the pin escapes and lowered Metal3 to 0.2 and Metal5
to 0.05 (``flow/scripts/slice_groute.tcl``). Probes on the same tree gave:

======================  ==========
Metal3 / Metal5         overflow
======================  ==========
0.5 / 0.15              1,111
0.3 / 0.15              94
0.2 / 0.1               15
0.2 / 0.05              4
0.15 / 0.05             5
======================  ==========

With 0.2 and 0.05 the flow's global route ended at 4 tracks of overflow and
+0.78 ns of setup slack, and detailed routing closed with no violations in about
10 seconds.

The 32-row netlist
------------------

With half the command rows, 1,823 nets cross the middle and the same settings
leave 1 track of overflow (13 with the 0.5 and 0.15 of the first run), so they
stay. The tree reaches 3,207 clock pins through the RTL's 65 clock gates and
gives the SRAM clock pins the earliest arrival, which helps the read paths.

=========================  ==============================================
Clock tree                 value
=========================  ==============================================
cells                      922 buffers, 15,969 um2, 14 to 15 levels
insertion delay            1.82 to 2.30 ns slow, 0.76 to 0.96 ns fast
mean arrival (sign-off)    2.18 ns slow, 1.35 ns typical, 0.89 ns fast
port registers off mean    60 ps slow, 38 ps typical, 25 ps fast (of 500)
clock-pin slew             63 ps at typical (of 150)
=========================  ==============================================

Timing repair after the tree ran against the port budgets read again at the
mean arrival. It took setup from +0.66 to +0.83 ns and hold from -0.53 to
+0.10 ns with 484 hold buffers, and global routing added 161 more. The worst
setup path is the SRAM read into its capture register, as the plan expects::

    setup/func/slow_1p08V_125C   0.90094 ns, .../u_sram.u_macro/B_DOUT[1] to u_slot_buffer.g_bank[0].captured[1]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.0507 ns, lane1_data[10] to g_lane[1].data_q[10]$_DFF_P_/D

===================  ===========  =========  ===========  ============
stage                setup (ns)   TNS (ns)   hold (ns)    overflow
===================  ===========  =========  ===========  ============
tree, before repair  +0.66        0          -0.53
tree, repaired       +0.83        0          +0.10
global route         +0.89        0          +0.10        1
routed, slow         +0.92        0          +0.19
routed, fast         +2.95        0          +0.07
===================  ===========  =========  ===========  ============

The routed figures come from the flow's extraction, one session per corner.
Sign-off's slack, electrical and clocks checks on ``6_final.def`` passed every
item (setup +0.90 ns slow, hold +0.051 ns fast, no slew, capacitance or fanout
over its limit), and each of the three failed only on its row in
``signoff/pending``, which now has nothing to hold.

Global routing put 20 antenna diodes in. After detailed routing 92 nets still
broke the rule and were cured by 78 metal bridges and 29 more diodes, after which
the antenna check found nothing. Fill is plain fill cells only. The GDS carries
the 319 signal pins on Metal3's pin datatype with their labels, so no copy of pin
shapes was needed.

The cells take 400,146 um2, 57.5% of the core less macros and 61.5% of the free
core, against the planned 53%. At placement they were 376,874 um2; the tree took
16,000 um2 and hold and repair buffers the rest.

Not checked
-----------

Sign-off's drc, lvs, routing, antenna, ir and power checks were not run, so the
GDS is not held to the kit's decks yet. The flow extracts with one set of rules,
so the Liberty views take the same wires at every corner. The insertion delay of
about 2.2 ns at the slow corner is what the top's tree must match, and no attempt
was made to shorten it.
