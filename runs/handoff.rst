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

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.422 ns and the hold figures by up to 0.281 ns, and the late outputs by up to 0.310 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.216 ns before it, so hold on the output ports must be judged with that margin.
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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -1.078
     - -1.078
     - -0.959
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.162
     - -1.162
     - -1.022
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.311
     - -1.311
     - -1.248
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.435
     - -1.435
     - -1.357
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.500
     - -1.500
     - -1.372
     -
   * - ``s_axi_araddr[3]``
     - setup
     - clk_cfg
     - -0.418
     - -0.418
     - -0.297
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -1.043
     - -1.043
     - -0.947
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.779
     - -0.779
     - -0.677
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - 0.252
     - 0.252
     - 0.411
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.454
     - -0.454
     - -0.333
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.868
     - -0.868
     - -0.760
     -
   * - ``s_axi_wdata[17]``
     - setup
     - clk_cfg
     - -1.254
     - -1.254
     - -1.169
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.305
     - -0.305
     - -0.167
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.236
     - -1.236
     - -1.107
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.797
     - -0.797
     - -0.659
     -
   * - ``adc_data[21]``
     - hold
     - clk_adc
     - 1.360
     - 1.360
     - 1.541
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.651
     - 1.651
     - 1.816
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.520
     - 1.520
     - 1.745
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.407
     - 1.407
     - 1.649
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 1.324
     - 1.324
     - 1.569
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.034
     - 1.034
     - 1.292
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.997
     - 0.997
     - 1.259
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.439
     - 1.439
     - 1.678
     -
   * - ``s_axi_wdata[29]``
     - hold
     - clk_cfg
     - 1.515
     - 1.515
     - 1.758
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.592
     - 1.592
     - 1.816
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.346
     - 1.346
     - 1.549
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 1.483
     - 1.483
     - 1.677
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 3.038
     - 3.039
     - 3.249
     - 2.913
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.377
     - 3.377
     - 3.604
     - 3.200
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.766
     - 3.766
     - 4.065
     - 3.671
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 3.837
     - 3.838
     - 4.140
     - 3.744
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.597
     - 3.597
     - 3.888
     - 3.500
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.602
     - 3.603
     - 3.893
     - 3.507
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 3.624
     - 3.625
     - 3.916
     - 3.524
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.576
     - 3.577
     - 3.866
     - 3.476
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 3.989
     - 3.989
     - 4.299
     - 3.876
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 3.823
     - 3.824
     - 4.125
     - 3.731
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 3.044
     - 3.044
     - 3.253
     - 2.903
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 3.729
     - 3.730
     - 3.975
     - 3.540
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 3.217
     - 3.217
     - 3.488
     - 3.115
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.014
     - 2.014
     - 1.965
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.363
     - 2.363
     - 2.345
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.008
     - 2.008
     - 1.961
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.447
     - 2.447
     - 2.627
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.424
     - 2.424
     - 2.656
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.518
     - 2.518
     - 2.702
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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -0.738
     - -0.738
     - -0.660
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.800
     - -0.800
     - -0.711
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.869
     - -0.869
     - -0.828
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.926
     - -0.926
     - -0.868
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.002
     - -1.002
     - -0.919
     -
   * - ``s_axi_araddr[3]``
     - setup
     - clk_cfg
     - -0.297
     - -0.297
     - -0.212
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.723
     - -0.723
     - -0.657
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.532
     - -0.532
     - -0.461
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - 0.082
     - 0.082
     - 0.187
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.326
     - -0.326
     - -0.243
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.601
     - -0.601
     - -0.528
     -
   * - ``s_axi_wdata[17]``
     - setup
     - clk_cfg
     - -0.819
     - -0.819
     - -0.757
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.270
     - -0.270
     - -0.179
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.850
     - -0.850
     - -0.765
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.609
     - -0.609
     - -0.519
     -
   * - ``adc_data[23]``
     - hold
     - clk_adc
     - 0.902
     - 0.902
     - 1.018
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.077
     - 1.077
     - 1.181
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.979
     - 0.979
     - 1.113
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.930
     - 0.930
     - 1.073
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 0.874
     - 0.874
     - 1.019
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.680
     - 0.680
     - 0.833
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.660
     - 0.660
     - 0.816
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.944
     - 0.944
     - 1.085
     -
   * - ``s_axi_wdata[29]``
     - hold
     - clk_cfg
     - 0.971
     - 0.971
     - 1.116
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.037
     - 1.037
     - 1.172
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.918
     - 0.918
     - 1.045
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 0.992
     - 0.992
     - 1.116
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.951
     - 1.952
     - 2.084
     - 1.867
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.165
     - 2.165
     - 2.308
     - 2.042
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.357
     - 2.358
     - 2.535
     - 2.293
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.405
     - 2.406
     - 2.585
     - 2.333
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.259
     - 2.260
     - 2.432
     - 2.192
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.263
     - 2.264
     - 2.436
     - 2.198
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 2.277
     - 2.277
     - 2.451
     - 2.206
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.251
     - 2.252
     - 2.424
     - 2.180
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.483
     - 2.484
     - 2.667
     - 2.398
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.396
     - 2.397
     - 2.576
     - 2.326
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 1.933
     - 1.934
     - 2.064
     - 1.843
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 2.384
     - 2.385
     - 2.539
     - 2.259
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.011
     - 2.011
     - 2.171
     - 1.936
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.305
     - 1.305
     - 1.271
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.497
     - 1.497
     - 1.475
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.299
     - 1.299
     - 1.265
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.571
     - 1.571
     - 1.684
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.538
     - 1.538
     - 1.675
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.631
     - 1.631
     - 1.748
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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -0.531
     - -0.531
     - -0.477
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.600
     - -0.600
     - -0.537
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.613
     - -0.613
     - -0.583
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.638
     - -0.638
     - -0.592
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.721
     - -0.721
     - -0.662
     -
   * - ``s_axi_araddr[3]``
     - setup
     - clk_cfg
     - -0.226
     - -0.226
     - -0.163
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.545
     - -0.545
     - -0.495
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.422
     - -0.422
     - -0.369
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.001
     - -0.001
     - 0.075
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.257
     - -0.257
     - -0.195
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.452
     - -0.452
     - -0.398
     -
   * - ``s_axi_wdata[14]``
     - setup
     - clk_cfg
     - -0.573
     - -0.573
     - -0.526
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.243
     - -0.243
     - -0.177
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.639
     - -0.639
     - -0.579
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.461
     - -0.461
     - -0.399
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.618
     - 0.618
     - 0.696
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.755
     - 0.755
     - 0.824
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.683
     - 0.683
     - 0.767
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.666
     - 0.666
     - 0.755
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 0.619
     - 0.619
     - 0.709
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.487
     - 0.487
     - 0.583
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.469
     - 0.469
     - 0.567
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.668
     - 0.668
     - 0.756
     -
   * - ``s_axi_wdata[29]``
     - hold
     - clk_cfg
     - 0.650
     - 0.650
     - 0.741
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.729
     - 0.729
     - 0.812
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.677
     - 0.677
     - 0.763
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 0.711
     - 0.711
     - 0.796
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.316
     - 1.317
     - 1.404
     - 1.259
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.471
     - 1.471
     - 1.566
     - 1.394
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.581
     - 1.582
     - 1.692
     - 1.530
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.613
     - 1.613
     - 1.725
     - 1.560
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.522
     - 1.523
     - 1.630
     - 1.471
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.525
     - 1.526
     - 1.633
     - 1.476
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 1.523
     - 1.524
     - 1.631
     - 1.470
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.509
     - 1.510
     - 1.617
     - 1.457
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.652
     - 1.652
     - 1.766
     - 1.594
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.608
     - 1.608
     - 1.720
     - 1.555
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.313
     - 1.313
     - 1.400
     - 1.255
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 1.595
     - 1.595
     - 1.696
     - 1.515
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.345
     - 1.345
     - 1.444
     - 1.292
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.900
     - 0.900
     - 0.874
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.009
     - 1.009
     - 0.986
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.887
     - 0.887
     - 0.862
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.097
     - 1.097
     - 1.172
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.045
     - 1.045
     - 1.129
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.125
     - 1.125
     - 1.202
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
   * - ``adc_data[31]``
     - setup
     - scan_clk
     - -1.121
     - -1.121
     - -1.001
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.414
     - 1.414
     - 1.673
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -1.353
     - -1.353
     - -1.290
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.159
     - 0.159
     - 0.420
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 3.156
     - 3.156
     - 3.578
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.566
     - -0.566
     - -0.389
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.191
     - -1.191
     - -1.040
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.927
     - -0.927
     - -0.770
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - 0.105
     - 0.105
     - 0.318
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.601
     - -0.601
     - -0.425
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -1.016
     - -1.016
     - -0.853
     -
   * - ``s_axi_wdata[17]``
     - setup
     - scan_clk
     - -1.401
     - -1.401
     - -1.262
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.452
     - -0.453
     - -0.260
     -
   * - ``scan_in[8]``
     - setup
     - scan_clk
     - -0.955
     - -0.955
     - -0.808
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.320
     - -1.320
     - -1.186
     -
   * - ``sta_time[3]``
     - setup
     - scan_clk
     - -0.881
     - -0.881
     - -0.738
     -
   * - ``adc_data[21]``
     - hold
     - scan_clk
     - 1.403
     - 1.403
     - 1.587
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.249
     - 1.249
     - 1.457
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.694
     - 1.694
     - 1.862
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.619
     - 1.619
     - 1.815
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.620
     - 1.620
     - 1.818
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.668
     - 1.668
     - 1.847
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.555
     - 1.555
     - 1.752
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.472
     - 1.472
     - 1.671
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.182
     - 1.182
     - 1.394
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.145
     - 1.145
     - 1.361
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.587
     - 1.587
     - 1.780
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 1.662
     - 1.662
     - 1.861
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.739
     - 1.739
     - 1.918
     -
   * - ``scan_in[4]``
     - hold
     - scan_clk
     - 1.569
     - 1.569
     - 1.764
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.430
     - 1.430
     - 1.637
     -
   * - ``sta_time[47]``
     - hold
     - scan_clk
     - 1.567
     - 1.567
     - 1.765
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 3.122
     - 3.123
     - 3.337
     - 2.992
   * - ``out_valid``
     - output late
     - scan_clk
     - 3.461
     - 3.461
     - 3.692
     - 3.280
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.914
     - 3.914
     - 4.168
     - 3.764
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 3.985
     - 3.985
     - 4.243
     - 3.837
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.745
     - 3.745
     - 3.990
     - 3.593
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.750
     - 3.750
     - 3.996
     - 3.600
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.772
     - 3.772
     - 4.019
     - 3.617
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.724
     - 3.724
     - 3.968
     - 3.569
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.136
     - 4.137
     - 4.402
     - 3.969
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 3.971
     - 3.971
     - 4.228
     - 3.824
   * - ``scan_out[3]``
     - output late
     - scan_clk
     - 3.813
     - 3.814
     - 4.062
     - 3.620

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
   * - ``adc_data[31]``
     - setup
     - scan_clk
     - -0.752
     - -0.752
     - -0.674
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.768
     - 0.768
     - 0.927
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.884
     - -0.884
     - -0.842
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.041
     - 0.041
     - 0.198
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.800
     - 1.800
     - 2.051
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.381
     - -0.381
     - -0.270
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.807
     - -0.807
     - -0.715
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.616
     - -0.616
     - -0.518
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.002
     - -0.002
     - 0.130
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.410
     - -0.410
     - -0.301
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.685
     - -0.685
     - -0.585
     -
   * - ``s_axi_wdata[17]``
     - setup
     - scan_clk
     - -0.902
     - -0.902
     - -0.814
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.354
     - -0.354
     - -0.236
     -
   * - ``scan_in[8]``
     - setup
     - scan_clk
     - -0.674
     - -0.674
     - -0.582
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.892
     - -0.892
     - -0.805
     -
   * - ``sta_time[3]``
     - setup
     - scan_clk
     - -0.652
     - -0.652
     - -0.560
     -
   * - ``adc_data[23]``
     - hold
     - scan_clk
     - 0.917
     - 0.917
     - 1.034
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.845
     - 0.845
     - 0.976
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.092
     - 1.092
     - 1.197
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.034
     - 1.034
     - 1.157
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.071
     - 1.071
     - 1.197
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.063
     - 1.063
     - 1.177
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.014
     - 1.014
     - 1.136
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.958
     - 0.958
     - 1.082
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.764
     - 0.764
     - 0.897
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.744
     - 0.744
     - 0.879
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.027
     - 1.027
     - 1.148
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 1.055
     - 1.055
     - 1.180
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.121
     - 1.121
     - 1.236
     -
   * - ``scan_in[6]``
     - hold
     - scan_clk
     - 1.052
     - 1.052
     - 1.169
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.961
     - 0.961
     - 1.090
     -
   * - ``sta_time[47]``
     - hold
     - scan_clk
     - 1.035
     - 1.035
     - 1.161
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 1.994
     - 1.995
     - 2.129
     - 1.907
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.208
     - 2.208
     - 2.353
     - 2.083
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.441
     - 2.442
     - 2.599
     - 2.350
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.489
     - 2.490
     - 2.649
     - 2.391
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.343
     - 2.343
     - 2.495
     - 2.249
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.347
     - 2.348
     - 2.500
     - 2.256
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.361
     - 2.361
     - 2.514
     - 2.264
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.335
     - 2.335
     - 2.487
     - 2.237
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.567
     - 2.568
     - 2.731
     - 2.455
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.480
     - 2.481
     - 2.640
     - 2.383
   * - ``scan_out[3]``
     - output late
     - scan_clk
     - 2.427
     - 2.428
     - 2.584
     - 2.300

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
   * - ``adc_data[31]``
     - setup
     - scan_clk
     - -0.541
     - -0.541
     - -0.487
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.394
     - 0.394
     - 0.499
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.623
     - -0.623
     - -0.593
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.033
     - -0.033
     - 0.067
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.044
     - 1.044
     - 1.201
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.285
     - -0.285
     - -0.209
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.603
     - -0.603
     - -0.542
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.481
     - -0.481
     - -0.416
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.060
     - -0.060
     - 0.028
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.316
     - -0.316
     - -0.242
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.511
     - -0.511
     - -0.444
     -
   * - ``s_axi_wdata[14]``
     - setup
     - scan_clk
     - -0.631
     - -0.631
     - -0.572
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.302
     - -0.302
     - -0.224
     -
   * - ``scan_in[8]``
     - setup
     - scan_clk
     - -0.482
     - -0.482
     - -0.420
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.670
     - -0.670
     - -0.608
     -
   * - ``sta_time[3]``
     - setup
     - scan_clk
     - -0.492
     - -0.492
     - -0.429
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 0.628
     - 0.628
     - 0.707
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.630
     - 0.630
     - 0.718
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.765
     - 0.765
     - 0.835
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.711
     - 0.711
     - 0.794
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.767
     - 0.767
     - 0.854
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.742
     - 0.742
     - 0.818
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.725
     - 0.725
     - 0.806
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.677
     - 0.677
     - 0.760
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.545
     - 0.545
     - 0.634
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.528
     - 0.528
     - 0.618
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.727
     - 0.727
     - 0.807
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 0.708
     - 0.708
     - 0.792
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.787
     - 0.787
     - 0.864
     -
   * - ``scan_in[6]``
     - hold
     - scan_clk
     - 0.747
     - 0.747
     - 0.825
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.708
     - 0.708
     - 0.796
     -
   * - ``sta_time[47]``
     - hold
     - scan_clk
     - 0.742
     - 0.742
     - 0.829
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 1.347
     - 1.348
     - 1.436
     - 1.289
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.502
     - 1.503
     - 1.598
     - 1.423
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.640
     - 1.640
     - 1.743
     - 1.576
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.672
     - 1.672
     - 1.777
     - 1.607
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.581
     - 1.582
     - 1.681
     - 1.518
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.584
     - 1.585
     - 1.685
     - 1.522
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.582
     - 1.583
     - 1.682
     - 1.517
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.568
     - 1.569
     - 1.668
     - 1.504
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.710
     - 1.711
     - 1.817
     - 1.640
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.666
     - 1.667
     - 1.771
     - 1.601
   * - ``scan_out[3]``
     - output late
     - scan_clk
     - 1.626
     - 1.626
     - 1.729
     - 1.545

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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -1.078
     - -1.078
     - -0.959
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.311
     - -1.311
     - -1.248
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.566
     - -0.566
     - -0.389
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.191
     - -1.191
     - -1.040
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.927
     - -0.927
     - -0.770
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - 0.105
     - 0.105
     - 0.318
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.601
     - -0.601
     - -0.425
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -1.016
     - -1.016
     - -0.853
     -
   * - ``s_axi_wdata[17]``
     - setup
     - scan_clk
     - -1.401
     - -1.401
     - -1.262
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.452
     - -0.453
     - -0.260
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.236
     - -1.236
     - -1.107
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.797
     - -0.797
     - -0.659
     -
   * - ``adc_data[21]``
     - hold
     - clk_adc
     - 1.360
     - 1.360
     - 1.541
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.651
     - 1.651
     - 1.816
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.668
     - 1.668
     - 1.847
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.555
     - 1.555
     - 1.752
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.472
     - 1.472
     - 1.671
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.182
     - 1.182
     - 1.394
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.145
     - 1.145
     - 1.361
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.587
     - 1.587
     - 1.780
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 1.662
     - 1.662
     - 1.861
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.739
     - 1.739
     - 1.918
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.346
     - 1.346
     - 1.549
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 1.483
     - 1.483
     - 1.677
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 3.038
     - 3.039
     - 3.249
     - 2.913
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.377
     - 3.377
     - 3.604
     - 3.200
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.913
     - 3.914
     - 4.168
     - 3.764
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 3.985
     - 3.985
     - 4.243
     - 3.836
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.744
     - 3.745
     - 3.990
     - 3.593
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.750
     - 3.750
     - 3.996
     - 3.600
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.772
     - 3.772
     - 4.019
     - 3.617
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.723
     - 3.724
     - 3.968
     - 3.569
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.136
     - 4.137
     - 4.402
     - 3.969
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 3.971
     - 3.971
     - 4.228
     - 3.824
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 3.044
     - 3.044
     - 3.253
     - 2.903
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 3.729
     - 3.730
     - 3.975
     - 3.540
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 3.364
     - 3.365
     - 3.591
     - 3.207
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.014
     - 2.014
     - 1.965
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.008
     - 2.008
     - 1.961
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.447
     - 2.447
     - 2.627
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.518
     - 2.518
     - 2.702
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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -0.738
     - -0.738
     - -0.660
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.869
     - -0.869
     - -0.828
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.381
     - -0.381
     - -0.270
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.807
     - -0.807
     - -0.715
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.616
     - -0.616
     - -0.518
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.002
     - -0.002
     - 0.130
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.410
     - -0.410
     - -0.301
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.685
     - -0.685
     - -0.585
     -
   * - ``s_axi_wdata[17]``
     - setup
     - scan_clk
     - -0.902
     - -0.902
     - -0.814
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.354
     - -0.354
     - -0.236
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.850
     - -0.850
     - -0.765
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.609
     - -0.609
     - -0.519
     -
   * - ``adc_data[23]``
     - hold
     - clk_adc
     - 0.902
     - 0.902
     - 1.018
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.077
     - 1.077
     - 1.181
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.063
     - 1.063
     - 1.177
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.014
     - 1.014
     - 1.136
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.958
     - 0.958
     - 1.082
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.764
     - 0.764
     - 0.897
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.744
     - 0.744
     - 0.879
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.027
     - 1.027
     - 1.148
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 1.055
     - 1.055
     - 1.180
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.121
     - 1.121
     - 1.236
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.918
     - 0.918
     - 1.045
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 0.992
     - 0.992
     - 1.116
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.951
     - 1.952
     - 2.084
     - 1.867
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.165
     - 2.165
     - 2.308
     - 2.042
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.441
     - 2.442
     - 2.599
     - 2.350
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.489
     - 2.490
     - 2.649
     - 2.391
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.343
     - 2.343
     - 2.495
     - 2.249
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.347
     - 2.348
     - 2.500
     - 2.256
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.361
     - 2.361
     - 2.514
     - 2.264
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.335
     - 2.336
     - 2.487
     - 2.237
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.567
     - 2.568
     - 2.731
     - 2.455
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.480
     - 2.481
     - 2.640
     - 2.383
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 1.933
     - 1.934
     - 2.064
     - 1.843
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 2.384
     - 2.385
     - 2.539
     - 2.259
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.095
     - 2.095
     - 2.235
     - 1.993
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.305
     - 1.305
     - 1.271
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.299
     - 1.299
     - 1.265
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.571
     - 1.571
     - 1.684
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.631
     - 1.631
     - 1.748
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
   * - ``adc_data[31]``
     - setup
     - clk_adc
     - -0.531
     - -0.531
     - -0.477
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.613
     - -0.613
     - -0.583
     -
   * - ``s_axi_araddr[3]``
     - setup
     - scan_clk
     - -0.285
     - -0.285
     - -0.209
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.603
     - -0.603
     - -0.542
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.481
     - -0.481
     - -0.416
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.060
     - -0.060
     - 0.028
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.316
     - -0.316
     - -0.242
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.511
     - -0.511
     - -0.444
     -
   * - ``s_axi_wdata[14]``
     - setup
     - scan_clk
     - -0.631
     - -0.631
     - -0.572
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.302
     - -0.302
     - -0.224
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.639
     - -0.639
     - -0.579
     -
   * - ``sta_time[3]``
     - setup
     - clk_dsp
     - -0.461
     - -0.461
     - -0.399
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.618
     - 0.618
     - 0.696
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.755
     - 0.755
     - 0.824
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.742
     - 0.742
     - 0.818
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.725
     - 0.725
     - 0.806
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.677
     - 0.677
     - 0.760
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.545
     - 0.545
     - 0.634
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.528
     - 0.528
     - 0.618
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.727
     - 0.727
     - 0.807
     -
   * - ``s_axi_wdata[29]``
     - hold
     - scan_clk
     - 0.708
     - 0.708
     - 0.792
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.787
     - 0.787
     - 0.864
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.677
     - 0.677
     - 0.763
     -
   * - ``sta_time[47]``
     - hold
     - clk_dsp
     - 0.711
     - 0.711
     - 0.796
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.316
     - 1.317
     - 1.404
     - 1.259
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.471
     - 1.471
     - 1.566
     - 1.394
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.640
     - 1.640
     - 1.743
     - 1.576
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.672
     - 1.672
     - 1.777
     - 1.607
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.581
     - 1.582
     - 1.681
     - 1.518
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.584
     - 1.585
     - 1.685
     - 1.522
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.582
     - 1.583
     - 1.682
     - 1.517
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.568
     - 1.569
     - 1.668
     - 1.504
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.710
     - 1.711
     - 1.818
     - 1.640
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.666
     - 1.667
     - 1.771
     - 1.601
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.313
     - 1.313
     - 1.400
     - 1.255
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 1.595
     - 1.595
     - 1.696
     - 1.515
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.404
     - 1.404
     - 1.495
     - 1.338
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.900
     - 0.900
     - 0.874
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.887
     - 0.887
     - 0.862
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.097
     - 1.097
     - 1.172
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.125
     - 1.125
     - 1.202
     -
