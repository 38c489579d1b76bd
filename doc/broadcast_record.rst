Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/pnr/final.def --spef build/pnr/final.spef --output doc/broadcast_record.rst --origin 'the release 1.0 layout, equal to the one that the release run of 40d9eda built'

It was produced from ``build/pnr/final.def``, written 2026-12-24 03:36 UTC, which is
the release 1.0 layout, equal to the one that the release run of 40d9eda built.

``make ownchecks`` writes a fresh record under ``build/own`` and fails when its
figures differ from those of the committed one.

The sample buffer's 256 read registers (``u_sample_buffer.row_data``) capture the
bank output and drive the row to the lag trees of the correlator, which compress
it in the same cycle (*Hoist-SYNC specification*, Throughput and latency). Each
row bit is one broadcast net here, counted together with the buffers and
inverters that synthesis and the layout placed on it. Its length is the sum over
those nets, its span is the half perimeter around all of their pins, and its
slack is the worst setup slack at the read register's output at the slow corner.

Summary
-------

======================================  ==================
Figure                                  Value
======================================  ==================
Layout                                  routed
Broadcast nets                          256
Longest routed length                   2519 um (bit 85)
Median routed length                    1305 um
Total routed length                     332819 um
Largest span                            1239 um
Buffers and inverters on the broadcast  738
Worst slack                             1.108 ns (bit 128)
Nets with negative slack                0
======================================  ==================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
128  u_sample_buffer.row_data[128]$_DFF_P_  2300       737      3          13     1.108
146  u_sample_buffer.row_data[146]$_DFF_P_  1740       433      4          15     1.140
2    u_sample_buffer.row_data[2]$_DFF_P_    2006       869      3          16     1.143
9    u_sample_buffer.row_data[9]$_DFF_P_    1840       859      2          16     1.155
27   u_sample_buffer.row_data[27]$_DFF_P_   1560       700      3          14     1.219
81   u_sample_buffer.row_data[81]$_DFF_P_   1895       663      2          14     1.219
153  u_sample_buffer.row_data[153]$_DFF_P_  2072       849      4          16     1.222
3    u_sample_buffer.row_data[3]$_DFF_P_    2215       784      3          15     1.252
137  u_sample_buffer.row_data[137]$_DFF_P_  1816       781      3          16     1.254
129  u_sample_buffer.row_data[129]$_DFF_P_  1867       660      2          14     1.257
43   u_sample_buffer.row_data[43]$_DFF_P_   1426       842      3          16     1.257
11   u_sample_buffer.row_data[11]$_DFF_P_   1853       885      4          14     1.266
65   u_sample_buffer.row_data[65]$_DFF_P_   1974       855      3          15     1.266
17   u_sample_buffer.row_data[17]$_DFF_P_   2402       900      3          16     1.271
6    u_sample_buffer.row_data[6]$_DFF_P_    1982       666      3          15     1.287
147  u_sample_buffer.row_data[147]$_DFF_P_  1741       425      4          14     1.288
0    u_sample_buffer.row_data[0]$_DFF_P_    2040       930      3          16     1.292
1    u_sample_buffer.row_data[1]$_DFF_P_    2045       867      2          15     1.300
217  u_sample_buffer.row_data[217]$_DFF_P_  768        633      2          16     1.307
169  u_sample_buffer.row_data[169]$_DFF_P_  1246       442      3          16     1.307
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250     0
      250 to   500     7  ##
      500 to   750    28  #######
      750 to  1000    46  ############
     1000 to  1250    35  #########
     1250 to  1500    51  #############
     1500 to  1750    43  ###########
     1750 to  2000    29  ########
     2000 to  2250    10  ###
     2250 to  2500     6  ##
     2500 to  2750     1  #
