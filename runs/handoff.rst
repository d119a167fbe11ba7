Hand-off timing models against the flat timing
==============================================

This record is written by ``make handoff-timing-check`` (``scripts/handoff_timing_check.py``).
Every timing model in ``build/handoff`` is compared with the flat timing of the database ``build/flow/6_final.odb``, with the same parasitics (``drfe_slow.spef``, the nominal extraction and ``drfe_fast.spef``) and the same Liberty corner.
The flat timing is taken twice for each mode and corner: under the model's conditions (the mode's constraints less ``set_driving_cell`` and ``set_load``, without derates, 20 fF on every output) and under the block's own constraints (``sg13g2_buf_4`` at every input, 20 fF on every output, 5% derate early and late).
The model must match the first within 20 ps on every port, check and clock, and it does (0 differences over that).

A setup or hold figure is the margin at the port against the capturing clock's edge at its clock port: the data delay from the port, less the clock's insertion delay, plus the register's own setup or hold time. Uncertainty and the external delays are not in it.
A late or early output figure is the arrival at the port after the launching clock's edge at its clock port, with 20 fF on the port. The model's figure is read from its table at the pin's capacitance plus 20 fF.
Insertion is the earliest and latest arrival of a rising clock edge at the clock pins of its registers and macros, against the model's ``min_clock_tree_path`` and ``max_clock_tree_path``. It is not compared for ``scan_clk`` in shift and capture, which enters on several ports there.
Each row gives the bit of a bus with the largest model figure; the check compares every bit.

Where they differ and why
-------------------------

The model matches the flat timing under its own conditions, and differs from the flat timing under the block's constraints for these reasons.

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.398 ns and the hold figures by up to 0.279 ns, and the late outputs by up to 0.313 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.270 ns before it, so hold on the output ports must be judged with that margin.
* The reset ports are bounded by ``set_max_delay 8.0 -ignore_clock_latency`` in func mode; the model turns the same paths into setup arcs against the own clock, counted from the clock port.
* An output with a false path in the block's constraints (``scan_out`` in func and capture) keeps its clock-to-output arc in the model, marked unconstrained in the tables.

func, slow
----------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -1.031
     - -1.031
     - -0.920
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.651
     - -1.651
     - -1.545
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.203
     - -1.203
     - -1.145
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.512
     - -1.512
     - -1.420
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.994
     - -0.994
     - -0.833
     -
   * - ``s_axi_araddr[10]``
     - setup
     - clk_cfg
     - -0.622
     - -0.622
     - -0.490
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.429
     - -0.429
     - -0.283
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.602
     - -0.602
     - -0.510
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.300
     - -0.300
     - -0.148
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -1.015
     - -1.015
     - -0.896
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.679
     - -0.679
     - -0.541
     -
   * - ``s_axi_wdata[20]``
     - setup
     - clk_cfg
     - -1.386
     - -1.386
     - -1.284
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - 0.206
     - 0.206
     - 0.379
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.427
     - -1.427
     - -1.299
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.972
     - -0.972
     - -0.826
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.251
     - 1.251
     - 1.427
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.587
     - 1.587
     - 1.750
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.779
     - 1.779
     - 2.003
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.152
     - 1.152
     - 1.420
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 1.557
     - 1.557
     - 1.802
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.677
     - 1.677
     - 1.919
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.673
     - 1.673
     - 1.905
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.418
     - 1.418
     - 1.668
     -
   * - ``s_axi_wdata[27]``
     - hold
     - clk_cfg
     - 1.673
     - 1.673
     - 1.916
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.139
     - 1.139
     - 1.410
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.551
     - 1.551
     - 1.757
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.640
     - 1.640
     - 1.843
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 3.438
     - 3.438
     - 3.673
     - 3.263
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.790
     - 3.790
     - 4.042
     - 3.565
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.807
     - 3.808
     - 4.105
     - 3.700
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 3.908
     - 3.909
     - 4.211
     - 3.801
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.720
     - 3.720
     - 4.013
     - 3.611
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.740
     - 3.741
     - 4.034
     - 3.635
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 3.854
     - 3.855
     - 4.154
     - 3.742
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.710
     - 3.710
     - 4.002
     - 3.597
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 3.948
     - 3.948
     - 4.252
     - 3.845
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 3.907
     - 3.907
     - 4.209
     - 3.800
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.575
     - 3.575
     - 3.811
     - 3.436
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 4.120
     - 4.121
     - 4.390
     - 3.857
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 4.128
     - 4.129
     - 4.442
     - 4.004
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.990
     - 1.990
     - 1.942
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.516
     - 2.516
     - 2.486
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.309
     - 2.309
     - 2.251
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.427
     - 2.427
     - 2.605
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.592
     - 2.592
     - 2.828
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.739
     - 2.739
     - 2.939
     -

