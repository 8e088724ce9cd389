Register census of release 1.1
==============================

These tables count the flip-flops of release 1.1 by unit and register group, the gates in front of their D pins
and the synthesis buffers. They count the synthesized netlist of the RTL at commit ``46ad424``
(``results/asap7/aucilla_tst/eco/1_2_yosys.v`` of run 025's build), which ORFS wrote from a flat synthesis at
the slow corner with a 909 ps clock. Cell areas are the SIZE lines of the kit's LEF files. Every flip-flop is a
``DFFHQNx1`` (two ``DFFASRHQNx1`` in the reset synchronizer), and its instance name keeps the RTL register and the
Yosys cell type.

The gate in front of a D pin is the reset and next-state logic merged into one cell. The two buffered trees of
the core reset (roots ``_064745_`` and ``_064747_``, behind ``u_reset_sync.sync_q``) reach 6,786 inputs of these
gates, and the tree of ``u_req_fifo.u_core_link_sync.q`` reaches 674 more. OA211x2 and AND2x2 drive 5,059 of the
10,647 D pins, so the expected pair covers only half of them. OA21x2, NOR2x1 and AOI21x1 drive 5,270 more, mostly in
``u_path_assign`` and the egress valid arrays. Every OA211x2 in front of a flip-flop drives it through a BUFx2, and
only 2,324 of the 7,643 OA211x2 cells are in front of a flip-flop.

Release 1.0
-----------

The same script on release 1.0's synthesized netlist (``results/asap7/aucilla_tst/base/1_2_yosys.v`` of run 025's
build) gives the known figures of release 1.0 exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, known
     - Release 1.0, this count
     - Release 1.1
   * - Flip-flops
     - 10,647
     - 10,647
     - 10,647
   * - ``$_SDFF_``, ``$_SDFFE_``
     - 7,687, 2,776
     - 7,687, 2,776
     - 7,687, 2,776
   * - ``$_DFFE_``, ``$_DFF_``
     - 154, 30
     - 154, 30
     - 154, 30
   * - OA211x2 cells, share of area
     - 7,626, about 11%
     - 7,626, 11.0%
     - 7,643, 11.0%
   * - AND2x2 cells
     - 3,378
     - 3,378
     - 3,456
   * - BUFx2 cells, share of area, SLVT
     - 8,615, about 7.8%, 3,581
     - 8,615, 7.8%, 3,581
     - 8,620, 7.7%, 3,603
   * - Standard-cell area
     -
     - 8,099.8 um2
     - 8,112.7 um2

The flip-flops of the two releases are the same to the type and the group. The gate counts differ by up to 2.3%
(AND2x2) because release 1.1 was mapped again from RTL as one flat design, and the mapping moved by a few cells in
every unit, not only in the AHB slave. For example the AND2x2 cells in front of ``u_path_assign`` went from 944 to
1,008, while NOR2x1 there went from 1,287 to 1,210.

Flip-flops by unit
------------------

===========================  ==========  =======  ========  =======  ======  =====  ======
Unit                         Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Groups
===========================  ==========  =======  ========  =======  ======  =====  ======
u_crossbar                   544         544      0         0        0       0      3
u_req_fifo                   550         0        526       0        24      0      17
g_port[0].u_ingress          269         141      128       0        0       0      11
g_port[1].u_ingress          269         141      128       0        0       0      11
g_port[2].u_ingress          269         141      128       0        0       0      11
g_port[3].u_ingress          269         141      128       0        0       0      11
g_port[4].u_ingress          269         141      128       0        0       0      11
g_port[5].u_ingress          269         141      128       0        0       0      11
g_port[6].u_ingress          269         141      128       0        0       0      11
g_port[7].u_ingress          269         141      128       0        0       0      11
g_port[p].u_ingress average  269         141      128       0        0       0      11
g_port[p].u_ingress total    2152        1128     1024      0        0       0      88
g_port[0].u_egress           205         139      66        0        0       0      7
g_port[1].u_egress           205         139      66        0        0       0      7
g_port[2].u_egress           205         139      66        0        0       0      7
g_port[3].u_egress           205         139      66        0        0       0      7
g_port[4].u_egress           205         139      66        0        0       0      7
g_port[5].u_egress           205         139      66        0        0       0      7
g_port[6].u_egress           205         139      66        0        0       0      7
g_port[7].u_egress           205         139      66        0        0       0      7
g_port[p].u_egress average   205         139      66        0        0       0      7
g_port[p].u_egress total     1640        1112     528       0        0       0      56
u_path_assign                5170        4641     529       0        0       0      48
u_conn_mem                   172         164      8         0        0       0      6
u_frame                      36          31       5         0        0       0      12
u_ahb_slave                  67          67       0         0        0       0      4
u_status_sync                314         0        156       154      4       0      8
u_reset_sync                 2           0        0         0        2       0      2
design                       10647       7687     2776      154      30      0      244
===========================  ==========  =======  ========  =======  ======  =====  ======

