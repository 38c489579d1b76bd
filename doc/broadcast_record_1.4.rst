Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/rel14/pnr/final.def --spef build/rel14/pnr/final.spef --output doc/broadcast_record_1.4.rst --origin 'the release 1.4 layout of commit a05add7'

It was produced from ``build/rel14/pnr/final.def``, written 2026-12-25 03:55 UTC,
which is the release 1.4 layout of commit a05add7.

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

======================================  =================
Figure                                  Value
======================================  =================
Layout                                  routed
Broadcast nets                          256
Longest routed length                   2500 um (bit 63)
Median routed length                    822 um
Total routed length                     207876 um
Largest span                            1716 um
Buffers and inverters on the broadcast  862
Worst slack                             0.980 ns (bit 81)
Nets with negative slack                0
======================================  =================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
81   u_sample_buffer.row_data[81]$_DFF_P_   870        732      3          14     0.980
64   u_sample_buffer.row_data[64]$_DFF_P_   1063       936      3          15     1.005
98   u_sample_buffer.row_data[98]$_DFF_P_   569        467      3          15     1.062
217  u_sample_buffer.row_data[217]$_DFF_P_  943        628      2          14     1.083
209  u_sample_buffer.row_data[209]$_DFF_P_  733        649      4          16     1.104
83   u_sample_buffer.row_data[83]$_DFF_P_   1293       634      4          16     1.126
233  u_sample_buffer.row_data[233]$_DFF_P_  616        399      3          15     1.128
208  u_sample_buffer.row_data[208]$_DFF_P_  782        686      3          15     1.149
114  u_sample_buffer.row_data[114]$_DFF_P_  375        296      3          16     1.149
97   u_sample_buffer.row_data[97]$_DFF_P_   619        517      2          14     1.154
65   u_sample_buffer.row_data[65]$_DFF_P_   1009       901      4          14     1.174
210  u_sample_buffer.row_data[210]$_DFF_P_  769        650      3          16     1.195
211  u_sample_buffer.row_data[211]$_DFF_P_  715        601      3          15     1.195
16   u_sample_buffer.row_data[16]$_DFF_P_   877        787      3          16     1.203
66   u_sample_buffer.row_data[66]$_DFF_P_   964        889      3          16     1.220
17   u_sample_buffer.row_data[17]$_DFF_P_   846        743      3          16     1.221
242  u_sample_buffer.row_data[242]$_DFF_P_  350        220      2          16     1.241
18   u_sample_buffer.row_data[18]$_DFF_P_   840        710      3          16     1.247
99   u_sample_buffer.row_data[99]$_DFF_P_   759        425      3          16     1.251
250  u_sample_buffer.row_data[250]$_DFF_P_  321        216      3          14     1.259
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250     5  ##
      250 to   500    47  ############
      500 to   750    59  ###############
      750 to  1000    74  ###################
     1000 to  1250    51  #############
     1250 to  1500    13  ####
     1500 to  1750     2  #
     1750 to  2000     4  #
     2000 to  2250     0
     2250 to  2500     1  #
