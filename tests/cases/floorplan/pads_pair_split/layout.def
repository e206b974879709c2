VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
COMPONENTS 97 ;
    - u_pad_bist_en sg13g2_IOPadIn + FIXED ( 140000 1636000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 140000 2161000 ) FW ;
    - u_pad_ds1_clk_0 sg13g2_IOPadOut30mA + FIXED ( 140000 2249000 ) FW ;
    - u_pad_ds1_clk_1 sg13g2_IOPadOut30mA + FIXED ( 411000 2420000 ) FS ;
    - u_pad_ds1_clk_10 sg13g2_IOPadOut30mA + FIXED ( 2161000 2420000 ) FS ;
    - u_pad_ds1_clk_11 sg13g2_IOPadOut30mA + FIXED ( 2420000 2254000 ) W ;
    - u_pad_ds1_clk_12 sg13g2_IOPadOut30mA + FIXED ( 2420000 2086000 ) W ;
    - u_pad_ds1_clk_13 sg13g2_IOPadOut30mA + FIXED ( 2420000 1918000 ) W ;
    - u_pad_ds1_clk_14 sg13g2_IOPadOut30mA + FIXED ( 2420000 658000 ) W ;
    - u_pad_ds1_clk_15 sg13g2_IOPadOut30mA + FIXED ( 2420000 490000 ) W ;
    - u_pad_ds1_clk_16 sg13g2_IOPadOut30mA + FIXED ( 2420000 322000 ) W ;
    - u_pad_ds1_clk_17 sg13g2_IOPadOut30mA + FIXED ( 2249000 140000 ) N ;
    - u_pad_ds1_clk_18 sg13g2_IOPadOut30mA + FIXED ( 2074000 140000 ) N ;
    - u_pad_ds1_clk_19 sg13g2_IOPadOut30mA + FIXED ( 1899000 140000 ) N ;
    - u_pad_ds1_clk_2 sg13g2_IOPadOut30mA + FIXED ( 586000 2420000 ) FS ;
    - u_pad_ds1_clk_20 sg13g2_IOPadOut30mA + FIXED ( 1724000 140000 ) N ;
    - u_pad_ds1_clk_21 sg13g2_IOPadOut30mA + FIXED ( 1549000 140000 ) N ;
    - u_pad_ds1_clk_22 sg13g2_IOPadOut30mA + FIXED ( 1199000 140000 ) N ;
    - u_pad_ds1_clk_23 sg13g2_IOPadOut30mA + FIXED ( 1024000 140000 ) N ;
    - u_pad_ds1_clk_24 sg13g2_IOPadOut30mA + FIXED ( 849000 140000 ) N ;
    - u_pad_ds1_clk_25 sg13g2_IOPadOut30mA + FIXED ( 674000 140000 ) N ;
    - u_pad_ds1_clk_26 sg13g2_IOPadOut30mA + FIXED ( 499000 140000 ) N ;
    - u_pad_ds1_clk_27 sg13g2_IOPadOut30mA + FIXED ( 140000 324000 ) FW ;
    - u_pad_ds1_clk_3 sg13g2_IOPadOut30mA + FIXED ( 761000 2420000 ) FS ;
    - u_pad_ds1_clk_4 sg13g2_IOPadOut30mA + FIXED ( 936000 2420000 ) FS ;
    - u_pad_ds1_clk_5 sg13g2_IOPadOut30mA + FIXED ( 1199000 2420000 ) FS ;
    - u_pad_ds1_clk_6 sg13g2_IOPadOut30mA + FIXED ( 1461000 2420000 ) FS ;
    - u_pad_ds1_clk_7 sg13g2_IOPadOut30mA + FIXED ( 1636000 2420000 ) FS ;
    - u_pad_ds1_clk_8 sg13g2_IOPadOut30mA + FIXED ( 1811000 2420000 ) FS ;
    - u_pad_ds1_clk_9 sg13g2_IOPadOut30mA + FIXED ( 1986000 2420000 ) FS ;
    - u_pad_ds1_data_0 sg13g2_IOPadOut30mA + FIXED ( 140000 2336000 ) FW ;
    - u_pad_ds1_data_1 sg13g2_IOPadOut30mA + FIXED ( 324000 2420000 ) FS ;
    - u_pad_ds1_data_10 sg13g2_IOPadOut30mA + FIXED ( 2074000 2420000 ) FS ;
    - u_pad_ds1_data_11 sg13g2_IOPadOut30mA + FIXED ( 2420000 2338000 ) W ;
    - u_pad_ds1_data_12 sg13g2_IOPadOut30mA + FIXED ( 2420000 2170000 ) W ;
    - u_pad_ds1_data_13 sg13g2_IOPadOut30mA + FIXED ( 2420000 2002000 ) W ;
    - u_pad_ds1_data_14 sg13g2_IOPadOut30mA + FIXED ( 2420000 742000 ) W ;
    - u_pad_ds1_data_15 sg13g2_IOPadOut30mA + FIXED ( 2420000 574000 ) W ;
    - u_pad_ds1_data_16 sg13g2_IOPadOut30mA + FIXED ( 2420000 406000 ) W ;
    - u_pad_ds1_data_17 sg13g2_IOPadOut30mA + FIXED ( 2336000 140000 ) N ;
    - u_pad_ds1_data_18 sg13g2_IOPadOut30mA + FIXED ( 2161000 140000 ) N ;
    - u_pad_ds1_data_19 sg13g2_IOPadOut30mA + FIXED ( 1986000 140000 ) N ;
    - u_pad_ds1_data_2 sg13g2_IOPadOut30mA + FIXED ( 499000 2420000 ) FS ;
    - u_pad_ds1_data_20 sg13g2_IOPadOut30mA + FIXED ( 1811000 140000 ) N ;
    - u_pad_ds1_data_21 sg13g2_IOPadOut30mA + FIXED ( 1636000 140000 ) N ;
    - u_pad_ds1_data_22 sg13g2_IOPadOut30mA + FIXED ( 1286000 140000 ) N ;
    - u_pad_ds1_data_23 sg13g2_IOPadOut30mA + FIXED ( 1111000 140000 ) N ;
    - u_pad_ds1_data_24 sg13g2_IOPadOut30mA + FIXED ( 936000 140000 ) N ;
    - u_pad_ds1_data_25 sg13g2_IOPadOut30mA + FIXED ( 761000 140000 ) N ;
    - u_pad_ds1_data_26 sg13g2_IOPadOut30mA + FIXED ( 586000 140000 ) N ;
    - u_pad_ds1_data_27 sg13g2_IOPadOut30mA + FIXED ( 140000 411000 ) FW ;
    - u_pad_ds1_data_3 sg13g2_IOPadOut30mA + FIXED ( 674000 2420000 ) FS ;
    - u_pad_ds1_data_4 sg13g2_IOPadOut30mA + FIXED ( 849000 2420000 ) FS ;
    - u_pad_ds1_data_5 sg13g2_IOPadOut30mA + FIXED ( 1024000 2420000 ) FS ;
    - u_pad_ds1_data_6 sg13g2_IOPadOut30mA + FIXED ( 1374000 2420000 ) FS ;
    - u_pad_ds1_data_7 sg13g2_IOPadOut30mA + FIXED ( 1549000 2420000 ) FS ;
    - u_pad_ds1_data_8 sg13g2_IOPadOut30mA + FIXED ( 1724000 2420000 ) FS ;
    - u_pad_ds1_data_9 sg13g2_IOPadOut30mA + FIXED ( 1899000 2420000 ) FS ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 2249000 2420000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 411000 140000 ) N ;
    - u_pad_iovss_north sg13g2_IOPadIOVss + FIXED ( 2336000 2420000 ) FS ;
    - u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 324000 140000 ) N ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 140000 2074000 ) FW ;
    - u_pad_rx_c1j1v1 sg13g2_IOPadIn + FIXED ( 140000 499000 ) FW ;
    - u_pad_rx_clk sg13g2_IOPadIn + FIXED ( 140000 1549000 ) FW ;
    - u_pad_rx_data_0 sg13g2_IOPadIn + FIXED ( 140000 849000 ) FW ;
    - u_pad_rx_data_1 sg13g2_IOPadIn + FIXED ( 140000 936000 ) FW ;
    - u_pad_rx_data_2 sg13g2_IOPadIn + FIXED ( 140000 1024000 ) FW ;
    - u_pad_rx_data_3 sg13g2_IOPadIn + FIXED ( 140000 1111000 ) FW ;
    - u_pad_rx_data_4 sg13g2_IOPadIn + FIXED ( 140000 1199000 ) FW ;
    - u_pad_rx_data_5 sg13g2_IOPadIn + FIXED ( 140000 1286000 ) FW ;
    - u_pad_rx_data_6 sg13g2_IOPadIn + FIXED ( 140000 1374000 ) FW ;
    - u_pad_rx_data_7 sg13g2_IOPadIn + FIXED ( 140000 1461000 ) FW ;
    - u_pad_rx_spe sg13g2_IOPadIn + FIXED ( 140000 586000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 140000 1724000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 140000 1986000 ) FW ;
    - u_pad_tx_c1j1v1 sg13g2_IOPadOut30mA + FIXED ( 2420000 826000 ) W ;
    - u_pad_tx_clk sg13g2_IOPadIn + FIXED ( 2420000 1834000 ) W ;
    - u_pad_tx_data_0 sg13g2_IOPadOut30mA + FIXED ( 2420000 994000 ) W ;
    - u_pad_tx_data_1 sg13g2_IOPadOut30mA + FIXED ( 2420000 1078000 ) W ;
    - u_pad_tx_data_2 sg13g2_IOPadOut30mA + FIXED ( 2420000 1162000 ) W ;
    - u_pad_tx_data_3 sg13g2_IOPadOut30mA + FIXED ( 2420000 1246000 ) W ;
    - u_pad_tx_data_4 sg13g2_IOPadOut30mA + FIXED ( 2420000 1498000 ) W ;
    - u_pad_tx_data_5 sg13g2_IOPadOut30mA + FIXED ( 2420000 1582000 ) W ;
    - u_pad_tx_data_6 sg13g2_IOPadOut30mA + FIXED ( 2420000 1666000 ) W ;
    - u_pad_tx_data_7 sg13g2_IOPadOut30mA + FIXED ( 2420000 1750000 ) W ;
    - u_pad_tx_spe sg13g2_IOPadOut30mA + FIXED ( 2420000 910000 ) W ;
    - u_pad_vdd_east0 sg13g2_IOPadVdd + FIXED ( 2420000 1414000 ) W ;
    - u_pad_vdd_north0 sg13g2_IOPadVdd + FIXED ( 1111000 2420000 ) FS ;
    - u_pad_vdd_south0 sg13g2_IOPadVdd + FIXED ( 1461000 140000 ) N ;
    - u_pad_vdd_west0 sg13g2_IOPadVdd + FIXED ( 140000 1899000 ) FW ;
    - u_pad_vdd_west1 sg13g2_IOPadVdd + FIXED ( 140000 761000 ) FW ;
    - u_pad_vss_east0 sg13g2_IOPadVss + FIXED ( 2420000 1330000 ) W ;
    - u_pad_vss_north0 sg13g2_IOPadVss + FIXED ( 1286000 2420000 ) FS ;
    - u_pad_vss_south0 sg13g2_IOPadVss + FIXED ( 1374000 140000 ) N ;
    - u_pad_vss_west0 sg13g2_IOPadVss + FIXED ( 140000 1811000 ) FW ;
    - u_pad_vss_west1 sg13g2_IOPadVss + FIXED ( 140000 674000 ) FW ;
END COMPONENTS
END DESIGN