Flip-flop types
---------------

=============  =======================  =====
Yosys type     Cell                     Count
=============  =======================  =====
$_DFFE_PP_     DFFHQNx1_ASAP7_75t_L     154
$_DFF_PN1_     DFFASRHQNx1_ASAP7_75t_L  2
$_DFF_P_       DFFHQNx1_ASAP7_75t_L     28
$_SDFFE_PP0P_  DFFHQNx1_ASAP7_75t_L     2776
$_SDFF_PN0_    DFFHQNx1_ASAP7_75t_L     67
$_SDFF_PP0_    DFFHQNx1_ASAP7_75t_L     7613
$_SDFF_PP1_    DFFHQNx1_ASAP7_75t_L     7
=============  =======================  =====

Gates in front of the flip-flops
--------------------------------

Each D pin is counted by the first cell behind it that is not a buffer. The buffered column counts the D pins whose own driver is a buffer. Gate cells and area count each such cell once, in the unit of the flip-flops that it feeds.

===========================  ======  =======  ======  ======  ======  =======  ======  =====  ========  ==========  ==========
Unit                         D pins  OA211x2  AND2x2  OA21x2  NOR2x1  AOI21x1  AND3x1  Other  Buffered  Gate cells  Area (um2)
===========================  ======  =======  ======  ======  ======  =======  ======  =====  ========  ==========  ==========
u_crossbar                   544     520      24      0       0       0        0       0      520       544         62.8
u_req_fifo                   550     518      3       0       0       0        5       24     519       550         62.3
g_port[0].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[1].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[2].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[3].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[4].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[5].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[6].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[7].u_ingress          269     129      136     0       2       1        0       1      129       269         27.3
g_port[p].u_ingress average  269     129      136     0       2       1        0       1      129       269         27.3
g_port[p].u_ingress total    2152    1032     1088    0       16      8        0       8      1032      2152        218.2
g_port[0].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[1].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[2].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[3].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[4].u_egress           205     1        72      0       4       128      0       0      1         205         21.7
g_port[5].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[6].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[7].u_egress           205     1        71      1       4       128      0       0      1         205         21.7
g_port[p].u_egress average   205     1        71.1    0.9     4       128      0       0      1         205         21.7
g_port[p].u_egress total     1640    8        569     7       32      1024     0       0      8         1640        173.7
u_path_assign                5170    87       1008    2613    1210    32       93      127    87        5170        496.3
u_conn_mem                   172     2        34      3       129     2        2       0      2         172         15.2
u_frame                      36      3        7       2       5       0        6       13     3         36          3.4
u_ahb_slave                  67      0        0       20      12      1        0       34     0         67          6.2
u_status_sync                314     154      2       154     0       0        0       4      154       314         34.0
u_reset_sync                 2       0        0       0       0       0        0       2      0         2           0.1
design                       10647   2324     2735    2799    1404    1067     106     212    2325      10647       1072.1
===========================  ======  =======  ======  ======  ======  =======  ======  =====  ========  ==========  ==========

Synthesis buffers by unit
-------------------------

A buffer is given to the unit whose flip-flops, macros or clock gates its loads reach, through buffers and gates up to the next register. A buffer whose loads reach several units is counted as shared, and one that reaches only output ports as output ports.

