level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,2.709,0.112,,,
csa_port,slow,rx_data,1,2.694,0.128,,,
csa_port,slow,rx_data,2,2.700,0.123,,,
csa_port,slow,rx_data,3,2.722,0.100,,,
csa_port,slow,rx_data,4,2.717,0.105,,,
csa_port,slow,rx_data,5,2.689,0.133,,,
csa_port,slow,rx_data,6,2.722,0.100,,,
csa_port,slow,rx_data,7,2.681,0.140,,,
csa_port,slow,rx_data,8,2.672,0.149,,,
csa_port,slow,rx_data,9,2.664,0.156,,,
csa_port,slow,rx_data,10,2.675,0.146,,,
csa_port,slow,rx_data,11,2.623,0.191,,,
csa_port,slow,rx_data,12,2.653,0.167,,,
csa_port,slow,rx_data,13,2.664,0.156,,,
csa_port,slow,rx_data,14,2.691,0.131,,,
csa_port,slow,rx_data,15,2.724,0.098,,,
csa_port,slow,rx_data,16,2.663,0.156,,,
csa_port,slow,rx_data,17,2.673,0.147,,,
csa_port,slow,rx_data,18,2.720,0.102,,,
csa_port,slow,rx_data,19,2.652,0.167,,,
csa_port,slow,tx_data,0,0.132,0.072,9.708,6.043,7.484
csa_port,slow,tx_data,1,0.168,0.045,9.745,6.080,7.457
csa_port,slow,tx_data,2,0.136,0.056,9.727,6.048,7.468
csa_port,slow,tx_data,3,0.110,0.064,9.701,6.022,7.476
csa_port,slow,tx_data,4,0.137,0.068,9.714,6.049,7.479
csa_port,slow,tx_data,5,0.142,0.072,9.719,6.054,7.483
csa_port,slow,tx_data,6,0.110,0.079,9.700,6.021,7.491
csa_port,slow,tx_data,7,0.110,0.064,9.701,6.022,7.476
csa_port,slow,tx_data,8,0.126,0.065,9.716,6.037,7.476
csa_port,slow,tx_data,9,0.142,0.041,9.733,6.054,7.453
csa_port,slow,tx_data,10,0.112,0.063,9.703,6.024,7.474
csa_port,slow,tx_data,11,0.132,0.055,9.723,6.043,7.467
csa_port,slow,tx_data,12,0.133,0.054,9.724,6.045,7.465
csa_port,slow,tx_data,13,0.125,0.065,9.716,6.037,7.476
csa_port,slow,tx_data,14,0.152,0.064,9.729,6.064,7.476
csa_port,slow,tx_data,15,0.130,0.073,9.707,6.042,7.485
csa_port,slow,tx_data,16,0.119,0.062,9.710,6.031,7.473
csa_port,slow,tx_data,17,0.117,0.062,9.708,6.029,7.474
csa_port,slow,tx_data,18,0.110,0.064,9.701,6.022,7.476
csa_port,slow,tx_data,19,0.121,0.059,9.712,6.033,7.470
csa_port,fast,rx_data,0,2.307,0.669,,,
csa_port,fast,rx_data,1,2.305,0.673,,,
csa_port,fast,rx_data,2,2.307,0.672,,,
csa_port,fast,rx_data,3,2.312,0.666,,,
csa_port,fast,rx_data,4,2.310,0.667,,,
csa_port,fast,rx_data,5,2.303,0.674,,,
csa_port,fast,rx_data,6,2.312,0.666,,,
csa_port,fast,rx_data,7,2.301,0.675,,,
csa_port,fast,rx_data,8,2.298,0.678,,,
csa_port,fast,rx_data,9,2.296,0.680,,,
csa_port,fast,rx_data,10,2.299,0.677,,,
csa_port,fast,rx_data,11,2.284,0.689,,,
csa_port,fast,rx_data,12,2.292,0.683,,,
csa_port,fast,rx_data,13,2.296,0.680,,,
csa_port,fast,rx_data,14,2.304,0.673,,,
csa_port,fast,rx_data,15,2.312,0.665,,,
csa_port,fast,rx_data,16,2.296,0.679,,,
csa_port,fast,rx_data,17,2.299,0.677,,,
csa_port,fast,rx_data,18,2.311,0.666,,,
csa_port,fast,rx_data,19,2.293,0.682,,,
csa_port,fast,tx_data,0,0.017,0.293,9.536,5.929,7.704
csa_port,fast,tx_data,1,0.030,0.284,9.549,5.942,7.695
csa_port,fast,tx_data,2,0.017,0.287,9.542,5.929,7.699
csa_port,fast,tx_data,3,0.008,0.288,9.533,5.920,7.700
csa_port,fast,tx_data,4,0.019,0.291,9.537,5.931,7.703
csa_port,fast,tx_data,5,0.018,0.297,9.536,5.930,7.708
csa_port,fast,tx_data,6,0.009,0.294,9.534,5.921,7.706
csa_port,fast,tx_data,7,0.008,0.288,9.533,5.920,7.700
csa_port,fast,tx_data,8,0.013,0.290,9.538,5.925,7.702
csa_port,fast,tx_data,9,0.020,0.280,9.545,5.932,7.692
csa_port,fast,tx_data,10,0.009,0.288,9.534,5.921,7.699
csa_port,fast,tx_data,11,0.012,0.290,9.537,5.924,7.701
csa_port,fast,tx_data,12,0.013,0.289,9.538,5.924,7.701
csa_port,fast,tx_data,13,0.014,0.290,9.538,5.925,7.702
csa_port,fast,tx_data,14,0.020,0.294,9.539,5.932,7.706
csa_port,fast,tx_data,15,0.017,0.293,9.536,5.929,7.704
csa_port,fast,tx_data,16,0.015,0.286,9.540,5.926,7.697
csa_port,fast,tx_data,17,0.014,0.286,9.539,5.926,7.697
csa_port,fast,tx_data,18,0.009,0.288,9.534,5.921,7.700
csa_port,fast,tx_data,19,0.014,0.285,9.539,5.926,7.697
