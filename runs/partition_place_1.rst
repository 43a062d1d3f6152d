.. ===========================================================================
.. partition_place_1.rst: first placement of kgen_partition
.. ===========================================================================

#######################################
Run 2: first placement of the partition
#######################################

The partition was taken from the synthesized netlist through floorplan,
power grid, scan swap, global placement, scan stitching and detailed
placement (``make place-partition``, flow at commit b5b6e01). The outline was
derived from the netlist's cell area, with the 4,022 flops counted as SDFH,
for 53% starting utilization.

============================ ==========================================
Figure                       Value
============================ ==========================================
Die                          74.034 x 105.840 um
Core                         72.846 x 104.760 um
Macros and halos             4,016.8 um2
Starting utilization         53.0% (1,917.0 um2 of 3,614.6 um2)
Placed utilization           57.2%
Setup at SS, ideal clock     WNS +87.3 ps, TNS 0
Global-route overflow        420 tracks, worst 107%
Scan                         8 chains, 501 to 503 flops
Drop estimate                0.31% VDD, 0.28% VSS, against 0.5%
============================ ==========================================

The worst paths are the range search's: the range SRAM capture register
through the level 1 compare to the SRAM address (+87.3 ps), and the walk
port register to the same address (+110.5 ps), as the plan expected.

The first global route overflowed by 2,000 to 2,700 tracks in the band above
the exact-match SRAM and its channel, where the placer had packed the
compare logic against the SRAM pins. A placement blockage of half density
over that band brought the overflow to 420 tracks, all with free tracks left
on other layers. The excerpt below is from the router's final report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2               88896         32757           36.85%             4 /  0 / 121
   M3              141488         80441           56.85%             0 /  3 / 13
   M4              107254         59073           55.08%             3 /  0 / 284
   M5              161552         45207           27.98%             0 /  1 /  2

The die strip that four such partitions and the 72 um spine make is 3.8:1,
not the required 4.5:1, because the partition is smaller than planned. The
next run lowers the partition to about 95 um so that the strip returns to
4.5:1 at the same utilization. Timing-driven placement also turned the LVT
flops of synthesis into RVT (7.5% SLVT at the end); keeping synthesis's Vt
mix gave +77 ps and 14.1% SLVT for 24% more leakage, so the default stays.
Not run: clock tree, routing, sign-off.
