.. ===========================================================================
.. runs.rst: table of layout runs of Falster-KGEN
.. ===========================================================================

#################
Falster-KGEN runs
#################

Each row is one run of a level that decided something. Setup and hold are at
the SS corner with 5% OCV and 30 ps setup and 10 ps hold uncertainty, with
ideal clocks before the clock tree. Overflow is the global router's total
overflow in tracks, DRC the router's violation count, and area the
standard-cell area. The record of each run is named in the last column.

===  =========== ======================== ============ ======= ====== ======== ======== ===== ========== ===================================
No.  Commit      Level                    Stage        WNS ps  TNS ps Hold ps  Overflow DRC   Area um2   Record
===  =========== ======================== ============ ======= ====== ======== ======== ===== ========== ===================================
1    a9207b7     both                     synthesis    0       0      n/a      n/a      n/a   1,624 /    ``synthesis_size.rst``
                                                                                              1,422
2    b5b6e01     ``kgen_partition``       placement    +87.3   0      n/a      420      n/a   2,068      ``partition_place_1.rst``
3    fd067a9     ``kgen_top``             placement    +104.8  0      n/a      283      n/a   2,326      ``top_place_1.rst``
4    b9bc477     ``kgen_partition``       placement    +144.9  0      n/a      342      n/a   2,065      ``partition_outline_2.rst``
5    bba7954     ``kgen_partition``       routed       +111.0  0      +6.3 FF  0        0     2,268      ``partition_route_1.rst``
6    ffb6fbe     ``kgen_top``             routed       +166    0      -3.9 FF  0        0     n/a        ``top_route_1.rst``
7    8c74fe1     flat                     routed       +133.9  0      -5.0 FF  n/a      n/a   n/a        ``flat_timing_1.rst``
8    9f62b0a     ``kgen_partition``       sign-off     +141.2  0      +5.6 FF  n/a      0     2,269      ``signoff_kgen_partition.txt``
9    9227b0a     ``kgen_top``             sign-off     +145.2  0      -8.6 FF  n/a      0     3,076      ``signoff_kgen_top.txt``
10   ffc9602     ``kgen_top``             layout       +125.7  0      +5.5 FF  0        0     3,116      ``top_band_1.rst``
11   c23a8a2     flat                     routed       +122.1  0      +6.2 FF  n/a      n/a   n/a        ``flat_timing_2.rst``
12   1fdf57b     flat                     budgets      n/a     n/a    n/a      n/a      n/a   n/a        ``budget_check_1.rst``
13   f48fb97     flat                     routed       +74.8   0      +5.5 FF  n/a      n/a   n/a        ``flat_timing_2.rst``
14   16a063d     ``kgen_partition``       routed       +22.8   0      +7.1 FF  0        0     n/a        ``budget_check_2.rst``
15   16a063d     ``kgen_top``             routed       +107.4  0      +5.2 FF  0        0     n/a        ``budget_check_2.rst``
16   16a063d     flat                     routed       +83.1   0      +6.9 FF  n/a      n/a   n/a        ``budget_check_2.rst``
17   16a063d     flat                     budgets      n/a     n/a    n/a      n/a      n/a   n/a        ``budget_check_2.rst``
18   2d69c0b     ``kgen_partition``       sign-off     +23.3   0      +6.3 FF  n/a      0     2,218      ``signoff_kgen_partition.txt``
19   f49207a     ``kgen_top``             sign-off     +117.4  0      +5.7 FF  n/a      0     3,171      ``signoff_kgen_top.txt``
20   2cb358b     both                     sign-off     +117.4  0      +5.7 FF  n/a      0     n/a        ``clean_signoff_1.rst``
21   d9b24b8     flat                     exit run     +83.1   0      +6.9 FF  n/a      n/a   n/a        ``exit_run_2.rst``
22   f3ba6da     flat                     budgets      n/a     n/a    n/a      n/a      n/a   n/a        ``budget_check_3.rst``
23   d94e60d     both                     summed drop  n/a     n/a    n/a      n/a      n/a   n/a        ``ir_levels_1.rst``
24   cfde9e4     both                     sign-off     +117.4  0      +5.7 FF  n/a      0     n/a        ``release_1_0_1.rst``
25   cfde9e4     both                     release bars +117.4  0      +5.7 FF  n/a      0     n/a        ``release_1_0_1.rst``
26   cfde9e4     ``kgen_partition``       mutant proof n/a     n/a    n/a      n/a      n/a   n/a        ``release_1_0_1.rst``
27   cfde9e4     flat                     exit run     +83.1   0      +6.9 FF  n/a      n/a   n/a        ``release_1_0_1.rst``
28   uncommitted ``kgen_partition``       routed       +13.0   0      +7.9 FF  0        0     2,355      ``spares_1.rst``
28   uncommitted ``kgen_top``             routed       +122.2  0      +5.6 FF  0        0     n/a        ``spares_1.rst``
29   e8d1513     ``kgen_partition``       routed       +16.7   0      +6.9 FF  0        0     2,328      ``spares_1.rst``
29   e8d1513     ``kgen_top``             routed       +120.8  0      +5.0 FF  0        0     3,109      ``spares_1.rst``
30   697c806     ``kgen_partition``       sign-off     +20.3   0      +7.0 FF  n/a      0     2,328      ``spares_1.rst``
30   697c806     ``kgen_top``             sign-off     +122.1  0      +3.9 FF  n/a      0     3,109      ``spares_1.rst``
30   697c806     flat                     routed       +88.2   0      +5.4 FF  n/a      n/a   n/a        ``spares_1.rst``
31   9e06751     both                     sign-off     +122.1  0      +3.9 FF  n/a      0     n/a        ``release_1_1.rst``
32   9e06751     both                     release bars +122.1  0      +3.9 FF  n/a      0     n/a        ``release_1_1.rst``
33   9e06751     ``kgen_partition``       mutant proof n/a     n/a    n/a      n/a      n/a   n/a        ``release_1_1.rst``
34   9e06751     flat                     exit run     +88.2   0      +5.4 FF  n/a      n/a   n/a        ``release_1_1.rst``
35   4e090d5 to  ``kgen_top``             metal ECO    +122.1  0      +3.9 FF  n/a      0     3,109      ``release_1_2.rst``
     09edc8e
