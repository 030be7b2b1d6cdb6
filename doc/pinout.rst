Pinout
======

The die is 2,599 x 2,599 um with 78 pads, 22 on the west side, 21 on the east, 18 on the north
and 17 on the south. The origin is the die's southwest corner, and x and y are the centres of
the bond pads in um.

This page is generated from the final DEF and the hand-off SDC of each mode by
scripts/gen_pinout.py (make pinout), so it is never edited by hand.

The clock column gives the clock that times each port in the written constraints, with the modes
in parentheses where they differ. Signal pads drive and receive on the I/O supply and take their
core side from VDD.

West side, south to north
-------------------------

.. csv-table::
   :header: "#", "instance", "pad cell", "signal", "direction", "clock", "supply", "x", "y"

   "1", "pad_vdd_west0", "sg13g2_IOPadVdd", "VDD", "supply", "", "VDD", "105.0", "365.0"
   "2", "pad_vss_west0", "sg13g2_IOPadVss", "VSS", "supply", "", "VSS", "105.0", "454.0"
   "3", "pad_adc_rst_n", "sg13g2_IOPadIn", "``adc_rst_n``", "input", "asynchronous into ``adc_clk`` (func, mbist), asynchronous into ``clk`` (shift)", "IOVDD, VDD", "105.0", "543.0"
   "4", "pad_adc_q_0", "sg13g2_IOPadIn", "``adc_q[0]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "632.0"
   "5", "pad_adc_q_1", "sg13g2_IOPadIn", "``adc_q[1]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "721.0"
   "6", "pad_adc_q_2", "sg13g2_IOPadIn", "``adc_q[2]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "810.0"
   "7", "pad_adc_q_3", "sg13g2_IOPadIn", "``adc_q[3]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "899.0"
   "8", "pad_adc_q_4", "sg13g2_IOPadIn", "``adc_q[4]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "988.0"
   "9", "pad_adc_q_5", "sg13g2_IOPadIn", "``adc_q[5]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1077.0"
   "10", "pad_adc_q_6", "sg13g2_IOPadIn", "``adc_q[6]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1166.0"
   "11", "pad_adc_q_7", "sg13g2_IOPadIn", "``adc_q[7]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1255.0"
   "12", "pad_adc_clk", "sg13g2_IOPadIn", "``adc_clk``", "input", "clock ``adc_clk``", "IOVDD, VDD", "105.0", "1344.0"
   "13", "pad_adc_i_0", "sg13g2_IOPadIn", "``adc_i[0]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1433.0"
   "14", "pad_adc_i_1", "sg13g2_IOPadIn", "``adc_i[1]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1522.0"
   "15", "pad_adc_i_2", "sg13g2_IOPadIn", "``adc_i[2]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1611.0"
   "16", "pad_adc_i_3", "sg13g2_IOPadIn", "``adc_i[3]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1700.0"
   "17", "pad_adc_i_4", "sg13g2_IOPadIn", "``adc_i[4]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1789.0"
   "18", "pad_adc_i_5", "sg13g2_IOPadIn", "``adc_i[5]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1878.0"
   "19", "pad_adc_i_6", "sg13g2_IOPadIn", "``adc_i[6]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "1967.0"
   "20", "pad_adc_i_7", "sg13g2_IOPadIn", "``adc_i[7]``", "input", "``adc_clk`` (func, mbist), ``clk`` (shift)", "IOVDD, VDD", "105.0", "2056.0"
   "21", "pad_vdd_west1", "sg13g2_IOPadVdd", "VDD", "supply", "", "VDD", "105.0", "2145.0"
   "22", "pad_vss_west1", "sg13g2_IOPadVss", "VSS", "supply", "", "VSS", "105.0", "2234.0"

East side, south to north
-------------------------

