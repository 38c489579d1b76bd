Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/rel16/pnr/final.def --spef build/rel16/pnr/final.spef --sdc constraints/hoist_sync_rel16_func.sdc --repeater --output doc/broadcast_record_1.6.rst --origin 'the release 1.6 layout'

It was produced from ``build/rel16/pnr/final.def``, written 2026-12-26 13:53 UTC,
which is the release 1.6 layout.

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
Longest routed length                   2108 um (bit 63)
Median routed length                    260 um
Total routed length                     87291 um
Largest span                            1595 um
Buffers and inverters on the broadcast  144
Worst slack                             1.421 ns (bit 63)
Nets with negative slack                0
======================================  =================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
63   u_sample_buffer.row_data[63]$_DFF_P_   2108       1595     3          1      1.421
167  u_sample_buffer.row_data[167]$_DFF_P_  747        383      2          1      4.820
131  u_sample_buffer.row_data[131]$_DFF_P_  797        775      2          1      4.844
103  u_sample_buffer.row_data[103]$_DFF_P_  786        369      3          1      4.861
78   u_sample_buffer.row_data[78]$_DFF_P_   752        740      2          1      4.880
12   u_sample_buffer.row_data[12]$_DFF_P_   763        756      1          1      4.909
128  u_sample_buffer.row_data[128]$_DFF_P_  892        851      3          1      4.958
158  u_sample_buffer.row_data[158]$_DFF_P_  771        747      1          1      4.983
178  u_sample_buffer.row_data[178]$_DFF_P_  747        256      1          1      4.983
9    u_sample_buffer.row_data[9]$_DFF_P_    726        718      2          1      4.992
10   u_sample_buffer.row_data[10]$_DFF_P_   719        714      2          1      5.017
79   u_sample_buffer.row_data[79]$_DFF_P_   791        754      1          1      5.035
143  u_sample_buffer.row_data[143]$_DFF_P_  961        930      1          1      5.040
142  u_sample_buffer.row_data[142]$_DFF_P_  924        903      1          1      5.058
153  u_sample_buffer.row_data[153]$_DFF_P_  615        584      1          1      5.060
152  u_sample_buffer.row_data[152]$_DFF_P_  613        591      1          1      5.074
28   u_sample_buffer.row_data[28]$_DFF_P_   624        619      1          1      5.079
130  u_sample_buffer.row_data[130]$_DFF_P_  781        762      1          1      5.079
141  u_sample_buffer.row_data[141]$_DFF_P_  921        902      1          1      5.091
155  u_sample_buffer.row_data[155]$_DFF_P_  618        580      1          1      5.095
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250   125  ################################
      250 to   500    67  #################
      500 to   750    39  ##########
      750 to  1000    24  ######
     1000 to  1250     0
     1250 to  1500     0
     1500 to  1750     0
     1750 to  2000     0
     2000 to  2250     1  #