===========================  =========  =========  ==========  =========  =======  ====  ==========
Unit                         BUFx2 LVT  BUFx2 RVT  BUFx2 SLVT  Other BUF  Buffers  SLVT  Area (um2)
===========================  =========  =========  ==========  =========  =======  ====  ==========
u_crossbar                   66         987        584         0          1637     584   119.3
u_req_fifo                   25         429        233         0          687      233   50.1
g_port[0].u_ingress          14         144        30          0          188      30    13.7
g_port[1].u_ingress          12         145        30          0          187      30    13.6
g_port[2].u_ingress          12         145        30          0          187      30    13.6
g_port[3].u_ingress          12         146        29          0          187      29    13.6
g_port[4].u_ingress          6          142        39          0          187      39    13.6
g_port[5].u_ingress          12         144        31          0          187      31    13.6
g_port[6].u_ingress          12         145        31          0          188      31    13.7
g_port[7].u_ingress          6          142        40          0          188      40    13.7
g_port[p].u_ingress average  10.8       144.1      32.5        0          187.4    32.5  13.7
g_port[p].u_ingress total    86         1153       260         0          1499     260   109.3
g_port[0].u_egress           0          67         9           0          76       9     5.5
g_port[1].u_egress           0          69         9           0          78       9     5.7
g_port[2].u_egress           2          67         10          0          79       10    5.8
g_port[3].u_egress           3          65         11          0          79       11    5.8
g_port[4].u_egress           0          68         9           0          77       9     5.6
g_port[5].u_egress           0          69         9           0          78       9     5.7
g_port[6].u_egress           0          67         9           0          76       9     5.5
g_port[7].u_egress           0          69         9           0          78       9     5.7
g_port[p].u_egress average   0.6        67.6       9.4         0          77.6     9.4   5.7
g_port[p].u_egress total     5          541        75          0          621      75    45.3
u_path_assign                180        820        1773        86         2859     1859  211.0
u_conn_mem                   11         189        41          2          243      43    17.7
u_frame                      0          3          1           0          4        1     0.3
u_ahb_slave                  2          4          12          0          18       12    1.3
u_status_sync                7          171        60          0          238      60    17.4
shared                       38         268        564         4          874      568   63.8
output ports                 32         0          0           0          32       0     2.3
design                       452        4565       3603        92         8712     3695  637.8
===========================  =========  =========  ==========  =========  =======  ====  ==========

Largest buffer trees
--------------------

A tree is named by the first cell behind it that is not a buffer, and by the nearest register or input port behind that cell. Front-gate inputs are inputs of the gates in front of flip-flops that the tree or its root drives.

=========================================  ========  =========================================  =======  =============  =================
Root                                       Cell      Nearest register or port                   Buffers  Units reached  Front-gate inputs
=========================================  ========  =========================================  =======  =============  =================
_064745_                                   AO21x1    u_reset_sync.sync_q$_DFF_PN1_              502      25             4481
_077801_                                   AO21x1    u_path_assign.find_valid_q$_SDFF_PP0_      266      1              4
_064747_                                   INVx1     u_reset_sync.sync_q$_DFF_PN1_              257      20             2305
u_path_assign.map_slot_q[1]$_SDFFE_PP0P_   DFFHQNx1  u_path_assign.map_slot_q[1]$_SDFFE_PP0P_   228      1              0
u_path_assign.decode_q[9]$_SDFFE_PP0P_     DFFHQNx1  u_path_assign.decode_q[9]$_SDFFE_PP0P_     124      1              0
u_path_assign.decode_q[25]$_SDFFE_PP0P_    DFFHQNx1  u_path_assign.decode_q[25]$_SDFFE_PP0P_    111      1              0
u_frame.egress_q[3]$_SDFF_PP1_             DFFHQNx1  u_frame.egress_q[3]$_SDFF_PP1_             101      10             0
u_req_fifo.u_core_link_sync.q$_DFF_P_      DFFHQNx1  u_req_fifo.u_core_link_sync.q$_DFF_P_      75       2              674
u_path_assign.decode_q[10]$_SDFFE_PP0P_    DFFHQNx1  u_path_assign.decode_q[10]$_SDFFE_PP0P_    64       1              0
u_frame.egress_q[0]$_SDFF_PP1_             DFFHQNx1  u_frame.egress_q[0]$_SDFF_PP1_             59       10             1
u_req_fifo.read_pointer_q[1]$_SDFFE_PP0P_  DFFHQNx1  u_req_fifo.read_pointer_q[1]$_SDFFE_PP0P_  58       2              1
u_crossbar.select_q[18]$_SDFF_PP0_         DFFHQNx1  u_crossbar.select_q[18]$_SDFF_PP0_         58       1              0
=========================================  ========  =========================================  =======  =============  =================

