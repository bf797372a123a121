Runs
====

Each row is a run of the flow that decided something. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, ideal clocks and wires estimated from the placement, so every figure rests on
the typical-only SRAM views and is an estimate until the clock tree and routing are in. WNS is the
worst setup slack, positive where every path meets, and hold the worst hold slack under the same
conditions. Overflow is that of a global route run as a congestion estimate after detailed
placement. DRC counts the router's violations. Area is that of all placed cells, taps included, in
um2, and the SRAMs add 2,970 um2 at LIST_SIZE 8 and 2,689 um2 at LIST_SIZE 7. From run 6 on, hold
is taken at the fast corner as well, and routed figures are on extracted wires with propagated
clocks.

===  ===========  ==================  ========  ========  =========  ========  =====  ========  ===============================
Run  RTL          Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area      Record
===  ===========  ==================  ========  ========  =========  ========  =====  ========  ===============================
1    ``8347156``  detailed placement  +56.0     0         +21.1      0         n/a    9,105     `01_slvt_spread.rst`_
2    ``8347156``  detailed placement  +11.4     0         +21.0      not kept  n/a    not kept  `01_slvt_spread.rst`_
3    ``8347156``  early sign-off      n/a       n/a       n/a        n/a       n/a    n/a       `02_early_constraints.rst`_
4    ``6652405``  detailed placement  -35.2     -35.2     +21.2      0         n/a    8,860     `03_llr_ready.rst`_
5    ``5b903a3``  detailed placement  +18.8     0         +22.1      0         n/a    8,990     `04_first_clean_placement.rst`_
6    ``5b903a3``  detailed route      n/a       n/a       n/a        0         1,838  n/a       `05_sram_pin_access.rst`_
7    ``eedf213``  detailed route      +42.5     0         +8.5       0         0      9,769     `06_first_route.rst`_
8    ``eedf213``  sign-off timing     +68.9     0         +7.7       n/a       n/a    n/a       `07_signoff_timing.rst`_
9    ``827920f``  layout checks       +36.6     0         +8.2       n/a       0      9,806     `08_layout_checks.rst`_
10   ``6496337``  DRC and LVS         +47.4     0         +8.2       n/a       0      9,928     `09_drc_lvs.rst`_
11   ``5d7ca30``  detailed route      +36.5     0         +8.2       n/a       0      8,758     `10_list_size_7.rst`_
12   ``5d7ca30``  sign-off timing     +51.4     0         +5.8       n/a       n/a    n/a       `10_list_size_7.rst`_
13   ``014a50d``  detailed placement  +40.7     0         -0.8       0         n/a    8,147     `11_list_size.rst`_
14   ``014a50d``  whole sign-off      +51.4     0         +5.8       n/a       0      8,644     `12_first_signoff.rst`_
15   ``4307565``  detailed route      +36.5     0         +8.2       0         0      8,644     `13_signoff_after_freeze.rst`_
16   ``4307565``  whole sign-off      +51.4     0         +5.8       n/a       0      8,644     `13_signoff_after_freeze.rst`_
17   ``4307565``  sign-off, rtl only  n/a       n/a       n/a        n/a       n/a    n/a       `13_signoff_after_freeze.rst`_
18   ``4307565``  SIGNOFF PASS        +51.4     0         +5.8       n/a       0      8,644     `13_signoff_after_freeze.rst`_
19   ``4307565``  make signoff        +51.4     0         +5.8       n/a       0      8,644     `13_signoff_after_freeze.rst`_
20   ``4307565``  post-route ECO      +51.4     0         +10.6      n/a       0      8,723     `14_post_route_eco.rst`_
21   ``4307565``  SIGNOFF PASS        +51.4     0         +10.6      n/a       0      8,723     `14_post_route_eco.rst`_
22   ``10a3d41``  sign-off timing     +77.3     0         +9.7       n/a       0      8,876     `15_counter_preset.rst`_
23   ``9075333``  SIGNOFF PASS        +77.3     0         +9.7       n/a       0      8,876     `15_counter_preset.rst`_
24   ``5ed50a9``  new-user trial      +77.3     0         +9.7       n/a       0      8,876     `16_release.rst`_
25   ``fc84db1``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `16_release.rst`_
26   ``fc84db1``  release run         +77.3     0         +9.7       n/a       0      8,876     `16_release.rst`_
27   ``4919a74``  release run         +77.3     0         +9.7       n/a       0      8,876     `16_release.rst`_
28   ``57716b5``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `17_release_1_0_1.rst`_
29   ``57716b5``  release run         +77.3     0         +9.7       n/a       0      8,876     `17_release_1_0_1.rst`_
30   ``12e9985``  release run         +77.3     0         +9.7       n/a       0      8,876     `17_release_1_0_1.rst`_
31   ``f1cec0e``  L8 floorplan        n/a       n/a       n/a        n/a       n/a    n/a       `18_list_size_8.rst`_
32   ``f2d5740``  sign-off timing     +57.1     0         +10.5      0         0      9,851     `18_list_size_8.rst`_
33   ``82c40e4``  L8 make signoff     +57.1     0         +10.5      n/a       0      9,851     `18_list_size_8.rst`_
34   ``a34abd3``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `18_list_size_8.rst`_
35   ``61c128b``  L8 make signoff     +57.1     0         +10.5      n/a       0      9,851     `18_list_size_8.rst`_
36   ``d7d9495``  L8 release run      +57.1     0         +10.5      n/a       0      9,851     `18_list_size_8.rst`_
37   ``d7d9495``  scan_en timed       +77.3     0         -11.6      n/a       0      8,876     `19_release_1_1_1.rst`_
38   ``d7d9495``  L8 sign-off, rtl    n/a       n/a       n/a        n/a       n/a    n/a       `19_release_1_1_1.rst`_
39   ``e1851b7``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `19_release_1_1_1.rst`_
40   ``7ecf60e``  L8 make signoff     +55.8     0         +10.3      n/a       0      9,777     `19_release_1_1_1.rst`_
41   ``6fce279``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `19_release_1_1_1.rst`_
42   ``6fce279``  release run         +77.3     0         +9.7       n/a       0      8,876     `19_release_1_1_1.rst`_
43   ``61128c2``  L8 release run      +55.8     0         +10.3      n/a       0      9,777     `19_release_1_1_1.rst`_
44   ``26b52f9``  make signoff        +77.3     0         +9.7       n/a       0      8,876     `20_release_1_2.rst`_
45   ``94a2252``  make signoff, all   +77.3     0         +9.7       n/a       0      8,876     `20_release_1_2.rst`_
46   ``4b653c0``  frozen netlists     n/a       n/a       n/a        n/a       n/a    n/a       `20_release_1_2.rst`_
47   ``169cac4``  ECO release run     +77.3     0         +9.7       n/a       0      8,876     `20_release_1_2.rst`_
48   ``169cac4``  L8 ECO release run  +55.8     0         +10.3      n/a       0      9,777     `20_release_1_2.rst`_
49   ``35de0e6``  analysis of 1.2     +77.3     0         +9.7       n/a       0      8,876     `21_release_1_3.rst`_
50   ``35de0e6``  trials, release     +44.0     0         +2.1       n/a       0      n/a       `21_release_1_3.rst`_
51   ``35de0e6``  trials, L8          +47.0     0         +2.2       n/a       0      n/a       `21_release_1_3.rst`_
52   ``ef94b99``  make signoff, all   +44.0     0         +2.1       n/a       0      7,995     `21_release_1_3.rst`_
53   ``3884452``  release run         +44.0     0         +2.1       n/a       0      7,995     `21_release_1_3.rst`_
54   ``3884452``  L8 release run      +47.0     0         +2.2       n/a       0      8,977     `21_release_1_3.rst`_
55   ``3884452``  ECO release run     +44.5     0         +2.2       n/a       0      7,995     `21_release_1_3.rst`_
56   ``3884452``  L8 ECO release run  +47.0     0         +2.2       n/a       0      8,977     `21_release_1_3.rst`_
57   ``b3e4a1d``  950 first layout    +30.7     0         +0.9       n/a       0      8,367     `22_release_1_4.rst`_
58   ``35de4cc``  950 make signoff    +43.2     0         +2.9       n/a       0      8,376     `22_release_1_4.rst`_
59   ``e7399f5``  make signoff, five  +43.2     0         +2.9       n/a       0      8,376     `22_release_1_4.rst`_
60   ``e7399f5``  950 release run     +43.2     0         +2.9       n/a       0      8,376     `22_release_1_4.rst`_
61   ``c9afe8a``  950 B sign-off      +46.8     0         +3.0       n/a       0      8,383     `23_release_1_5.rst`_
62   ``d49b8f6``  950 B sign-off      +42.4     0         +3.1       n/a       0      8,333     `23_release_1_5.rst`_
63   ``2027455``  ECO 2 sign-off      +42.4     0         +3.1       n/a       0      8,333     `23_release_1_5.rst`_
64   ``def6335``  make signoff, stop  +44.0     0         +2.1       n/a       0      7,995     `23_release_1_5.rst`_
65   ``def6335``  950 B release run   +42.4     0         +3.1       n/a       0      8,333     `23_release_1_5.rst`_
66   ``149e282``  make signoff, six   +47.9     0         +1.4       n/a       0      8,369     `23_release_1_5.rst`_
67   ``149e282``  950 B release run   +47.9     0         +1.4       n/a       0      8,369     `23_release_1_5.rst`_
68   ``149e282``  ECO 2 release run   +47.9     0         +1.5       n/a       0      8,369     `23_release_1_5.rst`_
69   ``7dddadd``  make signoff, six   +47.9     0         +1.4       n/a       0      8,369     `23_release_1_5.rst`_
70   ``7dddadd``  950 B release run   +47.9     0         +1.4       n/a       0      8,369     `23_release_1_5.rst`_
71   ``7dddadd``  ECO 2 release run   +47.9     0         +1.5       n/a       0      8,369     `23_release_1_5.rst`_
===  ===========  ==================  ========  ========  =========  ========  =====  ========  ===============================

