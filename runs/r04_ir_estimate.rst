r04: first static IR estimate
=============================

On this seven-layer stack nothing above M7 can contact a strap along its
length, so the chip's supply reaches the block's M7 straps only at their ends
on the north and south edges. ``flow/ir_estimate.tcl`` ran OpenROAD's
``analyze_power_grid`` on the depth 12 placement of r02 with voltage sources
at those ends (104 for VDD, 100 for VSS), each macro at 8 mW and the logic at
about 40 mW, 168 mW in all.

.. code-block:: text

   Total power      : 1.68e-01 W
   Worstcase IR drop: 2.57e+00 V
   Percentage drop  : 367.68 %

With sources over the whole length of every M7 strap the same analysis gave
0.751 V. Both exceed the supply, so the analysis set-up is at fault and
neither figure is a measurement of the grid. The cause has not been found.

A hand estimate for feed at the strap ends gives about 150 mV on the
north-south path of the present grid (M7 0.544 um straps at 10.88 um pitch,
sheet resistance 0.40 ohm, M5 0.46 ohm), against the specification's 21 mV
(3% of 0.7 V). Because the macros draw most of the current within 84 um of
the fed edges, the drop falls to roughly 17 mV per ohm of effective sheet
resistance across the block's width, so the vertical path alone needs an
effective sheet resistance near 1.2 ohm. Outside the band M7 would have to
carry about half of its area on each net, which leaves nothing for signals.
This is still open. The sign-off ``ir`` check with the same feed points
(``[power] sources`` in ``signoff/hlu.toml``) will give the first real figure
once a routed database exists.
