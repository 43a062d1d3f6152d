.. ===========================================================================
.. partition_outline_2.rst: partition outline for the 4.5:1 strip
.. ===========================================================================

############################################
Run 4: partition outline for the 4.5:1 strip
############################################

Run 2 gave a 74 x 106 um partition, and with it a die strip of 3.8:1 against
the required 4.5:1. The partition's area is fixed by 53% starting
utilization, so its height now follows from the strip: four partitions, the
72 um spine and four 8 um channels at 4.5:1 (flow at commit b9bc477).

========================== ================== ==================
Figure                     Run 2              Run 4
========================== ================== ==================
Die                        74.03 x 105.84 um  81.97 x 95.58 um
Core                       72.85 x 104.76 um  80.78 x 94.50 um
Strip of the whole die     3.78:1             4.52:1
Band above the SRAMs       about 20 um        10.4 um
Setup at SS, placed        +87.3 ps           +144.9 ps
Overflow at placement      420                342
Placed utilization         57.2%              57.1%
========================== ================== ==================

With cells in the shorter band at half density, the congestion estimate
overflowed 2,459 times, all horizontally above the exact-match SRAM. The band
now holds no cells or taps, and the layer adjustments favour M4 (M2 0.30, M3
0.25, M4 0.15, M5 0.15), which brought the overflow to 342.