Design totals
-------------

Area is the LEF cell size, and shares are of the synthesized standard-cell area without macros.

=====================================  =====  ==========  ======
Figure                                 Count  Area (um2)  Share
=====================================  =====  ==========  ======
Flip-flops                             10647  3104.84     38.3%
Flip-flops $_SDFF_                     7687
Flip-flops $_SDFFE_                    2776
Flip-flops $_DFFE_                     154
Flip-flops $_DFF_                      30
Flip-flops other                       0
OA211x2 cells                          7643   891.48      11.0%
OA211x2 cells in front of a flip-flop  2324
AND2x2 cells                           3456   302.33      3.7%
AND2x2 cells in front of a flip-flop   2735
OA21x2 cells                           3194   325.98      4.0%
OA21x2 cells in front of a flip-flop   2799
NOR2x1 cells                           2366   206.98      2.6%
NOR2x1 cells in front of a flip-flop   1404
AOI21x1 cells                          1162   135.54      1.7%
AOI21x1 cells in front of a flip-flop  1067
BUFx2 cells                            8620   628.40      7.7%
BUFx2 cells SLVT                       3603
BUFx2 cells LVT                        452
BUFx2 cells RVT                        4565
Buffers of every size                  8712   637.79      7.9%
Standard cells                         65186  8112.75     100.0%
Macros                                 22     6661.25
=====================================  =====  ==========  ======

Register groups
---------------

Groups of the per-port units are summed over the ports, and the per-port column gives the count in one port (a range where the ports differ). The gates in front are the three most common.

u_crossbar
~~~~~~~~~~

====================  ==========  =======  ========  =======  ======  =====  ==============
Group                 Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
====================  ==========  =======  ========  =======  ======  =====  ==============
u_crossbar.out_data   512         512      0         0        0       0      OA211x2 512
u_crossbar.out_valid  8           8        0         0        0       0      OA211x2 8
u_crossbar.select_q   24          24       0         0        0       0      AND2x2 24
====================  ==========  =======  ========  =======  ======  =====  ==============

u_req_fifo
~~~~~~~~~~

======================================  ==========  =======  ========  =======  ======  =====  ===================
Group                                   Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
======================================  ==========  =======  ========  =======  ======  =====  ===================
u_req_fifo.core_link_rst                1           0        0         0        1       0      NAND2x1 1
u_req_fifo.entry_q                      512         0        512       0        0       0      OA211x2 512
u_req_fifo.link_request_q               1           0        0         0        1       0      NAND2x1 1
u_req_fifo.read_gray_q                  4           0        4         0        0       0      OA211x2 3, AND2x2 1
u_req_fifo.read_pointer_q               3           0        3         0        0       0      AND3x1 2, AND2x2 1
u_req_fifo.u_core_link_sync.meta_q      1           0        0         0        1       0      INVx1 1
u_req_fifo.u_core_link_sync.q           1           0        0         0        1       0      INVx1 1
u_req_fifo.u_core_reset_sync.meta_q     1           0        0         0        1       0      INVx1 1
u_req_fifo.u_core_reset_sync.q          1           0        0         0        1       0      INVx1 1
u_req_fifo.u_link_request_sync.meta_q   1           0        0         0        1       0      INVx1 1
u_req_fifo.u_link_request_sync.q        1           0        0         0        1       0      INVx1 1
u_req_fifo.u_read_pointer_sync.meta_q   4           0        0         0        4       0      INVx1 4
u_req_fifo.u_read_pointer_sync.q        4           0        0         0        4       0      INVx1 4
u_req_fifo.u_write_pointer_sync.meta_q  4           0        0         0        4       0      INVx1 4
u_req_fifo.u_write_pointer_sync.q       4           0        0         0        4       0      INVx1 4
u_req_fifo.write_gray_q                 4           0        4         0        0       0      OA211x2 3, AND2x2 1
u_req_fifo.write_pointer_q              3           0        3         0        0       0      AND3x1 3
======================================  ==========  =======  ========  =======  ======  =====  ===================