.. csv-table::
   :header: "#", "instance", "pad cell", "signal", "direction", "clock", "supply", "x", "y"

   "1", "pad_mod_tx_en", "sg13g2_IOPadOut16mA", "``mod_tx_en``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "365.0"
   "2", "pad_mod_valid", "sg13g2_IOPadOut16mA", "``mod_valid``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "454.0"
   "3", "pad_mod_sym_0", "sg13g2_IOPadOut16mA", "``mod_sym[0]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "543.0"
   "4", "pad_mod_sym_1", "sg13g2_IOPadOut16mA", "``mod_sym[1]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "632.0"
   "5", "pad_mod_sym_2", "sg13g2_IOPadOut16mA", "``mod_sym[2]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "721.0"
   "6", "pad_mod_sym_3", "sg13g2_IOPadOut16mA", "``mod_sym[3]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "810.0"
   "7", "pad_mod_clk", "sg13g2_IOPadOut16mA", "``mod_clk``", "output", "forwarded clock ``mod_clk``, ``clk`` / 2", "IOVDD, VDD", "2494.0", "899.0"
   "8", "pad_mod_sym_4", "sg13g2_IOPadOut16mA", "``mod_sym[4]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "988.0"
   "9", "pad_mod_sym_5", "sg13g2_IOPadOut16mA", "``mod_sym[5]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "1077.0"
   "10", "pad_mod_sym_6", "sg13g2_IOPadOut16mA", "``mod_sym[6]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "1166.0"
   "11", "pad_mod_sym_7", "sg13g2_IOPadOut16mA", "``mod_sym[7]``", "output", "``mod_clk``", "IOVDD, VDD", "2494.0", "1255.0"
   "12", "pad_vdd_east", "sg13g2_IOPadVdd", "VDD", "supply", "", "VDD", "2494.0", "1348.0"
   "13", "pad_vss_east", "sg13g2_IOPadVss", "VSS", "supply", "", "VSS", "2494.0", "1446.0"
   "14", "pad_host_tx_data_0", "sg13g2_IOPadOut16mA", "``host_tx_data[0]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "1544.0"
   "15", "pad_host_tx_data_1", "sg13g2_IOPadOut16mA", "``host_tx_data[1]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "1642.0"
   "16", "pad_host_tx_data_2", "sg13g2_IOPadOut16mA", "``host_tx_data[2]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "1740.0"
   "17", "pad_host_tx_data_3", "sg13g2_IOPadOut16mA", "``host_tx_data[3]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "1838.0"
   "18", "pad_host_tx_data_4", "sg13g2_IOPadOut16mA", "``host_tx_data[4]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "1936.0"
   "19", "pad_host_tx_data_5", "sg13g2_IOPadOut16mA", "``host_tx_data[5]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "2034.0"
   "20", "pad_host_tx_data_6", "sg13g2_IOPadOut16mA", "``host_tx_data[6]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "2132.0"
   "21", "pad_host_tx_data_7", "sg13g2_IOPadOut16mA", "``host_tx_data[7]``", "output", "``host_clk``", "IOVDD, VDD", "2494.0", "2230.0"

North side, west to east
------------------------

.. csv-table::
   :header: "#", "instance", "pad cell", "signal", "direction", "clock", "supply", "x", "y"

   "1", "pad_slot_pulse", "sg13g2_IOPadIn", "``slot_pulse``", "input", "asynchronous into ``clk``", "IOVDD, VDD", "374.0", "2494.0"
   "2", "pad_host_rx_valid", "sg13g2_IOPadIn", "``host_rx_valid``", "input", "``host_clk``", "IOVDD, VDD", "483.0", "2494.0"
   "3", "pad_host_rx_ready", "sg13g2_IOPadOut16mA", "``host_rx_ready``", "output", "``host_clk``", "IOVDD, VDD", "592.0", "2494.0"
   "4", "pad_host_rx_data_0", "sg13g2_IOPadIn", "``host_rx_data[0]``", "input", "``host_clk``", "IOVDD, VDD", "701.0", "2494.0"
   "5", "pad_host_rx_data_1", "sg13g2_IOPadIn", "``host_rx_data[1]``", "input", "``host_clk``", "IOVDD, VDD", "810.0", "2494.0"
   "6", "pad_host_rx_data_2", "sg13g2_IOPadIn", "``host_rx_data[2]``", "input", "``host_clk``", "IOVDD, VDD", "919.0", "2494.0"
   "7", "pad_host_rx_data_3", "sg13g2_IOPadIn", "``host_rx_data[3]``", "input", "``host_clk``", "IOVDD, VDD", "1027.0", "2494.0"
   "8", "pad_vdd_north", "sg13g2_IOPadVdd", "VDD", "supply", "", "VDD", "1136.0", "2494.0"
   "9", "pad_vss_north", "sg13g2_IOPadVss", "VSS", "supply", "", "VSS", "1245.0", "2494.0"
   "10", "pad_host_clk", "sg13g2_IOPadOut16mA", "``host_clk``", "output", "forwarded clock ``host_clk``, ``clk`` / 4", "IOVDD, VDD", "1354.0", "2494.0"
   "11", "pad_iovdd_north", "sg13g2_IOPadIOVdd", "IOVDD", "supply", "", "IOVDD", "1463.0", "2494.0"
   "12", "pad_iovss_north", "sg13g2_IOPadIOVss", "IOVSS", "supply", "", "IOVSS", "1572.0", "2494.0"
   "13", "pad_host_rx_data_4", "sg13g2_IOPadIn", "``host_rx_data[4]``", "input", "``host_clk``", "IOVDD, VDD", "1680.0", "2494.0"
   "14", "pad_host_rx_data_5", "sg13g2_IOPadIn", "``host_rx_data[5]``", "input", "``host_clk``", "IOVDD, VDD", "1789.0", "2494.0"
   "15", "pad_host_rx_data_6", "sg13g2_IOPadIn", "``host_rx_data[6]``", "input", "``host_clk``", "IOVDD, VDD", "1898.0", "2494.0"
   "16", "pad_host_rx_data_7", "sg13g2_IOPadIn", "``host_rx_data[7]``", "input", "``host_clk``", "IOVDD, VDD", "2007.0", "2494.0"
   "17", "pad_host_tx_valid", "sg13g2_IOPadOut16mA", "``host_tx_valid``", "output", "``host_clk``", "IOVDD, VDD", "2116.0", "2494.0"
   "18", "pad_host_tx_ready", "sg13g2_IOPadIn", "``host_tx_ready``", "input", "``host_clk``", "IOVDD, VDD", "2225.0", "2494.0"

