004 Floorplan check on a bad input
==================================

The floorplan check was run on a copy of a placed DEF with two faults put in
by hand: the north row's bank 1 turned from MX to R0, and ``scan_out[3]``
moved from the west edge to the east edge. The check exited 1 and named both:

.. code-block:: text

   FAIL  macro row north: bank 1 (u_post_fetch.u_xbar.g_side[0].u_side.g_bank[1].u_bank.u_macro) N at 758.28 715.86
   FAIL  pin sides: 105 west, 98 north, 71 south; off side: ['scan_out[3] at 4718.00 498.10']

The zone lines failed as in the unchanged DEF (see run 003), and every other
item passed as there. A missing or unreadable input ends the check with exit
2, which ``make`` takes as a failure.