g_port[p].u_ingress (8 ports)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ========  ==========  =======  ========  =======  ======  =====  ==============
Group                               Per port  Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
==================================  ========  ==========  =======  ========  =======  ======  =====  ==============
g_port[p].u_ingress.any_valid_q     1         8           8        0         0        0       0      AOI21x1 8
g_port[p].u_ingress.data_q          64        512         512      0         0        0       0      AND2x2 512
g_port[p].u_ingress.lookup_valid_q  1         8           8        0         0        0       0      OA211x2 8
g_port[p].u_ingress.parity_error    1         8           8        0         0        0       0      INVx1 8
g_port[p].u_ingress.parity_q        1         8           8        0         0        0       0      AND2x2 8
g_port[p].u_ingress.read_data       64        512         512      0         0        0       0      AND2x2 512
g_port[p].u_ingress.read_enable_q   1         8           8        0         0        0       0      NOR2x1 8
g_port[p].u_ingress.read_slot_q     6         48          48       0         0        0       0      AND2x2 48
g_port[p].u_ingress.read_valid      1         8           8        0         0        0       0      NOR2x1 8
g_port[p].u_ingress.valid_array_q   128       1024        0        1024      0        0       0      OA211x2 1024
g_port[p].u_ingress.valid_q         1         8           8        0         0        0       0      AND2x2 8
==================================  ========  ==========  =======  ========  =======  ======  =====  ==============

g_port[p].u_egress (8 ports)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  ========  ==========  =======  ========  =======  ======  =====  ==================
Group                             Per port  Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
================================  ========  ==========  =======  ========  =======  ======  =====  ==================
g_port[p].u_egress.egr_data       64        512         0        512       0        0       0      AND2x2 512
g_port[p].u_egress.egr_parity     1         8           0        8         0        0       0      OA211x2 8
g_port[p].u_egress.egr_valid      1         8           0        8         0        0       0      AND2x2 8
g_port[p].u_egress.enable_q       4         32          32       0         0        0       0      NOR2x1 32
g_port[p].u_egress.read_valid_q   1         8           8        0         0        0       0      OA21x2 7, AND2x2 1
g_port[p].u_egress.valid_array_q  128       1024        1024     0         0        0       0      AOI21x1 1024
g_port[p].u_egress.write_slot_q   6         48          48       0         0        0       0      AND2x2 48
================================  ========  ==========  =======  ========  =======  ======  =====  ==================

u_path_assign
~~~~~~~~~~~~~

