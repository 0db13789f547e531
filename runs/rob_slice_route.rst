Slice clock tree and routing
============================

The slice was taken from placement to a filled GDS five times on the planned
1,420 x 1,030 um outline. The first two runs used the 64-row netlist (3,997
registers) and decided the global-routing capacity. The next two used the 32-row
netlist (18,788 cells, 3,197 registers) and went through ``make views-slice`` to
the GDS, the LEF abstract and the three Liberty views. The last one changed the
clock tree's buffer distance, on a netlist of 19,090 cells and 3,200 registers
synthesized from RTL whose release engine and write queue had changes not yet
committed.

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

With half the command rows, 1,823 nets cross the middle. The same settings left
1 track of overflow on Metal2 (13 with the 0.5 and 0.15 of the first run), and
0.6 on Metal2 took it to none. The tree reaches every register through the RTL's
65 clock gates and gives the SRAM clock pins the earliest arrival, which helps
the read paths.

The first tree put a buffer at least every 160 um. It came out 14 to 15 levels
deep with 922 buffers and a mean arrival of 2.18 ns at the slow corner, about
0.9 ns of it in repeaters that the wires did not need. Trees built on the same
placement with other distances gave:

==========  =======  ========  ====================
distance    levels   buffers   insertion (slow)
==========  =======  ========  ====================
160 um      14-15    922       1.95 to 2.15 ns
300 um      8-9      668       1.22 to 1.46 ns
500 um      6-7      643       0.96 to 1.19 ns
none        5-6      642       0.96 to 1.18 ns
==========  =======  ========  ====================

We took 500 um, which keeps a bound on the root wire from the east-edge pin and
loses nothing against no bound.

======================  ==================  ==================  ==================
                        160 um, Metal2 .65  160 um, Metal2 .6   500 um, Metal2 .6
======================  ==================  ==================  ==================
tree cells              922, 15,969 um2     922, 15,969 um2     643, 11,674 um2
mean arrival, slow      2.18 ns             2.19 ns             1.29 ns
mean arrival, fast      0.89 ns             0.90 ns             0.54 ns
port register offset    60 ps               60 ps               89 ps (of 500)
clock-pin slew, typ     63 ps               63 ps               54 ps (of 150)
hold buffers            645                 654                 472
overflow                1                   0                   0
setup, slow             +0.90 ns            +0.64 ns            +0.97 ns
hold, fast              +0.051 ns           +0.032 ns           +0.047 ns
cell area               400,146 um2         399,995 um2         396,983 um2
======================  ==================  ==================  ==================

Arrivals, offsets, slew, setup and hold in that table are sign-off's (slack,
electrical and clocks checks on ``6_final.def``). Every item of the three checks
passed in each run, and each check failed only on its row in ``signoff/pending``,
which now has nothing to hold. No slew, capacitance or fanout is over its limit.

In the last run the timing repair after the tree, against the port budgets read
again at the mean arrival, took setup from +0.38 to +0.89 ns and hold from -0.51
to +0.10 ns with 344 hold buffers, and global routing added 128 more. The worst
setup path is the SRAM read into its capture register, as the plan expects, and
the worst hold is an SRAM data input at the fast corner::

    setup/func/slow_1p08V_125C   0.97414 ns, .../g_half[0].u_sram.u_macro/B_DOUT[6] to u_slot_buffer.g_bank[1].captured[6]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.047436 ns, g_lane[0].data_q[12]$_DFF_P_/Q to .../g_half[0].u_sram.u_macro/A_DIN[12]

===================  ===========  =========  ===========  ============
stage (last run)     setup (ns)   TNS (ns)   hold (ns)    overflow
===================  ===========  =========  ===========  ============
tree, before repair  +0.38        0          -0.51
tree, repaired       +0.89        0          +0.10
global route         +0.93        0          +0.10        0
routed, slow         +0.97        0          +0.20
routed, fast         +2.82        0          +0.06
sign-off             +0.97        0          +0.047
===================  ===========  =========  ===========  ============

The routed rows come from the flow's own extraction, one session per corner.
That extraction reads long wires lighter than sign-off's slow-corner rules. In the
second run the CRC path from ``u_slot_buffer.g_bank[0].captured[29]`` to
``u_release.u_fifo.out_entry[14]`` had +1.02 ns in the flow and +0.64 ns at
sign-off, with 110 fF against 128 fF on the register's output. The flow's
routed slack is therefore no proof of the 0.3 ns kept for the kit update, and
sign-off's figure is the one to quote.

Global routing put 45 antenna diodes in. After detailed routing 106 nets still
broke the rule and were cured by 77 metal bridges and 37 more diodes, after which
the antenna check found nothing. Detailed routing ended with no violations in
about 5 seconds. Fill is plain fill cells only. The GDS carries the 319 signal
pins on Metal3's pin datatype with their labels, so no copy of pin shapes was
needed.

The cells take 396,983 um2, 57.1% of the core less macros and 61.0% of the free
core, against the planned 53%. At placement they were 379,892 um2; the tree took
11,700 um2 and hold and repair buffers the rest. The 472 hold buffers take
5,220 um2, 1.3% of the cell area.

On 8 threads ``make views-slice`` takes about 2 minutes from the netlist, of
which the stages after placement take:

==================================  =======
stage                               time
==================================  =======
clock tree and repair               18 s
global route, repair, diodes        6 s
detailed route and antenna cure     5 s
fill cells                          1 s
final DEF and extraction            4 s
GDS merge                           11 s
three views, a session each         12 s
==================================  =======

Not checked
-----------

Sign-off's drc, lvs, routing, antenna, ir and power checks were not run. The
kit's own DRC script, run by hand on the last run's GDS with its main rules on 8
parts (extra rules and density left out), found no violation in 19 minutes.
LVS, the extra rules, density and the kit's antenna deck were not run. The flow extracts with one set of rules,
so the Liberty views take the same wires at every corner. The last run's netlist
came from uncommitted RTL, so its figures must be taken again once that RTL
lands.
