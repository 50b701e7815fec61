level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,2.459,0.394,,,
csa_port,slow,rx_data,1,2.441,0.410,,,
csa_port,slow,rx_data,2,2.450,0.402,,,
csa_port,slow,rx_data,3,2.454,0.398,,,
csa_port,slow,rx_data,4,2.455,0.396,,,
csa_port,slow,rx_data,5,2.466,0.386,,,
csa_port,slow,rx_data,6,2.462,0.390,,,
csa_port,slow,rx_data,7,2.462,0.392,,,
csa_port,slow,rx_data,8,2.464,0.388,,,
csa_port,slow,rx_data,9,2.439,0.412,,,
csa_port,slow,rx_data,10,2.472,0.382,,,
csa_port,slow,rx_data,11,2.471,0.383,,,
csa_port,slow,rx_data,12,2.463,0.389,,,
csa_port,slow,rx_data,13,2.463,0.389,,,
csa_port,slow,rx_data,14,2.458,0.393,,,
csa_port,slow,rx_data,15,2.467,0.385,,,
csa_port,slow,rx_data,16,2.451,0.402,,,
csa_port,slow,rx_data,17,2.467,0.387,,,
csa_port,slow,rx_data,18,2.479,0.374,,,
csa_port,slow,rx_data,19,2.466,0.386,,,
csa_port,slow,tx_data,0,0.064,0.118,9.650,5.976,7.530
csa_port,slow,tx_data,1,0.042,0.136,9.627,5.954,7.548
csa_port,slow,tx_data,2,0.067,0.116,9.652,5.978,7.528
csa_port,slow,tx_data,3,0.061,0.121,9.646,5.973,7.532
csa_port,slow,tx_data,4,0.070,0.113,9.655,5.982,7.524
csa_port,slow,tx_data,5,0.064,0.120,9.649,5.975,7.531
csa_port,slow,tx_data,6,0.060,0.123,9.645,5.972,7.535
csa_port,slow,tx_data,7,0.071,0.113,9.656,5.983,7.525
csa_port,slow,tx_data,8,0.062,0.147,9.633,5.974,7.559
csa_port,slow,tx_data,9,0.056,0.153,9.626,5.967,7.564
csa_port,slow,tx_data,10,0.070,0.141,9.641,5.982,7.553
csa_port,slow,tx_data,11,0.062,0.146,9.632,5.973,7.558
csa_port,slow,tx_data,12,0.050,0.131,9.635,5.962,7.542
csa_port,slow,tx_data,13,0.068,0.116,9.653,5.979,7.528
csa_port,slow,tx_data,14,0.052,0.154,9.623,5.964,7.566
csa_port,slow,tx_data,15,0.042,0.163,9.612,5.953,7.574
csa_port,slow,tx_data,16,0.075,0.110,9.660,5.987,7.522
csa_port,slow,tx_data,17,0.093,0.094,9.679,6.005,7.506
csa_port,slow,tx_data,18,0.069,0.116,9.654,5.980,7.528
csa_port,slow,tx_data,19,0.061,0.121,9.646,5.973,7.533
csa_port,fast,rx_data,0,2.210,0.784,,,
csa_port,fast,rx_data,1,2.205,0.786,,,
csa_port,fast,rx_data,2,2.208,0.784,,,
csa_port,fast,rx_data,3,2.209,0.783,,,
csa_port,fast,rx_data,4,2.209,0.783,,,
csa_port,fast,rx_data,5,2.212,0.781,,,
csa_port,fast,rx_data,6,2.211,0.781,,,
csa_port,fast,rx_data,7,2.211,0.783,,,
csa_port,fast,rx_data,8,2.212,0.781,,,
csa_port,fast,rx_data,9,2.204,0.788,,,
csa_port,fast,rx_data,10,2.214,0.780,,,
csa_port,fast,rx_data,11,2.214,0.781,,,
csa_port,fast,rx_data,12,2.212,0.780,,,
csa_port,fast,rx_data,13,2.212,0.780,,,
csa_port,fast,rx_data,14,2.211,0.782,,,
csa_port,fast,rx_data,15,2.213,0.779,,,
csa_port,fast,rx_data,16,2.207,0.786,,,
csa_port,fast,rx_data,17,2.212,0.782,,,
csa_port,fast,rx_data,18,2.217,0.777,,,
csa_port,fast,rx_data,19,2.213,0.779,,,
csa_port,fast,tx_data,0,-0.020,0.320,9.503,5.892,7.732
csa_port,fast,tx_data,1,-0.026,0.325,9.496,5.886,7.737
csa_port,fast,tx_data,2,-0.018,0.319,9.504,5.893,7.730
csa_port,fast,tx_data,3,-0.020,0.320,9.502,5.892,7.732
csa_port,fast,tx_data,4,-0.017,0.318,9.505,5.894,7.730
csa_port,fast,tx_data,5,-0.018,0.319,9.504,5.893,7.731
csa_port,fast,tx_data,6,-0.020,0.321,9.502,5.892,7.733
csa_port,fast,tx_data,7,-0.016,0.318,9.506,5.895,7.730
csa_port,fast,tx_data,8,-0.017,0.330,9.499,5.895,7.741
csa_port,fast,tx_data,9,-0.018,0.331,9.497,5.893,7.743
csa_port,fast,tx_data,10,-0.015,0.328,9.501,5.897,7.740
csa_port,fast,tx_data,11,-0.018,0.330,9.498,5.894,7.742
csa_port,fast,tx_data,12,-0.022,0.322,9.500,5.890,7.734
csa_port,fast,tx_data,13,-0.017,0.318,9.505,5.895,7.730
csa_port,fast,tx_data,14,-0.021,0.332,9.495,5.891,7.744
csa_port,fast,tx_data,15,-0.024,0.335,9.492,5.888,7.746
csa_port,fast,tx_data,16,-0.015,0.316,9.508,5.897,7.728
csa_port,fast,tx_data,17,-0.009,0.312,9.513,5.902,7.724
csa_port,fast,tx_data,18,-0.016,0.318,9.506,5.895,7.730
csa_port,fast,tx_data,19,-0.019,0.319,9.503,5.893,7.731
