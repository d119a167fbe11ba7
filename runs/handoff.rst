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

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.423 ns and the hold figures by up to 0.308 ns, and the late outputs by up to 0.337 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.266 ns before it, so hold on the output ports must be judged with that margin.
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
   * - ``adc_data[29]``
     - setup
     - clk_adc
     - -1.019
     - -1.019
     - -0.913
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.111
     - -1.111
     - -0.986
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.142
     - -1.142
     - -1.088
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.357
     - -1.357
     - -1.312
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.326
     - -1.330
     - -1.211
     -
   * - ``s_axi_araddr[4]``
     - setup
     - clk_cfg
     - -0.405
     - -0.405
     - -0.325
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -1.079
     - -1.079
     - -1.026
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.650
     - -0.650
     - -0.579
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.526
     - -0.526
     - -0.440
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -1.047
     - -1.047
     - -0.981
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.500
     - -0.500
     - -0.413
     -
   * - ``s_axi_wdata[7]``
     - setup
     - clk_cfg
     - -1.228
     - -1.228
     - -1.180
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - 0.068
     - 0.068
     - 0.179
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.068
     - -1.068
     - -0.949
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.802
     - -0.802
     - -0.661
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 1.691
     - 1.691
     - 1.843
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.584
     - 1.584
     - 1.750
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.339
     - 1.339
     - 1.600
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.521
     - 1.521
     - 1.789
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - clk_cfg
     - 1.675
     - 1.675
     - 1.928
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.472
     - 1.472
     - 1.736
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.611
     - 1.611
     - 1.861
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.209
     - 1.209
     - 1.490
     -
   * - ``s_axi_wdata[16]``
     - hold
     - clk_cfg
     - 1.475
     - 1.475
     - 1.750
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.878
     - 0.878
     - 1.176
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.180
     - 1.180
     - 1.370
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 1.739
     - 1.739
     - 1.908
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 3.056
     - 3.057
     - 3.268
     - 2.920
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.606
     - 3.607
     - 3.845
     - 3.390
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.658
     - 3.658
     - 3.986
     - 3.597
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 3.817
     - 3.817
     - 4.153
     - 3.751
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.562
     - 3.562
     - 3.885
     - 3.497
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.557
     - 3.557
     - 3.879
     - 3.496
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 3.576
     - 3.577
     - 3.900
     - 3.509
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.496
     - 3.497
     - 3.816
     - 3.428
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 3.854
     - 3.855
     - 4.192
     - 3.786
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 3.815
     - 3.816
     - 4.151
     - 3.750
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.075
     - 3.076
     - 3.289
     - 2.933
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 3.838
     - 3.838
     - 4.088
     - 3.630
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 3.830
     - 3.830
     - 4.167
     - 3.767
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.979
     - 1.979
     - 1.934
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.289
     - 2.289
     - 2.306
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.082
     - 2.082
     - 2.030
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.425
     - 2.425
     - 2.606
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.384
     - 2.384
     - 2.647
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.557
     - 2.557
     - 2.743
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
   * - ``adc_data[29]``
     - setup
     - clk_adc
     - -0.699
     - -0.699
     - -0.628
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.754
     - -0.754
     - -0.674
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.766
     - -0.766
     - -0.730
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.884
     - -0.884
     - -0.845
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.901
     - -0.904
     - -0.827
     -
   * - ``s_axi_araddr[4]``
     - setup
     - clk_cfg
     - -0.289
     - -0.289
     - -0.228
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.744
     - -0.744
     - -0.702
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.458
     - -0.458
     - -0.404
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.396
     - -0.396
     - -0.334
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.697
     - -0.697
     - -0.647
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.404
     - -0.404
     - -0.344
     -
   * - ``s_axi_wdata[7]``
     - setup
     - clk_cfg
     - -0.806
     - -0.806
     - -0.765
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.024
     - -0.024
     - 0.053
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.753
     - -0.753
     - -0.674
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.607
     - -0.607
     - -0.517
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 1.110
     - 1.110
     - 1.207
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.042
     - 1.042
     - 1.146
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.885
     - 0.885
     - 1.040
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.988
     - 0.988
     - 1.146
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - clk_cfg
     - 1.086
     - 1.086
     - 1.236
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.972
     - 0.972
     - 1.129
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.044
     - 1.044
     - 1.192
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.811
     - 0.811
     - 0.976
     -
   * - ``s_axi_wdata[16]``
     - hold
     - clk_cfg
     - 0.950
     - 0.950
     - 1.114
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.595
     - 0.595
     - 0.772
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.823
     - 0.823
     - 0.944
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 1.172
     - 1.172
     - 1.280
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.954
     - 1.954
     - 2.086
     - 1.863
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.273
     - 2.274
     - 2.422
     - 2.125
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.297
     - 2.297
     - 2.491
     - 2.252
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.394
     - 2.395
     - 2.594
     - 2.338
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.237
     - 2.237
     - 2.428
     - 2.188
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.235
     - 2.236
     - 2.427
     - 2.189
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 2.254
     - 2.255
     - 2.446
     - 2.202
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.212
     - 2.212
     - 2.402
     - 2.157
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.406
     - 2.407
     - 2.606
     - 2.346
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.394
     - 2.395
     - 2.594
     - 2.338
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.951
     - 1.952
     - 2.085
     - 1.859
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 2.451
     - 2.452
     - 2.609
     - 2.310
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.397
     - 2.398
     - 2.597
     - 2.342
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.271
     - 1.271
     - 1.239
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.457
     - 1.457
     - 1.455
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.346
     - 1.346
     - 1.310
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.549
     - 1.549
     - 1.662
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.519
     - 1.519
     - 1.674
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.663
     - 1.663
     - 1.781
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
   * - ``adc_data[12]``
     - setup
     - clk_adc
     - -0.501
     - -0.501
     - -0.453
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.555
     - -0.555
     - -0.499
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.543
     - -0.543
     - -0.518
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.614
     - -0.614
     - -0.578
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.659
     - -0.662
     - -0.606
     -
   * - ``s_axi_araddr[4]``
     - setup
     - clk_cfg
     - -0.224
     - -0.224
     - -0.173
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.554
     - -0.554
     - -0.518
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.377
     - -0.377
     - -0.334
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.311
     - -0.311
     - -0.261
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.510
     - -0.510
     - -0.469
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.337
     - -0.337
     - -0.289
     -
   * - ``s_axi_wdata[7]``
     - setup
     - clk_cfg
     - -0.566
     - -0.566
     - -0.529
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.059
     - -0.059
     - 0.002
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.581
     - -0.581
     - -0.524
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.457
     - -0.457
     - -0.395
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 0.769
     - 0.769
     - 0.834
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.736
     - 0.736
     - 0.805
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.629
     - 0.629
     - 0.724
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.700
     - 0.700
     - 0.796
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - clk_cfg
     - 0.750
     - 0.750
     - 0.840
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.693
     - 0.693
     - 0.788
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.727
     - 0.727
     - 0.818
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.589
     - 0.589
     - 0.689
     -
   * - ``s_axi_wdata[31]``
     - hold
     - clk_cfg
     - 0.640
     - 0.640
     - 0.741
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.440
     - 0.440
     - 0.548
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.619
     - 0.619
     - 0.702
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 0.828
     - 0.828
     - 0.900
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.316
     - 1.317
     - 1.403
     - 1.258
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.522
     - 1.522
     - 1.619
     - 1.432
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.547
     - 1.547
     - 1.666
     - 1.506
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.605
     - 1.606
     - 1.728
     - 1.562
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.505
     - 1.506
     - 1.622
     - 1.463
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.506
     - 1.506
     - 1.623
     - 1.466
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 1.513
     - 1.514
     - 1.631
     - 1.470
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.490
     - 1.491
     - 1.607
     - 1.448
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.603
     - 1.603
     - 1.725
     - 1.557
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.606
     - 1.606
     - 1.728
     - 1.562
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.297
     - 1.297
     - 1.383
     - 1.238
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 1.640
     - 1.641
     - 1.743
     - 1.554
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.604
     - 1.604
     - 1.726
     - 1.560
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.865
     - 0.865
     - 0.841
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 0.989
     - 0.989
     - 0.976
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.918
     - 0.918
     - 0.891
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.089
     - 1.089
     - 1.165
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.030
     - 1.030
     - 1.122
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.145
     - 1.145
     - 1.223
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
   * - ``adc_data[29]``
     - setup
     - scan_clk
     - -1.052
     - -1.052
     - -0.942
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.651
     - 1.651
     - 1.910
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -1.174
     - -1.174
     - -1.118
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.324
     - 0.324
     - 0.558
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 3.201
     - 3.201
     - 3.624
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.618
     - -0.618
     - -0.448
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.291
     - -1.291
     - -1.149
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.862
     - -0.862
     - -0.702
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.738
     - -0.738
     - -0.563
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.259
     - -1.259
     - -1.104
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.712
     - -0.712
     - -0.536
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -1.440
     - -1.440
     - -1.303
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.144
     - -0.144
     - 0.056
     -
   * - ``scan_in[7]``
     - setup
     - scan_clk
     - -1.097
     - -1.097
     - -0.949
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.127
     - -1.127
     - -1.005
     -
   * - ``sta_time[25]``
     - setup
     - scan_clk
     - -0.862
     - -0.862
     - -0.718
     -
   * - ``adc_data[31]``
     - hold
     - scan_clk
     - 1.723
     - 1.723
     - 1.876
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.186
     - 1.186
     - 1.381
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.617
     - 1.617
     - 1.782
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.606
     - 1.606
     - 1.804
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.424
     - 1.424
     - 1.611
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.551
     - 1.551
     - 1.736
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.733
     - 1.733
     - 1.925
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 1.887
     - 1.887
     - 2.064
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.684
     - 1.684
     - 1.872
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.823
     - 1.823
     - 1.996
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.421
     - 1.421
     - 1.625
     -
   * - ``s_axi_wdata[16]``
     - hold
     - scan_clk
     - 1.687
     - 1.687
     - 1.886
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.090
     - 1.090
     - 1.312
     -
   * - ``scan_in[8]``
     - hold
     - scan_clk
     - 1.656
     - 1.656
     - 1.829
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.240
     - 1.240
     - 1.432
     -
   * - ``sta_time[0]``
     - hold
     - scan_clk
     - 1.798
     - 1.798
     - 1.970
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 3.116
     - 3.116
     - 3.330
     - 2.976
   * - ``out_valid``
     - output late
     - scan_clk
     - 3.666
     - 3.666
     - 3.908
     - 3.447
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.870
     - 3.871
     - 4.122
     - 3.720
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.029
     - 4.029
     - 4.289
     - 3.874
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.774
     - 3.774
     - 4.021
     - 3.620
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.769
     - 3.769
     - 4.015
     - 3.618
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.789
     - 3.789
     - 4.036
     - 3.632
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.708
     - 3.709
     - 3.952
     - 3.551
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.066
     - 4.067
     - 4.328
     - 3.909
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.027
     - 4.028
     - 4.287
     - 3.873
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 4.042
     - 4.042
     - 4.302
     - 3.890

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
   * - ``adc_data[29]``
     - setup
     - scan_clk
     - -0.708
     - -0.708
     - -0.636
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.939
     - 0.939
     - 1.098
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.775
     - -0.775
     - -0.738
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.103
     - 0.103
     - 0.244
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.791
     - 1.791
     - 2.042
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.411
     - -0.411
     - -0.303
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.866
     - -0.866
     - -0.777
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.579
     - -0.579
     - -0.480
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.409
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.818
     - -0.818
     - -0.723
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.526
     - -0.526
     - -0.419
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -0.928
     - -0.928
     - -0.840
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.146
     - -0.146
     - -0.022
     -
   * - ``scan_in[1]``
     - setup
     - scan_clk
     - -0.757
     - -0.757
     - -0.679
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.778
     - -0.778
     - -0.697
     -
   * - ``sta_time[25]``
     - setup
     - scan_clk
     - -0.632
     - -0.632
     - -0.540
     -
   * - ``adc_data[31]``
     - hold
     - scan_clk
     - 1.119
     - 1.119
     - 1.216
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.792
     - 0.792
     - 0.915
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.051
     - 1.051
     - 1.155
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.030
     - 1.030
     - 1.155
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.953
     - 0.953
     - 1.073
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.007
     - 1.007
     - 1.123
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.109
     - 1.109
     - 1.229
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 1.208
     - 1.208
     - 1.319
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.093
     - 1.093
     - 1.212
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.166
     - 1.166
     - 1.275
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.933
     - 0.933
     - 1.059
     -
   * - ``s_axi_wdata[16]``
     - hold
     - scan_clk
     - 1.072
     - 1.072
     - 1.197
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.717
     - 0.717
     - 0.855
     -
   * - ``scan_in[8]``
     - hold
     - scan_clk
     - 1.103
     - 1.103
     - 1.212
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.848
     - 0.848
     - 0.970
     -
   * - ``sta_time[0]``
     - hold
     - scan_clk
     - 1.197
     - 1.197
     - 1.306
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 1.978
     - 1.979
     - 2.112
     - 1.886
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.298
     - 2.298
     - 2.448
     - 2.148
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.418
     - 2.419
     - 2.574
     - 2.327
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.516
     - 2.517
     - 2.677
     - 2.413
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.359
     - 2.359
     - 2.512
     - 2.263
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.357
     - 2.357
     - 2.510
     - 2.264
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.376
     - 2.376
     - 2.530
     - 2.277
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.333
     - 2.334
     - 2.485
     - 2.233
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.528
     - 2.528
     - 2.689
     - 2.421
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.516
     - 2.516
     - 2.677
     - 2.413
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.519
     - 2.520
     - 2.680
     - 2.417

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
   * - ``adc_data[12]``
     - setup
     - scan_clk
     - -0.508
     - -0.508
     - -0.460
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.517
     - 0.517
     - 0.622
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.551
     - -0.551
     - -0.524
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.019
     - -0.019
     - 0.080
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 0.996
     - 0.996
     - 1.154
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.305
     - -0.305
     - -0.231
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.635
     - -0.635
     - -0.576
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.458
     - -0.458
     - -0.392
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.392
     - -0.392
     - -0.320
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.591
     - -0.591
     - -0.527
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.417
     - -0.417
     - -0.347
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -0.647
     - -0.647
     - -0.587
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.140
     - -0.140
     - -0.056
     -
   * - ``scan_in[1]``
     - setup
     - scan_clk
     - -0.537
     - -0.537
     - -0.483
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.597
     - -0.597
     - -0.540
     -
   * - ``sta_time[25]``
     - setup
     - scan_clk
     - -0.473
     - -0.473
     - -0.410
     -
   * - ``adc_data[31]``
     - hold
     - scan_clk
     - 0.776
     - 0.776
     - 0.841
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.580
     - 0.580
     - 0.663
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.743
     - 0.743
     - 0.812
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.709
     - 0.709
     - 0.793
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.692
     - 0.692
     - 0.774
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.710
     - 0.710
     - 0.789
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.860
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 0.831
     - 0.831
     - 0.905
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.774
     - 0.774
     - 0.852
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.808
     - 0.808
     - 0.882
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.670
     - 0.670
     - 0.753
     -
   * - ``s_axi_wdata[31]``
     - hold
     - scan_clk
     - 0.721
     - 0.721
     - 0.806
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.520
     - 0.520
     - 0.612
     -
   * - ``scan_in[8]``
     - hold
     - scan_clk
     - 0.793
     - 0.793
     - 0.867
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.635
     - 0.635
     - 0.719
     -
   * - ``sta_time[0]``
     - hold
     - scan_clk
     - 0.844
     - 0.844
     - 0.917
     -
   * - ``out_data[8]``
     - output late
     - scan_clk
     - 1.333
     - 1.333
     - 1.420
     - 1.273
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.538
     - 1.538
     - 1.636
     - 1.448
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.627
     - 1.628
     - 1.730
     - 1.565
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.686
     - 1.687
     - 1.792
     - 1.620
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.586
     - 1.587
     - 1.687
     - 1.522
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.587
     - 1.587
     - 1.687
     - 1.524
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.594
     - 1.595
     - 1.695
     - 1.528
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.571
     - 1.572
     - 1.671
     - 1.506
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.684
     - 1.684
     - 1.789
     - 1.615
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.687
     - 1.687
     - 1.792
     - 1.620
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.685
     - 1.685
     - 1.790
     - 1.618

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
   * - ``adc_data[29]``
     - setup
     - clk_adc
     - -1.019
     - -1.019
     - -0.913
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.142
     - -1.142
     - -1.088
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.618
     - -0.618
     - -0.448
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.291
     - -1.291
     - -1.149
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.862
     - -0.862
     - -0.702
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.738
     - -0.738
     - -0.563
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.259
     - -1.259
     - -1.104
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.712
     - -0.712
     - -0.536
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -1.440
     - -1.440
     - -1.303
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.144
     - -0.144
     - 0.056
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.068
     - -1.068
     - -0.949
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.802
     - -0.802
     - -0.661
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 1.691
     - 1.691
     - 1.843
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.584
     - 1.584
     - 1.750
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.551
     - 1.551
     - 1.736
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.733
     - 1.733
     - 1.925
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 1.887
     - 1.887
     - 2.064
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.684
     - 1.684
     - 1.872
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.823
     - 1.823
     - 1.996
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.421
     - 1.421
     - 1.625
     -
   * - ``s_axi_wdata[16]``
     - hold
     - scan_clk
     - 1.687
     - 1.687
     - 1.886
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.090
     - 1.090
     - 1.312
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.180
     - 1.180
     - 1.370
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 1.739
     - 1.739
     - 1.908
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 3.056
     - 3.057
     - 3.268
     - 2.920
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.606
     - 3.607
     - 3.845
     - 3.390
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.870
     - 3.870
     - 4.122
     - 3.720
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.029
     - 4.029
     - 4.289
     - 3.874
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.774
     - 3.774
     - 4.020
     - 3.620
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.769
     - 3.769
     - 4.015
     - 3.618
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.788
     - 3.789
     - 4.036
     - 3.632
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.708
     - 3.709
     - 3.952
     - 3.551
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.066
     - 4.067
     - 4.328
     - 3.909
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.027
     - 4.028
     - 4.287
     - 3.873
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.075
     - 3.076
     - 3.289
     - 2.933
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 3.838
     - 3.838
     - 4.088
     - 3.630
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 4.042
     - 4.042
     - 4.302
     - 3.890
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.979
     - 1.979
     - 1.934
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.082
     - 2.082
     - 2.030
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.425
     - 2.425
     - 2.606
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.557
     - 2.557
     - 2.743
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
   * - ``adc_data[29]``
     - setup
     - clk_adc
     - -0.699
     - -0.699
     - -0.628
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.766
     - -0.766
     - -0.730
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.411
     - -0.411
     - -0.303
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.866
     - -0.866
     - -0.777
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.579
     - -0.579
     - -0.480
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.409
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.818
     - -0.818
     - -0.723
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.526
     - -0.526
     - -0.419
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -0.928
     - -0.928
     - -0.840
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.146
     - -0.146
     - -0.022
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.753
     - -0.753
     - -0.674
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.607
     - -0.607
     - -0.517
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 1.110
     - 1.110
     - 1.207
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.042
     - 1.042
     - 1.146
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.007
     - 1.007
     - 1.123
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.109
     - 1.109
     - 1.229
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 1.208
     - 1.208
     - 1.319
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.093
     - 1.093
     - 1.212
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.166
     - 1.166
     - 1.275
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.933
     - 0.933
     - 1.059
     -
   * - ``s_axi_wdata[16]``
     - hold
     - scan_clk
     - 1.072
     - 1.072
     - 1.197
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.717
     - 0.717
     - 0.855
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.823
     - 0.823
     - 0.944
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 1.172
     - 1.172
     - 1.280
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.954
     - 1.954
     - 2.086
     - 1.863
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.273
     - 2.274
     - 2.422
     - 2.125
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.418
     - 2.419
     - 2.574
     - 2.327
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.516
     - 2.517
     - 2.677
     - 2.413
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.359
     - 2.359
     - 2.512
     - 2.263
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.357
     - 2.357
     - 2.510
     - 2.264
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.376
     - 2.376
     - 2.530
     - 2.277
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.333
     - 2.334
     - 2.485
     - 2.233
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.528
     - 2.528
     - 2.689
     - 2.421
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.516
     - 2.516
     - 2.677
     - 2.413
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.951
     - 1.952
     - 2.085
     - 1.859
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 2.451
     - 2.452
     - 2.609
     - 2.310
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.519
     - 2.520
     - 2.680
     - 2.417
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.271
     - 1.271
     - 1.239
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.346
     - 1.346
     - 1.310
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.549
     - 1.549
     - 1.662
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.663
     - 1.663
     - 1.781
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
   * - ``adc_data[12]``
     - setup
     - clk_adc
     - -0.501
     - -0.501
     - -0.453
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.543
     - -0.543
     - -0.518
     -
   * - ``s_axi_araddr[4]``
     - setup
     - scan_clk
     - -0.305
     - -0.305
     - -0.231
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.635
     - -0.635
     - -0.576
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.458
     - -0.458
     - -0.392
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.392
     - -0.392
     - -0.320
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.591
     - -0.591
     - -0.527
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.417
     - -0.417
     - -0.347
     -
   * - ``s_axi_wdata[7]``
     - setup
     - scan_clk
     - -0.647
     - -0.647
     - -0.587
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.140
     - -0.140
     - -0.056
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.581
     - -0.581
     - -0.524
     -
   * - ``sta_time[25]``
     - setup
     - clk_dsp
     - -0.457
     - -0.457
     - -0.395
     -
   * - ``adc_data[31]``
     - hold
     - clk_adc
     - 0.769
     - 0.769
     - 0.834
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.736
     - 0.736
     - 0.805
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.710
     - 0.710
     - 0.789
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.860
     -
   * - ``s_axi_awaddr[9]``
     - hold
     - scan_clk
     - 0.831
     - 0.831
     - 0.905
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.774
     - 0.774
     - 0.852
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.808
     - 0.808
     - 0.882
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.670
     - 0.670
     - 0.753
     -
   * - ``s_axi_wdata[31]``
     - hold
     - scan_clk
     - 0.721
     - 0.721
     - 0.806
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.520
     - 0.520
     - 0.612
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.619
     - 0.619
     - 0.702
     -
   * - ``sta_time[0]``
     - hold
     - clk_dsp
     - 0.828
     - 0.828
     - 0.900
     -
   * - ``out_data[8]``
     - output late
     - clk_dsp
     - 1.316
     - 1.317
     - 1.403
     - 1.258
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.522
     - 1.522
     - 1.619
     - 1.432
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.628
     - 1.628
     - 1.730
     - 1.564
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.686
     - 1.687
     - 1.792
     - 1.620
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.586
     - 1.587
     - 1.687
     - 1.522
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.587
     - 1.587
     - 1.687
     - 1.524
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.594
     - 1.595
     - 1.695
     - 1.528
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.571
     - 1.572
     - 1.671
     - 1.506
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.684
     - 1.684
     - 1.789
     - 1.615
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.687
     - 1.687
     - 1.792
     - 1.620
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.297
     - 1.297
     - 1.383
     - 1.238
   * - ``scan_out[3]``
     - output late
     - clk_dsp (unconstrained)
     - 1.640
     - 1.641
     - 1.743
     - 1.554
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.685
     - 1.685
     - 1.790
     - 1.618
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.865
     - 0.865
     - 0.841
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.918
     - 0.918
     - 0.891
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.089
     - 1.089
     - 1.165
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.145
     - 1.145
     - 1.223
     -
