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

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.422 ns and the hold figures by up to 0.299 ns, and the late outputs by up to 0.336 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.349 ns before it, so hold on the output ports must be judged with that margin.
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
     - -0.924
     - -0.924
     - -0.812
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.139
     - -1.139
     - -1.017
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.555
     - -0.555
     - -0.470
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.545
     - -1.545
     - -1.467
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.574
     - -1.574
     - -1.440
     -
   * - ``s_axi_araddr[1]``
     - setup
     - clk_cfg
     - -0.325
     - -0.325
     - -0.227
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.930
     - -0.930
     - -0.823
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.656
     - -0.656
     - -0.540
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.112
     - -0.112
     - 0.036
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.620
     - -0.620
     - -0.494
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.989
     - -0.989
     - -0.884
     -
   * - ``s_axi_wdata[28]``
     - setup
     - clk_cfg
     - -1.471
     - -1.471
     - -1.392
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.661
     - -0.661
     - -0.539
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.390
     - -1.390
     - -1.258
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.403
     - -0.403
     - -0.238
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 1.451
     - 1.451
     - 1.617
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.995
     - 0.995
     - 1.195
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 1.725
     - 1.725
     - 1.976
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.782
     - 1.782
     - 2.041
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 1.424
     - 1.424
     - 1.698
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.979
     - 0.979
     - 1.278
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.215
     - 1.215
     - 1.496
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.589
     - 1.589
     - 1.853
     -
   * - ``s_axi_wdata[0]``
     - hold
     - clk_cfg
     - 1.736
     - 1.736
     - 1.998
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.560
     - 1.560
     - 1.829
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.501
     - 1.501
     - 1.705
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.549
     - 1.549
     - 1.746
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 3.332
     - 3.332
     - 3.556
     - 3.151
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.580
     - 3.580
     - 3.817
     - 3.392
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.961
     - 3.962
     - 4.285
     - 3.869
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 4.229
     - 4.229
     - 4.565
     - 4.104
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.817
     - 3.818
     - 4.133
     - 3.731
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.871
     - 3.872
     - 4.190
     - 3.788
   * - ``s_axi_rdata[7]``
     - output late
     - clk_cfg
     - 3.920
     - 3.920
     - 4.241
     - 3.826
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.778
     - 3.778
     - 4.092
     - 3.684
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 4.040
     - 4.040
     - 4.367
     - 3.939
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 4.204
     - 4.204
     - 4.539
     - 4.083
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.135
     - 3.135
     - 3.351
     - 2.971
   * - ``scan_out[6]``
     - output late
     - clk_dsp (unconstrained)
     - 4.358
     - 4.358
     - 4.633
     - 4.009
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 3.341
     - 3.342
     - 3.633
     - 3.252
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.060
     - 2.060
     - 2.011
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.567
     - 2.567
     - 2.551
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.248
     - 2.248
     - 2.188
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.443
     - 2.443
     - 2.625
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.646
     - 2.646
     - 2.903
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.718
     - 2.718
     - 2.912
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
     - -0.648
     - -0.648
     - -0.575
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.808
     - -0.808
     - -0.732
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.405
     - -0.405
     - -0.349
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.992
     - -0.992
     - -0.934
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.042
     - -1.042
     - -0.955
     -
   * - ``s_axi_araddr[1]``
     - setup
     - clk_cfg
     - -0.273
     - -0.273
     - -0.205
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.652
     - -0.652
     - -0.579
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.456
     - -0.456
     - -0.376
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.144
     - -0.144
     - -0.045
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.426
     - -0.426
     - -0.341
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.675
     - -0.675
     - -0.603
     -
   * - ``s_axi_wdata[28]``
     - setup
     - clk_cfg
     - -0.959
     - -0.959
     - -0.900
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.490
     - -0.490
     - -0.408
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.947
     - -0.947
     - -0.861
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.369
     - -0.369
     - -0.266
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 0.994
     - 0.994
     - 1.099
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.679
     - 0.679
     - 0.804
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 1.113
     - 1.113
     - 1.262
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.148
     - 1.148
     - 1.301
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 0.948
     - 0.948
     - 1.109
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.658
     - 0.658
     - 0.834
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.790
     - 0.790
     - 0.957
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.041
     - 1.041
     - 1.197
     -
   * - ``s_axi_wdata[0]``
     - hold
     - clk_cfg
     - 1.109
     - 1.109
     - 1.265
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.019
     - 1.019
     - 1.177
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.016
     - 1.016
     - 1.144
     -
   * - ``sta_time[22]``
     - hold
     - clk_dsp
     - 1.066
     - 1.066
     - 1.189
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 2.107
     - 2.107
     - 2.247
     - 1.983
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.278
     - 2.278
     - 2.426
     - 2.151
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.476
     - 2.476
     - 2.667
     - 2.401
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.629
     - 2.629
     - 2.828
     - 2.536
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.387
     - 2.387
     - 2.573
     - 2.327
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.424
     - 2.425
     - 2.613
     - 2.360
   * - ``s_axi_rdata[7]``
     - output late
     - clk_cfg
     - 2.456
     - 2.456
     - 2.646
     - 2.391
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.379
     - 2.379
     - 2.565
     - 2.312
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.517
     - 2.518
     - 2.711
     - 2.438
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.613
     - 2.614
     - 2.811
     - 2.523
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.979
     - 1.979
     - 2.113
     - 1.867
   * - ``scan_out[6]``
     - output late
     - clk_dsp (unconstrained)
     - 2.698
     - 2.699
     - 2.868
     - 2.462
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.087
     - 2.088
     - 2.259
     - 2.020
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.324
     - 1.324
     - 1.290
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.616
     - 1.616
     - 1.596
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.446
     - 1.446
     - 1.405
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.561
     - 1.561
     - 1.675
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.675
     - 1.675
     - 1.826
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.812
     - 1.812
     - 1.937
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
     - -0.469
     - -0.469
     - -0.417
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.645
     - -0.645
     - -0.593
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.303
     - -0.303
     - -0.264
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.681
     - -0.681
     - -0.634
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.745
     - -0.745
     - -0.684
     -
   * - ``s_axi_araddr[1]``
     - setup
     - clk_cfg
     - -0.230
     - -0.230
     - -0.178
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.497
     - -0.497
     - -0.442
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.376
     - -0.376
     - -0.318
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.127
     - -0.127
     - -0.054
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.325
     - -0.325
     - -0.262
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.503
     - -0.503
     - -0.450
     -
   * - ``s_axi_wdata[28]``
     - setup
     - clk_cfg
     - -0.669
     - -0.669
     - -0.621
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.366
     - -0.366
     - -0.304
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.708
     - -0.708
     - -0.645
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.332
     - -0.332
     - -0.262
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 0.709
     - 0.709
     - 0.779
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.494
     - 0.494
     - 0.577
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 0.767
     - 0.767
     - 0.860
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.805
     - 0.805
     - 0.899
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - clk_cfg
     - 0.670
     - 0.670
     - 0.770
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.477
     - 0.477
     - 0.585
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.553
     - 0.553
     - 0.657
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.734
     - 0.734
     - 0.830
     -
   * - ``s_axi_wdata[0]``
     - hold
     - clk_cfg
     - 0.746
     - 0.746
     - 0.844
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.719
     - 0.719
     - 0.816
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.746
     - 0.746
     - 0.834
     -
   * - ``sta_time[22]``
     - hold
     - clk_dsp
     - 0.813
     - 0.813
     - 0.897
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 1.393
     - 1.393
     - 1.484
     - 1.318
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.544
     - 1.545
     - 1.642
     - 1.464
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.655
     - 1.655
     - 1.773
     - 1.597
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.744
     - 1.744
     - 1.867
     - 1.681
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.601
     - 1.601
     - 1.717
     - 1.552
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.626
     - 1.626
     - 1.743
     - 1.574
   * - ``s_axi_rdata[7]``
     - output late
     - clk_cfg
     - 1.641
     - 1.641
     - 1.758
     - 1.589
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.598
     - 1.598
     - 1.713
     - 1.547
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.677
     - 1.678
     - 1.797
     - 1.619
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.734
     - 1.734
     - 1.856
     - 1.672
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.325
     - 1.325
     - 1.413
     - 1.255
   * - ``scan_out[5]``
     - output late
     - clk_dsp (unconstrained)
     - 1.750
     - 1.750
     - 1.858
     - 1.619
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.393
     - 1.394
     - 1.499
     - 1.343
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.906
     - 0.906
     - 0.880
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.093
     - 1.093
     - 1.070
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.981
     - 0.981
     - 0.951
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.097
     - 1.097
     - 1.174
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.130
     - 1.130
     - 1.222
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.277
     - 1.277
     - 1.361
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
     - -0.860
     - -0.860
     - -0.752
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 2.893
     - 2.893
     - 3.192
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.491
     - -0.491
     - -0.411
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.637
     - 0.637
     - 0.881
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 4.499
     - 4.499
     - 4.921
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.363
     - -0.363
     - -0.205
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.969
     - -0.969
     - -0.801
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.694
     - -0.694
     - -0.519
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.150
     - -0.150
     - 0.057
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.658
     - -0.658
     - -0.473
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -1.027
     - -1.027
     - -0.862
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -1.510
     - -1.510
     - -1.371
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.700
     - -0.700
     - -0.518
     -
   * - ``scan_in[5]``
     - setup
     - scan_clk
     - -0.748
     - -0.748
     - -0.595
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.392
     - -1.392
     - -1.263
     -
   * - ``sta_time[26]``
     - setup
     - scan_clk
     - -0.405
     - -0.405
     - -0.243
     -
   * - ``adc_data[30]``
     - hold
     - scan_clk
     - 1.387
     - 1.387
     - 1.551
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.147
     - 1.147
     - 1.337
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.932
     - 0.932
     - 1.130
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.621
     - 1.621
     - 1.829
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.612
     - 1.612
     - 1.814
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.763
     - 1.763
     - 1.952
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.821
     - 1.821
     - 2.018
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.462
     - 1.462
     - 1.675
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.018
     - 1.018
     - 1.255
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.254
     - 1.254
     - 1.473
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.628
     - 1.628
     - 1.830
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 1.774
     - 1.774
     - 1.974
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.599
     - 1.599
     - 1.805
     -
   * - ``scan_in[13]``
     - hold
     - scan_clk
     - 1.814
     - 1.814
     - 1.990
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.503
     - 1.503
     - 1.710
     -
   * - ``sta_time[43]``
     - hold
     - scan_clk
     - 1.551
     - 1.551
     - 1.752
     -
   * - ``out_data[31]``
     - output late
     - scan_clk
     - 3.334
     - 3.334
     - 3.562
     - 3.156
   * - ``out_valid``
     - output late
     - scan_clk
     - 3.582
     - 3.582
     - 3.822
     - 3.397
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.999
     - 4.000
     - 4.261
     - 3.848
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.267
     - 4.267
     - 4.542
     - 4.083
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.856
     - 3.856
     - 4.110
     - 3.710
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.910
     - 3.910
     - 4.167
     - 3.767
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 3.958
     - 3.959
     - 4.217
     - 3.805
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.817
     - 3.817
     - 4.068
     - 3.662
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.078
     - 4.079
     - 4.343
     - 3.918
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.243
     - 4.243
     - 4.516
     - 4.062
   * - ``scan_out[6]``
     - output late
     - scan_clk
     - 4.360
     - 4.360
     - 4.639
     - 4.014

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
     - -0.599
     - -0.599
     - -0.529
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.570
     - 1.570
     - 1.751
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.356
     - -0.356
     - -0.303
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.318
     - 0.318
     - 0.469
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 2.519
     - 2.519
     - 2.772
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.291
     - -0.291
     - -0.194
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.669
     - -0.669
     - -0.567
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.473
     - -0.473
     - -0.365
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.161
     - -0.161
     - -0.033
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.444
     - -0.444
     - -0.329
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.692
     - -0.692
     - -0.592
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -0.976
     - -0.976
     - -0.888
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.507
     - -0.507
     - -0.396
     -
   * - ``scan_in[5]``
     - setup
     - scan_clk
     - -0.571
     - -0.571
     - -0.476
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.948
     - -0.948
     - -0.863
     -
   * - ``sta_time[26]``
     - setup
     - scan_clk
     - -0.370
     - -0.370
     - -0.268
     -
   * - ``adc_data[30]``
     - hold
     - scan_clk
     - 0.945
     - 0.945
     - 1.048
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.799
     - 0.799
     - 0.919
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.630
     - 0.630
     - 0.753
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.035
     - 1.035
     - 1.165
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.068
     - 1.068
     - 1.197
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.131
     - 1.131
     - 1.250
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.166
     - 1.166
     - 1.288
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.965
     - 0.965
     - 1.097
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.675
     - 0.675
     - 0.821
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.807
     - 0.807
     - 0.944
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.059
     - 1.059
     - 1.184
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 1.126
     - 1.126
     - 1.252
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.036
     - 1.036
     - 1.164
     -
   * - ``scan_in[13]``
     - hold
     - scan_clk
     - 1.204
     - 1.204
     - 1.315
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.017
     - 1.017
     - 1.147
     -
   * - ``sta_time[22]``
     - hold
     - scan_clk
     - 1.067
     - 1.067
     - 1.192
     -
   * - ``out_data[31]``
     - output late
     - scan_clk
     - 2.108
     - 2.108
     - 2.249
     - 1.986
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.279
     - 2.279
     - 2.429
     - 2.153
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.493
     - 2.494
     - 2.655
     - 2.389
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.646
     - 2.646
     - 2.815
     - 2.524
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.404
     - 2.404
     - 2.561
     - 2.316
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.442
     - 2.442
     - 2.601
     - 2.348
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 2.473
     - 2.473
     - 2.633
     - 2.380
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.396
     - 2.396
     - 2.552
     - 2.300
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.534
     - 2.535
     - 2.698
     - 2.426
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.631
     - 2.631
     - 2.799
     - 2.511
   * - ``scan_out[6]``
     - output late
     - scan_clk
     - 2.699
     - 2.699
     - 2.871
     - 2.464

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
     - -0.438
     - -0.438
     - -0.388
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.826
     - 0.826
     - 0.940
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.272
     - -0.272
     - -0.234
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.117
     - 0.117
     - 0.216
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.399
     - 1.399
     - 1.556
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.243
     - -0.243
     - -0.179
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.510
     - -0.510
     - -0.443
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.390
     - -0.390
     - -0.319
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.140
     - -0.140
     - -0.054
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.339
     - -0.339
     - -0.262
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.450
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -0.682
     - -0.682
     - -0.621
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.379
     - -0.379
     - -0.305
     -
   * - ``scan_in[5]``
     - setup
     - scan_clk
     - -0.451
     - -0.451
     - -0.388
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.714
     - -0.714
     - -0.652
     -
   * - ``sta_time[26]``
     - setup
     - scan_clk
     - -0.338
     - -0.338
     - -0.269
     -
   * - ``adc_data[30]``
     - hold
     - scan_clk
     - 0.678
     - 0.678
     - 0.746
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.641
     - 0.641
     - 0.720
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.463
     - 0.463
     - 0.544
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.710
     - 0.710
     - 0.797
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.767
     - 0.767
     - 0.855
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.860
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.818
     - 0.818
     - 0.899
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.683
     - 0.683
     - 0.770
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.490
     - 0.490
     - 0.586
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.566
     - 0.566
     - 0.657
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.747
     - 0.747
     - 0.831
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 0.759
     - 0.759
     - 0.844
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.733
     - 0.733
     - 0.817
     -
   * - ``scan_in[13]``
     - hold
     - scan_clk
     - 0.838
     - 0.838
     - 0.912
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.752
     - 0.752
     - 0.841
     -
   * - ``sta_time[22]``
     - hold
     - scan_clk
     - 0.819
     - 0.819
     - 0.904
     -
   * - ``out_data[31]``
     - output late
     - scan_clk
     - 1.399
     - 1.399
     - 1.491
     - 1.325
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.550
     - 1.551
     - 1.650
     - 1.471
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.668
     - 1.669
     - 1.774
     - 1.598
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.757
     - 1.758
     - 1.867
     - 1.681
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.614
     - 1.615
     - 1.717
     - 1.553
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.639
     - 1.640
     - 1.743
     - 1.574
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 1.654
     - 1.655
     - 1.759
     - 1.590
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.611
     - 1.611
     - 1.714
     - 1.548
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.691
     - 1.692
     - 1.798
     - 1.620
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.747
     - 1.748
     - 1.857
     - 1.673
   * - ``scan_out[5]``
     - output late
     - scan_clk
     - 1.756
     - 1.756
     - 1.866
     - 1.625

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
     - -0.924
     - -0.924
     - -0.812
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.555
     - -0.555
     - -0.470
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.363
     - -0.363
     - -0.205
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.969
     - -0.969
     - -0.801
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.694
     - -0.694
     - -0.519
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.150
     - -0.150
     - 0.057
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.658
     - -0.658
     - -0.473
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -1.027
     - -1.027
     - -0.862
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -1.510
     - -1.510
     - -1.371
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.700
     - -0.700
     - -0.518
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.390
     - -1.390
     - -1.258
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.403
     - -0.403
     - -0.238
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 1.451
     - 1.451
     - 1.617
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.995
     - 0.995
     - 1.195
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.763
     - 1.763
     - 1.952
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.821
     - 1.821
     - 2.018
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 1.462
     - 1.462
     - 1.675
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.018
     - 1.018
     - 1.255
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.254
     - 1.254
     - 1.473
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.628
     - 1.628
     - 1.830
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 1.774
     - 1.774
     - 1.974
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.599
     - 1.599
     - 1.805
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.501
     - 1.501
     - 1.705
     -
   * - ``sta_time[43]``
     - hold
     - clk_dsp
     - 1.549
     - 1.549
     - 1.746
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 3.332
     - 3.332
     - 3.556
     - 3.151
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.580
     - 3.580
     - 3.817
     - 3.392
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 4.000
     - 4.000
     - 4.261
     - 3.848
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.267
     - 4.268
     - 4.542
     - 4.083
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.856
     - 3.856
     - 4.110
     - 3.710
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.910
     - 3.910
     - 4.166
     - 3.767
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 3.958
     - 3.958
     - 4.217
     - 3.805
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.817
     - 3.817
     - 4.068
     - 3.662
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.078
     - 4.079
     - 4.343
     - 3.918
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.243
     - 4.243
     - 4.516
     - 4.062
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.135
     - 3.135
     - 3.351
     - 2.971
   * - ``scan_out[6]``
     - output late
     - clk_dsp (unconstrained)
     - 4.358
     - 4.358
     - 4.633
     - 4.009
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 3.380
     - 3.380
     - 3.610
     - 3.231
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.060
     - 2.060
     - 2.011
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.248
     - 2.248
     - 2.188
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.443
     - 2.443
     - 2.625
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.718
     - 2.718
     - 2.912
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
     - -0.648
     - -0.648
     - -0.575
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.405
     - -0.405
     - -0.349
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.291
     - -0.291
     - -0.194
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.669
     - -0.669
     - -0.567
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.473
     - -0.473
     - -0.365
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.161
     - -0.161
     - -0.033
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.444
     - -0.444
     - -0.329
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.692
     - -0.692
     - -0.592
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -0.976
     - -0.976
     - -0.888
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.507
     - -0.507
     - -0.396
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.947
     - -0.947
     - -0.861
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.369
     - -0.369
     - -0.266
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 0.994
     - 0.994
     - 1.099
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.679
     - 0.679
     - 0.804
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.131
     - 1.131
     - 1.250
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.166
     - 1.166
     - 1.288
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.965
     - 0.965
     - 1.097
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.675
     - 0.675
     - 0.821
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.807
     - 0.807
     - 0.944
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.059
     - 1.059
     - 1.184
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 1.126
     - 1.126
     - 1.252
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.036
     - 1.036
     - 1.164
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.016
     - 1.016
     - 1.144
     -
   * - ``sta_time[22]``
     - hold
     - clk_dsp
     - 1.066
     - 1.066
     - 1.189
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 2.107
     - 2.107
     - 2.247
     - 1.983
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.278
     - 2.278
     - 2.426
     - 2.151
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.493
     - 2.494
     - 2.655
     - 2.389
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.646
     - 2.646
     - 2.815
     - 2.524
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.404
     - 2.404
     - 2.561
     - 2.316
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.442
     - 2.442
     - 2.601
     - 2.348
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 2.473
     - 2.473
     - 2.633
     - 2.380
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.396
     - 2.396
     - 2.552
     - 2.300
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.534
     - 2.535
     - 2.698
     - 2.426
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.631
     - 2.631
     - 2.799
     - 2.511
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.979
     - 1.979
     - 2.113
     - 1.867
   * - ``scan_out[6]``
     - output late
     - clk_dsp (unconstrained)
     - 2.698
     - 2.699
     - 2.868
     - 2.462
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.105
     - 2.105
     - 2.247
     - 2.008
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.324
     - 1.324
     - 1.290
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.446
     - 1.446
     - 1.405
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.561
     - 1.561
     - 1.675
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.812
     - 1.812
     - 1.937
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
     - -0.469
     - -0.469
     - -0.417
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.303
     - -0.303
     - -0.264
     -
   * - ``s_axi_araddr[1]``
     - setup
     - scan_clk
     - -0.243
     - -0.243
     - -0.179
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.510
     - -0.510
     - -0.443
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.390
     - -0.390
     - -0.319
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.140
     - -0.140
     - -0.054
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.339
     - -0.339
     - -0.262
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.517
     - -0.517
     - -0.450
     -
   * - ``s_axi_wdata[28]``
     - setup
     - scan_clk
     - -0.682
     - -0.682
     - -0.621
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.379
     - -0.379
     - -0.305
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.708
     - -0.708
     - -0.645
     -
   * - ``sta_time[26]``
     - setup
     - clk_dsp
     - -0.332
     - -0.332
     - -0.262
     -
   * - ``adc_data[30]``
     - hold
     - clk_adc
     - 0.709
     - 0.709
     - 0.779
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.494
     - 0.494
     - 0.577
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.860
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.818
     - 0.818
     - 0.899
     -
   * - ``s_axi_awaddr[1]``
     - hold
     - scan_clk
     - 0.683
     - 0.683
     - 0.770
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.490
     - 0.490
     - 0.586
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.566
     - 0.566
     - 0.657
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.747
     - 0.747
     - 0.831
     -
   * - ``s_axi_wdata[0]``
     - hold
     - scan_clk
     - 0.759
     - 0.759
     - 0.844
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.733
     - 0.733
     - 0.817
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.746
     - 0.746
     - 0.834
     -
   * - ``sta_time[22]``
     - hold
     - clk_dsp
     - 0.813
     - 0.813
     - 0.897
     -
   * - ``out_data[31]``
     - output late
     - clk_dsp
     - 1.393
     - 1.393
     - 1.484
     - 1.318
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.544
     - 1.545
     - 1.642
     - 1.464
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.668
     - 1.669
     - 1.774
     - 1.598
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.757
     - 1.758
     - 1.867
     - 1.681
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.614
     - 1.615
     - 1.717
     - 1.553
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.639
     - 1.640
     - 1.743
     - 1.574
   * - ``s_axi_rdata[7]``
     - output late
     - scan_clk
     - 1.654
     - 1.655
     - 1.759
     - 1.590
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.611
     - 1.611
     - 1.714
     - 1.548
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.691
     - 1.692
     - 1.798
     - 1.620
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.747
     - 1.748
     - 1.857
     - 1.673
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.325
     - 1.325
     - 1.413
     - 1.255
   * - ``scan_out[5]``
     - output late
     - clk_dsp (unconstrained)
     - 1.750
     - 1.750
     - 1.858
     - 1.619
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.407
     - 1.407
     - 1.499
     - 1.344
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.906
     - 0.906
     - 0.880
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.981
     - 0.981
     - 0.951
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.097
     - 1.097
     - 1.174
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.277
     - 1.277
     - 1.361
     -
