.. Copy of the table that scripts/flat_table.py generated (make flat-timing) at commit 7025cc3, kept as the figures before the one rebudget. Do not edit.


Flat timing before the rebudget
===============================

The top was timed flat, with the routed netlists of the top and of both partitions, the
extracted parasitics of each level and the top's func constraints with propagated clocks,
one corner in each session. The fake memories are timed by their Liberty, with the
derates that their level's constraints set on them. Coupling capacitance is counted
as grounded, so crosstalk is not timed. Slack is in ps.

======  =========  =========  ========  ========  ===========================================================================================================================================  ==============================================================
corner  setup WNS  setup TNS  hold WNS  hold TNS  worst setup path                                                                                                                             worst hold path
======  =========  =========  ========  ========  ===========================================================================================================================================  ==============================================================
SS      4.4        0.0        9.5       0.0       ``u_coal2/g_merge[3].g_step[1].u_layer.out_element[149]$_DFF_P_/QN`` to ``u_coal2/g_merge[3].g_step[2].u_layer.out_element[183]$_DFF_P_/D``  ``ldret_in[478]`` to ``u_ldret_north.data_out[478]$_DFF_P_/D``
FF      110.9      0.0        3.8       0.0       ``l2_req_ready`` to ``u_pmt.first_one_hot[23]$_DFFE_PP_/D``                                                                                  ``q0_req_vpn[52]`` to ``u_coal0/input_lane[51]$_DFF_P_/D``
======  =========  =========  ========  ========  ===========================================================================================================================================  ==============================================================

Each port below stands with its input or output delay from the coalescer's func
constraints and the slack of the worst flat path through that pin of each instance.
The bits of a bus share one row when they share a budget, and the row gives the worst
bit. A port that no timed path crosses reads none.

Setup slack
-----------

