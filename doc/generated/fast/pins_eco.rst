..  ===========================================================================
..  pins_eco.rst : edge pins of the ECO revision
..  ===========================================================================
..  Generated from build/fast/eco/6_final.def by:
..  python3 scripts/pin_table.py --def build/fast/eco/6_final.def --title 'ECO revision' --out doc/generated/fast/pins_eco.rst
..  Edit the layout or the script, not this file.

The pins of the ECO revision are read from its routed DEF. Each
coordinate is the centre of the pin shape in um, from the lower-left
corner of the 3552.58 x 1185.92 um outline, with the block placed R0.

The pins of each edge are counted in the following table.

=====  ====  =====  ========================
Edge   Pins  Layer  Span along the edge (um)
=====  ====  =====  ========================
north  17    met2   2967.690 to 2975.050
south  0     none   none
east   15    met3   15.300 to 194.820
west   136   met3   562.700 to 654.500
=====  ====  =====  ========================

The pins of the north edge are listed in the following table, west to east.

=============  =====  ========  ========  =========
Pin            Layer  x (um)    y (um)    Direction
=============  =====  ========  ========  =========
``ddc_valid``  met2   2967.690  1185.678  input
``ddc_i[7]``   met2   2968.150  1185.678  input
``ddc_i[6]``   met2   2968.610  1185.678  input
``ddc_i[5]``   met2   2969.070  1185.678  input
``ddc_i[4]``   met2   2969.530  1185.678  input
``ddc_i[3]``   met2   2969.990  1185.678  input
``ddc_i[2]``   met2   2970.450  1185.678  input
``ddc_i[1]``   met2   2970.910  1185.678  input
``ddc_i[0]``   met2   2971.370  1185.678  input
``ddc_q[7]``   met2   2971.830  1185.678  input
``ddc_q[6]``   met2   2972.290  1185.678  input
``ddc_q[5]``   met2   2972.750  1185.678  input
``ddc_q[4]``   met2   2973.210  1185.678  input
``ddc_q[3]``   met2   2973.670  1185.678  input
``ddc_q[2]``   met2   2974.130  1185.678  input
``ddc_q[1]``   met2   2974.590  1185.678  input
``ddc_q[0]``   met2   2975.050  1185.678  input
=============  =====  ========  ========  =========

The south edge has no pins in the ECO revision.

The pins of the east edge are listed in the following table, south to north.

====================  =====  ========  =======  =========
Pin                   Layer  x (um)    y (um)   Direction
====================  =====  ========  =======  =========
``sym_carrier_lock``  met3   3552.180  15.300   output
``sym_timing_lock``   met3   3552.180  27.540   output
``sym_valid``         met3   3552.180  40.460   output
``sym_i[5]``          met3   3552.180  53.380   output
``sym_i[4]``          met3   3552.180  66.300   output
``sym_i[3]``          met3   3552.180  79.220   output
``sym_i[2]``          met3   3552.180  92.140   output
``sym_i[1]``          met3   3552.180  105.060  output
``sym_i[0]``          met3   3552.180  117.980  output
``sym_q[5]``          met3   3552.180  130.900  output
``sym_q[4]``          met3   3552.180  143.820  output
``sym_q[3]``          met3   3552.180  156.740  output
``sym_q[2]``          met3   3552.180  168.980  output
``sym_q[1]``          met3   3552.180  181.900  output
``sym_q[0]``          met3   3552.180  194.820  output
====================  =====  ========  =======  =========

The pins of the west edge are listed in the following table, south to north.

