.. ===========================================================================
.. top_place_1.rst: first placement of kgen_top
.. ===========================================================================

#################################
Run 3: first placement of the top
#################################

The top was placed with the partition as a hard macro, from abstract and
timing views written from the placed partition of run 2 (ideal clocks,
estimated wires), and the PHY from its own views (``make place-top``, flow
at commit fd067a9).

============================ ==========================================
Figure                       Value
============================ ==========================================
Die                          402.30 x 106.92 um (3.76:1)
Channels                     8.00, 7.97, 8.04 and 8.00 um
PHY keep-out                 nearest cell 4.02 um
Setup at SS, ideal clock     WNS +104.8 ps, TNS 0
Cells                        14,314 (2,326 um2), 3,062 taps
Global-route overflow        283 tracks, worst 105% at the PHY's north-west corner
Scan                         7 clk chains of 473 to 474, 1 pclk chain of 278
PHY supply drop (estimate)   20.5 mV VDD, 18.8 mV VSS, against 17.5 mV
============================ ==========================================

The far partition's key bus into the spine's skid buffer (``u_part3`` to the
head data registers) has +158.8 ps, so no register stage across the near
partitions is needed at placement.

Timing-driven global placement added 5,177 buffers (37% of the cell area).
With that buffering off, repair added 1,907 but setup missed by 47.5 ps, so
it stays on.

The drop at the PHY's pins is over the top's 2.5% share. Lifting the M6
stubs at the PHY's supply stripes to the M8 feeders brought it from 34 mV to
the figures above; about 9 mV remains in the stubs and their vias and 12 mV
in spreading over M8 and M9. The next step is more M6 supply stripes per PHY
edge in the PHY's views, to put more stubs in parallel. This drop is the
flow's own estimate with bumps on a 50 um pitch per rail; the sign-off
command's ir check has not run. Not run: clock tree, routing, sign-off.
