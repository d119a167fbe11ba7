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

* The model carries no derate. Under the block's 5% derate the setup figures rise by up to 0.429 ns and the hold figures by up to 0.282 ns, and the late outputs by up to 0.325 ns, with the driving cell's slew at the inputs. The chip applies its own derate to the model's arcs.
* The model has one clock-to-output figure, the late one, which the chip also uses for hold. The early arrival under the block's constraints (last column) is up to 0.308 ns before it, so hold on the output ports must be judged with that margin.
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
     - -1.045
     - -1.045
     - -0.932
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -1.055
     - -1.055
     - -0.923
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.613
     - -0.613
     - -0.526
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -1.420
     - -1.420
     - -1.352
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -1.400
     - -1.400
     - -1.279
     -
   * - ``s_axi_araddr[8]``
     - setup
     - clk_cfg
     - -0.442
     - -0.442
     - -0.330
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -1.293
     - -1.293
     - -1.198
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.136
     - -0.136
     - -0.056
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.065
     - -0.065
     - 0.065
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.938
     - -0.938
     - -0.842
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.602
     - -0.602
     - -0.498
     -
   * - ``s_axi_wdata[10]``
     - setup
     - clk_cfg
     - -1.307
     - -1.307
     - -1.239
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.611
     - -0.611
     - -0.502
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.137
     - -1.137
     - -1.016
     -
   * - ``sta_time[16]``
     - setup
     - clk_dsp
     - -0.719
     - -0.719
     - -0.582
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.290
     - 1.290
     - 1.468
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.030
     - 1.030
     - 1.229
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 1.589
     - 1.589
     - 1.816
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.697
     - 1.697
     - 1.921
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - clk_cfg
     - 1.763
     - 1.763
     - 1.998
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.990
     - 0.990
     - 1.265
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.587
     - 1.587
     - 1.823
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 1.256
     - 1.256
     - 1.516
     -
   * - ``s_axi_wdata[20]``
     - hold
     - clk_cfg
     - 1.528
     - 1.528
     - 1.783
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 1.537
     - 1.537
     - 1.777
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.249
     - 1.249
     - 1.445
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 1.396
     - 1.396
     - 1.585
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 3.174
     - 3.175
     - 3.393
     - 3.032
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.489
     - 3.490
     - 3.724
     - 3.295
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 3.662
     - 3.663
     - 3.969
     - 3.581
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 3.866
     - 3.866
     - 4.182
     - 3.782
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 3.586
     - 3.586
     - 3.888
     - 3.500
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 3.609
     - 3.610
     - 3.913
     - 3.528
   * - ``s_axi_rdata[2]``
     - output late
     - clk_cfg
     - 3.648
     - 3.649
     - 3.954
     - 3.560
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 3.530
     - 3.530
     - 3.830
     - 3.441
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 4.044
     - 4.044
     - 4.370
     - 3.940
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 3.863
     - 3.863
     - 4.180
     - 3.779
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.701
     - 3.702
     - 3.945
     - 3.560
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 4.246
     - 4.247
     - 4.519
     - 3.969
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 3.349
     - 3.350
     - 3.640
     - 3.232
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.062
     - 2.062
     - 2.011
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 2.348
     - 2.348
     - 2.342
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.081
     - 2.081
     - 2.030
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.372
     - 2.372
     - 2.549
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 2.433
     - 2.433
     - 2.678
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.562
     - 2.562
     - 2.749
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
     - -0.713
     - -0.713
     - -0.639
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.725
     - -0.725
     - -0.640
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.434
     - -0.434
     - -0.377
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.913
     - -0.913
     - -0.862
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.938
     - -0.938
     - -0.859
     -
   * - ``s_axi_araddr[8]``
     - setup
     - clk_cfg
     - -0.309
     - -0.309
     - -0.229
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.860
     - -0.860
     - -0.795
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.138
     - -0.138
     - -0.080
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.095
     - -0.095
     - -0.006
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.634
     - -0.634
     - -0.568
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.454
     - -0.454
     - -0.383
     -
   * - ``s_axi_wdata[10]``
     - setup
     - clk_cfg
     - -0.849
     - -0.849
     - -0.796
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.441
     - -0.441
     - -0.365
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.784
     - -0.784
     - -0.704
     -
   * - ``sta_time[16]``
     - setup
     - clk_dsp
     - -0.539
     - -0.539
     - -0.451
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.854
     - 0.854
     - 0.968
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.699
     - 0.699
     - 0.824
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 1.016
     - 1.016
     - 1.151
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 1.082
     - 1.082
     - 1.215
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - clk_cfg
     - 1.136
     - 1.136
     - 1.274
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.652
     - 0.652
     - 0.815
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 1.024
     - 1.024
     - 1.164
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.848
     - 0.848
     - 1.000
     -
   * - ``s_axi_wdata[20]``
     - hold
     - clk_cfg
     - 0.977
     - 0.977
     - 1.129
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.998
     - 0.998
     - 1.140
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.855
     - 0.855
     - 0.978
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 0.937
     - 0.937
     - 1.058
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 2.033
     - 2.033
     - 2.170
     - 1.937
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.211
     - 2.211
     - 2.357
     - 2.080
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 2.296
     - 2.296
     - 2.477
     - 2.240
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 2.417
     - 2.417
     - 2.604
     - 2.349
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 2.250
     - 2.250
     - 2.429
     - 2.188
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 2.265
     - 2.265
     - 2.444
     - 2.207
   * - ``s_axi_rdata[2]``
     - output late
     - clk_cfg
     - 2.290
     - 2.290
     - 2.471
     - 2.226
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 2.223
     - 2.224
     - 2.401
     - 2.158
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 2.512
     - 2.513
     - 2.704
     - 2.429
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 2.415
     - 2.415
     - 2.602
     - 2.348
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 2.332
     - 2.333
     - 2.484
     - 2.236
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 2.691
     - 2.692
     - 2.862
     - 2.504
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 2.084
     - 2.084
     - 2.255
     - 1.996
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.323
     - 1.323
     - 1.288
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.489
     - 1.489
     - 1.474
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.337
     - 1.337
     - 1.302
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.521
     - 1.521
     - 1.632
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.543
     - 1.543
     - 1.686
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.653
     - 1.653
     - 1.771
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
     - -0.512
     - -0.512
     - -0.460
     -
   * - ``adc_rst_n``
     - setup
     - clk_adc
     - -0.543
     - -0.543
     - -0.483
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.321
     - -0.321
     - -0.280
     -
   * - ``cfg_rst_n``
     - setup
     - clk_cfg
     - -0.625
     - -0.625
     - -0.583
     -
   * - ``dsp_rst_n``
     - setup
     - clk_dsp
     - -0.677
     - -0.677
     - -0.620
     -
   * - ``s_axi_araddr[8]``
     - setup
     - clk_cfg
     - -0.234
     - -0.234
     - -0.173
     -
   * - ``s_axi_arvalid``
     - setup
     - clk_cfg
     - -0.613
     - -0.613
     - -0.565
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - clk_cfg
     - -0.153
     - -0.153
     - -0.109
     -
   * - ``s_axi_awvalid``
     - setup
     - clk_cfg
     - -0.093
     - -0.093
     - -0.026
     -
   * - ``s_axi_bready``
     - setup
     - clk_cfg
     - -0.469
     - -0.469
     - -0.418
     -
   * - ``s_axi_rready``
     - setup
     - clk_cfg
     - -0.362
     - -0.362
     - -0.309
     -
   * - ``s_axi_wdata[10]``
     - setup
     - clk_cfg
     - -0.590
     - -0.590
     - -0.547
     -
   * - ``s_axi_wvalid``
     - setup
     - clk_cfg
     - -0.332
     - -0.332
     - -0.275
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.594
     - -0.594
     - -0.537
     -
   * - ``sta_time[24]``
     - setup
     - clk_dsp
     - -0.431
     - -0.431
     - -0.368
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.582
     - 0.582
     - 0.658
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.510
     - 0.510
     - 0.593
     -
   * - ``s_axi_araddr[0]``
     - hold
     - clk_cfg
     - 0.699
     - 0.699
     - 0.783
     -
   * - ``s_axi_arvalid``
     - hold
     - clk_cfg
     - 0.748
     - 0.748
     - 0.830
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - clk_cfg
     - 0.778
     - 0.778
     - 0.862
     -
   * - ``s_axi_awvalid``
     - hold
     - clk_cfg
     - 0.467
     - 0.467
     - 0.568
     -
   * - ``s_axi_bready``
     - hold
     - clk_cfg
     - 0.714
     - 0.714
     - 0.800
     -
   * - ``s_axi_rready``
     - hold
     - clk_cfg
     - 0.610
     - 0.610
     - 0.704
     -
   * - ``s_axi_wdata[20]``
     - hold
     - clk_cfg
     - 0.653
     - 0.653
     - 0.747
     -
   * - ``s_axi_wvalid``
     - hold
     - clk_cfg
     - 0.705
     - 0.705
     - 0.793
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.632
     - 0.632
     - 0.717
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 0.675
     - 0.675
     - 0.758
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 1.373
     - 1.374
     - 1.464
     - 1.310
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.489
     - 1.489
     - 1.585
     - 1.409
   * - ``s_axi_arready``
     - output late
     - clk_cfg
     - 1.543
     - 1.544
     - 1.656
     - 1.497
   * - ``s_axi_awready``
     - output late
     - clk_cfg
     - 1.613
     - 1.613
     - 1.729
     - 1.563
   * - ``s_axi_bresp[1]``
     - output late
     - clk_cfg
     - 1.512
     - 1.512
     - 1.622
     - 1.464
   * - ``s_axi_bvalid``
     - output late
     - clk_cfg
     - 1.522
     - 1.522
     - 1.633
     - 1.477
   * - ``s_axi_rdata[2]``
     - output late
     - clk_cfg
     - 1.530
     - 1.531
     - 1.642
     - 1.481
   * - ``s_axi_rresp[1]``
     - output late
     - clk_cfg
     - 1.492
     - 1.492
     - 1.601
     - 1.443
   * - ``s_axi_rvalid``
     - output late
     - clk_cfg
     - 1.662
     - 1.662
     - 1.780
     - 1.604
   * - ``s_axi_wready``
     - output late
     - clk_cfg
     - 1.611
     - 1.612
     - 1.727
     - 1.561
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.561
     - 1.561
     - 1.660
     - 1.499
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 1.789
     - 1.790
     - 1.900
     - 1.677
   * - ``scan_out[2]``
     - output late
     - clk_cfg (unconstrained)
     - 1.381
     - 1.381
     - 1.485
     - 1.322
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.904
     - 0.904
     - 0.878
     -
   * - ``clk_cfg``
     - insertion min
     - clk_cfg
     - 1.007
     - 1.007
     - 0.988
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.912
     - 0.912
     - 0.886
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.072
     - 1.072
     - 1.146
     -
   * - ``clk_cfg``
     - insertion max
     - clk_cfg
     - 1.040
     - 1.040
     - 1.127
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.139
     - 1.139
     - 1.217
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
     - -1.118
     - -1.118
     - -1.001
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 1.656
     - 1.656
     - 1.912
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.687
     - -0.687
     - -0.596
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.047
     - -0.047
     - 0.203
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 3.518
     - 3.518
     - 3.947
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.660
     - -0.660
     - -0.478
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.512
     - -1.512
     - -1.347
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.354
     - -0.354
     - -0.204
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.283
     - -0.283
     - -0.084
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.156
     - -1.156
     - -0.991
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.821
     - -0.821
     - -0.647
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -1.526
     - -1.526
     - -1.388
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.830
     - -0.830
     - -0.650
     -
   * - ``scan_in[11]``
     - setup
     - scan_clk
     - -0.952
     - -0.952
     - -0.799
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -1.207
     - -1.207
     - -1.080
     -
   * - ``sta_time[16]``
     - setup
     - scan_clk
     - -0.789
     - -0.789
     - -0.647
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 1.364
     - 1.364
     - 1.545
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 1.178
     - 1.178
     - 1.381
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 1.104
     - 1.104
     - 1.306
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.674
     - 1.674
     - 1.875
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.511
     - 1.511
     - 1.702
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.808
     - 1.808
     - 1.981
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.916
     - 1.916
     - 2.085
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 1.982
     - 1.982
     - 2.162
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.208
     - 1.208
     - 1.429
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.805
     - 1.805
     - 1.987
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.475
     - 1.475
     - 1.680
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 1.746
     - 1.746
     - 1.947
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.755
     - 1.755
     - 1.942
     -
   * - ``scan_in[1]``
     - hold
     - scan_clk
     - 1.839
     - 1.839
     - 2.000
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 1.319
     - 1.319
     - 1.516
     -
   * - ``sta_time[46]``
     - hold
     - scan_clk
     - 1.466
     - 1.466
     - 1.656
     -
   * - ``out_data[25]``
     - output late
     - scan_clk
     - 3.244
     - 3.244
     - 3.464
     - 3.097
   * - ``out_valid``
     - output late
     - scan_clk
     - 3.559
     - 3.559
     - 3.795
     - 3.359
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.881
     - 3.881
     - 4.133
     - 3.729
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.084
     - 4.084
     - 4.346
     - 3.931
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.804
     - 3.804
     - 4.053
     - 3.649
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.828
     - 3.828
     - 4.078
     - 3.676
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 3.867
     - 3.867
     - 4.119
     - 3.708
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.748
     - 3.749
     - 3.994
     - 3.590
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.262
     - 4.263
     - 4.534
     - 4.088
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.081
     - 4.082
     - 4.344
     - 3.928
   * - ``scan_out[4]``
     - output late
     - scan_clk
     - 4.316
     - 4.316
     - 4.590
     - 4.033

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
     - -0.751
     - -0.751
     - -0.675
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.913
     - 0.913
     - 1.071
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.472
     - -0.472
     - -0.413
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.079
     - -0.079
     - 0.070
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 2.007
     - 2.007
     - 2.262
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.438
     - -0.438
     - -0.323
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.989
     - -0.989
     - -0.889
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.267
     - -0.267
     - -0.174
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.224
     - -0.224
     - -0.100
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.763
     - -0.763
     - -0.662
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.583
     - -0.583
     - -0.477
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -0.978
     - -0.978
     - -0.890
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.570
     - -0.570
     - -0.459
     -
   * - ``scan_in[11]``
     - setup
     - scan_clk
     - -0.682
     - -0.682
     - -0.585
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.819
     - -0.819
     - -0.736
     -
   * - ``sta_time[16]``
     - setup
     - scan_clk
     - -0.573
     - -0.573
     - -0.483
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 0.893
     - 0.893
     - 1.009
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.796
     - 0.796
     - 0.924
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.738
     - 0.738
     - 0.865
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 1.067
     - 1.067
     - 1.193
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 1.003
     - 1.003
     - 1.126
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.145
     - 1.145
     - 1.255
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.211
     - 1.211
     - 1.319
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 1.265
     - 1.265
     - 1.378
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.918
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.153
     - 1.153
     - 1.267
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.977
     - 0.977
     - 1.104
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 1.106
     - 1.106
     - 1.233
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.127
     - 1.127
     - 1.244
     -
   * - ``scan_in[1]``
     - hold
     - scan_clk
     - 1.191
     - 1.191
     - 1.293
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.889
     - 0.889
     - 1.013
     -
   * - ``sta_time[46]``
     - hold
     - scan_clk
     - 0.972
     - 0.972
     - 1.093
     -
   * - ``out_data[25]``
     - output late
     - scan_clk
     - 2.067
     - 2.067
     - 2.205
     - 1.969
   * - ``out_valid``
     - output late
     - scan_clk
     - 2.245
     - 2.245
     - 2.392
     - 2.111
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.425
     - 2.425
     - 2.581
     - 2.334
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.546
     - 2.546
     - 2.708
     - 2.443
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.379
     - 2.379
     - 2.532
     - 2.282
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.394
     - 2.394
     - 2.548
     - 2.301
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 2.419
     - 2.419
     - 2.575
     - 2.320
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.352
     - 2.353
     - 2.505
     - 2.252
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.641
     - 2.642
     - 2.808
     - 2.523
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.544
     - 2.544
     - 2.706
     - 2.442
   * - ``scan_out[4]``
     - output late
     - scan_clk
     - 2.725
     - 2.726
     - 2.897
     - 2.536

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
     - -0.540
     - -0.540
     - -0.487
     -
   * - ``adc_rst_n``
     - setup
     - scan_clk
     - 0.504
     - 0.504
     - 0.607
     -
   * - ``adc_valid``
     - setup
     - scan_clk
     - -0.349
     - -0.349
     - -0.307
     -
   * - ``cfg_rst_n``
     - setup
     - scan_clk
     - -0.107
     - -0.107
     - -0.012
     -
   * - ``dsp_rst_n``
     - setup
     - scan_clk
     - 1.164
     - 1.164
     - 1.326
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.322
     - -0.322
     - -0.244
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.701
     - -0.701
     - -0.635
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.241
     - -0.241
     - -0.180
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.181
     - -0.181
     - -0.097
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.556
     - -0.556
     - -0.489
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.450
     - -0.450
     - -0.380
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -0.678
     - -0.678
     - -0.617
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.420
     - -0.420
     - -0.346
     -
   * - ``scan_in[15]``
     - setup
     - scan_clk
     - -0.498
     - -0.498
     - -0.442
     -
   * - ``sta_pps``
     - setup
     - scan_clk
     - -0.620
     - -0.620
     - -0.561
     -
   * - ``sta_time[24]``
     - setup
     - scan_clk
     - -0.457
     - -0.457
     - -0.392
     -
   * - ``adc_data[22]``
     - hold
     - scan_clk
     - 0.610
     - 0.610
     - 0.688
     -
   * - ``adc_rst_n``
     - hold
     - scan_clk
     - 0.591
     - 0.591
     - 0.678
     -
   * - ``adc_valid``
     - hold
     - scan_clk
     - 0.538
     - 0.538
     - 0.622
     -
   * - ``cfg_rst_n``
     - hold
     - scan_clk
     - 0.727
     - 0.727
     - 0.812
     -
   * - ``dsp_rst_n``
     - hold
     - scan_clk
     - 0.723
     - 0.723
     - 0.807
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 0.787
     - 0.787
     - 0.862
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.836
     - 0.836
     - 0.908
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 0.865
     - 0.865
     - 0.940
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.554
     - 0.554
     - 0.646
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.802
     - 0.802
     - 0.879
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.698
     - 0.698
     - 0.782
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 0.740
     - 0.740
     - 0.825
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.793
     - 0.793
     - 0.871
     -
   * - ``scan_in[0]``
     - hold
     - scan_clk
     - 0.824
     - 0.824
     - 0.898
     -
   * - ``sta_pps``
     - hold
     - scan_clk
     - 0.657
     - 0.657
     - 0.743
     -
   * - ``sta_time[46]``
     - hold
     - scan_clk
     - 0.700
     - 0.700
     - 0.784
     -
   * - ``out_data[25]``
     - output late
     - scan_clk
     - 1.399
     - 1.399
     - 1.490
     - 1.334
   * - ``out_valid``
     - output late
     - scan_clk
     - 1.514
     - 1.514
     - 1.611
     - 1.433
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.631
     - 1.632
     - 1.734
     - 1.567
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.700
     - 1.701
     - 1.807
     - 1.634
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.599
     - 1.600
     - 1.700
     - 1.535
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.609
     - 1.610
     - 1.711
     - 1.547
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 1.618
     - 1.619
     - 1.720
     - 1.551
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.579
     - 1.580
     - 1.680
     - 1.514
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.749
     - 1.750
     - 1.858
     - 1.675
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.699
     - 1.700
     - 1.805
     - 1.632
   * - ``scan_out[4]``
     - output late
     - scan_clk
     - 1.814
     - 1.815
     - 1.927
     - 1.701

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
     - -1.045
     - -1.045
     - -0.932
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.613
     - -0.613
     - -0.526
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.660
     - -0.660
     - -0.478
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -1.512
     - -1.512
     - -1.347
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.354
     - -0.354
     - -0.204
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.283
     - -0.283
     - -0.084
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -1.156
     - -1.156
     - -0.991
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.821
     - -0.821
     - -0.647
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -1.526
     - -1.526
     - -1.388
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.830
     - -0.830
     - -0.650
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -1.137
     - -1.137
     - -1.016
     -
   * - ``sta_time[16]``
     - setup
     - clk_dsp
     - -0.719
     - -0.719
     - -0.582
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 1.290
     - 1.290
     - 1.468
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 1.030
     - 1.030
     - 1.229
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.808
     - 1.808
     - 1.981
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.916
     - 1.916
     - 2.085
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 1.982
     - 1.982
     - 2.162
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 1.208
     - 1.208
     - 1.429
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.805
     - 1.805
     - 1.987
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 1.475
     - 1.475
     - 1.680
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 1.746
     - 1.746
     - 1.947
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.755
     - 1.755
     - 1.942
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 1.249
     - 1.249
     - 1.445
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 1.396
     - 1.396
     - 1.585
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 3.174
     - 3.175
     - 3.393
     - 3.032
   * - ``out_valid``
     - output late
     - clk_dsp
     - 3.489
     - 3.490
     - 3.724
     - 3.295
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 3.881
     - 3.881
     - 4.133
     - 3.729
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 4.084
     - 4.084
     - 4.347
     - 3.930
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 3.804
     - 3.804
     - 4.052
     - 3.649
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 3.828
     - 3.828
     - 4.077
     - 3.676
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 3.867
     - 3.867
     - 4.118
     - 3.708
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 3.748
     - 3.749
     - 3.994
     - 3.590
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 4.262
     - 4.263
     - 4.534
     - 4.088
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 4.081
     - 4.082
     - 4.344
     - 3.928
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 3.701
     - 3.702
     - 3.945
     - 3.560
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 4.246
     - 4.247
     - 4.519
     - 3.969
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 3.568
     - 3.568
     - 3.804
     - 3.381
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 2.062
     - 2.062
     - 2.011
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 2.081
     - 2.081
     - 2.030
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 2.372
     - 2.372
     - 2.549
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 2.562
     - 2.562
     - 2.749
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
     - -0.713
     - -0.713
     - -0.639
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.434
     - -0.434
     - -0.377
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.438
     - -0.438
     - -0.323
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.989
     - -0.989
     - -0.889
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.267
     - -0.267
     - -0.174
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.224
     - -0.224
     - -0.100
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.763
     - -0.763
     - -0.662
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.583
     - -0.583
     - -0.477
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -0.978
     - -0.978
     - -0.890
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.570
     - -0.570
     - -0.459
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.784
     - -0.784
     - -0.704
     -
   * - ``sta_time[16]``
     - setup
     - clk_dsp
     - -0.539
     - -0.539
     - -0.451
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.854
     - 0.854
     - 0.968
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.699
     - 0.699
     - 0.824
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 1.145
     - 1.145
     - 1.255
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 1.211
     - 1.211
     - 1.319
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 1.265
     - 1.265
     - 1.378
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.781
     - 0.781
     - 0.918
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 1.153
     - 1.153
     - 1.267
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.977
     - 0.977
     - 1.104
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 1.106
     - 1.106
     - 1.233
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 1.127
     - 1.127
     - 1.244
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.855
     - 0.855
     - 0.978
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 0.937
     - 0.937
     - 1.058
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 2.033
     - 2.033
     - 2.170
     - 1.937
   * - ``out_valid``
     - output late
     - clk_dsp
     - 2.211
     - 2.211
     - 2.357
     - 2.080
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 2.425
     - 2.425
     - 2.581
     - 2.334
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 2.546
     - 2.546
     - 2.708
     - 2.443
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 2.379
     - 2.379
     - 2.533
     - 2.282
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 2.394
     - 2.394
     - 2.548
     - 2.301
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 2.419
     - 2.419
     - 2.575
     - 2.320
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 2.352
     - 2.353
     - 2.505
     - 2.252
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 2.641
     - 2.642
     - 2.808
     - 2.523
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 2.544
     - 2.544
     - 2.706
     - 2.442
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 2.332
     - 2.333
     - 2.484
     - 2.236
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 2.691
     - 2.692
     - 2.862
     - 2.504
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 2.213
     - 2.213
     - 2.359
     - 2.090
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 1.323
     - 1.323
     - 1.288
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 1.337
     - 1.337
     - 1.302
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.521
     - 1.521
     - 1.632
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.653
     - 1.653
     - 1.771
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
     - -0.512
     - -0.512
     - -0.460
     -
   * - ``adc_valid``
     - setup
     - clk_adc
     - -0.321
     - -0.321
     - -0.280
     -
   * - ``s_axi_araddr[8]``
     - setup
     - scan_clk
     - -0.322
     - -0.322
     - -0.244
     -
   * - ``s_axi_arvalid``
     - setup
     - scan_clk
     - -0.701
     - -0.701
     - -0.635
     -
   * - ``s_axi_awaddr[0]``
     - setup
     - scan_clk
     - -0.241
     - -0.241
     - -0.180
     -
   * - ``s_axi_awvalid``
     - setup
     - scan_clk
     - -0.181
     - -0.181
     - -0.097
     -
   * - ``s_axi_bready``
     - setup
     - scan_clk
     - -0.556
     - -0.556
     - -0.489
     -
   * - ``s_axi_rready``
     - setup
     - scan_clk
     - -0.450
     - -0.450
     - -0.380
     -
   * - ``s_axi_wdata[10]``
     - setup
     - scan_clk
     - -0.678
     - -0.678
     - -0.617
     -
   * - ``s_axi_wvalid``
     - setup
     - scan_clk
     - -0.420
     - -0.420
     - -0.346
     -
   * - ``sta_pps``
     - setup
     - clk_dsp
     - -0.594
     - -0.594
     - -0.537
     -
   * - ``sta_time[24]``
     - setup
     - clk_dsp
     - -0.431
     - -0.431
     - -0.368
     -
   * - ``adc_data[22]``
     - hold
     - clk_adc
     - 0.582
     - 0.582
     - 0.658
     -
   * - ``adc_valid``
     - hold
     - clk_adc
     - 0.510
     - 0.510
     - 0.593
     -
   * - ``s_axi_araddr[0]``
     - hold
     - scan_clk
     - 0.787
     - 0.787
     - 0.862
     -
   * - ``s_axi_arvalid``
     - hold
     - scan_clk
     - 0.836
     - 0.836
     - 0.908
     -
   * - ``s_axi_awaddr[2]``
     - hold
     - scan_clk
     - 0.865
     - 0.865
     - 0.940
     -
   * - ``s_axi_awvalid``
     - hold
     - scan_clk
     - 0.554
     - 0.554
     - 0.646
     -
   * - ``s_axi_bready``
     - hold
     - scan_clk
     - 0.802
     - 0.802
     - 0.879
     -
   * - ``s_axi_rready``
     - hold
     - scan_clk
     - 0.698
     - 0.698
     - 0.782
     -
   * - ``s_axi_wdata[20]``
     - hold
     - scan_clk
     - 0.740
     - 0.740
     - 0.825
     -
   * - ``s_axi_wvalid``
     - hold
     - scan_clk
     - 0.793
     - 0.793
     - 0.871
     -
   * - ``sta_pps``
     - hold
     - clk_dsp
     - 0.632
     - 0.632
     - 0.717
     -
   * - ``sta_time[46]``
     - hold
     - clk_dsp
     - 0.675
     - 0.675
     - 0.758
     -
   * - ``out_data[25]``
     - output late
     - clk_dsp
     - 1.373
     - 1.374
     - 1.464
     - 1.310
   * - ``out_valid``
     - output late
     - clk_dsp
     - 1.489
     - 1.489
     - 1.585
     - 1.409
   * - ``s_axi_arready``
     - output late
     - scan_clk
     - 1.631
     - 1.632
     - 1.734
     - 1.567
   * - ``s_axi_awready``
     - output late
     - scan_clk
     - 1.700
     - 1.701
     - 1.807
     - 1.634
   * - ``s_axi_bresp[1]``
     - output late
     - scan_clk
     - 1.599
     - 1.600
     - 1.700
     - 1.535
   * - ``s_axi_bvalid``
     - output late
     - scan_clk
     - 1.609
     - 1.610
     - 1.711
     - 1.547
   * - ``s_axi_rdata[2]``
     - output late
     - scan_clk
     - 1.618
     - 1.619
     - 1.720
     - 1.551
   * - ``s_axi_rresp[1]``
     - output late
     - scan_clk
     - 1.579
     - 1.580
     - 1.680
     - 1.514
   * - ``s_axi_rvalid``
     - output late
     - scan_clk
     - 1.749
     - 1.750
     - 1.858
     - 1.675
   * - ``s_axi_wready``
     - output late
     - scan_clk
     - 1.699
     - 1.700
     - 1.805
     - 1.632
   * - ``scan_out[0]``
     - output late
     - clk_adc (unconstrained)
     - 1.561
     - 1.561
     - 1.660
     - 1.499
   * - ``scan_out[4]``
     - output late
     - clk_dsp (unconstrained)
     - 1.789
     - 1.790
     - 1.900
     - 1.677
   * - ``scan_out[2]``
     - output late
     - scan_clk
     - 1.468
     - 1.469
     - 1.563
     - 1.393
   * - ``clk_adc``
     - insertion min
     - clk_adc
     - 0.904
     - 0.904
     - 0.878
     -
   * - ``clk_dsp``
     - insertion min
     - clk_dsp
     - 0.912
     - 0.912
     - 0.886
     -
   * - ``clk_adc``
     - insertion max
     - clk_adc
     - 1.072
     - 1.072
     - 1.146
     -
   * - ``clk_dsp``
     - insertion max
     - clk_dsp
     - 1.139
     - 1.139
     - 1.217
     -
