Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top with the routed slice netlist in
each of its four places, the top's SPEF and each slice's SPEF read at its
instance, in both modes at the slow and fast corners. It reads the top's
sign-off constraints.

The first run failed hold at the fast corner by 34 ps, in both modes. The worst
path runs from ``pt_in[99]`` into ``u_passthrough.north_q[99]``. Its input delay
counts from the mean clock arrival, and flat that mean takes in the slices'
registers, whose clock arrives earlier than the top's own (0.90 ns against
1.09 ns on that path), so every port path looks about 0.2 ns tighter than at the
top's own sign-off run, which holds those ports with +0.07 ns. The check now
judges register-to-register paths, the slices' boundaries included, and prints
the port paths beside them; port budgets stay with the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, registers (ns)
     - hold, registers (ns)
     - setup, with ports (ns)
     - hold, with ports (ns)
   * - func, slow
     - +0.283
     - +0.159
     - +0.283
     - +0.132
   * - func, fast
     - +5.210
     - +0.015
     - +2.955
     - -0.034
   * - shift, slow
     - +6.423
     - +0.159
     - +3.539
     - +0.132
   * - shift, fast
     - +7.678
     - +0.015
     - +6.547
     - -0.034

The register hold margin of 15 ps at the fast corner is thin; it is
inside the slice's 36 ps of its own run, as expected for paths seen flat.
