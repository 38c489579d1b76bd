Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/pnr/final.def --spef build/pnr/final.spef

It was produced from ``build/pnr/final.def``, written 2026-12-23 22:48 UTC, with the
repository at commit ``13d8e66`` with uncommitted changes.

The sample buffer's 256 read registers (``u_sample_buffer.row_data``) drive the
row to the lag trees of the correlator in the cycle after the banks are read
(*Hoist-SYNC specification*, Throughput and latency). Each row bit is one
broadcast net here, counted together with the buffers and inverters that
synthesis and the layout placed on it. Its length is the sum over those nets,
its span is the half perimeter around all of their pins, and its slack is the
worst setup slack at the read register's output at the slow corner.

Summary
-------

======================================  ==================
Figure                                  Value
======================================  ==================
Layout                                  routed
Broadcast nets                          256
Longest routed length                   2809 um (bit 52)
Median routed length                    960 um
Total routed length                     267312 um
Largest span                            1189 um
Buffers and inverters on the broadcast  700
Worst slack                             0.558 ns (bit 146)
Nets with negative slack                0
======================================  ==================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
146  u_sample_buffer.row_data[146]$_DFF_P_  2386       649      4          15     0.558
65   u_sample_buffer.row_data[65]$_DFF_P_   1555       520      2          15     0.647
168  u_sample_buffer.row_data[168]$_DFF_P_  1164       667      4          14     0.756
64   u_sample_buffer.row_data[64]$_DFF_P_   2601       1055     3          16     0.835
145  u_sample_buffer.row_data[145]$_DFF_P_  2034       572      3          16     0.867
152  u_sample_buffer.row_data[152]$_DFF_P_  1430       431      3          16     0.881
47   u_sample_buffer.row_data[47]$_DFF_P_   1005       278      2          15     0.900
81   u_sample_buffer.row_data[81]$_DFF_P_   1477       411      2          14     0.913
73   u_sample_buffer.row_data[73]$_DFF_P_   922        474      3          15     0.924
83   u_sample_buffer.row_data[83]$_DFF_P_   1562       374      2          15     0.944
164  u_sample_buffer.row_data[164]$_DFF_P_  1671       355      2          16     0.951
12   u_sample_buffer.row_data[12]$_DFF_P_   1602       578      4          13     0.966
9    u_sample_buffer.row_data[9]$_DFF_P_    1165       272      2          16     0.970
56   u_sample_buffer.row_data[56]$_DFF_P_   1314       766      3          16     0.976
160  u_sample_buffer.row_data[160]$_DFF_P_  1408       696      4          16     0.977
42   u_sample_buffer.row_data[42]$_DFF_P_   1102       328      4          16     0.998
169  u_sample_buffer.row_data[169]$_DFF_P_  1325       601      4          16     1.007
163  u_sample_buffer.row_data[163]$_DFF_P_  1644       368      4          15     1.009
157  u_sample_buffer.row_data[157]$_DFF_P_  1605       508      4          16     1.017
41   u_sample_buffer.row_data[41]$_DFF_P_   1456       508      3          16     1.025
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um.

============  ====  =========================
Length um     Nets  One mark for up to 4 nets
============  ====  =========================
0 to 250      5     ##
250 to 500    47    ############
500 to 750    41    ###########
750 to 1000   37    ##########
1000 to 1250  32    ########
1250 to 1500  34    #########
1500 to 1750  42    ###########
1750 to 2000  6     ##
2000 to 2250  7     ##
2250 to 2500  3     #
2500 to 2750  1     #
2750 to 3000  1     #
3000 to 3250  0
============  ====  =========================
