Slice placement on a taller outline
===================================

To see what the planned 53% needs with the real cell area, we placed the
29,189-cell netlist on a slice of 1,420 x 1,344 um, 347 rows instead of 264,
with the same scripts and a placement density of 0.62. The width stays set by
the bank rows, so only the logic band grows, from 558 to 872 um.

The placed cells then take 47.6% of the free core, which leaves room for the
tree and repair to reach about 55%, and the global route at placement is clean
but for 3 cells. Setup gets worse, because the two bank rows are 1,090 um apart
and the release engine can only sit near one of them::

    Startpoint: u_slot_buffer.g_bank[0].captured[15]$_DFF_P_
    Endpoint: u_release.u_fifo.g_entry[2].stored[16]$_DFF_P_
    -0.507   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - outline
     - utilization
     - congested cells
     - WNS (ns)
     - TNS (ns)
   * - 1,420 x 1,030 um
     - 79.5%
     - 399
     - +0.30
     - 0
   * - 1,420 x 1,344 um
     - 47.6%
     - 3
     - -0.51
     - -7.30

The taller slice fits the area, but the same CRC path then misses by 0.51 ns
at placement, before timing repair. A register between the bank select and the
CRC update in the release engine would take that path off the wire between the
rows. The top's outline would grow by about 630 um in height with two slices in
each column. This run was made outside the committed settings, with the outline
given on the make command line, and it was not taken further than placement.
