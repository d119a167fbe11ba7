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

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.412 ns and the hold figures by up to 0.321 ns, and the late outputs by up to 0.372 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.295 ns before it, so hold on the output ports must be judged with that margin.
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
     - -1.112
     - -1.112
     - -0.995
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.433
     - -1.433
     - -1.320
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.193
     - -1.193
     - -1.130
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.348
     - -1.348
     - -1.319
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.958
     - -0.965
     - -0.802
     -
   * - ``s_axi_araddr[0]``
     - setup
     - clk_cfg
     - -0.554
     - -0.554
     - -0.515
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -1.316
     - -1.316
     - -1.267
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.311
     - -0.311
     - -0.272
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -1.063
     - -1.063
     - -1.021
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -1.110
     - -1.110
     - -1.067
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.685
     - -0.685
     - -0.625
     -
   * - ``s_axi_wdata[23]``
     - setup
     - clk_cfg
     - -1.265
     - -1.265
     - -1.224
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.696
     - -0.696
     - -0.638
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.233
     - -1.233
     - -1.097
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.732
     - -0.732
     - -0.593
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.357
     - 1.357
     - 1.538
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.622
     - 1.622
     - 1.799
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.628
     - 1.628
     - 1.911
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.838
     - 1.838
     - 2.111
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - clk_cfg
     - 1.795
     - 1.795
     - 2.092
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.643
     - 1.643
     - 1.941
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.700
     - 1.700
     - 1.988
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.328
     - 1.328
     - 1.641
     -
   * - ``s_axi_wdata[2]``
     - hold
     - clk_cfg
     - 1.587
     - 1.587
     - 1.889
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.223
     - 1.223
     - 1.543
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.343
     - 1.343
     - 1.551
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 1.736
     - 1.736
     - 1.922
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 3.517
     - 3.517
     - 3.751
     - 3.376
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.936
     - 3.936
     - 4.191
     - 3.666
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.674
     - 3.675
     - 4.030
     - 3.637
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 3.789
     - 3.789
     - 4.150
     - 3.751
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.672
     - 3.673
     - 4.028
     - 3.634
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.684
     - 3.684
     - 4.040
     - 3.651
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 3.739
     - 3.739
     - 4.098
     - 3.698
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.608
     - 3.608
     - 3.960
     - 3.563
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 4.001
     - 4.002
     - 4.373
     - 3.944
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 3.785
     - 3.785
     - 4.146
     - 3.747
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 3.505
     - 3.505
     - 3.738
     - 3.364
   * - ``scan_out[14]``
     - output late
     - clk_dsp (unconstrained)
     - 4.066
     - 4.067
     - 4.327
     - 3.775
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 3.298
     - 3.299
     - 3.635
     - 3.240
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.090
     - 2.090
     - 2.037
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.411
     - 2.411
     - 2.446
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.207
     - 2.207
     - 2.149
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.528
     - 2.528
     - 2.712
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.504
     - 2.504
     - 2.801
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.734
     - 2.734
     - 2.928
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
     - -0.765
     - -0.765
     - -0.688
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.983
     - -0.983
     - -0.911
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.813
     - -0.813
     - -0.772
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.878
     - -0.878
     - -0.850
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.658
     - -0.667
     - -0.562
     -
   * - ``s_axi_araddr[0]``
     - setup
     - clk_cfg
     - -0.405
     - -0.405
     - -0.374
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.853
     - -0.853
     - -0.815
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.264
     - -0.264
     - -0.231
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.727
     - -0.727
     - -0.693
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.735
     - -0.735
     - -0.700
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.506
     - -0.506
     - -0.462
     -
   * - ``s_axi_wdata[23]``
     - setup
     - clk_cfg
     - -0.839
     - -0.839
     - -0.802
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.486
     - -0.486
     - -0.439
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.855
     - -0.855
     - -0.767
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.553
     - -0.553
     - -0.465
     -
   * - ``adc_data[7]``
     - hold
     - clk_adc
     - 0.906
     - 0.906
     - 1.022
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.076
     - 1.076
     - 1.188
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 1.045
     - 1.045
     - 1.213
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.170
     - 1.170
     - 1.332
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - clk_cfg
     - 1.154
     - 1.154
     - 1.328
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 1.065
     - 1.065
     - 1.240
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.096
     - 1.096
     - 1.266
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.891
     - 0.891
     - 1.075
     -
   * - ``s_axi_wdata[2]``
     - hold
     - clk_cfg
     - 1.019
     - 1.019
     - 1.199
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.790
     - 0.790
     - 0.979
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.920
     - 0.920
     - 1.051
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 1.181
     - 1.181
     - 1.299
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 2.261
     - 2.261
     - 2.408
     - 2.170
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.460
     - 2.460
     - 2.617
     - 2.276
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.304
     - 2.304
     - 2.514
     - 2.273
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.375
     - 2.375
     - 2.589
     - 2.339
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.303
     - 2.303
     - 2.513
     - 2.271
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.314
     - 2.315
     - 2.526
     - 2.281
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 2.350
     - 2.350
     - 2.562
     - 2.315
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.279
     - 2.279
     - 2.488
     - 2.240
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.494
     - 2.495
     - 2.714
     - 2.436
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.372
     - 2.372
     - 2.586
     - 2.337
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 2.236
     - 2.236
     - 2.382
     - 2.146
   * - ``scan_out[14]``
     - output late
     - clk_dsp (unconstrained)
     - 2.540
     - 2.540
     - 2.701
     - 2.342
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.060
     - 2.060
     - 2.258
     - 2.008
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.356
     - 1.356
     - 1.319
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.526
     - 1.526
     - 1.535
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.440
     - 1.440
     - 1.399
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.680
     - 1.680
     - 1.798
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.591
     - 1.591
     - 1.766
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.795
     - 1.795
     - 1.919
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
     - -0.546
     - -0.546
     - -0.493
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.741
     - -0.741
     - -0.691
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.580
     - -0.580
     - -0.551
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.612
     - -0.612
     - -0.580
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.486
     - -0.486
     - -0.412
     -
   * - ``s_axi_araddr[0]``
     - setup
     - clk_cfg
     - -0.317
     - -0.317
     - -0.286
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.607
     - -0.607
     - -0.571
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.227
     - -0.227
     - -0.197
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.531
     - -0.531
     - -0.496
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.539
     - -0.539
     - -0.504
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.402
     - -0.402
     - -0.362
     -
   * - ``s_axi_wdata[23]``
     - setup
     - clk_cfg
     - -0.593
     - -0.593
     - -0.557
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.349
     - -0.349
     - -0.306
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.637
     - -0.637
     - -0.574
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.418
     - -0.418
     - -0.358
     -
   * - ``adc_data[7]``
     - hold
     - clk_adc
     - 0.620
     - 0.620
     - 0.699
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.759
     - 0.759
     - 0.833
     -
   * - ``s_axi_araddr[1]``
     - hold
     - clk_cfg
     - 0.723
     - 0.723
     - 0.824
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.808
     - 0.808
     - 0.906
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - clk_cfg
     - 0.797
     - 0.797
     - 0.901
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.747
     - 0.747
     - 0.852
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.761
     - 0.761
     - 0.863
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.646
     - 0.646
     - 0.756
     -
   * - ``s_axi_wdata[2]``
     - hold
     - clk_cfg
     - 0.686
     - 0.686
     - 0.795
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.555
     - 0.555
     - 0.668
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.682
     - 0.682
     - 0.771
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 0.863
     - 0.863
     - 0.942
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 1.537
     - 1.537
     - 1.634
     - 1.476
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.628
     - 1.628
     - 1.730
     - 1.520
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.550
     - 1.550
     - 1.677
     - 1.516
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.594
     - 1.594
     - 1.723
     - 1.557
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.549
     - 1.550
     - 1.677
     - 1.516
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.558
     - 1.559
     - 1.686
     - 1.522
   * - ``s_axi_rdata[3]``
     - output late
     - clk_cfg
     - 1.575
     - 1.575
     - 1.703
     - 1.539
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.534
     - 1.535
     - 1.661
     - 1.499
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.659
     - 1.660
     - 1.792
     - 1.613
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.592
     - 1.592
     - 1.721
     - 1.555
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 1.501
     - 1.501
     - 1.597
     - 1.442
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 1.691
     - 1.691
     - 1.796
     - 1.589
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.373
     - 1.374
     - 1.491
     - 1.332
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.927
     - 0.927
     - 0.899
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.038
     - 1.038
     - 1.030
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.978
     - 0.978
     - 0.947
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.177
     - 1.177
     - 1.256
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.075
     - 1.075
     - 1.178
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.240
     - 1.240
     - 1.323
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
     - -1.211
     - -1.211
     - -1.090
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 3.004
     - 3.004
     - 3.330
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -1.291
     - -1.291
     - -1.225
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.498
     - 0.498
     - 0.731
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 4.075
     - 4.075
     - 4.487
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.761
     - -0.761
     - -0.611
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.524
     - -1.524
     - -1.362
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.519
     - -0.519
     - -0.368
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -1.271
     - -1.271
     - -1.116
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.317
     - -1.317
     - -1.162
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.893
     - -0.893
     - -0.721
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -1.473
     - -1.473
     - -1.320
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.904
     - -0.904
     - -0.733
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -0.862
     - -0.862
     - -0.694
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.337
     - -1.337
     - -1.198
     -
   * - ``sta_time[9]``
     - setup
     - scan_clk
     - -0.836
     - -0.836
     - -0.693
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 1.455
     - 1.455
     - 1.643
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.584
     - 1.584
     - 1.769
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.720
     - 1.720
     - 1.904
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.594
     - 1.594
     - 1.802
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.106
     - 1.106
     - 1.340
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.835
     - 1.835
     - 2.016
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 2.046
     - 2.046
     - 2.217
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 2.003
     - 2.003
     - 2.197
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.850
     - 1.850
     - 2.046
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.908
     - 1.908
     - 2.093
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.535
     - 1.535
     - 1.746
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 1.794
     - 1.794
     - 1.995
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.430
     - 1.430
     - 1.649
     -
   * - ``scan_in[2]``
     - hold
     - scan_clk
     - 1.989
     - 1.989
     - 2.185
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.447
     - 1.447
     - 1.662
     -
   * - ``sta_time[30]``
     - hold
     - scan_clk
     - 1.840
     - 1.840
     - 2.032
     -
   * - ``out_data[16]``
     - output late
     - scan_clk
     - 3.621
     - 3.621
     - 3.861
     - 3.476
   * - ``out_valid``
     - output late
     - scan_clk
     - 4.040
     - 4.040
     - 4.301
     - 3.766
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.882
     - 3.882
     - 4.136
     - 3.733
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 3.997
     - 3.997
     - 4.256
     - 3.846
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.880
     - 3.880
     - 4.133
     - 3.729
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.892
     - 3.892
     - 4.146
     - 3.746
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.946
     - 3.947
     - 4.203
     - 3.793
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.815
     - 3.816
     - 4.066
     - 3.658
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.209
     - 4.209
     - 4.479
     - 4.039
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 3.993
     - 3.993
     - 4.252
     - 3.843
   * - ``scan_out[14]``
     - output late
     - scan_clk
     - 4.171
     - 4.171
     - 4.438
     - 3.875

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
     - -0.819
     - -0.819
     - -0.741
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.667
     - 1.667
     - 1.865
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.868
     - -0.868
     - -0.825
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.207
     - 0.207
     - 0.351
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 2.260
     - 2.260
     - 2.508
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.520
     - -0.520
     - -0.429
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.968
     - -0.968
     - -0.871
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.379
     - -0.379
     - -0.287
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.842
     - -0.842
     - -0.748
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.850
     - -0.850
     - -0.755
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.621
     - -0.621
     - -0.518
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -0.953
     - -0.953
     - -0.858
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.600
     - -0.600
     - -0.494
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -0.621
     - -0.621
     - -0.516
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.906
     - -0.906
     - -0.816
     -
   * - ``sta_time[9]``
     - setup
     - scan_clk
     - -0.604
     - -0.604
     - -0.514
     -
   * - ``adc_data[7]``
     - hold
     - scan_clk
     - 0.961
     - 0.961
     - 1.080
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.071
     - 1.071
     - 1.188
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.131
     - 1.131
     - 1.246
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.020
     - 1.020
     - 1.150
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.743
     - 0.743
     - 0.893
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.160
     - 1.160
     - 1.274
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.285
     - 1.285
     - 1.394
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 1.269
     - 1.269
     - 1.390
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.179
     - 1.179
     - 1.302
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.211
     - 1.211
     - 1.327
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.006
     - 1.006
     - 1.137
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.261
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.905
     - 0.905
     - 1.040
     -
   * - ``scan_in[2]``
     - hold
     - scan_clk
     - 1.295
     - 1.295
     - 1.416
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.971
     - 0.971
     - 1.106
     -
   * - ``sta_time[30]``
     - hold
     - scan_clk
     - 1.232
     - 1.232
     - 1.353
     -
   * - ``out_data[16]``
     - output late
     - scan_clk
     - 2.312
     - 2.312
     - 2.463
     - 2.219
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.511
     - 2.511
     - 2.672
     - 2.325
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.419
     - 2.419
     - 2.576
     - 2.329
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.490
     - 2.490
     - 2.650
     - 2.395
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.418
     - 2.418
     - 2.575
     - 2.327
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.429
     - 2.430
     - 2.587
     - 2.336
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.464
     - 2.465
     - 2.624
     - 2.371
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.394
     - 2.394
     - 2.549
     - 2.295
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.609
     - 2.609
     - 2.776
     - 2.492
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.487
     - 2.487
     - 2.647
     - 2.392
   * - ``scan_out[14]``
     - output late
     - scan_clk
     - 2.591
     - 2.591
     - 2.756
     - 2.391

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
     - -0.586
     - -0.586
     - -0.531
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.892
     - 0.892
     - 1.018
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.620
     - -0.620
     - -0.589
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - 0.028
     - 0.028
     - 0.125
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.245
     - 1.245
     - 1.402
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.391
     - -0.391
     - -0.331
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.681
     - -0.681
     - -0.616
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.301
     - -0.301
     - -0.243
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.605
     - -0.605
     - -0.542
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.613
     - -0.613
     - -0.550
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.476
     - -0.476
     - -0.407
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -0.667
     - -0.667
     - -0.602
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.423
     - -0.423
     - -0.351
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -0.496
     - -0.496
     - -0.424
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.670
     - -0.670
     - -0.606
     -
   * - ``sta_time[9]``
     - setup
     - scan_clk
     - -0.451
     - -0.451
     - -0.390
     -
   * - ``adc_data[7]``
     - hold
     - scan_clk
     - 0.660
     - 0.660
     - 0.741
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.803
     - 0.803
     - 0.882
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.799
     - 0.799
     - 0.875
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.703
     - 0.703
     - 0.790
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.543
     - 0.543
     - 0.645
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.797
     - 0.797
     - 0.874
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.882
     - 0.882
     - 0.956
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 0.871
     - 0.871
     - 0.951
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.821
     - 0.821
     - 0.902
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.835
     - 0.835
     - 0.913
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.720
     - 0.720
     - 0.806
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 0.760
     - 0.760
     - 0.845
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.629
     - 0.629
     - 0.719
     -
   * - ``scan_in[2]``
     - hold
     - scan_clk
     - 0.899
     - 0.899
     - 0.979
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.715
     - 0.715
     - 0.806
     -
   * - ``sta_time[30]``
     - hold
     - scan_clk
     - 0.896
     - 0.896
     - 0.977
     -
   * - ``out_data[16]``
     - output late
     - scan_clk
     - 1.570
     - 1.570
     - 1.669
     - 1.507
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.660
     - 1.660
     - 1.765
     - 1.552
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.624
     - 1.625
     - 1.727
     - 1.561
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.668
     - 1.668
     - 1.773
     - 1.603
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.624
     - 1.624
     - 1.727
     - 1.561
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.632
     - 1.633
     - 1.736
     - 1.567
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.649
     - 1.649
     - 1.753
     - 1.584
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.609
     - 1.609
     - 1.711
     - 1.544
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.734
     - 1.734
     - 1.842
     - 1.658
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.666
     - 1.666
     - 1.771
     - 1.600
   * - ``scan_out[10]``
     - output late
     - scan_clk
     - 1.724
     - 1.724
     - 1.831
     - 1.621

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
     - -1.112
     - -1.112
     - -0.995
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -1.193
     - -1.193
     - -1.130
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.761
     - -0.761
     - -0.611
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.524
     - -1.524
     - -1.362
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.519
     - -0.519
     - -0.368
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -1.271
     - -1.271
     - -1.116
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.317
     - -1.317
     - -1.162
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.893
     - -0.893
     - -0.721
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -1.473
     - -1.473
     - -1.320
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.904
     - -0.904
     - -0.733
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.233
     - -1.233
     - -1.097
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.732
     - -0.732
     - -0.593
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.357
     - 1.357
     - 1.538
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.622
     - 1.622
     - 1.799
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.835
     - 1.835
     - 2.016
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 2.046
     - 2.046
     - 2.217
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 2.003
     - 2.003
     - 2.197
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.850
     - 1.850
     - 2.046
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.908
     - 1.908
     - 2.093
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.535
     - 1.535
     - 1.746
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 1.794
     - 1.794
     - 1.995
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.430
     - 1.430
     - 1.649
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.343
     - 1.343
     - 1.551
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 1.736
     - 1.736
     - 1.922
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 3.517
     - 3.517
     - 3.751
     - 3.376
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.936
     - 3.936
     - 4.191
     - 3.666
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.882
     - 3.882
     - 4.135
     - 3.733
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 3.997
     - 3.997
     - 4.256
     - 3.846
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.880
     - 3.880
     - 4.133
     - 3.729
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.891
     - 3.892
     - 4.146
     - 3.746
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 3.946
     - 3.947
     - 4.203
     - 3.793
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.815
     - 3.816
     - 4.066
     - 3.658
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.209
     - 4.209
     - 4.479
     - 4.039
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 3.993
     - 3.993
     - 4.252
     - 3.843
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 3.505
     - 3.505
     - 3.738
     - 3.364
   * - ``scan_out[14]``
     - output late
     - clk_dsp (unconstrained)
     - 4.066
     - 4.067
     - 4.327
     - 3.775
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 3.506
     - 3.506
     - 3.741
     - 3.336
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.090
     - 2.090
     - 2.037
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.207
     - 2.207
     - 2.149
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.528
     - 2.528
     - 2.712
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.734
     - 2.734
     - 2.928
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
     - -0.765
     - -0.765
     - -0.688
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.813
     - -0.813
     - -0.772
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.520
     - -0.520
     - -0.429
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.968
     - -0.968
     - -0.871
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.379
     - -0.379
     - -0.287
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.842
     - -0.842
     - -0.748
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.850
     - -0.850
     - -0.755
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.621
     - -0.621
     - -0.518
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -0.953
     - -0.953
     - -0.858
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.600
     - -0.600
     - -0.494
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.855
     - -0.855
     - -0.767
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.553
     - -0.553
     - -0.465
     -
   * - ``adc_data[7]``
     - hold
     - clk_adc
     - 0.906
     - 0.906
     - 1.022
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.076
     - 1.076
     - 1.188
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 1.160
     - 1.160
     - 1.274
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.285
     - 1.285
     - 1.394
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 1.269
     - 1.269
     - 1.390
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.179
     - 1.179
     - 1.302
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.211
     - 1.211
     - 1.327
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.006
     - 1.006
     - 1.137
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 1.134
     - 1.134
     - 1.261
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.905
     - 0.905
     - 1.040
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.920
     - 0.920
     - 1.051
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 1.181
     - 1.181
     - 1.299
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 2.261
     - 2.261
     - 2.408
     - 2.170
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.460
     - 2.460
     - 2.617
     - 2.276
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.419
     - 2.419
     - 2.576
     - 2.329
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.490
     - 2.490
     - 2.650
     - 2.395
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.418
     - 2.418
     - 2.575
     - 2.327
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.429
     - 2.430
     - 2.587
     - 2.336
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 2.464
     - 2.465
     - 2.624
     - 2.371
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.394
     - 2.394
     - 2.549
     - 2.296
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.609
     - 2.609
     - 2.776
     - 2.492
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.487
     - 2.487
     - 2.647
     - 2.393
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 2.236
     - 2.236
     - 2.382
     - 2.146
   * - ``scan_out[14]``
     - output late
     - clk_dsp (unconstrained)
     - 2.540
     - 2.540
     - 2.701
     - 2.342
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.174
     - 2.175
     - 2.319
     - 2.063
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.356
     - 1.356
     - 1.319
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.440
     - 1.440
     - 1.399
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.680
     - 1.680
     - 1.798
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.795
     - 1.795
     - 1.919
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
     - -0.546
     - -0.546
     - -0.493
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.580
     - -0.580
     - -0.551
     -
   * - ``s_axi_araddr[0]``
     - setup
     - scan_clk
     - -0.391
     - -0.391
     - -0.331
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.681
     - -0.681
     - -0.616
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.301
     - -0.301
     - -0.243
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.605
     - -0.605
     - -0.542
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.613
     - -0.613
     - -0.550
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.476
     - -0.476
     - -0.407
     -
   * - ``s_axi_wdata[23]``
     - setup
     - scan_clk
     - -0.667
     - -0.667
     - -0.602
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.423
     - -0.423
     - -0.351
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.637
     - -0.637
     - -0.574
     -
   * - ``sta_time[9]``
     - setup
     - clk_dsp
     - -0.418
     - -0.418
     - -0.358
     -
   * - ``adc_data[7]``
     - hold
     - clk_adc
     - 0.620
     - 0.620
     - 0.699
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.759
     - 0.759
     - 0.833
     -
   * - ``s_axi_araddr[1]``
     - hold
     - scan_clk
     - 0.797
     - 0.797
     - 0.874
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.882
     - 0.882
     - 0.956
     -
   * - ``s_axi_awaddr[8]``
     - hold
     - scan_clk
     - 0.871
     - 0.871
     - 0.951
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.821
     - 0.821
     - 0.902
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.835
     - 0.835
     - 0.913
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.720
     - 0.720
     - 0.806
     -
   * - ``s_axi_wdata[2]``
     - hold
     - scan_clk
     - 0.760
     - 0.760
     - 0.845
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.629
     - 0.629
     - 0.719
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.682
     - 0.682
     - 0.771
     -
   * - ``sta_time[30]``
     - hold
     - clk_dsp
     - 0.863
     - 0.863
     - 0.942
     -
   * - ``out_data[16]``
     - output late
     - clk_dsp
     - 1.537
     - 1.537
     - 1.634
     - 1.476
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.628
     - 1.628
     - 1.730
     - 1.520
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.624
     - 1.625
     - 1.727
     - 1.561
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.668
     - 1.668
     - 1.773
     - 1.603
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.624
     - 1.624
     - 1.727
     - 1.561
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.632
     - 1.633
     - 1.736
     - 1.567
   * - ``s_axi_rdata[3]``
     - output late
     - scan_clk
     - 1.649
     - 1.649
     - 1.753
     - 1.584
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.609
     - 1.609
     - 1.711
     - 1.544
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.734
     - 1.734
     - 1.842
     - 1.658
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.666
     - 1.666
     - 1.771
     - 1.600
   * - ``scan_out[1]``
     - output late
     - clk_adc (unconstrained)
     - 1.501
     - 1.501
     - 1.597
     - 1.442
   * - ``scan_out[10]``
     - output late
     - clk_dsp (unconstrained)
     - 1.691
     - 1.691
     - 1.796
     - 1.589
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.447
     - 1.448
     - 1.541
     - 1.377
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.927
     - 0.927
     - 0.899
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.978
     - 0.978
     - 0.947
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.177
     - 1.177
     - 1.256
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.240
     - 1.240
     - 1.323
     -