func, typ
---------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -0.696
     - -0.696
     - -0.624
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.094
     - -1.094
     - -1.027
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.796
     - -0.796
     - -0.758
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.974
     - -0.974
     - -0.909
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.695
     - -0.695
     - -0.591
     -
   * - ``s_axi_araddr[10]``
     - setup
     - clk_cfg
     - -0.422
     - -0.422
     - -0.331
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.306
     - -0.306
     - -0.209
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.414
     - -0.414
     - -0.350
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.239
     - -0.239
     - -0.137
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.673
     - -0.673
     - -0.593
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.492
     - -0.492
     - -0.401
     -
   * - ``s_axi_wdata[20]``
     - setup
     - clk_cfg
     - -0.903
     - -0.903
     - -0.831
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - 0.085
     - 0.085
     - 0.200
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.971
     - -0.971
     - -0.887
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.713
     - -0.713
     - -0.619
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.827
     - 0.827
     - 0.939
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.037
     - 1.037
     - 1.139
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.133
     - 1.133
     - 1.267
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.751
     - 0.751
     - 0.910
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 1.003
     - 1.003
     - 1.149
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.078
     - 1.078
     - 1.221
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.077
     - 1.077
     - 1.216
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.930
     - 0.930
     - 1.079
     -
   * - ``s_axi_wdata[3]``
     - hold
     - clk_cfg
     - 1.072
     - 1.072
     - 1.217
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.738
     - 0.738
     - 0.899
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.050
     - 1.050
     - 1.181
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.097
     - 1.097
     - 1.227
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 2.175
     - 2.175
     - 2.321
     - 2.054
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.377
     - 2.377
     - 2.533
     - 2.223
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.383
     - 2.384
     - 2.560
     - 2.311
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.444
     - 2.444
     - 2.623
     - 2.371
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.335
     - 2.335
     - 2.509
     - 2.259
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.349
     - 2.349
     - 2.524
     - 2.277
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 2.419
     - 2.419
     - 2.597
     - 2.342
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.339
     - 2.340
     - 2.514
     - 2.260
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.466
     - 2.466
     - 2.647
     - 2.387
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.442
     - 2.442
     - 2.622
     - 2.370
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 2.258
     - 2.258
     - 2.405
     - 2.171
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 2.595
     - 2.595
     - 2.762
     - 2.412
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.568
     - 2.569
     - 2.754
     - 2.477
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.275
     - 1.275
     - 1.242
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.588
     - 1.588
     - 1.560
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.490
     - 1.490
     - 1.449
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.613
     - 1.613
     - 1.728
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.645
     - 1.645
     - 1.785
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.775
     - 1.775
     - 1.901
     -