Before these, the skeleton's placeholder units (about 900 cells, only the through-bus and the
SRAMs) went through every stage once. That run only proved the plumbing and is not recorded.

.. _01_slvt_spread.rst: 01_slvt_spread.rst
.. _02_early_constraints.rst: 02_early_constraints.rst
.. _03_llr_ready.rst: 03_llr_ready.rst
.. _04_first_clean_placement.rst: 04_first_clean_placement.rst
.. _05_sram_pin_access.rst: 05_sram_pin_access.rst
.. _06_first_route.rst: 06_first_route.rst
.. _07_signoff_timing.rst: 07_signoff_timing.rst
.. _08_layout_checks.rst: 08_layout_checks.rst
.. _09_drc_lvs.rst: 09_drc_lvs.rst
.. _10_list_size_7.rst: 10_list_size_7.rst
.. _11_list_size.rst: 11_list_size.rst
.. _12_first_signoff.rst: 12_first_signoff.rst
.. _13_signoff_after_freeze.rst: 13_signoff_after_freeze.rst
.. _14_post_route_eco.rst: 14_post_route_eco.rst
.. _15_counter_preset.rst: 15_counter_preset.rst
.. _16_release.rst: 16_release.rst
.. _17_release_1_0_1.rst: 17_release_1_0_1.rst
.. _18_list_size_8.rst: 18_list_size_8.rst
.. _19_release_1_1_1.rst: 19_release_1_1_1.rst
.. _20_release_1_2.rst: 20_release_1_2.rst
.. _21_release_1_3.rst: 21_release_1_3.rst
.. _22_release_1_4.rst: 22_release_1_4.rst
.. _23_release_1_5.rst: 23_release_1_5.rst