=======================  =========  ============  ======  =======  =======  =======  =======
port                     direction  budget (max)  corner  u_coal0  u_coal1  u_coal2  u_coal3
=======================  =========  ============  ======  =======  =======  =======  =======
``lk_grant[3:0]``        input      200           SS      45.0     51.9     49.7     52.1
``lk_grant[3:0]``        input      200           FF      353.3    352.4    349.9    356.1
``pf_fault``             input      200           SS      127.6    118.1    132.8    127.1
``pf_fault``             input      200           FF      425.4    415.2    435.2    429.2
``pf_mask[7:0]``         input      200           SS      188.5    198.7    191.1    169.1
``pf_mask[7:0]``         input      200           FF      441.7    450.9    452.0    446.4
``pf_ppn[27:0]``         input      200           SS      80.9     88.0     88.5     95.2
``pf_ppn[27:0]``         input      200           FF      387.4    393.9    390.8    398.2
``pf_tag[5:0]``          input      200           SS      171.5    181.2    177.2    182.0
``pf_tag[5:0]``          input      200           FF      430.7    448.2    447.0    448.5
``pf_valid``             input      200           SS      60.3     60.2     89.0     76.7
``pf_valid``             input      200           FF      316.6    314.2    337.0    325.9
``pf_wake``              input      200           SS      70.6     58.6     89.0     79.8
``pf_wake``              input      200           FF      365.3    358.6    381.9    374.6
``req_lane_valid[7:0]``  input      280           SS      146.4    146.3    145.5    146.0
``req_lane_valid[7:0]``  input      280           FF      300.1    300.1    298.8    299.3
``req_tag[5:0]``         input      280           SS      171.8    171.8    170.9    171.4
``req_tag[5:0]``         input      280           FF      309.9    309.9    308.6    309.0
``req_valid``            input      280           SS      144.5    144.5    143.6    144.1
``req_valid``            input      280           FF      278.6    278.5    277.3    277.7
``req_vmid[7:0]``        input      280           SS      167.2    167.2    166.3    166.8
``req_vmid[7:0]``        input      280           FF      302.2    302.1    300.9    301.3
``req_vpn[255:0]``       input      280           SS      108.7    108.7    107.9    108.3
``req_vpn[255:0]``       input      280           FF      273.1    273.0    271.8    272.2
``res_fault[3:0]``       input      200           SS      148.1    143.6    167.8    162.8
``res_fault[3:0]``       input      200           FF      444.0    439.4    461.0    455.9
``res_kind[7:0]``        input      200           SS      204.0    172.9    267.6    230.8
``res_kind[7:0]``        input      200           FF      468.7    451.8    500.2    479.3
``res_ppn[111:0]``       input      200           SS      132.3    139.5    144.5    147.9
``res_ppn[111:0]``       input      200           FF      419.9    424.9    423.9    433.7
``res_valid[3:0]``       input      200           SS      246.3    271.5    265.9    250.4
``res_valid[3:0]``       input      200           FF      490.5    505.6    502.9    495.1
``rst_n``                input      200           SS      57.7     61.0     79.4     86.6
``rst_n``                input      200           FF      315.6    319.7    333.6    336.4
``scan_en``              input      200           SS      none     none     none     none
``scan_en``              input      200           FF      none     none     none     none
``scan_in[7:0]``         input      200           SS      225.9    162.8    198.4    143.1
``scan_in[7:0]``         input      200           FF      469.6    450.2    462.9    426.6
``fill_fault``           output     310           SS      114.2    125.5    108.4    107.8
``fill_fault``           output     310           FF      259.1    259.1    272.3    264.2
``fill_lane_mask[7:0]``  output     310           SS      81.4     92.7     75.5     75.0
``fill_lane_mask[7:0]``  output     310           FF      218.7    218.8    232.0    223.9
``fill_ppn[27:0]``       output     310           SS      91.1     102.4    85.2     84.7
``fill_ppn[27:0]``       output     310           FF      248.2    248.2    261.4    253.3
``fill_tag[5:0]``        output     310           SS      114.3    125.6    108.4    107.9
``fill_tag[5:0]``        output     310           FF      259.8    259.8    273.0    264.9
``fill_valid``           output     310           SS      142.0    153.4    136.2    135.6
``fill_valid``           output     310           FF      270.6    270.7    283.9    275.8
``lk_mask[31:0]``        output     500           SS      405.9    401.9    409.1    411.6
``lk_mask[31:0]``        output     500           FF      520.4    518.7    523.7    524.4
``lk_resv[3:0]``         output     500           SS      405.2    399.9    400.9    407.6
``lk_resv[3:0]``         output     500           FF      519.3    520.0    523.6    526.0
``lk_retry[3:0]``        output     500           SS      71.7     55.8     77.2     56.9
``lk_retry[3:0]``        output     500           FF      314.2    305.6    317.2    314.2
``lk_tag[23:0]``         output     500           SS      399.8    400.7    404.0    407.1
``lk_tag[23:0]``         output     500           FF      519.1    519.3    523.6    524.0
``lk_valid[3:0]``        output     500           SS      62.9     47.6     58.1     48.6
``lk_valid[3:0]``        output     500           FF      307.0    291.9    297.7    293.4
``lk_vmid[31:0]``        output     500           SS      68.9     48.1     62.9     55.4
``lk_vmid[31:0]``        output     500           FF      342.6    322.7    338.6    341.3
``lk_vpn[119:0]``        output     500           SS      68.7     58.1     36.4     33.3
``lk_vpn[119:0]``        output     500           FF      322.6    297.0    303.2    303.4
``parked``               output     500           SS      96.8     94.2     140.0    112.6
``parked``               output     500           FF      336.6    333.6    360.1    348.9
``req_ready``            output     310           SS      51.3     69.4     45.5     44.9
``req_ready``            output     310           FF      206.0    206.0    219.2    211.1
``rsp_fault[7:0]``       output     310           SS      172.9    184.3    167.1    166.5
``rsp_fault[7:0]``       output     310           FF      278.2    278.3    291.4    283.4
``rsp_lane_mask[7:0]``   output     310           SS      167.1    178.5    161.3    160.8
``rsp_lane_mask[7:0]``   output     310           FF      275.4    275.5    288.7    280.6
``rsp_ppn[223:0]``       output     310           SS      112.5    123.8    106.7    106.1
``rsp_ppn[223:0]``       output     310           FF      252.6    252.6    265.8    257.7
``rsp_tag[5:0]``         output     310           SS      146.4    157.7    140.6    140.0
``rsp_tag[5:0]``         output     310           FF      266.8    266.8    280.0    271.9
``rsp_valid``            output     310           SS      115.2    133.3    109.4    108.8
``rsp_valid``            output     310           FF      256.2    256.3    269.5    261.4
``scan_out[7:0]``        output     310           SS      274.8    300.1    303.1    301.8
``scan_out[7:0]``        output     310           FF      427.6    432.8    435.6    434.3
=======================  =========  ============  ======  =======  =======  =======  =======