func, fast
----------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -0.496
     - -0.496
     - -0.446
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.792
     - -0.792
     - -0.745
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.560
     - -0.560
     - -0.533
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.671
     - -0.671
     - -0.620
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.522
     - -0.522
     - -0.447
     -
   * - ``s_axi_araddr[10]``
     - setup
     - clk_cfg
     - -0.311
     - -0.311
     - -0.244
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.227
     - -0.227
     - -0.155
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.321
     - -0.321
     - -0.272
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.184
     - -0.184
     - -0.110
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.483
     - -0.483
     - -0.425
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.380
     - -0.380
     - -0.314
     -
   * - ``s_axi_wdata[20]``
     - setup
     - clk_cfg
     - -0.633
     - -0.633
     - -0.579
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - 0.044
     - 0.044
     - 0.128
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.727
     - -0.727
     - -0.665
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.544
     - -0.544
     - -0.479
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.563
     - 0.563
     - 0.638
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.726
     - 0.726
     - 0.794
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.778
     - 0.778
     - 0.863
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.528
     - 0.528
     - 0.628
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 0.704
     - 0.704
     - 0.795
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.753
     - 0.753
     - 0.843
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.747
     - 0.747
     - 0.834
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.665
     - 0.665
     - 0.757
     -
   * - ``s_axi_wdata[3]``
     - hold
     - clk_cfg
     - 0.722
     - 0.722
     - 0.815
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.522
     - 0.522
     - 0.623
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.765
     - 0.765
     - 0.855
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 0.789
     - 0.789
     - 0.878
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 1.441
     - 1.441
     - 1.535
     - 1.365
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.582
     - 1.582
     - 1.683
     - 1.489
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.600
     - 1.600
     - 1.710
     - 1.544
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.638
     - 1.638
     - 1.750
     - 1.580
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.572
     - 1.573
     - 1.681
     - 1.516
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.582
     - 1.582
     - 1.692
     - 1.528
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 1.619
     - 1.619
     - 1.730
     - 1.561
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.574
     - 1.575
     - 1.683
     - 1.518
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.649
     - 1.649
     - 1.762
     - 1.591
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.636
     - 1.637
     - 1.748
     - 1.579
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.500
     - 1.500
     - 1.596
     - 1.441
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 1.728
     - 1.729
     - 1.837
     - 1.620
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.707
     - 1.708
     - 1.823
     - 1.645
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.868
     - 0.868
     - 0.843
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.077
     - 1.077
     - 1.051
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.007
     - 1.007
     - 0.977
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.135
     - 1.135
     - 1.212
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.114
     - 1.114
     - 1.199
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.218
     - 1.218
     - 1.301
     -

shift, slow
-----------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - scan_clk
     - -1.028
     - -1.028
     - -0.917
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.403
     - 1.403
     - 1.639
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -1.199
     - -1.199
     - -1.142
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.191
     - -0.191
     - 0.022
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 3.740
     - 3.740
     - 4.138
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.731
     - -0.731
     - -0.550
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.538
     - -0.538
     - -0.343
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.712
     - -0.712
     - -0.571
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.409
     - -0.409
     - -0.208
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.125
     - -1.125
     - -0.956
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.788
     - -0.788
     - -0.601
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -1.495
     - -1.495
     - -1.344
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.097
     - 0.097
     - 0.319
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -1.037
     - -1.037
     - -0.890
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.466
     - -1.466
     - -1.332
     -
   * - ``sta_time[21]``
     - setup
     - scan_clk
     - -1.011
     - -1.011
     - -0.858
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 1.247
     - 1.247
     - 1.424
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.690
     - 1.690
     - 1.857
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.584
     - 1.584
     - 1.747
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.658
     - 1.658
     - 1.864
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.069
     - 1.069
     - 1.301
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.889
     - 1.889
     - 2.069
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.262
     - 1.262
     - 1.486
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.666
     - 1.666
     - 1.868
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.786
     - 1.786
     - 1.985
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.783
     - 1.783
     - 1.972
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.527
     - 1.527
     - 1.735
     -
   * - ``s_axi_wdata[27]``
     - hold
     - scan_clk
     - 1.782
     - 1.782
     - 1.983
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.248
     - 1.248
     - 1.477
     -
   * - ``scan_in[1]``
     - hold
     - scan_clk
     - 1.749
     - 1.749
     - 1.907
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.590
     - 1.590
     - 1.793
     -
   * - ``sta_time[43]``
     - hold
     - scan_clk
     - 1.679
     - 1.679
     - 1.879
     -
   * - ``out_data[9]``
     - output late
     - scan_clk
     - 3.477
     - 3.477
     - 3.709
     - 3.296
   * - ``out_valid``
     - output late
     - scan_clk
     - 3.828
     - 3.829
     - 4.078
     - 3.598
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.917
     - 3.917
     - 4.171
     - 3.760
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.018
     - 4.018
     - 4.277
     - 3.861
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.829
     - 3.830
     - 4.079
     - 3.671
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.850
     - 3.850
     - 4.101
     - 3.695
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.964
     - 3.964
     - 4.221
     - 3.802
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.819
     - 3.820
     - 4.069
     - 3.657
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.057
     - 4.057
     - 4.318
     - 3.905
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.017
     - 4.017
     - 4.276
     - 3.860
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 4.238
     - 4.238
     - 4.508
     - 4.065