=================================  ==========  =======  ========  =======  ======  =====  ========================================
Group                              Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
=================================  ==========  =======  ========  =======  ======  =====  ========================================
u_path_assign.active_nonempty      1           1        0         0        0       0      NOR2x1 1
u_path_assign.armed                1           0        1         0        0       0      OA211x2 1
u_path_assign.branches_q           10          0        10        0        0       0      AND2x2 6, NOR2x1 3, AND3x1 1
u_path_assign.busy_q               1           1        0         0        0       0      AOI21x1 1
u_path_assign.candidate_q          128         0        128       0        0       0      OR3x1 52, OA21x2 31, AO21x1 21, other 24
u_path_assign.compare_slot_q       7           7        0         0        0       0      AND2x2 7
u_path_assign.compare_valid_q      1           1        0         0        0       0      INVx1 1
u_path_assign.decode_q             32          0        32        0        0       0      AND3x1 28, OA211x2 4
u_path_assign.decode_valid_q       1           0        1         0        0       0      AOI21x1 1
u_path_assign.enable_input_q       1024        1024     0         0        0       0      NOR2x1 544, AND2x2 480
u_path_assign.enable_output_q      1024        1024     0         0        0       0      NOR2x1 534, AND2x2 490
u_path_assign.executed_q           16          0        16        0        0       0      OA211x2 5, AOI211x1 4, AND3x1 3, other 4
u_path_assign.find_request_q       32          0        32        0        0       0      OA211x2 28, NOR2x1 2, AOI21x1 1, other 1
u_path_assign.find_used_q          1           0        1         0        0       0      OA211x2 1
u_path_assign.find_valid_q         1           1        0         0        0       0      INVx1 1
u_path_assign.half_q               1           0        1         0        0       0      AND4x1 1
u_path_assign.input_busy_q         1024        1024     0         0        0       0      OA21x2 1024
u_path_assign.input_enable         8           8        0         0        0       0      OA21x2 8
u_path_assign.map_slot_q           7           0        7         0        0       0      OA211x2 6, AND2x2 1
u_path_assign.match_input_q        3           0        3         0        0       0      AND3x1 3
u_path_assign.match_slot_q         7           0        7         0        0       0      OA211x2 7
u_path_assign.output_busy_q        1024        1024     0         0        0       0      OA21x2 1024
u_path_assign.output_enable        8           8        0         0        0       0      OA21x2 8
u_path_assign.output_slot_q        512         512      0         0        0       0      OA21x2 512
u_path_assign.page_q               1           0        1         0        0       0      AND2x2 1
u_path_assign.place_input_port_q   3           0        3         0        0       0      OA211x2 3
u_path_assign.place_input_slot_q   6           0        6         0        0       0      OA211x2 6
u_path_assign.place_output_port_q  3           0        3         0        0       0      OA211x2 3
u_path_assign.place_output_slot_q  6           0        6         0        0       0      OA211x2 6
u_path_assign.place_valid_q        1           1        0         0        0       0      AND3x1 1
u_path_assign.reject_count_q       16          0        16        0        0       0      AND3x1 8, OA211x2 4, AOI211x1 2, other 2
u_path_assign.reject_held_q        1           0        1         0        0       0      OA21x2 1
u_path_assign.reject_reason_q      3           0        3         0        0       0      OA211x2 1, OAI21x1 1, AOI221x1 1
u_path_assign.reject_request_q     32          0        32        0        0       0      AO21x1 17, AOI21x1 12, OA21x2 3
u_path_assign.remove_busy_q        1           0        1         0        0       0      AND2x2 1
u_path_assign.remove_match_q       1           1        0         0        0       0      NOR2x1 1
u_path_assign.remove_port_q        3           0        3         0        0       0      OA211x2 3
u_path_assign.remove_slot_q        6           0        6         0        0       0      OA211x2 6
u_path_assign.replay_abort         1           1        0         0        0       0      INVx1 1
u_path_assign.replay_map           128         0        128       0        0       0      NOR2x1 120, AOI21x1 6, AND3x1 2
u_path_assign.replay_q             1           0        1         0        0       0      AO21x1 1
u_path_assign.standby_addr         7           0        7         0        0       0      OA211x2 3, AND2x2 3, OA21x2 1
u_path_assign.standby_read         1           1        0         0        0       0      AND3x1 1
u_path_assign.standby_write        1           1        0         0        0       0      NOR2x1 1
u_path_assign.status_word          64          0        64        0        0       0      AND3x1 38, AND2x2 16, AOI21x1 8, other 2
u_path_assign.swap_pending_q       1           0        1         0        0       0      NOR2x1 1
u_path_assign.swap_take            1           1        0         0        0       0      AND2x2 1
u_path_assign.swaps_q              8           0        8         0        0       0      AND3x1 7, AND2x2 1
=================================  ==========  =======  ========  =======  ======  =====  ========================================

u_conn_mem
~~~~~~~~~~

=========================  ==========  =======  ========  =======  ======  =====  ======================================
Group                      Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
=========================  ==========  =======  ========  =======  ======  =====  ======================================
u_conn_mem.page_delay_q    4           4        0         0        0       0      AND2x2 4
u_conn_mem.read_slot       14          14       0         0        0       0      AND2x2 12, NOR2x1 2
u_conn_mem.replay_count_q  8           0        8         0        0       0      OA21x2 3, AOI21x1 2, AND2x2 2, other 1
u_conn_mem.replay_map_q    128         128      0         0        0       0      NOR2x1 126, AND2x2 2
u_conn_mem.replay_q        4           4        0         0        0       0      AND3x1 2, OA211x2 1, NOR2x1 1
u_conn_mem.replay_slot     14          14       0         0        0       0      AND2x2 14
=========================  ==========  =======  ========  =======  ======  =====  ======================================