Hold slack
----------

=======================  =========  ============  ======  =======  =======  =======  =======
port                     direction  budget (min)  corner  u_coal0  u_coal1  u_coal2  u_coal3
=======================  =========  ============  ======  =======  =======  =======  =======
``lk_grant[3:0]``        input      0             SS      189.3    193.2    195.3    191.2
``lk_grant[3:0]``        input      0             FF      75.1     76.0     74.2     75.7
``pf_fault``             input      0             SS      335.6    344.5    336.9    341.9
``pf_fault``             input      0             FF      141.2    150.3    137.7    142.9
``pf_mask[7:0]``         input      0             SS      255.5    251.6    246.2    251.6
``pf_mask[7:0]``         input      0             FF      98.2     97.6     95.4     96.7
``pf_ppn[27:0]``         input      0             SS      316.7    303.4    328.6    301.0
``pf_ppn[27:0]``         input      0             FF      137.3    128.6    138.6    129.8
``pf_tag[5:0]``          input      0             SS      259.5    250.0    257.2    263.6
``pf_tag[5:0]``          input      0             FF      101.0    98.7     104.9    102.8
``pf_valid``             input      0             SS      199.7    197.7    179.0    190.4
``pf_valid``             input      0             FF      84.3     85.2     70.5     80.6
``pf_wake``              input      0             SS      199.5    206.7    188.0    198.2
``pf_wake``              input      0             FF      78.7     83.3     68.1     75.0
``req_lane_valid[7:0]``  input      0             SS      52.1     52.1     53.2     52.7
``req_lane_valid[7:0]``  input      0             FF      8.1      8.1      9.8      9.2
``req_tag[5:0]``         input      0             SS      55.0     55.0     56.1     55.5
``req_tag[5:0]``         input      0             FF      6.1      6.2      7.8      7.3
``req_valid``            input      0             SS      49.2     49.2     50.3     49.8
``req_valid``            input      0             FF      8.6      8.6      10.2     9.7
``req_vmid[7:0]``        input      0             SS      53.5     53.5     54.6     54.0
``req_vmid[7:0]``        input      0             FF      6.0      6.0      7.6      7.1
``req_vpn[255:0]``       input      0             SS      28.3     28.3     29.4     28.9
``req_vpn[255:0]``       input      0             FF      3.8      3.8      5.4      4.9
``res_fault[3:0]``       input      0             SS      310.1    307.8    301.3    299.0
``res_fault[3:0]``       input      0             FF      122.7    123.4    121.7    122.6
``res_kind[7:0]``        input      0             SS      231.3    298.7    228.6    244.3
``res_kind[7:0]``        input      0             FF      78.8     118.4    87.9     94.0
``res_ppn[111:0]``       input      0             SS      259.9    257.8    265.0    262.6
``res_ppn[111:0]``       input      0             FF      108.0    105.9    112.2    109.8
``res_valid[3:0]``       input      0             SS      202.1    232.1    207.1    249.3
``res_valid[3:0]``       input      0             FF      71.4     83.8     74.0     91.7
``rst_n``                input      0             SS      190.5    189.4    177.1    168.1
``rst_n``                input      0             FF      84.3     80.0     71.8     68.8
``scan_en``              input      0             SS      none     none     none     none
``scan_en``              input      0             FF      none     none     none     none
``scan_in[7:0]``         input      0             SS      188.6    192.3    197.1    218.5
``scan_in[7:0]``         input      0             FF      56.9     63.9     62.6     74.0
``fill_fault``           output     0             SS      169.9    181.2    162.1    162.6
``fill_fault``           output     0             FF      67.1     67.1     77.4     70.3
``fill_lane_mask[7:0]``  output     0             SS      138.3    149.6    130.5    131.0
``fill_lane_mask[7:0]``  output     0             FF      56.6     56.6     66.9     59.8
``fill_ppn[27:0]``       output     0             SS      131.4    142.7    123.6    124.1
``fill_ppn[27:0]``       output     0             FF      51.4     51.4     61.7     54.6
``fill_tag[5:0]``        output     0             SS      102.4    113.6    94.5     95.0
``fill_tag[5:0]``        output     0             FF      38.8     38.8     49.1     42.0
``fill_valid``           output     0             SS      132.3    143.5    124.4    124.9
``fill_valid``           output     0             FF      56.9     56.9     67.2     60.1
``lk_mask[31:0]``        output     0             SS      109.6    108.3    77.6     107.7
``lk_mask[31:0]``        output     0             FF      69.0     68.8     58.2     68.0
``lk_resv[3:0]``         output     0             SS      121.7    108.2    126.1    114.9
``lk_resv[3:0]``         output     0             FF      71.1     69.1     72.5     73.2
``lk_retry[3:0]``        output     0             SS      164.6    172.4    177.6    183.6
``lk_retry[3:0]``        output     0             FF      101.4    102.2    105.6    108.9
``lk_tag[23:0]``         output     0             SS      120.3    116.9    114.4    74.6
``lk_tag[23:0]``         output     0             FF      68.5     67.6     64.4     53.5
``lk_valid[3:0]``        output     0             SS      93.0     110.0    110.1    97.9
``lk_valid[3:0]``        output     0             FF      68.5     77.5     76.2     67.6
``lk_vmid[31:0]``        output     0             SS      122.1    122.8    135.9    135.6
``lk_vmid[31:0]``        output     0             FF      75.0     77.0     82.8     82.7
``lk_vpn[119:0]``        output     0             SS      117.3    141.4    137.2    133.9
``lk_vpn[119:0]``        output     0             FF      80.5     87.5     84.6     82.7
``parked``               output     0             SS      227.1    230.3    198.2    220.2
``parked``               output     0             FF      141.4    144.8    121.2    130.9
``req_ready``            output     0             SS      189.1    207.1    181.3    181.7
``req_ready``            output     0             FF      101.1    101.1    111.4    104.3
``rsp_fault[7:0]``       output     0             SS      70.9     82.2     63.1     63.5
``rsp_fault[7:0]``       output     0             FF      26.6     26.6     36.9     29.8
``rsp_lane_mask[7:0]``   output     0             SS      64.9     76.2     57.1     57.5
``rsp_lane_mask[7:0]``   output     0             FF      23.6     23.6     33.9     26.8
``rsp_ppn[223:0]``       output     0             SS      68.7     79.9     60.8     61.3
``rsp_ppn[223:0]``       output     0             FF      26.7     26.7     37.0     29.9
``rsp_tag[5:0]``         output     0             SS      100.7    111.9    92.8     93.3
``rsp_tag[5:0]``         output     0             FF      46.9     46.8     57.2     50.0
``rsp_valid``            output     0             SS      159.8    177.9    152.0    152.5
``rsp_valid``            output     0             FF      70.3     70.3     80.6     73.5
``scan_out[7:0]``        output     0             SS      132.1    119.9    125.4    127.4
``scan_out[7:0]``        output     0             FF      70.4     68.2     70.7     71.3
=======================  =========  ============  ======  =======  =======  =======  =======

The clock port (clk) has no budget and is left out.
