Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/rel12/pnr/final.def --spef build/rel12/pnr/final.spef --output doc/broadcast_record_1.2.rst --origin 'the release 1.2 layout built with its clock skew repair stage'

It was produced from ``build/rel12/pnr/final.def``, written 2026-12-24 19:00 UTC,
which is the release 1.2 layout built with its clock skew repair stage.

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
Longest routed length                   1991 um (bit 200)
Median routed length                    732 um
Total routed length                     195980 um
Largest span                            1558 um
Buffers and inverters on the broadcast  753
Worst slack                             0.784 ns (bit 146)
Nets with negative slack                0
======================================  ==================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
146  u_sample_buffer.row_data[146]$_DFF_P_  1072       779      3          15     0.784
162  u_sample_buffer.row_data[162]$_DFF_P_  791        567      6          16     0.933
68   u_sample_buffer.row_data[68]$_DFF_P_   923        851      3          14     0.991
34   u_sample_buffer.row_data[34]$_DFF_P_   561        457      3          16     1.006
161  u_sample_buffer.row_data[161]$_DFF_P_  809        594      4          16     1.039
130  u_sample_buffer.row_data[130]$_DFF_P_  1154       944      2          14     1.047
97   u_sample_buffer.row_data[97]$_DFF_P_   701        535      2          16     1.053
65   u_sample_buffer.row_data[65]$_DFF_P_   1101       968      2          13     1.068
99   u_sample_buffer.row_data[99]$_DFF_P_   591        482      2          16     1.079
35   u_sample_buffer.row_data[35]$_DFF_P_   798        383      4          16     1.089
66   u_sample_buffer.row_data[66]$_DFF_P_   1051       944      5          14     1.091
98   u_sample_buffer.row_data[98]$_DFF_P_   627        540      2          15     1.094
80   u_sample_buffer.row_data[80]$_DFF_P_   949        827      2          15     1.123
67   u_sample_buffer.row_data[67]$_DFF_P_   1035       890      2          14     1.125
153  u_sample_buffer.row_data[153]$_DFF_P_  910        771      4          13     1.145
131  u_sample_buffer.row_data[131]$_DFF_P_  1161       944      3          14     1.150
64   u_sample_buffer.row_data[64]$_DFF_P_   1220       1008     2          14     1.152
160  u_sample_buffer.row_data[160]$_DFF_P_  832        621      2          15     1.154
178  u_sample_buffer.row_data[178]$_DFF_P_  666        392      4          16     1.168
129  u_sample_buffer.row_data[129]$_DFF_P_  1229       999      3          15     1.169
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250     0
      250 to   500    39  ##########
      500 to   750    97  #########################
      750 to  1000    73  ###################
     1000 to  1250    41  ###########
     1250 to  1500     1  #
     1500 to  1750     1  #
     1750 to  2000     4  #
