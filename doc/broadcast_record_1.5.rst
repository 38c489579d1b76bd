Hoist-SYNC broadcast record
===========================

This page is generated. Do not edit it by hand, but run the command again
from the repository root::

    python3 scripts/broadcast_record.py --def build/rel15/pnr/final.def --spef build/rel15/pnr/final.spef --sdc constraints/hoist_sync_rel15_func.sdc --repeater --output doc/broadcast_record_1.5.rst --origin 'the release 1.5 layout'

It was produced from ``build/rel15/pnr/final.def``, written 2026-12-25 16:59 UTC,
which is the release 1.5 layout.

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
Longest routed length                   2417 um (bit 151)
Median routed length                    379 um
Total routed length                     110679 um
Largest span                            1460 um
Buffers and inverters on the broadcast  170
Worst slack                             1.339 ns (bit 63)
Nets with negative slack                0
======================================  =================

Worst nets
----------

The 20 nets with the least slack, longest first where slack is equal. Sinks are
the gate inputs that a net reaches past its repeaters, scan inputs aside.

===  =====================================  =========  =======  =========  =====  ========
Bit  Register                               Length um  Span um  Repeaters  Sinks  Slack ns
===  =====================================  =========  =======  =========  =====  ========
63   u_sample_buffer.row_data[63]$_DFF_P_   1808       1460     3          1      1.339
182  u_sample_buffer.row_data[182]$_DFF_P_  1053       1010     4          1      1.495
162  u_sample_buffer.row_data[162]$_DFF_P_  944        463      2          1      4.564
151  u_sample_buffer.row_data[151]$_DFF_P_  2417       473      1          1      4.719
203  u_sample_buffer.row_data[203]$_DFF_P_  893        864      3          1      4.788
37   u_sample_buffer.row_data[37]$_DFF_P_   750        417      2          1      4.806
96   u_sample_buffer.row_data[96]$_DFF_P_   828        444      2          1      4.806
207  u_sample_buffer.row_data[207]$_DFF_P_  849        832      2          1      4.837
218  u_sample_buffer.row_data[218]$_DFF_P_  938        694      3          1      4.843
205  u_sample_buffer.row_data[205]$_DFF_P_  1039       844      3          1      4.852
79   u_sample_buffer.row_data[79]$_DFF_P_   769        755      2          1      4.855
22   u_sample_buffer.row_data[22]$_DFF_P_   831        567      2          1      4.860
204  u_sample_buffer.row_data[204]$_DFF_P_  857        844      2          1      4.864
137  u_sample_buffer.row_data[137]$_DFF_P_  839        817      2          1      4.867
149  u_sample_buffer.row_data[149]$_DFF_P_  860        557      2          1      4.878
80   u_sample_buffer.row_data[80]$_DFF_P_   847        629      2          1      4.890
206  u_sample_buffer.row_data[206]$_DFF_P_  825        802      3          1      4.905
138  u_sample_buffer.row_data[138]$_DFF_P_  795        783      2          1      4.934
15   u_sample_buffer.row_data[15]$_DFF_P_   652        649      1          1      4.945
139  u_sample_buffer.row_data[139]$_DFF_P_  765        760      2          1      4.950
===  =====================================  =========  =======  =========  =====  ========

Lengths
-------

Broadcast nets by routed length, in steps of 250 um, one mark for up to four nets::

    Length um       Nets
        0 to   250    94  ########################
      250 to   500    72  ##################
      500 to   750    47  ############
      750 to  1000    33  #########
     1000 to  1250     6  ##
     1250 to  1500     1  #
     1500 to  1750     0
     1750 to  2000     2  #
     2000 to  2250     0
     2250 to  2500     1  #