36   09edc8e     both                     sign-off     +122.1  0      +3.9 FF  n/a      0     n/a        ``release_1_2.rst``
37   09edc8e     both                     release bars +122.1  0      +3.9 FF  n/a      0     n/a        ``release_1_2.rst``
38   09edc8e     ``kgen_partition``       mutant proof n/a     n/a    n/a      n/a      n/a   n/a        ``release_1_2.rst``
39   09edc8e     flat                     exit run     +88.2   0      +5.4 FF  n/a      n/a   n/a        ``release_1_2.rst``
40   05bcb62     ``kgen_partition_1g25``  tree         +1.0    0      +4.0 FF  2        n/a   n/a        ``grade_rtl_1.rst``
41   05bcb62 +   ``kgen_partition_1g25``  tree         -4.0    -8.6   +0.9 FF  1        n/a   n/a        ``grade_rtl_1.rst``
     leaf change
42   c346dae     ``kgen_partition_1g25``  tree         +0.7    0      -0.8 FF  2        n/a   n/a        ``grade_rtl_1.rst``
43   c622b8b     ``kgen_partition_1g25``  routed       +12.9   0      +6.8 FF  0        0     n/a        ``grade_rtl_1.rst``
44   c622b8b     ``kgen_partition_1g25``  SRAM margin  +30.4   0      n/a      n/a      n/a   n/a        ``grade_rtl_1.rst``
45   28217b0     ``kgen_partition_1g25``  routed       -18.3   -69.1  +5.9 FF  0        0     n/a        ``grade_layout_1.rst``
45   28217b0     ``kgen_top_1g25``        routed       +29.4   0      +5.1 FF  0        0     n/a        ``grade_layout_1.rst``
45   28217b0     flat                     budgets      +72.6   0      +5.8 FF  n/a      n/a   n/a        ``grade_layout_1.rst``
46   6ff6c26     ``kgen_partition_1g25``  routed       +6.7    0      +7.2 FF  n/a      0     n/a        ``grade_layout_1.rst``
47   c0343aa     ``kgen_partition_1g25``  sign-off     +11.0   0      +6.6 FF  n/a      0     2,319      ``grade_layout_1.rst``
47   c0343aa     ``kgen_top_1g25``        sign-off     +75.9   0      +6.6 FF  n/a      0     3,297      ``grade_layout_1.rst``
48   c0343aa     flat                     own checks   +71.3   0      +5.4 FF  n/a      n/a   n/a        ``grade_layout_1.rst``
49   54b265a     both                     1.0 GHz sums n/a     n/a    n/a      n/a      n/a   n/a        ``grade_layout_1.rst``
50   54b265a     ``kgen_partition_1g25``  sign-off     +11.0   0      +6.6 FF  n/a      0     2,319      ``grade_layout_1.rst``
50   aadd7bf     ``kgen_top_1g25``        sign-off     +75.9   0      +6.6 FF  n/a      0     3,297      ``grade_layout_1.rst``
51   e8861fc     ``kgen_partition_1g25``  clean build  +11.0   0      +6.6 FF  n/a      0     2,319      ``grade_layout_1.rst``
52   f0eedaa     both                     sign-off     +122.1  0      +3.9 FF  n/a      0     n/a        ``release_2_0.rst``
53   f0eedaa     both, 1.25 GHz           sign-off     +75.9   0      +6.6 FF  n/a      0     n/a        ``release_2_0.rst``
54   f0eedaa     all four levels          release bars n/a     n/a    n/a      n/a      0     n/a        ``release_2_0.rst``
55   f0eedaa     ``kgen_partition``, both proofs       n/a     n/a    n/a      n/a      n/a   n/a        ``release_2_0.rst``
56   f0eedaa     flat                     exit run     +88.2   0      +5.4 FF  n/a      n/a   n/a        ``release_2_0.rst``
56   f0eedaa     flat, 1.25 GHz           exit run     +71.3   0      +5.4 FF  n/a      n/a   n/a        ``release_2_0.rst``
57   0e8c30b     both                     1.0 GHz sums n/a     n/a    n/a      n/a      n/a   n/a        ``release_sums_1.rst``
57   0e8c30b     both, 1.25 GHz           release sums n/a     n/a    n/a      n/a      n/a   n/a        ``release_sums_1.rst``
58   98b2bc7     ``kgen_top_2x2``         routed       +82.3   0      +5.1 FF  0        0     n/a        ``near_square_1.rst``
59   52713fc     ``kgen_top_2x2``         spare cells  n/a     n/a    n/a      n/a      n/a   n/a        ``near_square_1.rst``
60   ee49230     ``kgen_top_2x2``         routed       +90.6   0      +5.4 FF  0        0     2,762      ``near_square_1.rst``
61   ee49230     flat, near-square        budgets      +88.2   0      +5.3 FF  n/a      n/a   n/a        ``near_square_1.rst``
62   251e66c     ``kgen_top_2x2``         sign-off     +91.6   0      +5.7 FF  n/a      0     2,762      ``near_square_1.rst``
63   251e66c     ``kgen_top_2x2``         record       +91.6   0      +5.7 FF  n/a      n/a   2,762      ``near_square_1.rst``
64   67e2f5c     both                     sign-off     +122.1  0      +3.9 FF  n/a      0     n/a        ``release_2_1.rst``
65   67e2f5c     both, 1.25 GHz           sign-off     +75.9   0      +6.6 FF  n/a      0     n/a        ``release_2_1.rst``
66   67e2f5c     ``kgen_top_2x2``         sign-off     +91.6   0      +5.7 FF  n/a      0     2,762      ``release_2_1.rst``
67   67e2f5c     all five levels          release bars n/a     n/a    n/a      n/a      0     n/a        ``release_2_1.rst``
68   67e2f5c     ``kgen_partition``, both proofs       n/a     n/a    n/a      n/a      n/a   n/a        ``release_2_1.rst``
69   67e2f5c     flat, three variants     exit runs    +71.3   0      +5.3 FF  n/a      n/a   n/a        ``release_2_1.rst``
70   d3c25d2     ``kgen_partition``       global route +25.5   0      +11.7 FF 0        n/a   n/a        ``table_write_resets.rst``
71   d3c25d2     both                     sign-off     +127.3  0      +6.2 FF  n/a      0     3,195      ``table_write_resets.rst``
72   d3c25d2     both, 1.25 GHz           sign-off     +103.0  0      +7.3 FF  n/a      0     3,384      ``table_write_resets.rst``
73   d3c25d2     ``kgen_top_2x2``         sign-off     +106.7  0      +7.8 FF  n/a      0     2,905      ``table_write_resets.rst``
74   ade61d3     ``kgen_top``             ECO          +116.3  0      +4.8 FF  n/a      0     n/a        ``table_write_resets.rst``
75   d949747     both                     record       +127.2  0      +6.6 FF  n/a      0     3,261      ``table_write_resets.rst``
76   d949747     both, 1.25 GHz           record       +37.4   0      +7.3 FF  n/a      0     3,420      ``table_write_resets.rst``
77   d949747     ``kgen_top_2x2``         record       +106.6  0      +7.8 FF  n/a      0     2,960      ``table_write_resets.rst``
78   f6cb4c8     ``kgen_partition``, both proofs       n/a     n/a    n/a      n/a      n/a   n/a        ``table_write_resets.rst``
79   0916b32     both grades              bench        n/a     n/a    n/a      n/a      n/a   n/a        ``table_write_resets.rst``
80   b797003     both                     sign-off     +127.2  0      +6.6 FF  n/a      0     3,261      ``table_write_resets.rst``
81   b797003     both, 1.25 GHz           sign-off     +37.4   0      +7.3 FF  n/a      0     3,420      ``table_write_resets.rst``
82   98c0c54     ``kgen_top_2x2``         sign-off     +106.6  0      +7.8 FF  n/a      0     2,960      ``table_write_resets.rst``
===  =========== ======================== ============ ======= ====== ======== ======== ===== ========== ===================================