u_frame
~~~~~~~

=======================  ==========  =======  ========  =======  ======  =====  ====================================
Group                    Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
=======================  ==========  =======  ========  =======  ======  =====  ====================================
u_frame.cycle_q          7           7        0         0        0       0      AND4x1 5, AND3x1 1, OA21x2 1
u_frame.drain_q          3           0        3         0        0       0      AND3x1 1, OA211x2 1, NOR2x1 1
u_frame.egr_sof          1           1        0         0        0       0      AND2x2 1
u_frame.egress_page      1           0        1         0        0       0      OA211x2 1
u_frame.egress_q         7           7        0         0        0       0      AO21x1 4, OR3x1 1, OA21x2 1, other 1
u_frame.frame_next       1           1        0         0        0       0      AND4x1 1
u_frame.frame_start      1           1        0         0        0       0      AND2x2 1
u_frame.ingress_page     1           1        0         0        0       0      AND3x1 1
u_frame.internal_page_q  1           0        1         0        0       0      OA211x2 1
u_frame.page_delay_q     5           5        0         0        0       0      NOR2x1 4, AND2x2 1
u_frame.slot_t           7           7        0         0        0       0      AND2x2 4, AND3x1 2, AO21x1 1
u_frame.swap_request     1           1        0         0        0       0      AND3x1 1
=======================  ==========  =======  ========  =======  ======  =====  ====================================

u_ahb_slave
~~~~~~~~~~~

==========================  ==========  =======  ========  =======  ======  =====  =========================================
Group                       Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
==========================  ==========  =======  ========  =======  ======  =====  =========================================
u_ahb_slave.ahb_hrdata      64          64       0         0        0       0      INVx1 20, OA21x2 19, OAI22x1 13, other 12
u_ahb_slave.error_first_q   1           1        0         0        0       0      AOI211x1 1
u_ahb_slave.error_second_q  1           1        0         0        0       0      AOI21x1 1
u_ahb_slave.write_phase_q   1           1        0         0        0       0      OA21x2 1
==========================  ==========  =======  ========  =======  ======  =====  =========================================

u_status_sync
~~~~~~~~~~~~~

=======================================  ==========  =======  ========  =======  ======  =====  ==============
Group                                    Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
=======================================  ==========  =======  ========  =======  ======  =====  ==============
u_status_sync.acknowledge_q              1           0        1         0        0       0      AND2x2 1
u_status_sync.request_q                  1           0        1         0        0       0      AND2x2 1
u_status_sync.snapshot_q                 154         0        0         154      0       0      OA21x2 154
u_status_sync.status_out                 154         0        154       0        0       0      OA211x2 154
u_status_sync.u_acknowledge_sync.meta_q  1           0        0         0        1       0      INVx1 1
u_status_sync.u_acknowledge_sync.q       1           0        0         0        1       0      INVx1 1
u_status_sync.u_request_sync.meta_q      1           0        0         0        1       0      INVx1 1
u_status_sync.u_request_sync.q           1           0        0         0        1       0      INVx1 1
=======================================  ==========  =======  ========  =======  ======  =====  ==============

u_reset_sync
~~~~~~~~~~~~

===================  ==========  =======  ========  =======  ======  =====  ==============
Group                Flip-flops  $_SDFF_  $_SDFFE_  $_DFFE_  $_DFF_  other  Gates in front
===================  ==========  =======  ========  =======  ======  =====  ==============
u_reset_sync.meta_q  1           0        0         0        1       0      TIELOx1 1
u_reset_sync.sync_q  1           0        0         0        1       0      INVx1 1
===================  ==========  =======  ========  =======  ======  =====  ==============

Rerun
-----

``scripts/register_census.py`` generated every table from the Flip-flops by unit section on. To count a netlist
again, run::

   scripts/register_census.py --netlist results/asap7/aucilla_tst/eco/1_2_yosys.v \
       --lef-dir $FLOW_HOME/platforms/asap7/lef --top aucilla_tst --out census.rst

It prints its progress and ends with PASS, or with a FAIL line and a non-zero status when the netlist cannot be
parsed, names a cell that is not in the LEF files or holds no flip-flops. The buffer attribution was not checked
against a placed database, and buffers whose loads reach several units are not split between them.