====================  =====  ======  =======  =========
Pin                   Layer  x (um)  y (um)   Direction
====================  =====  ======  =======  =========
``s_axi_awaddr[11]``  met3   0.400   562.700  input
``s_axi_awaddr[10]``  met3   0.400   563.380  input
``s_axi_awaddr[9]``   met3   0.400   564.060  input
``s_axi_awaddr[8]``   met3   0.400   564.740  input
``s_axi_awaddr[7]``   met3   0.400   565.420  input
``s_axi_awaddr[6]``   met3   0.400   566.100  input
``s_axi_awaddr[5]``   met3   0.400   566.780  input
``s_axi_awaddr[4]``   met3   0.400   567.460  input
``s_axi_awaddr[3]``   met3   0.400   568.140  input
``s_axi_awaddr[2]``   met3   0.400   568.820  input
``s_axi_awaddr[1]``   met3   0.400   569.500  input
``s_axi_awaddr[0]``   met3   0.400   570.180  input
``s_axi_awprot[2]``   met3   0.400   570.860  input
``s_axi_awprot[1]``   met3   0.400   571.540  input
``s_axi_awprot[0]``   met3   0.400   572.220  input
``s_axi_awvalid``     met3   0.400   572.900  input
``s_axi_awready``     met3   0.400   573.580  output
``s_axi_wdata[31]``   met3   0.400   574.260  input
``s_axi_wdata[30]``   met3   0.400   574.940  input
``s_axi_wdata[29]``   met3   0.400   575.620  input
``s_axi_wdata[28]``   met3   0.400   576.300  input
``s_axi_wdata[27]``   met3   0.400   576.980  input
``s_axi_wdata[26]``   met3   0.400   577.660  input
``s_axi_wdata[25]``   met3   0.400   578.340  input
``s_axi_wdata[24]``   met3   0.400   579.020  input
``s_axi_wdata[23]``   met3   0.400   579.700  input
``s_axi_wdata[22]``   met3   0.400   580.380  input
``s_axi_wdata[21]``   met3   0.400   581.060  input
``s_axi_wdata[20]``   met3   0.400   581.740  input
``s_axi_wdata[19]``   met3   0.400   582.420  input
``s_axi_wdata[18]``   met3   0.400   583.100  input
``s_axi_wdata[17]``   met3   0.400   583.780  input
``s_axi_wdata[16]``   met3   0.400   584.460  input
``s_axi_wdata[15]``   met3   0.400   585.140  input
``s_axi_wdata[14]``   met3   0.400   585.820  input
``s_axi_wdata[13]``   met3   0.400   586.500  input
``s_axi_wdata[12]``   met3   0.400   587.180  input
``s_axi_wdata[11]``   met3   0.400   587.860  input
``s_axi_wdata[10]``   met3   0.400   588.540  input
``s_axi_wdata[9]``    met3   0.400   589.220  input
``s_axi_wdata[8]``    met3   0.400   589.900  input
``s_axi_wdata[7]``    met3   0.400   590.580  input
``s_axi_wdata[6]``    met3   0.400   591.260  input
``s_axi_wdata[5]``    met3   0.400   591.940  input
``s_axi_wdata[4]``    met3   0.400   592.620  input
``s_axi_wdata[3]``    met3   0.400   593.300  input
``s_axi_wdata[2]``    met3   0.400   593.980  input
``s_axi_wdata[1]``    met3   0.400   594.660  input
``s_axi_wdata[0]``    met3   0.400   595.340  input
``s_axi_wstrb[3]``    met3   0.400   596.020  input
``s_axi_wstrb[2]``    met3   0.400   596.700  input
``s_axi_wstrb[1]``    met3   0.400   597.380  input
``s_axi_wstrb[0]``    met3   0.400   598.060  input
``s_axi_wvalid``      met3   0.400   598.740  input
``s_axi_wready``      met3   0.400   599.420  output
``s_axi_bresp[1]``    met3   0.400   600.100  output
``s_axi_bresp[0]``    met3   0.400   600.780  output
``s_axi_bvalid``      met3   0.400   601.460  output
``s_axi_bready``      met3   0.400   602.140  input
``scan_in[7]``        met3   0.400   602.820  input
``scan_in[6]``        met3   0.400   603.500  input
``scan_in[5]``        met3   0.400   604.180  input
``scan_in[4]``        met3   0.400   604.860  input
``scan_in[3]``        met3   0.400   605.540  input
``scan_in[2]``        met3   0.400   606.220  input
``scan_in[1]``        met3   0.400   606.900  input
``scan_in[0]``        met3   0.400   607.580  input
``core_rst_n``        met3   0.400   608.260  input
``axi_aresetn``       met3   0.400   608.940  input
``core_clk``          met3   0.400   609.620  input
``axi_aclk``          met3   0.400   610.300  input
``ddc_clk``           met3   0.400   610.980  input
``ddc_rst_n``         met3   0.400   611.660  input
``test_mode``         met3   0.400   612.340  input
``scan_en``           met3   0.400   613.020  input
``scan_out[7]``       met3   0.400   613.700  output
``scan_out[6]``       met3   0.400   614.380  output
``scan_out[5]``       met3   0.400   615.060  output
``scan_out[4]``       met3   0.400   615.740  output
``scan_out[3]``       met3   0.400   616.420  output
``scan_out[2]``       met3   0.400   617.100  output
``scan_out[1]``       met3   0.400   617.780  output
``scan_out[0]``       met3   0.400   618.460  output
``s_axi_araddr[11]``  met3   0.400   619.140  input
``s_axi_araddr[10]``  met3   0.400   619.820  input
``s_axi_araddr[9]``   met3   0.400   620.500  input
``s_axi_araddr[8]``   met3   0.400   621.180  input
``s_axi_araddr[7]``   met3   0.400   621.860  input
``s_axi_araddr[6]``   met3   0.400   622.540  input
``s_axi_araddr[5]``   met3   0.400   623.220  input
``s_axi_araddr[4]``   met3   0.400   623.900  input
``s_axi_araddr[3]``   met3   0.400   624.580  input
``s_axi_araddr[2]``   met3   0.400   625.260  input
``s_axi_araddr[1]``   met3   0.400   625.940  input
``s_axi_araddr[0]``   met3   0.400   626.620  input
``s_axi_arprot[2]``   met3   0.400   627.300  input
``s_axi_arprot[1]``   met3   0.400   627.980  input
``s_axi_arprot[0]``   met3   0.400   628.660  input
``s_axi_arvalid``     met3   0.400   629.340  input
``s_axi_arready``     met3   0.400   630.020  output
``s_axi_rdata[31]``   met3   0.400   630.700  output
``s_axi_rdata[30]``   met3   0.400   631.380  output
``s_axi_rdata[29]``   met3   0.400   632.060  output
``s_axi_rdata[28]``   met3   0.400   632.740  output
``s_axi_rdata[27]``   met3   0.400   633.420  output
``s_axi_rdata[26]``   met3   0.400   634.100  output
``s_axi_rdata[25]``   met3   0.400   634.780  output
``s_axi_rdata[24]``   met3   0.400   635.460  output
``s_axi_rdata[23]``   met3   0.400   636.140  output
``s_axi_rdata[22]``   met3   0.400   636.820  output
``s_axi_rdata[21]``   met3   0.400   637.500  output
``s_axi_rdata[20]``   met3   0.400   638.180  output
``s_axi_rdata[19]``   met3   0.400   638.860  output
``s_axi_rdata[18]``   met3   0.400   639.540  output
``s_axi_rdata[17]``   met3   0.400   640.220  output
``s_axi_rdata[16]``   met3   0.400   640.900  output
``s_axi_rdata[15]``   met3   0.400   641.580  output
``s_axi_rdata[14]``   met3   0.400   642.260  output
``s_axi_rdata[13]``   met3   0.400   642.940  output
``s_axi_rdata[12]``   met3   0.400   643.620  output
``s_axi_rdata[11]``   met3   0.400   644.300  output
``s_axi_rdata[10]``   met3   0.400   644.980  output
``s_axi_rdata[9]``    met3   0.400   645.660  output
``s_axi_rdata[8]``    met3   0.400   646.340  output
``s_axi_rdata[7]``    met3   0.400   647.020  output
``s_axi_rdata[6]``    met3   0.400   647.700  output
``s_axi_rdata[5]``    met3   0.400   648.380  output
``s_axi_rdata[4]``    met3   0.400   649.060  output
``s_axi_rdata[3]``    met3   0.400   649.740  output
``s_axi_rdata[2]``    met3   0.400   650.420  output
``s_axi_rdata[1]``    met3   0.400   651.100  output
``s_axi_rdata[0]``    met3   0.400   651.780  output
``s_axi_rresp[1]``    met3   0.400   652.460  output
``s_axi_rresp[0]``    met3   0.400   653.140  output
``s_axi_rvalid``      met3   0.400   653.820  output
``s_axi_rready``      met3   0.400   654.500  input
====================  =====  ======  =======  =========

The supply pins are listed in the following table. The centres are those of
the first and last strap, and the extent runs along the straps.

=======  =====  ==========  ======  ==========  ==========  =================  ================  =================
Pin      Layer  Runs        Straps  Width (um)  Pitch (um)  First centre (um)  Last centre (um)  Extent (um)
=======  =====  ==========  ======  ==========  ==========  =================  ================  =================
``VDD``  met5   horizontal  42      1.600       27.200      38.080             1153.280          0.000 to 3552.580
``VSS``  met5   horizontal  43      1.600       27.200      24.480             1166.880          0.000 to 3552.580
=======  =====  ==========  ======  ==========  ==========  =================  ================  =================