shift, typ
----------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - scan_clk
     - -0.693
     - -0.693
     - -0.621
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.729
     - 0.729
     - 0.874
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.793
     - -0.793
     - -0.755
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.164
     - -0.164
     - -0.032
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 2.096
     - 2.096
     - 2.338
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.478
     - -0.478
     - -0.364
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.363
     - -0.363
     - -0.242
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.471
     - -0.471
     - -0.383
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.295
     - -0.295
     - -0.170
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.730
     - -0.730
     - -0.626
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.548
     - -0.548
     - -0.434
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -0.960
     - -0.960
     - -0.864
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.028
     - 0.028
     - 0.167
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -0.745
     - -0.745
     - -0.651
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.996
     - -0.996
     - -0.908
     -
   * - ``sta_time[21]``
     - setup
     - scan_clk
     - -0.737
     - -0.737
     - -0.640
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 0.824
     - 0.824
     - 0.936
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.120
     - 1.120
     - 1.226
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.033
     - 1.033
     - 1.136
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.055
     - 1.055
     - 1.184
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.746
     - 0.746
     - 0.895
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.189
     - 1.189
     - 1.303
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.807
     - 0.807
     - 0.946
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.060
     - 1.060
     - 1.186
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.258
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.252
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.987
     - 0.987
     - 1.115
     -
   * - ``s_axi_wdata[3]``
     - hold
     - scan_clk
     - 1.128
     - 1.128
     - 1.253
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.794
     - 0.794
     - 0.935
     -
   * - ``scan_in[1]``
     - hold
     - scan_clk
     - 1.143
     - 1.143
     - 1.243
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.074
     - 1.074
     - 1.204
     -
   * - ``sta_time[43]``
     - hold
     - scan_clk
     - 1.122
     - 1.122
     - 1.251
     -
   * - ``out_data[9]``
     - output late
     - scan_clk
     - 2.199
     - 2.200
     - 2.345
     - 2.076
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.402
     - 2.402
     - 2.557
     - 2.244
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.439
     - 2.440
     - 2.597
     - 2.344
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.500
     - 2.500
     - 2.660
     - 2.404
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.391
     - 2.391
     - 2.546
     - 2.292
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.405
     - 2.405
     - 2.560
     - 2.310
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.475
     - 2.475
     - 2.634
     - 2.375
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.396
     - 2.396
     - 2.551
     - 2.293
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.522
     - 2.522
     - 2.683
     - 2.420
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.498
     - 2.499
     - 2.658
     - 2.403
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.624
     - 2.625
     - 2.791
     - 2.510

shift, fast
-----------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - scan_clk
     - -0.498
     - -0.498
     - -0.448
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.350
     - 0.351
     - 0.445
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.562
     - -0.562
     - -0.535
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.169
     - -0.169
     - -0.081
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.167
     - 1.167
     - 1.320
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.346
     - -0.346
     - -0.268
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.262
     - -0.262
     - -0.180
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.355
     - -0.355
     - -0.297
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.218
     - -0.218
     - -0.134
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.449
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.414
     - -0.414
     - -0.338
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -0.668
     - -0.668
     - -0.603
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.010
     - 0.010
     - 0.104
     -
   * - ``scan_in[7]``
     - setup
     - scan_clk
     - -0.560
     - -0.560
     - -0.504
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.752
     - -0.752
     - -0.688
     -
   * - ``sta_time[21]``
     - setup
     - scan_clk
     - -0.569
     - -0.569
     - -0.502
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 0.565
     - 0.565
     - 0.641
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.813
     - 0.813
     - 0.884
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.728
     - 0.728
     - 0.796
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.720
     - 0.720
     - 0.806
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.562
     - 0.562
     - 0.664
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.812
     - 0.812
     - 0.889
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.562
     - 0.562
     - 0.654
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.739
     - 0.739
     - 0.822
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.788
     - 0.788
     - 0.870
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.861
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.699
     - 0.699
     - 0.784
     -
   * - ``s_axi_wdata[3]``
     - hold
     - scan_clk
     - 0.757
     - 0.757
     - 0.842
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.556
     - 0.556
     - 0.650
     -
   * - ``scan_in[1]``
     - hold
     - scan_clk
     - 0.790
     - 0.790
     - 0.856
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.790
     - 0.790
     - 0.880
     -
   * - ``sta_time[43]``
     - hold
     - scan_clk
     - 0.813
     - 0.813
     - 0.903
     -
   * - ``out_data[9]``
     - output late
     - scan_clk
     - 1.465
     - 1.466
     - 1.560
     - 1.387
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.607
     - 1.607
     - 1.708
     - 1.511
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.634
     - 1.635
     - 1.737
     - 1.568
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.672
     - 1.672
     - 1.777
     - 1.604
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.606
     - 1.607
     - 1.708
     - 1.540
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.616
     - 1.617
     - 1.718
     - 1.552
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.653
     - 1.654
     - 1.757
     - 1.585
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.609
     - 1.609
     - 1.710
     - 1.542
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.683
     - 1.683
     - 1.788
     - 1.615
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.670
     - 1.671
     - 1.775
     - 1.603
   * - ``scan_out[10]``
     - output late
     - scan_clk
     - 1.753
     - 1.754
     - 1.862
     - 1.643

