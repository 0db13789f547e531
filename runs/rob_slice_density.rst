Slice placement density
=======================

The slice's placement density of 0.80 was set when the slice had 64 command
rows and its cells filled 78% of the free core. With 32 rows they fill about
54%, so we placed the frozen netlist again at 0.62, the density that matches
the plan's 53%, and compared it with the flow's placement at 0.80. Both runs
used ``make place-slice`` at 4 threads on the same netlist, with timing from
``make report-place-slice`` and congestion from
``flow/scripts/place_congestion.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.80
     - density 0.62
   * - placed HPWL
     - 1,109,019 um
     - 1,240,400 um
   * - global-route wire
     - 1,628,023 um
     - 1,782,032 um
   * - layer use, congested cells
     - 23.7%, 0
     - 26.5%, 0
   * - setup slack, slow corner
     - +0.66 ns
     - +0.80 ns
   * - hold slack before repair
     - -0.61 ns
     - -0.65 ns
   * - cell area
     - 348,430 um2
     - 349,597 um2

Neither density congests the slice. The tighter target keeps each unit's cells
together and takes 9% off the wire, for 0.14 ns of setup slack on a path that
still meets by 0.66 ns before the tree. The wire matters more than that slack
here, because the kit update raises Metal2 to Metal5 capacitance by 12% and the
slice's hold repair after the tree grows with wire on the SRAM inputs. We kept
0.80 and corrected the comment in the slice's settings. The negative hold
slacks are those of placement, before the tree and hold repair, and the SRAM
data-input hold checks at the slow corner lead both runs (at 0.80)::

    Endpoint                                                    Required  Actual  Slack
    u_slot_buffer.g_bank[0].g_half[1].u_sram.u_macro/A_DIN[29]    0.96    0.35   -0.61 (VIOLATED)
