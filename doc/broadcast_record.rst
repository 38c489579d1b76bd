Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/pnr/final.def --spef build/pnr/final.spef

It was produced from ``build/pnr/final.def``, written 2026-12-24 01:32 UTC, with the
repository at commit ``6b6e8c4``.

The sample buffer's 256 read registers (``u_sample_buffer.row_data``) capture the
bank output and drive the row to the lag trees of the correlator, which compress
it in the same cycle (*Hoist-SYNC specification*, Throughput and latency). Each
row bit is one broadcast net here, counted together with the buffers and
inverters that synthesis and the layout placed on it. Its length is the sum over
those nets, its span is the half perimeter around all of their pins, and its
slack is the worst setup slack at the read register's output at the slow corner.

Summary
-------

======================================  =================
Figure                                  Value
======================================  =================
Layout                                  routed
Broadcast nets                          256
Longest routed length                   2188 um (bit 119)
Median routed length                    999 um
Total routed length                     264471 um
Largest span                            933 um
Buffers and inverters on the broadcast  683
Worst slack                             0.582 ns (bit 43)
Nets with negative slack                0
======================================  =================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
43   u_sample_buffer.row_data[43]$_DFF_P_   1493       810      4          16     0.582
12   u_sample_buffer.row_data[12]$_DFF_P_   1698       584      4          13     0.764
81   u_sample_buffer.row_data[81]$_DFF_P_   1551       453      2          14     0.828
27   u_sample_buffer.row_data[27]$_DFF_P_   1728       613      3          14     0.884
177  u_sample_buffer.row_data[177]$_DFF_P_  2026       611      3          16     0.890
9    u_sample_buffer.row_data[9]$_DFF_P_    1201       317      2          16     0.894
170  u_sample_buffer.row_data[170]$_DFF_P_  1359       450      4          16     0.896
59   u_sample_buffer.row_data[59]$_DFF_P_   836        260      2          14     0.900
42   u_sample_buffer.row_data[42]$_DFF_P_   1112       327      3          16     0.906
82   u_sample_buffer.row_data[82]$_DFF_P_   1564       461      3          14     0.911
10   u_sample_buffer.row_data[10]$_DFF_P_   1199       289      3          14     0.932
145  u_sample_buffer.row_data[145]$_DFF_P_  1830       470      3          16     0.937
85   u_sample_buffer.row_data[85]$_DFF_P_   1447       274      2          13     0.946
74   u_sample_buffer.row_data[74]$_DFF_P_   942        538      2          15     0.949
11   u_sample_buffer.row_data[11]$_DFF_P_   1531       427      4          14     0.962
136  u_sample_buffer.row_data[136]$_DFF_P_  1773       707      2          15     0.976
58   u_sample_buffer.row_data[58]$_DFF_P_   1058       265      4          14     0.999
56   u_sample_buffer.row_data[56]$_DFF_P_   1550       851      4          16     1.012
152  u_sample_buffer.row_data[152]$_DFF_P_  1327       393      2          16     1.013
75   u_sample_buffer.row_data[75]$_DFF_P_   905        490      2          16     1.013
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250     2  #
      250 to   500    55  ##############
      500 to   750    30  ########
      750 to  1000    41  ###########
     1000 to  1250    33  #########
     1250 to  1500    42  ###########
     1500 to  1750    33  #########
     1750 to  2000    12  ###
     2000 to  2250     8  ##