capture, slow
-------------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -1.031
     - -1.031
     - -0.920
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.203
     - -1.203
     - -1.145
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.731
     - -0.731
     - -0.550
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.538
     - -0.538
     - -0.343
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.712
     - -0.712
     - -0.571
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.409
     - -0.409
     - -0.208
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.125
     - -1.125
     - -0.956
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.788
     - -0.788
     - -0.601
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -1.495
     - -1.495
     - -1.344
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.097
     - 0.097
     - 0.319
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.427
     - -1.427
     - -1.299
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.972
     - -0.972
     - -0.826
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.251
     - 1.251
     - 1.427
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.587
     - 1.587
     - 1.750
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.889
     - 1.889
     - 2.069
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.262
     - 1.262
     - 1.486
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.666
     - 1.666
     - 1.868
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.786
     - 1.786
     - 1.985
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.783
     - 1.783
     - 1.972
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.527
     - 1.527
     - 1.735
     -
   * - ``s_axi_wdata[27]``
     - hold
     - scan_clk
     - 1.782
     - 1.782
     - 1.983
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.248
     - 1.248
     - 1.477
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.551
     - 1.551
     - 1.757
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.640
     - 1.640
     - 1.843
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 3.438
     - 3.438
     - 3.673
     - 3.263
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.790
     - 3.790
     - 4.042
     - 3.565
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.917
     - 3.917
     - 4.171
     - 3.760
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.018
     - 4.018
     - 4.277
     - 3.861
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.829
     - 3.830
     - 4.079
     - 3.671
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.850
     - 3.850
     - 4.101
     - 3.695
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.964
     - 3.964
     - 4.221
     - 3.802
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.819
     - 3.820
     - 4.069
     - 3.657
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.057
     - 4.057
     - 4.318
     - 3.905
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.016
     - 4.017
     - 4.276
     - 3.860
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.575
     - 3.575
     - 3.811
     - 3.436
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 4.120
     - 4.121
     - 4.390
     - 3.857
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 4.238
     - 4.238
     - 4.508
     - 4.065
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.990
     - 1.990
     - 1.942
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.309
     - 2.309
     - 2.251
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.427
     - 2.427
     - 2.605
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.739
     - 2.739
     - 2.939
     -