South side, west to east
------------------------

.. csv-table::
   :header: "#", "instance", "pad cell", "signal", "direction", "clock", "supply", "x", "y"

   "1", "pad_clk", "sg13g2_IOPadIn", "``clk``", "input", "clock ``clk``", "IOVDD, VDD", "378.0", "105.0"
   "2", "pad_rst_n", "sg13g2_IOPadIn", "``rst_n``", "input", "asynchronous into ``clk``", "IOVDD, VDD", "493.0", "105.0"
   "3", "pad_test_mode", "sg13g2_IOPadIn", "``test_mode``", "input", "held at 0 (func, mbist), held at 1 (shift)", "IOVDD, VDD", "608.0", "105.0"
   "4", "pad_scan_en", "sg13g2_IOPadIn", "``scan_en``", "input", "held at 0 (func, mbist), asynchronous into ``clk`` (shift)", "IOVDD, VDD", "723.0", "105.0"
   "5", "pad_scan_in_0", "sg13g2_IOPadIn", "``scan_in[0]``", "input", "``clk``", "IOVDD, VDD", "839.0", "105.0"
   "6", "pad_scan_in_1", "sg13g2_IOPadIn", "``scan_in[1]``", "input", "``clk``", "IOVDD, VDD", "954.0", "105.0"
   "7", "pad_vdd_south", "sg13g2_IOPadVdd", "VDD", "supply", "", "VDD", "1069.0", "105.0"
   "8", "pad_vss_south", "sg13g2_IOPadVss", "VSS", "supply", "", "VSS", "1184.0", "105.0"
   "9", "pad_iovdd_south", "sg13g2_IOPadIOVdd", "IOVDD", "supply", "", "IOVDD", "1300.0", "105.0"
   "10", "pad_iovss_south", "sg13g2_IOPadIOVss", "IOVSS", "supply", "", "IOVSS", "1415.0", "105.0"
   "11", "pad_scan_out_0", "sg13g2_IOPadOut16mA", "``scan_out[0]``", "output", "``clk``", "IOVDD, VDD", "1530.0", "105.0"
   "12", "pad_scan_out_1", "sg13g2_IOPadOut16mA", "``scan_out[1]``", "output", "``clk``", "IOVDD, VDD", "1645.0", "105.0"
   "13", "pad_tck", "sg13g2_IOPadIn", "``tck``", "input", "clock ``tck``", "IOVDD, VDD", "1760.0", "105.0"
   "14", "pad_tms", "sg13g2_IOPadIn", "``tms``", "input", "``tck``", "IOVDD, VDD", "1876.0", "105.0"
   "15", "pad_tdi", "sg13g2_IOPadIn", "``tdi``", "input", "``tck``", "IOVDD, VDD", "1991.0", "105.0"
   "16", "pad_tdo", "sg13g2_IOPadTriOut16mA", "``tdo``", "output, three-state", "``tck``", "IOVDD, VDD", "2106.0", "105.0"
   "17", "pad_trst_n", "sg13g2_IOPadIn", "``trst_n``", "input", "asynchronous into ``tck``", "IOVDD, VDD", "2221.0", "105.0"
