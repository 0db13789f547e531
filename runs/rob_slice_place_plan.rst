Slice placement on the planned outline
======================================

The slice was placed twice on the planned 1,420 x 1,030 um outline: first from a
netlist of 29,189 cells, then from the committed synthesis at higher effort,
27,376 cells with 3,997 registers. Both runs reached detailed placement with the
macro rows, the turned scoreboard, the ports on the east edge and four scan
chains of 997 to 1,000 flops, and both met setup at placement. Neither fits the
planned utilization.

Area
----

After the scan swap the cells take 510,677 um2, against the 350,000 um2 that the
plan estimated for the routed design. The free core is 651,000 um2, so the
placed slice is at 78.4% before the clock tree and hold repair, which add 15 to
20% on this kit. The floorplan check reports it::

    standard-cell area 510677 um2, macro area 691082 um2, keep-outs 44598 um2 in 3 blockages, core 1386710 um2
    utilization (cells over core less macros) 73.4%
    utilization (cells over free core, less macros and keep-outs) 78.4%, band 40 to 55%
    utilization (cells and macros over core, as sign-off counts) 86.7%
    FAIL: utilization 78.4% outside 40 to 55%

The flops alone are about 254,000 um2 as scan flops (1,792 of them in the
command table, 544 in the slot table and 418 in the output FIFO), and the
command table's row reads add about 6,900 AOI22 gates (75,000 um2). A global
route of the placed design already shows 322 congested cells, 190 of them on
Metal3 in the logic band::

    Metal2           69983         33601           48.01%             0 /  1 /  4
    Metal3          117436         62261           53.02%             2 /  0 / 190
    Metal5          341425         83816           24.55%             1 /  0 / 128

Timing
------

The worst setup paths run from the read-data registers at bank 0's pins
(``u_slot_buffer.g_bank[0].captured``) through the bank select and the 64-bit
CRC-16 update to the output FIFO entries and ``u_release.retire_crc``, about 40
cells deep. They meet by 0.26 ns here and are the first to fail when wires grow.
The SRAM read paths into ``captured`` meet by 0.46 ns, and the scoreboard queue
and the command table's pick pointers by 1.3 to 1.4 ns. Hold misses by 0.64 ns
at the slow corner and 0.26 ns at the fast one, all on the SRAM data inputs,
which hold repair after the clock tree is expected to mend.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ns)
     - utilization
     - congested cells
   * - slice_place_first
     - 29,189
     - +0.30
     - 79.5%
     - 399
   * - slice_place_plan
     - 27,376
     - +0.26
     - 78.4%
     - 322

A third run, on the RTL after the scoreboard write queue was reworked (28,508
cells, 4,117 registers), came to 81.1% and a WNS of +0.02 ns on the same CRC
path, with 274 congested cells. A run of the same netlist whose TopMetal1 straps
differed only in which net came first gave +0.24 ns, so placement alone varies by
about 0.2 ns here.

Not checked: the clock tree, timing repair, routing and DRC, which come after
this stage. The outline stays at the plan's size until the plan is revised
(see ``rob_slice_place_tall.rst``).