capture, typ
------------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -0.696
     - -0.696
     - -0.624
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.796
     - -0.796
     - -0.758
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.478
     - -0.478
     - -0.364
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.363
     - -0.363
     - -0.242
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.471
     - -0.471
     - -0.383
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.295
     - -0.295
     - -0.170
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.730
     - -0.730
     - -0.626
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.548
     - -0.548
     - -0.434
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -0.960
     - -0.960
     - -0.864
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.028
     - 0.028
     - 0.167
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.971
     - -0.971
     - -0.887
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.713
     - -0.713
     - -0.619
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.827
     - 0.827
     - 0.939
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.037
     - 1.037
     - 1.139
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.189
     - 1.189
     - 1.303
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.807
     - 0.807
     - 0.946
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.060
     - 1.060
     - 1.186
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.258
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.252
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.987
     - 0.987
     - 1.115
     -
   * - ``s_axi_wdata[3]``
     - hold
     - scan_clk
     - 1.128
     - 1.128
     - 1.253
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.794
     - 0.794
     - 0.935
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.050
     - 1.050
     - 1.181
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.097
     - 1.097
     - 1.227
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 2.175
     - 2.175
     - 2.321
     - 2.054
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.377
     - 2.377
     - 2.533
     - 2.223
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.440
     - 2.440
     - 2.597
     - 2.344
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.500
     - 2.500
     - 2.660
     - 2.404
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.391
     - 2.391
     - 2.546
     - 2.292
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.405
     - 2.405
     - 2.560
     - 2.310
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.475
     - 2.475
     - 2.634
     - 2.375
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.396
     - 2.396
     - 2.551
     - 2.293
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.522
     - 2.522
     - 2.683
     - 2.420
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.498
     - 2.499
     - 2.658
     - 2.403
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 2.258
     - 2.258
     - 2.405
     - 2.171
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 2.595
     - 2.595
     - 2.762
     - 2.412
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.624
     - 2.625
     - 2.791
     - 2.510
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.275
     - 1.275
     - 1.242
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.490
     - 1.490
     - 1.449
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.613
     - 1.613
     - 1.728
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.775
     - 1.775
     - 1.901
     -

capture, fast
-------------

.. list-table::
   :header-rows: 1

   * - port
     - check
     - clock
     - model ns
     - flat, model's conditions ns
     - flat, block's constraints ns
     - flat early output, block's constraints ns
   * - ``adc_data[30]``
     - setup
     - clk_adc
     - -0.496
     - -0.496
     - -0.446
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.560
     - -0.560
     - -0.533
     -
   * - ``s_axi_araddr[10]``
     - setup
     - scan_clk
     - -0.346
     - -0.346
     - -0.268
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.262
     - -0.262
     - -0.180
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.355
     - -0.355
     - -0.297
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.218
     - -0.218
     - -0.134
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.449
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.414
     - -0.414
     - -0.338
     -
   * - ``s_axi_wdata[20]``
     - setup
     - scan_clk
     - -0.668
     - -0.668
     - -0.603
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - 0.010
     - 0.010
     - 0.104
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.727
     - -0.727
     - -0.665
     -
   * - ``sta_time[21]``
     - setup
     - clk_dsp
     - -0.544
     - -0.544
     - -0.479
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.563
     - 0.563
     - 0.638
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.726
     - 0.726
     - 0.794
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.812
     - 0.812
     - 0.889
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.562
     - 0.562
     - 0.654
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.739
     - 0.739
     - 0.822
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.788
     - 0.788
     - 0.870
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.861
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.699
     - 0.699
     - 0.784
     -
   * - ``s_axi_wdata[3]``
     - hold
     - scan_clk
     - 0.757
     - 0.757
     - 0.842
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.556
     - 0.556
     - 0.650
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.765
     - 0.765
     - 0.855
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 0.789
     - 0.789
     - 0.878
     -
   * - ``out_data[9]``
     - output late
     - clk_dsp
     - 1.441
     - 1.441
     - 1.535
     - 1.365
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.582
     - 1.582
     - 1.683
     - 1.489
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.634
     - 1.635
     - 1.737
     - 1.568
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.672
     - 1.672
     - 1.777
     - 1.604
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.606
     - 1.607
     - 1.708
     - 1.540
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.616
     - 1.617
     - 1.718
     - 1.552
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.653
     - 1.654
     - 1.757
     - 1.585
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.609
     - 1.609
     - 1.710
     - 1.542
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.683
     - 1.683
     - 1.788
     - 1.615
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.670
     - 1.671
     - 1.775
     - 1.603
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.500
     - 1.500
     - 1.596
     - 1.441
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 1.728
     - 1.729
     - 1.837
     - 1.620
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.741
     - 1.742
     - 1.850
     - 1.669
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.868
     - 0.868
     - 0.843
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.007
     - 1.007
     - 0.977
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.135
     - 1.135
     - 1.212
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.218
     - 1.218
     - 1.301
     -
