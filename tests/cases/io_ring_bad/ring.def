# I/O ring of the final DEF of layout run routing_10 (release 1.4), cut by scripts/io_ring_deck.py --cut
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ascolite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3019000 3019000 ) ;
COMPONENTS 397 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2699000 2699000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2699000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2699000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - IO_FILL_IO_EAST_0_0 sg13g2_Filler2000 + FIXED ( 2699000 320000 ) W ;
    - IO_FILL_IO_EAST_0_10 sg13g2_Filler1000 + FIXED ( 2699000 330000 ) W ;
    - IO_FILL_IO_EAST_10_0 sg13g2_Filler200 + FIXED ( 2699000 1144000 ) W ;
    - IO_FILL_IO_EAST_11_0 sg13g2_Filler200 + FIXED ( 2699000 1225000 ) W ;
    - IO_FILL_IO_EAST_12_0 sg13g2_Filler200 + FIXED ( 2699000 1306000 ) W ;
    - IO_FILL_IO_EAST_13_0 sg13g2_Filler200 + FIXED ( 2699000 1387000 ) W ;
    - IO_FILL_IO_EAST_14_0 sg13g2_Filler200 + FIXED ( 2699000 1468000 ) W ;
    - IO_FILL_IO_EAST_15_0 sg13g2_Filler200 + FIXED ( 2699000 1549000 ) W ;
    - IO_FILL_IO_EAST_16_0 sg13g2_Filler200 + FIXED ( 2699000 1630000 ) W ;
    - IO_FILL_IO_EAST_17_0 sg13g2_Filler200 + FIXED ( 2699000 1711000 ) W ;
    - IO_FILL_IO_EAST_18_0 sg13g2_Filler200 + FIXED ( 2699000 1792000 ) W ;
    - IO_FILL_IO_EAST_19_0 sg13g2_Filler200 + FIXED ( 2699000 1873000 ) W ;
    - IO_FILL_IO_EAST_1_0 sg13g2_Filler200 + FIXED ( 2699000 415000 ) W ;
    - IO_FILL_IO_EAST_20_0 sg13g2_Filler200 + FIXED ( 2699000 1954000 ) W ;
    - IO_FILL_IO_EAST_21_0 sg13g2_Filler200 + FIXED ( 2699000 2035000 ) W ;
    - IO_FILL_IO_EAST_22_0 sg13g2_Filler200 + FIXED ( 2699000 2116000 ) W ;
    - IO_FILL_IO_EAST_23_0 sg13g2_Filler200 + FIXED ( 2699000 2197000 ) W ;
    - IO_FILL_IO_EAST_24_0 sg13g2_Filler200 + FIXED ( 2699000 2278000 ) W ;
    - IO_FILL_IO_EAST_25_0 sg13g2_Filler200 + FIXED ( 2699000 2359000 ) W ;
    - IO_FILL_IO_EAST_26_0 sg13g2_Filler200 + FIXED ( 2699000 2440000 ) W ;
    - IO_FILL_IO_EAST_27_0 sg13g2_Filler200 + FIXED ( 2699000 2521000 ) W ;
    - IO_FILL_IO_EAST_28_0 sg13g2_Filler200 + FIXED ( 2699000 2602000 ) W ;
    - IO_FILL_IO_EAST_29_0 sg13g2_Filler2000 + FIXED ( 2699000 2683000 ) W ;
    - IO_FILL_IO_EAST_29_10 sg13g2_Filler1000 + FIXED ( 2699000 2693000 ) W ;
    - IO_FILL_IO_EAST_29_15 sg13g2_Filler200 + FIXED ( 2699000 2698000 ) W ;
    - IO_FILL_IO_EAST_2_0 sg13g2_Filler200 + FIXED ( 2699000 496000 ) W ;
    - IO_FILL_IO_EAST_3_0 sg13g2_Filler200 + FIXED ( 2699000 577000 ) W ;
    - IO_FILL_IO_EAST_4_0 sg13g2_Filler200 + FIXED ( 2699000 658000 ) W ;
    - IO_FILL_IO_EAST_5_0 sg13g2_Filler200 + FIXED ( 2699000 739000 ) W ;
    - IO_FILL_IO_EAST_6_0 sg13g2_Filler200 + FIXED ( 2699000 820000 ) W ;
    - IO_FILL_IO_EAST_7_0 sg13g2_Filler200 + FIXED ( 2699000 901000 ) W ;
    - IO_FILL_IO_EAST_8_0 sg13g2_Filler200 + FIXED ( 2699000 982000 ) W ;
    - IO_FILL_IO_EAST_9_0 sg13g2_Filler200 + FIXED ( 2699000 1063000 ) W ;
    - IO_FILL_IO_NORTH_0_0 sg13g2_Filler4000 + FIXED ( 320000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_0_20 sg13g2_Filler400 + FIXED ( 340000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_10_0 sg13g2_Filler2000 + FIXED ( 1304000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_10_10 sg13g2_Filler1000 + FIXED ( 1314000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_10_15 sg13g2_Filler400 + FIXED ( 1319000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_10_17 sg13g2_Filler200 + FIXED ( 1321000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_11_0 sg13g2_Filler2000 + FIXED ( 1402000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_11_10 sg13g2_Filler1000 + FIXED ( 1412000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_11_15 sg13g2_Filler400 + FIXED ( 1417000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_11_17 sg13g2_Filler200 + FIXED ( 1419000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_12_0 sg13g2_Filler2000 + FIXED ( 1500000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_12_10 sg13g2_Filler1000 + FIXED ( 1510000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_12_15 sg13g2_Filler400 + FIXED ( 1515000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_12_17 sg13g2_Filler200 + FIXED ( 1517000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_13_0 sg13g2_Filler2000 + FIXED ( 1598000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_13_10 sg13g2_Filler1000 + FIXED ( 1608000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_13_15 sg13g2_Filler400 + FIXED ( 1613000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_13_17 sg13g2_Filler200 + FIXED ( 1615000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_14_0 sg13g2_Filler2000 + FIXED ( 1696000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_14_10 sg13g2_Filler1000 + FIXED ( 1706000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_14_15 sg13g2_Filler400 + FIXED ( 1711000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_14_17 sg13g2_Filler200 + FIXED ( 1713000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_15_0 sg13g2_Filler2000 + FIXED ( 1794000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_15_10 sg13g2_Filler1000 + FIXED ( 1804000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_15_15 sg13g2_Filler400 + FIXED ( 1809000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_15_17 sg13g2_Filler200 + FIXED ( 1811000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_16_0 sg13g2_Filler2000 + FIXED ( 1892000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_16_10 sg13g2_Filler1000 + FIXED ( 1902000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_16_15 sg13g2_Filler400 + FIXED ( 1907000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_16_17 sg13g2_Filler200 + FIXED ( 1909000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_17_0 sg13g2_Filler2000 + FIXED ( 1990000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_17_10 sg13g2_Filler1000 + FIXED ( 2000000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_17_15 sg13g2_Filler400 + FIXED ( 2005000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_17_17 sg13g2_Filler200 + FIXED ( 2007000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_18_0 sg13g2_Filler2000 + FIXED ( 2088000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_18_10 sg13g2_Filler1000 + FIXED ( 2098000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_18_15 sg13g2_Filler400 + FIXED ( 2103000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_18_17 sg13g2_Filler200 + FIXED ( 2105000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_19_0 sg13g2_Filler2000 + FIXED ( 2186000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_19_10 sg13g2_Filler1000 + FIXED ( 2196000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_19_15 sg13g2_Filler400 + FIXED ( 2201000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_19_17 sg13g2_Filler200 + FIXED ( 2203000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_1_0 sg13g2_Filler2000 + FIXED ( 422000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_1_10 sg13g2_Filler1000 + FIXED ( 432000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_1_15 sg13g2_Filler400 + FIXED ( 437000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_1_17 sg13g2_Filler200 + FIXED ( 439000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_20_0 sg13g2_Filler2000 + FIXED ( 2284000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_20_10 sg13g2_Filler1000 + FIXED ( 2294000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_20_15 sg13g2_Filler400 + FIXED ( 2299000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_20_17 sg13g2_Filler200 + FIXED ( 2301000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_21_0 sg13g2_Filler2000 + FIXED ( 2382000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_21_10 sg13g2_Filler1000 + FIXED ( 2392000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_21_15 sg13g2_Filler400 + FIXED ( 2397000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_21_17 sg13g2_Filler200 + FIXED ( 2399000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_22_0 sg13g2_Filler2000 + FIXED ( 2480000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_22_10 sg13g2_Filler1000 + FIXED ( 2490000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_22_15 sg13g2_Filler400 + FIXED ( 2495000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_22_17 sg13g2_Filler200 + FIXED ( 2497000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_23_0 sg13g2_Filler2000 + FIXED ( 2578000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_23_10 sg13g2_Filler1000 + FIXED ( 2588000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_23_15 sg13g2_Filler400 + FIXED ( 2593000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_23_17 sg13g2_Filler200 + FIXED ( 2595000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_24_0 sg13g2_Filler4000 + FIXED ( 2676000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_24_20 sg13g2_Filler400 + FIXED ( 2696000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_24_22 sg13g2_Filler200 + FIXED ( 2698000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_2_0 sg13g2_Filler2000 + FIXED ( 520000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_2_10 sg13g2_Filler1000 + FIXED ( 530000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_2_15 sg13g2_Filler400 + FIXED ( 535000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_2_17 sg13g2_Filler200 + FIXED ( 537000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_3_0 sg13g2_Filler2000 + FIXED ( 618000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_3_10 sg13g2_Filler1000 + FIXED ( 628000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_3_15 sg13g2_Filler400 + FIXED ( 633000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_3_17 sg13g2_Filler200 + FIXED ( 635000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_4_0 sg13g2_Filler2000 + FIXED ( 716000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_4_10 sg13g2_Filler1000 + FIXED ( 726000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_4_15 sg13g2_Filler400 + FIXED ( 731000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_4_17 sg13g2_Filler200 + FIXED ( 733000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_5_0 sg13g2_Filler2000 + FIXED ( 814000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_5_10 sg13g2_Filler1000 + FIXED ( 824000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_5_15 sg13g2_Filler400 + FIXED ( 829000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_5_17 sg13g2_Filler200 + FIXED ( 831000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_6_0 sg13g2_Filler2000 + FIXED ( 912000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_6_10 sg13g2_Filler1000 + FIXED ( 922000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_6_15 sg13g2_Filler400 + FIXED ( 927000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_6_17 sg13g2_Filler200 + FIXED ( 929000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_7_0 sg13g2_Filler2000 + FIXED ( 1010000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_7_10 sg13g2_Filler1000 + FIXED ( 1020000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_7_15 sg13g2_Filler400 + FIXED ( 1025000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_7_17 sg13g2_Filler200 + FIXED ( 1027000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_8_0 sg13g2_Filler2000 + FIXED ( 1108000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_8_10 sg13g2_Filler1000 + FIXED ( 1118000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_8_15 sg13g2_Filler400 + FIXED ( 1123000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_8_17 sg13g2_Filler200 + FIXED ( 1125000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_9_0 sg13g2_Filler2000 + FIXED ( 1206000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_9_10 sg13g2_Filler1000 + FIXED ( 1216000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_9_15 sg13g2_Filler400 + FIXED ( 1221000 2699000 ) FS ;
    - IO_FILL_IO_NORTH_9_17 sg13g2_Filler200 + FIXED ( 1223000 2699000 ) FS ;
    - IO_FILL_IO_SOUTH_0_0 sg13g2_Filler10000 + FIXED ( 320000 140000 ) N ;
    - IO_FILL_IO_SOUTH_0_50 sg13g2_Filler400 + FIXED ( 370000 140000 ) N ;
    - IO_FILL_IO_SOUTH_0_52 sg13g2_Filler200 + FIXED ( 372000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_0 sg13g2_Filler4000 + FIXED ( 1614000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_20 sg13g2_Filler4000 + FIXED ( 1634000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_40 sg13g2_Filler1000 + FIXED ( 1654000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_45 sg13g2_Filler400 + FIXED ( 1659000 140000 ) N ;
    - IO_FILL_IO_SOUTH_10_47 sg13g2_Filler400 + FIXED ( 1661000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_0 sg13g2_Filler4000 + FIXED ( 1743000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_20 sg13g2_Filler4000 + FIXED ( 1763000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_40 sg13g2_Filler1000 + FIXED ( 1783000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_45 sg13g2_Filler400 + FIXED ( 1788000 140000 ) N ;
    - IO_FILL_IO_SOUTH_11_47 sg13g2_Filler400 + FIXED ( 1790000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_0 sg13g2_Filler4000 + FIXED ( 1872000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_20 sg13g2_Filler4000 + FIXED ( 1892000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_40 sg13g2_Filler1000 + FIXED ( 1912000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_45 sg13g2_Filler400 + FIXED ( 1917000 140000 ) N ;
    - IO_FILL_IO_SOUTH_12_47 sg13g2_Filler400 + FIXED ( 1919000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_0 sg13g2_Filler4000 + FIXED ( 2001000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_20 sg13g2_Filler4000 + FIXED ( 2021000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_40 sg13g2_Filler1000 + FIXED ( 2041000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_45 sg13g2_Filler400 + FIXED ( 2046000 140000 ) N ;
    - IO_FILL_IO_SOUTH_13_47 sg13g2_Filler400 + FIXED ( 2048000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_0 sg13g2_Filler4000 + FIXED ( 2130000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_20 sg13g2_Filler4000 + FIXED ( 2150000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_40 sg13g2_Filler1000 + FIXED ( 2170000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_45 sg13g2_Filler400 + FIXED ( 2175000 140000 ) N ;
    - IO_FILL_IO_SOUTH_14_47 sg13g2_Filler400 + FIXED ( 2177000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_0 sg13g2_Filler4000 + FIXED ( 2259000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_20 sg13g2_Filler4000 + FIXED ( 2279000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_40 sg13g2_Filler1000 + FIXED ( 2299000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_45 sg13g2_Filler400 + FIXED ( 2304000 140000 ) N ;
    - IO_FILL_IO_SOUTH_15_47 sg13g2_Filler400 + FIXED ( 2306000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_0 sg13g2_Filler4000 + FIXED ( 2388000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_20 sg13g2_Filler4000 + FIXED ( 2408000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_40 sg13g2_Filler1000 + FIXED ( 2428000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_45 sg13g2_Filler400 + FIXED ( 2433000 140000 ) N ;
    - IO_FILL_IO_SOUTH_16_47 sg13g2_Filler400 + FIXED ( 2435000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_0 sg13g2_Filler4000 + FIXED ( 2517000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_20 sg13g2_Filler4000 + FIXED ( 2537000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_40 sg13g2_Filler1000 + FIXED ( 2557000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_45 sg13g2_Filler400 + FIXED ( 2562000 140000 ) N ;
    - IO_FILL_IO_SOUTH_17_47 sg13g2_Filler400 + FIXED ( 2564000 140000 ) N ;
    - IO_FILL_IO_SOUTH_18_0 sg13g2_Filler10000 + FIXED ( 2646000 140000 ) N ;
    - IO_FILL_IO_SOUTH_18_50 sg13g2_Filler400 + FIXED ( 2696000 140000 ) N ;
    - IO_FILL_IO_SOUTH_18_52 sg13g2_Filler200 + FIXED ( 2698000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_0 sg13g2_Filler4000 + FIXED ( 453000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_20 sg13g2_Filler4000 + FIXED ( 473000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_40 sg13g2_Filler1000 + FIXED ( 493000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_45 sg13g2_Filler400 + FIXED ( 498000 140000 ) N ;
    - IO_FILL_IO_SOUTH_1_47 sg13g2_Filler400 + FIXED ( 500000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_0 sg13g2_Filler4000 + FIXED ( 582000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_20 sg13g2_Filler4000 + FIXED ( 602000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_40 sg13g2_Filler1000 + FIXED ( 622000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_45 sg13g2_Filler400 + FIXED ( 627000 140000 ) N ;
    - IO_FILL_IO_SOUTH_2_47 sg13g2_Filler400 + FIXED ( 629000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_0 sg13g2_Filler4000 + FIXED ( 711000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_20 sg13g2_Filler4000 + FIXED ( 731000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_40 sg13g2_Filler1000 + FIXED ( 751000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_45 sg13g2_Filler400 + FIXED ( 756000 140000 ) N ;
    - IO_FILL_IO_SOUTH_3_47 sg13g2_Filler400 + FIXED ( 758000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_0 sg13g2_Filler4000 + FIXED ( 840000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_20 sg13g2_Filler4000 + FIXED ( 860000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_40 sg13g2_Filler1000 + FIXED ( 880000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_45 sg13g2_Filler400 + FIXED ( 885000 140000 ) N ;
    - IO_FILL_IO_SOUTH_4_47 sg13g2_Filler400 + FIXED ( 887000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_0 sg13g2_Filler4000 + FIXED ( 969000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_20 sg13g2_Filler4000 + FIXED ( 989000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_40 sg13g2_Filler1000 + FIXED ( 1009000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_45 sg13g2_Filler400 + FIXED ( 1014000 140000 ) N ;
    - IO_FILL_IO_SOUTH_5_47 sg13g2_Filler400 + FIXED ( 1016000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_0 sg13g2_Filler4000 + FIXED ( 1098000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_20 sg13g2_Filler4000 + FIXED ( 1118000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_40 sg13g2_Filler1000 + FIXED ( 1138000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_45 sg13g2_Filler400 + FIXED ( 1143000 140000 ) N ;
    - IO_FILL_IO_SOUTH_6_47 sg13g2_Filler400 + FIXED ( 1145000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_0 sg13g2_Filler4000 + FIXED ( 1227000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_20 sg13g2_Filler4000 + FIXED ( 1247000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_40 sg13g2_Filler1000 + FIXED ( 1267000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_45 sg13g2_Filler400 + FIXED ( 1272000 140000 ) N ;
    - IO_FILL_IO_SOUTH_7_47 sg13g2_Filler400 + FIXED ( 1274000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_0 sg13g2_Filler4000 + FIXED ( 1356000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_20 sg13g2_Filler4000 + FIXED ( 1376000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_40 sg13g2_Filler1000 + FIXED ( 1396000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_45 sg13g2_Filler400 + FIXED ( 1401000 140000 ) N ;
    - IO_FILL_IO_SOUTH_8_47 sg13g2_Filler400 + FIXED ( 1403000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_0 sg13g2_Filler4000 + FIXED ( 1485000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_20 sg13g2_Filler4000 + FIXED ( 1505000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_40 sg13g2_Filler1000 + FIXED ( 1525000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_45 sg13g2_Filler400 + FIXED ( 1530000 140000 ) N ;
    - IO_FILL_IO_SOUTH_9_47 sg13g2_Filler400 + FIXED ( 1532000 140000 ) N ;
    - IO_FILL_IO_WEST_0_0 sg13g2_Filler4000 + FIXED ( 140000 320000 ) FW ;
    - IO_FILL_IO_WEST_0_20 sg13g2_Filler200 + FIXED ( 140000 340000 ) FW ;
    - IO_FILL_IO_WEST_10_0 sg13g2_Filler2000 + FIXED ( 140000 1267000 ) FW ;
    - IO_FILL_IO_WEST_10_10 sg13g2_Filler400 + FIXED ( 140000 1277000 ) FW ;
    - IO_FILL_IO_WEST_10_12 sg13g2_Filler400 + FIXED ( 140000 1279000 ) FW ;
    - IO_FILL_IO_WEST_11_0 sg13g2_Filler2000 + FIXED ( 140000 1361000 ) FW ;
    - IO_FILL_IO_WEST_11_10 sg13g2_Filler400 + FIXED ( 140000 1371000 ) FW ;
    - IO_FILL_IO_WEST_11_12 sg13g2_Filler400 + FIXED ( 140000 1373000 ) FW ;
    - IO_FILL_IO_WEST_12_0 sg13g2_Filler2000 + FIXED ( 140000 1455000 ) FW ;
    - IO_FILL_IO_WEST_12_10 sg13g2_Filler400 + FIXED ( 140000 1465000 ) FW ;
    - IO_FILL_IO_WEST_12_12 sg13g2_Filler400 + FIXED ( 140000 1467000 ) FW ;
    - IO_FILL_IO_WEST_13_0 sg13g2_Filler2000 + FIXED ( 140000 1549000 ) FW ;
    - IO_FILL_IO_WEST_13_10 sg13g2_Filler400 + FIXED ( 140000 1559000 ) FW ;
    - IO_FILL_IO_WEST_13_12 sg13g2_Filler400 + FIXED ( 140000 1561000 ) FW ;
    - IO_FILL_IO_WEST_14_0 sg13g2_Filler2000 + FIXED ( 140000 1643000 ) FW ;
    - IO_FILL_IO_WEST_14_10 sg13g2_Filler400 + FIXED ( 140000 1653000 ) FW ;
    - IO_FILL_IO_WEST_14_12 sg13g2_Filler400 + FIXED ( 140000 1655000 ) FW ;
    - IO_FILL_IO_WEST_15_0 sg13g2_Filler2000 + FIXED ( 140000 1737000 ) FW ;
    - IO_FILL_IO_WEST_15_10 sg13g2_Filler400 + FIXED ( 140000 1747000 ) FW ;
    - IO_FILL_IO_WEST_15_12 sg13g2_Filler400 + FIXED ( 140000 1749000 ) FW ;
    - IO_FILL_IO_WEST_16_0 sg13g2_Filler2000 + FIXED ( 140000 1831000 ) FW ;
    - IO_FILL_IO_WEST_16_10 sg13g2_Filler400 + FIXED ( 140000 1841000 ) FW ;
    - IO_FILL_IO_WEST_16_12 sg13g2_Filler400 + FIXED ( 140000 1843000 ) FW ;
    - IO_FILL_IO_WEST_17_0 sg13g2_Filler2000 + FIXED ( 140000 1925000 ) FW ;
    - IO_FILL_IO_WEST_17_10 sg13g2_Filler400 + FIXED ( 140000 1935000 ) FW ;
    - IO_FILL_IO_WEST_17_12 sg13g2_Filler400 + FIXED ( 140000 1937000 ) FW ;
    - IO_FILL_IO_WEST_18_0 sg13g2_Filler2000 + FIXED ( 140000 2019000 ) FW ;
    - IO_FILL_IO_WEST_18_10 sg13g2_Filler400 + FIXED ( 140000 2029000 ) FW ;
    - IO_FILL_IO_WEST_18_12 sg13g2_Filler400 + FIXED ( 140000 2031000 ) FW ;
    - IO_FILL_IO_WEST_19_0 sg13g2_Filler2000 + FIXED ( 140000 2113000 ) FW ;
    - IO_FILL_IO_WEST_19_10 sg13g2_Filler400 + FIXED ( 140000 2123000 ) FW ;
    - IO_FILL_IO_WEST_19_12 sg13g2_Filler400 + FIXED ( 140000 2125000 ) FW ;
    - IO_FILL_IO_WEST_1_0 sg13g2_Filler2000 + FIXED ( 140000 421000 ) FW ;
    - IO_FILL_IO_WEST_1_10 sg13g2_Filler400 + FIXED ( 140000 431000 ) FW ;
    - IO_FILL_IO_WEST_1_12 sg13g2_Filler400 + FIXED ( 140000 433000 ) FW ;
    - IO_FILL_IO_WEST_20_0 sg13g2_Filler2000 + FIXED ( 140000 2207000 ) FW ;
    - IO_FILL_IO_WEST_20_10 sg13g2_Filler400 + FIXED ( 140000 2217000 ) FW ;
    - IO_FILL_IO_WEST_20_12 sg13g2_Filler400 + FIXED ( 140000 2219000 ) FW ;
    - IO_FILL_IO_WEST_21_0 sg13g2_Filler2000 + FIXED ( 140000 2301000 ) FW ;
    - IO_FILL_IO_WEST_21_10 sg13g2_Filler400 + FIXED ( 140000 2311000 ) FW ;
    - IO_FILL_IO_WEST_21_12 sg13g2_Filler400 + FIXED ( 140000 2313000 ) FW ;
    - IO_FILL_IO_WEST_22_0 sg13g2_Filler2000 + FIXED ( 140000 2395000 ) FW ;
    - IO_FILL_IO_WEST_22_10 sg13g2_Filler400 + FIXED ( 140000 2405000 ) FW ;
    - IO_FILL_IO_WEST_22_12 sg13g2_Filler400 + FIXED ( 140000 2407000 ) FW ;
    - IO_FILL_IO_WEST_23_0 sg13g2_Filler2000 + FIXED ( 140000 2489000 ) FW ;
    - IO_FILL_IO_WEST_23_10 sg13g2_Filler400 + FIXED ( 140000 2499000 ) FW ;
    - IO_FILL_IO_WEST_23_12 sg13g2_Filler400 + FIXED ( 140000 2501000 ) FW ;
    - IO_FILL_IO_WEST_24_0 sg13g2_Filler2000 + FIXED ( 140000 2583000 ) FW ;
    - IO_FILL_IO_WEST_24_10 sg13g2_Filler400 + FIXED ( 140000 2593000 ) FW ;
    - IO_FILL_IO_WEST_24_12 sg13g2_Filler400 + FIXED ( 140000 2595000 ) FW ;
    - IO_FILL_IO_WEST_25_0 sg13g2_Filler4000 + FIXED ( 140000 2677000 ) FW ;
    - IO_FILL_IO_WEST_25_20 sg13g2_Filler400 + FIXED ( 140000 2697000 ) FW ;
    - IO_FILL_IO_WEST_2_0 sg13g2_Filler2000 + FIXED ( 140000 515000 ) FW ;
    - IO_FILL_IO_WEST_2_10 sg13g2_Filler400 + FIXED ( 140000 525000 ) FW ;
    - IO_FILL_IO_WEST_2_12 sg13g2_Filler400 + FIXED ( 140000 527000 ) FW ;
    - IO_FILL_IO_WEST_3_0 sg13g2_Filler2000 + FIXED ( 140000 609000 ) FW ;
    - IO_FILL_IO_WEST_3_10 sg13g2_Filler400 + FIXED ( 140000 619000 ) FW ;
    - IO_FILL_IO_WEST_3_12 sg13g2_Filler400 + FIXED ( 140000 621000 ) FW ;
    - IO_FILL_IO_WEST_4_0 sg13g2_Filler2000 + FIXED ( 140000 703000 ) FW ;
    - IO_FILL_IO_WEST_4_10 sg13g2_Filler400 + FIXED ( 140000 713000 ) FW ;
    - IO_FILL_IO_WEST_4_12 sg13g2_Filler400 + FIXED ( 140000 715000 ) FW ;
    - IO_FILL_IO_WEST_5_0 sg13g2_Filler2000 + FIXED ( 140000 797000 ) FW ;
    - IO_FILL_IO_WEST_5_10 sg13g2_Filler400 + FIXED ( 140000 807000 ) FW ;
    - IO_FILL_IO_WEST_5_12 sg13g2_Filler400 + FIXED ( 140000 809000 ) FW ;
    - IO_FILL_IO_WEST_6_0 sg13g2_Filler2000 + FIXED ( 140000 891000 ) FW ;
    - IO_FILL_IO_WEST_6_10 sg13g2_Filler400 + FIXED ( 140000 901000 ) FW ;
    - IO_FILL_IO_WEST_6_12 sg13g2_Filler400 + FIXED ( 140000 903000 ) FW ;
    - IO_FILL_IO_WEST_7_0 sg13g2_Filler2000 + FIXED ( 140000 985000 ) FW ;
    - IO_FILL_IO_WEST_7_10 sg13g2_Filler400 + FIXED ( 140000 995000 ) FW ;
    - IO_FILL_IO_WEST_7_12 sg13g2_Filler400 + FIXED ( 140000 997000 ) FW ;
    - IO_FILL_IO_WEST_8_0 sg13g2_Filler2000 + FIXED ( 140000 1079000 ) FW ;
    - IO_FILL_IO_WEST_8_10 sg13g2_Filler400 + FIXED ( 140000 1089000 ) FW ;
    - IO_FILL_IO_WEST_8_12 sg13g2_Filler400 + FIXED ( 140000 1091000 ) FW ;
    - IO_FILL_IO_WEST_9_0 sg13g2_Filler2000 + FIXED ( 140000 1173000 ) FW ;
    - IO_FILL_IO_WEST_9_10 sg13g2_Filler400 + FIXED ( 140000 1183000 ) FW ;
    - IO_FILL_IO_WEST_9_12 sg13g2_Filler400 + FIXED ( 140000 1185000 ) FW ;
    - u_pad_core_clk.u_cell sg13g2_IOPadIn + FIXED ( 1276000 140000 ) N ;
    - u_pad_iovdd_14 sg13g2_IOPadIOVdd + FIXED ( 2699000 578000 ) W ;
    - u_pad_iovdd_16 sg13g2_IOPadIOVdd + FIXED ( 2699000 1064000 ) W ;
    - u_pad_iovdd_18 sg13g2_IOPadIOVdd + FIXED ( 2699000 1631000 ) W ;
    - u_pad_iovdd_20 sg13g2_IOPadIOVdd + FIXED ( 2699000 2198000 ) W ;
    - u_pad_iovdd_25 sg13g2_IOPadIOVdd + FIXED ( 1018000 140000 ) N ;
    - u_pad_iovdd_28 sg13g2_IOPadIOVdd + FIXED ( 1534000 140000 ) N ;
    - u_pad_iovdd_31 sg13g2_IOPadIOVdd + FIXED ( 2437000 140000 ) N ;
    - u_pad_iovdd_4 sg13g2_IOPadIOVdd + FIXED ( 140000 623000 ) FW ;
    - u_pad_iovdd_7 sg13g2_IOPadIOVdd + FIXED ( 1224000 2699000 ) FS ;
    - u_pad_iovdd_9 sg13g2_IOPadIOVdd + FIXED ( 2302000 2699000 ) FS ;
    - u_pad_iovss_10 sg13g2_IOPadIOVss + FIXED ( 2400000 2699000 ) FS ;
    - u_pad_iovss_13 sg13g2_IOPadIOVss + FIXED ( 2699000 497000 ) W ;
    - u_pad_iovss_15 sg13g2_IOPadIOVss + FIXED ( 2699000 983000 ) W ;
    - u_pad_iovss_17 sg13g2_IOPadIOVss + FIXED ( 2699000 1550000 ) W ;
    - u_pad_iovss_19 sg13g2_IOPadIOVss + FIXED ( 2699000 2117000 ) W ;
    - u_pad_iovss_26 sg13g2_IOPadIOVss + FIXED ( 1147000 140000 ) N ;
    - u_pad_iovss_27 sg13g2_IOPadIOVss + FIXED ( 1405000 140000 ) N ;
    - u_pad_iovss_3 sg13g2_IOPadIOVss + FIXED ( 140000 529000 ) FW ;
    - u_pad_iovss_32 sg13g2_IOPadIOVss + FIXED ( 2566000 140000 ) N ;
    - u_pad_iovss_8 sg13g2_IOPadIOVss + FIXED ( 1322000 2699000 ) FS ;
    - u_pad_lane0_data_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 717000 ) FW ;
    - u_pad_lane0_data_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 811000 ) FW ;
    - u_pad_lane0_data_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 905000 ) FW ;
    - u_pad_lane0_data_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 999000 ) FW ;
    - u_pad_lane0_data_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 1093000 ) FW ;
    - u_pad_lane0_data_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 1187000 ) FW ;
    - u_pad_lane0_data_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 1281000 ) FW ;
    - u_pad_lane0_data_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 1375000 ) FW ;
    - u_pad_lane0_frame.u_cell sg13g2_IOPadIn + FIXED ( 140000 1469000 ) FW ;
    - u_pad_lane1_data_0.u_cell sg13g2_IOPadIn + FIXED ( 140000 1751000 ) FW ;
    - u_pad_lane1_data_1.u_cell sg13g2_IOPadIn + FIXED ( 140000 1845000 ) FW ;
    - u_pad_lane1_data_2.u_cell sg13g2_IOPadIn + FIXED ( 140000 1939000 ) FW ;
    - u_pad_lane1_data_3.u_cell sg13g2_IOPadIn + FIXED ( 140000 2033000 ) FW ;
    - u_pad_lane1_data_4.u_cell sg13g2_IOPadIn + FIXED ( 140000 2127000 ) FW ;
    - u_pad_lane1_data_5.u_cell sg13g2_IOPadIn + FIXED ( 140000 2221000 ) FW ;
    - u_pad_lane1_data_6.u_cell sg13g2_IOPadIn + FIXED ( 140000 2315000 ) FW ;
    - u_pad_lane1_data_7.u_cell sg13g2_IOPadIn + FIXED ( 140000 2409000 ) FW ;
    - u_pad_lane1_frame.u_cell sg13g2_IOPadIn + FIXED ( 140000 2503000 ) FW ;
    - u_pad_lane2_data_0.u_cell sg13g2_IOPadIn + FIXED ( 342000 2699000 ) FS ;
    - u_pad_lane2_data_1.u_cell sg13g2_IOPadIn + FIXED ( 440000 2699000 ) FS ;
    - u_pad_lane2_data_2.u_cell sg13g2_IOPadIn + FIXED ( 538000 2699000 ) FS ;
    - u_pad_lane2_data_3.u_cell sg13g2_IOPadIn + FIXED ( 636000 2699000 ) FS ;
    - u_pad_lane2_data_4.u_cell sg13g2_IOPadIn + FIXED ( 734000 2699000 ) FS ;
    - u_pad_lane2_data_5.u_cell sg13g2_IOPadIn + FIXED ( 832000 2699000 ) FS ;
    - u_pad_lane2_data_6.u_cell sg13g2_IOPadIn + FIXED ( 930000 2699000 ) FS ;
    - u_pad_lane2_data_7.u_cell sg13g2_IOPadIn + FIXED ( 1028000 2699000 ) FS ;
    - u_pad_lane2_frame.u_cell sg13g2_IOPadIn + FIXED ( 1126000 2699000 ) FS ;
    - u_pad_lane3_data_0.u_cell sg13g2_IOPadIn + FIXED ( 1420000 2699000 ) FS ;
    - u_pad_lane3_data_1.u_cell sg13g2_IOPadIn + FIXED ( 1518000 2699000 ) FS ;
    - u_pad_lane3_data_2.u_cell sg13g2_IOPadIn + FIXED ( 1616000 2699000 ) FS ;
    - u_pad_lane3_data_3.u_cell sg13g2_IOPadIn + FIXED ( 1714000 2699000 ) FS ;
    - u_pad_lane3_data_4.u_cell sg13g2_IOPadIn + FIXED ( 1812000 2699000 ) FS ;
    - u_pad_lane3_data_5.u_cell sg13g2_IOPadIn + FIXED ( 1910000 2699000 ) FS ;
    - u_pad_lane3_data_6.u_cell sg13g2_IOPadIn + FIXED ( 2008000 2699000 ) FS ;
    - u_pad_lane3_data_7.u_cell sg13g2_IOPadIn + FIXED ( 2106000 2699000 ) FS ;
    - u_pad_lane3_frame.u_cell sg13g2_IOPadIn + FIXED ( 2204000 2699000 ) FS ;
    - u_pad_link_clk.u_cell sg13g2_IOPadIn + FIXED ( 140000 2597000 ) FW ;
    - u_pad_out_clk.g_drive30.u_cell sg13g2_IOPadOut30mA + FIXED ( 2699000 1388000 ) W ;
    - u_pad_out_data_0.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 335000 ) W ;
    - u_pad_out_data_1.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 416000 ) W ;
    - u_pad_out_data_10.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1712000 ) W ;
    - u_pad_out_data_11.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1793000 ) W ;
    - u_pad_out_data_12.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1874000 ) W ;
    - u_pad_out_data_13.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1955000 ) W ;
    - u_pad_out_data_14.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 2036000 ) W ;
    - u_pad_out_data_15.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 2279000 ) W ;
    - u_pad_out_data_2.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 659000 ) W ;
    - u_pad_out_data_3.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 740000 ) W ;
    - u_pad_out_data_4.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 821000 ) W ;
    - u_pad_out_data_5.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 902000 ) W ;
    - u_pad_out_data_6.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1145000 ) W ;
    - u_pad_out_data_7.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1226000 ) W ;
    - u_pad_out_data_8.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1307000 ) W ;
    - u_pad_out_data_9.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 1469000 ) W ;
    - u_pad_out_valid.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 2360000 ) W ;
    - u_pad_pmon_out.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2699000 2603000 ) W ;
    - u_pad_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 631000 140000 ) N ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 889000 140000 ) N ;
    - u_pad_spi_cs_n.u_cell sg13g2_IOPadIn + FIXED ( 1792000 140000 ) N ;
    - u_pad_spi_miso.g_drive16.u_cell sg13g2_IOPadOut16mA + FIXED ( 2050000 140000 ) N ;
    - u_pad_spi_mosi.u_cell sg13g2_IOPadIn + FIXED ( 1921000 140000 ) N ;
    - u_pad_spi_sclk.u_cell sg13g2_IOPadIn + FIXED ( 1663000 140000 ) N ;
    - u_pad_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 760000 140000 ) N ;
    - u_pad_vdd_1 sg13g2_IOPadVdd + FIXED ( 140000 341000 ) FW ;
    - u_pad_vdd_11 sg13g2_IOPadVdd + FIXED ( 2498000 2699000 ) FS ;
    - u_pad_vdd_21 sg13g2_IOPadVdd + FIXED ( 2699000 2441000 ) W ;
    - u_pad_vdd_23 sg13g2_IOPadVdd + FIXED ( 373000 140000 ) N ;
    - u_pad_vdd_29 sg13g2_IOPadVdd + FIXED ( 2179000 140000 ) N ;
    - u_pad_vdd_5 sg13g2_IOPadVdd + FIXED ( 140000 1563000 ) FW ;
    - u_pad_vss_12 sg13g2_IOPadVss + FIXED ( 2596000 2699000 ) FS ;
    - u_pad_vss_2 sg13g2_IOPadVss + FIXED ( 140000 435000 ) FW ;
    - u_pad_vss_22 sg13g2_IOPadVss + FIXED ( 2699000 2522000 ) W ;
    - u_pad_vss_24 sg13g2_IOPadVss + FIXED ( 502000 140000 ) N ;
    - u_pad_vss_30 sg13g2_IOPadVss + FIXED ( 2308000 140000 ) N ;
    - u_pad_vss_6 sg13g2_IOPadVss + FIXED ( 140000 1657000 ) FW ;
END COMPONENTS
SPECIALNETS 64 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk.u_cell pad ) ( IO_BOND_u_pad_core_clk.u_cell pad ) + USE CLOCK ;
    - lane0_data[0] ( PIN lane0_data[0] ) ( u_pad_lane0_data_0.u_cell pad ) ( IO_BOND_u_pad_lane0_data_0.u_cell pad ) + USE SIGNAL ;
    - lane0_data[1] ( PIN lane0_data[1] ) ( u_pad_lane0_data_1.u_cell pad ) ( IO_BOND_u_pad_lane0_data_1.u_cell pad ) + USE SIGNAL ;
    - lane0_data[2] ( PIN lane0_data[2] ) ( u_pad_lane0_data_2.u_cell pad ) ( IO_BOND_u_pad_lane0_data_2.u_cell pad ) + USE SIGNAL ;
    - lane0_data[3] ( PIN lane0_data[3] ) ( u_pad_lane0_data_3.u_cell pad ) ( IO_BOND_u_pad_lane0_data_3.u_cell pad ) + USE SIGNAL ;
    - lane0_data[4] ( PIN lane0_data[4] ) ( u_pad_lane0_data_4.u_cell pad ) ( IO_BOND_u_pad_lane0_data_4.u_cell pad ) + USE SIGNAL ;
    - lane0_data[5] ( PIN lane0_data[5] ) ( u_pad_lane0_data_5.u_cell pad ) ( IO_BOND_u_pad_lane0_data_5.u_cell pad ) + USE SIGNAL ;
    - lane0_data[6] ( PIN lane0_data[6] ) ( u_pad_lane0_data_6.u_cell pad ) ( IO_BOND_u_pad_lane0_data_6.u_cell pad ) + USE SIGNAL ;
    - lane0_data[7] ( PIN lane0_data[7] ) ( u_pad_lane0_data_7.u_cell pad ) ( IO_BOND_u_pad_lane0_data_7.u_cell pad ) + USE SIGNAL ;
    - lane0_frame ( PIN lane0_frame ) ( u_pad_lane0_frame.u_cell pad ) ( IO_BOND_u_pad_lane0_frame.u_cell pad ) + USE SIGNAL ;
    - lane1_data[0] ( PIN lane1_data[0] ) ( u_pad_lane1_data_0.u_cell pad ) ( IO_BOND_u_pad_lane1_data_0.u_cell pad ) + USE SIGNAL ;
    - lane1_data[1] ( PIN lane1_data[1] ) ( u_pad_lane1_data_1.u_cell pad ) ( IO_BOND_u_pad_lane1_data_1.u_cell pad ) + USE SIGNAL ;
    - lane1_data[2] ( PIN lane1_data[2] ) ( u_pad_lane1_data_2.u_cell pad ) ( IO_BOND_u_pad_lane1_data_2.u_cell pad ) + USE SIGNAL ;
    - lane1_data[3] ( PIN lane1_data[3] ) ( u_pad_lane1_data_3.u_cell pad ) ( IO_BOND_u_pad_lane1_data_3.u_cell pad ) + USE SIGNAL ;
    - lane1_data[4] ( PIN lane1_data[4] ) ( u_pad_lane1_data_4.u_cell pad ) ( IO_BOND_u_pad_lane1_data_4.u_cell pad ) + USE SIGNAL ;
    - lane1_data[5] ( PIN lane1_data[5] ) ( u_pad_lane1_data_5.u_cell pad ) ( IO_BOND_u_pad_lane1_data_5.u_cell pad ) + USE SIGNAL ;
    - lane1_data[6] ( PIN lane1_data[6] ) ( u_pad_lane1_data_6.u_cell pad ) ( IO_BOND_u_pad_lane1_data_6.u_cell pad ) + USE SIGNAL ;
    - lane1_data[7] ( PIN lane1_data[7] ) ( u_pad_lane1_data_7.u_cell pad ) ( IO_BOND_u_pad_lane1_data_7.u_cell pad ) + USE SIGNAL ;
    - lane1_frame ( PIN lane1_frame ) ( u_pad_lane1_frame.u_cell pad ) ( IO_BOND_u_pad_lane1_frame.u_cell pad ) + USE SIGNAL ;
    - lane2_data[0] ( PIN lane2_data[0] ) ( u_pad_lane2_data_0.u_cell pad ) ( IO_BOND_u_pad_lane2_data_0.u_cell pad ) + USE SIGNAL ;
    - lane2_data[1] ( PIN lane2_data[1] ) ( u_pad_lane2_data_1.u_cell pad ) ( IO_BOND_u_pad_lane2_data_1.u_cell pad ) + USE SIGNAL ;
    - lane2_data[2] ( PIN lane2_data[2] ) ( u_pad_lane2_data_2.u_cell pad ) ( IO_BOND_u_pad_lane2_data_2.u_cell pad ) + USE SIGNAL ;
    - lane2_data[3] ( PIN lane2_data[3] ) ( u_pad_lane2_data_3.u_cell pad ) ( IO_BOND_u_pad_lane2_data_3.u_cell pad ) + USE SIGNAL ;
    - lane2_data[4] ( PIN lane2_data[4] ) ( u_pad_lane2_data_4.u_cell pad ) ( IO_BOND_u_pad_lane2_data_4.u_cell pad ) + USE SIGNAL ;
    - lane2_data[5] ( PIN lane2_data[5] ) ( u_pad_lane2_data_5.u_cell pad ) ( IO_BOND_u_pad_lane2_data_5.u_cell pad ) + USE SIGNAL ;
    - lane2_data[6] ( PIN lane2_data[6] ) ( u_pad_lane2_data_6.u_cell pad ) ( IO_BOND_u_pad_lane2_data_6.u_cell pad ) + USE SIGNAL ;
    - lane2_data[7] ( PIN lane2_data[7] ) ( u_pad_lane2_data_7.u_cell pad ) ( IO_BOND_u_pad_lane2_data_7.u_cell pad ) + USE SIGNAL ;
    - lane2_frame ( PIN lane2_frame ) ( u_pad_lane2_frame.u_cell pad ) ( IO_BOND_u_pad_lane2_frame.u_cell pad ) + USE SIGNAL ;
    - lane3_data[0] ( PIN lane3_data[0] ) ( u_pad_lane3_data_0.u_cell pad ) ( IO_BOND_u_pad_lane3_data_0.u_cell pad ) + USE SIGNAL ;
    - lane3_data[1] ( PIN lane3_data[1] ) ( u_pad_lane3_data_1.u_cell pad ) ( IO_BOND_u_pad_lane3_data_1.u_cell pad ) + USE SIGNAL ;
    - lane3_data[2] ( PIN lane3_data[2] ) ( u_pad_lane3_data_2.u_cell pad ) ( IO_BOND_u_pad_lane3_data_2.u_cell pad ) + USE SIGNAL ;
    - lane3_data[3] ( PIN lane3_data[3] ) ( u_pad_lane3_data_3.u_cell pad ) ( IO_BOND_u_pad_lane3_data_3.u_cell pad ) + USE SIGNAL ;
    - lane3_data[4] ( PIN lane3_data[4] ) ( u_pad_lane3_data_4.u_cell pad ) ( IO_BOND_u_pad_lane3_data_4.u_cell pad ) + USE SIGNAL ;
    - lane3_data[5] ( PIN lane3_data[5] ) ( u_pad_lane3_data_5.u_cell pad ) ( IO_BOND_u_pad_lane3_data_5.u_cell pad ) + USE SIGNAL ;
    - lane3_data[6] ( PIN lane3_data[6] ) ( u_pad_lane3_data_6.u_cell pad ) ( IO_BOND_u_pad_lane3_data_6.u_cell pad ) + USE SIGNAL ;
    - lane3_data[7] ( PIN lane3_data[7] ) ( u_pad_lane3_data_7.u_cell pad ) ( IO_BOND_u_pad_lane3_data_7.u_cell pad ) + USE SIGNAL ;
    - lane3_frame ( PIN lane3_frame ) ( u_pad_lane3_frame.u_cell pad ) ( IO_BOND_u_pad_lane3_frame.u_cell pad ) + USE SIGNAL ;
    - link_clk ( PIN link_clk ) ( u_pad_link_clk.u_cell pad ) ( IO_BOND_u_pad_link_clk.u_cell pad ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( u_pad_out_clk.g_drive30.u_cell pad ) ( IO_BOND_u_pad_out_clk.g_drive30.u_cell pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data_0.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_0.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[10] ( PIN out_data[10] ) ( u_pad_out_data_10.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_10.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[11] ( PIN out_data[11] ) ( u_pad_out_data_11.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_11.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[12] ( PIN out_data[12] ) ( u_pad_out_data_12.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_12.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[13] ( PIN out_data[13] ) ( u_pad_out_data_13.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_13.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[14] ( PIN out_data[14] ) ( u_pad_out_data_14.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_14.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[15] ( PIN out_data[15] ) ( u_pad_out_data_15.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_15.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[1] ( PIN out_data[1] ) ( u_pad_out_data_1.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_1.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[2] ( PIN out_data[2] ) ( u_pad_out_data_2.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_2.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[3] ( PIN out_data[3] ) ( u_pad_out_data_3.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_3.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[4] ( PIN out_data[4] ) ( u_pad_out_data_4.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_4.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[5] ( PIN out_data[5] ) ( u_pad_out_data_5.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_5.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[6] ( PIN out_data[6] ) ( u_pad_out_data_6.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_6.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[7] ( PIN out_data[7] ) ( u_pad_out_data_7.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_7.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[8] ( PIN out_data[8] ) ( u_pad_out_data_8.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_8.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_data[9] ( PIN out_data[9] ) ( u_pad_out_data_9.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_data_9.g_drive16.u_cell pad ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_pad_out_valid.g_drive16.u_cell pad ) ( IO_BOND_u_pad_out_valid.g_drive16.u_cell pad ) + USE SIGNAL ;
    - pmon_out ( PIN pmon_out ) ( u_pad_pmon_out.g_drive16.u_cell pad ) ( IO_BOND_u_pad_pmon_out.g_drive16.u_cell pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n.u_cell pad ) ( IO_BOND_u_pad_rst_n.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_cell pad ) ( IO_BOND_u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n.u_cell pad ) ( IO_BOND_u_pad_spi_cs_n.u_cell pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso.g_drive16.u_cell pad ) ( IO_BOND_u_pad_spi_miso.g_drive16.u_cell pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi.u_cell pad ) ( IO_BOND_u_pad_spi_mosi.u_cell pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk.u_cell pad ) ( IO_BOND_u_pad_spi_sclk.u_cell pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode.u_cell pad ) ( IO_BOND_u_pad_test_mode.u_cell pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
