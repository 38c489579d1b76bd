Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/rel17/pnr/final.def --spef build/rel17/pnr/final.spef --sdc constraints/hoist_sync_rel17_func.sdc --repeater --output doc/broadcast_record_1.7.rst --origin 'the release 1.7 layout'

It was produced from ``build/rel17/pnr/final.def``, written 2026-12-26 20:18 UTC,
which is the release 1.7 layout.

``make ownchecks`` writes a fresh record under ``build/own`` and fails when its
figures differ from those of the committed one.

The sample buffer's 256 read registers (``u_sample_buffer.row_data``) capture the
bank output and drive the row to the correlator's repeater register
(``u_correlator.tree_row``), placed among the lag trees, which takes it in the
next cycle (*Hoist-SYNC specification*, Throughput and latency). Each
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
Longest routed length                   1741 um (bit 63)
Median routed length                    350 um
Total routed length                     102174 um
Largest span                            1538 um
Buffers and inverters on the broadcast  121
Worst slack                             1.155 ns (bit 63)
Nets with negative slack                0
======================================  =================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
63   u_sample_buffer.row_data[63]$_DFF_P_   1741       1538     4          1      1.155
186  u_sample_buffer.row_data[186]$_DFF_P_  1294       1223     3          1      1.252
11   u_sample_buffer.row_data[11]$_DFF_P_   802        795      2          1      4.794
72   u_sample_buffer.row_data[72]$_DFF_P_   829        822      2          1      4.849
207  u_sample_buffer.row_data[207]$_DFF_P_  834        798      3          1      4.864
10   u_sample_buffer.row_data[10]$_DFF_P_   762        759      1          1      4.885
12   u_sample_buffer.row_data[12]$_DFF_P_   682        673      2          1      4.917
13   u_sample_buffer.row_data[13]$_DFF_P_   677        678      2          1      4.922
206  u_sample_buffer.row_data[206]$_DFF_P_  771        756      2          1      4.943
205  u_sample_buffer.row_data[205]$_DFF_P_  752        735      2          1      4.944
140  u_sample_buffer.row_data[140]$_DFF_P_  722        681      3          1      4.946
7    u_sample_buffer.row_data[7]$_DFF_P_    487        486      0          1      4.952
73   u_sample_buffer.row_data[73]$_DFF_P_   831        825      2          1      4.955
9    u_sample_buffer.row_data[9]$_DFF_P_    780        778      1          1      4.981
81   u_sample_buffer.row_data[81]$_DFF_P_   706        697      1          1      4.981
200  u_sample_buffer.row_data[200]$_DFF_P_  714        708      2          1      5.008
25   u_sample_buffer.row_data[25]$_DFF_P_   627        624      1          1      5.023
64   u_sample_buffer.row_data[64]$_DFF_P_   869        855      2          1      5.031
155  u_sample_buffer.row_data[155]$_DFF_P_  613        599      1          1      5.036
142  u_sample_buffer.row_data[142]$_DFF_P_  662        652      1          1      5.039
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250    87  ######################
      250 to   500    89  #######################
      500 to   750    51  #############
      750 to  1000    27  #######
     1000 to  1250     0
     1250 to  1500     1  #
     1500 to  1750     1  #
