level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,1.353,1.304,,,
csa_port,slow,rx_data,1,1.388,1.265,,,
csa_port,slow,rx_data,2,1.413,1.239,,,
csa_port,slow,rx_data,3,1.370,1.287,,,
csa_port,slow,rx_data,4,1.324,1.332,,,
csa_port,slow,rx_data,5,1.411,1.243,,,
csa_port,slow,rx_data,6,1.439,1.212,,,
csa_port,slow,rx_data,7,1.365,1.292,,,
csa_port,slow,rx_data,8,1.337,1.321,,,
csa_port,slow,rx_data,9,1.377,1.279,,,
csa_port,slow,rx_data,10,1.360,1.291,,,
csa_port,slow,rx_data,11,1.364,1.293,,,
csa_port,slow,rx_data,12,1.317,1.341,,,
csa_port,slow,rx_data,13,1.320,1.337,,,
csa_port,slow,rx_data,14,1.380,1.274,,,
csa_port,slow,rx_data,15,1.342,1.310,,,
csa_port,slow,rx_data,16,1.395,1.257,,,
csa_port,slow,rx_data,17,1.329,1.330,,,
csa_port,slow,rx_data,18,1.306,1.351,,,
csa_port,slow,rx_data,19,1.375,1.277,,,
csa_port,slow,tx_data,0,0.128,0.077,9.704,6.040,7.489
csa_port,slow,tx_data,1,0.156,0.058,9.731,6.067,7.470
csa_port,slow,tx_data,2,0.138,0.055,9.728,6.050,7.467
csa_port,slow,tx_data,3,0.115,0.062,9.705,6.027,7.474
csa_port,slow,tx_data,4,0.131,0.074,9.707,6.043,7.486
csa_port,slow,tx_data,5,0.112,0.099,9.688,6.024,7.511
csa_port,slow,tx_data,6,0.100,0.088,9.690,6.011,7.500
csa_port,slow,tx_data,7,0.116,0.061,9.707,6.028,7.473
csa_port,slow,tx_data,8,0.131,0.062,9.721,6.042,7.473
csa_port,slow,tx_data,9,0.136,0.048,9.726,6.048,7.460
csa_port,slow,tx_data,10,0.094,0.079,9.684,6.006,7.490
csa_port,slow,tx_data,11,0.116,0.069,9.707,6.028,7.481
csa_port,slow,tx_data,12,0.105,0.079,9.695,6.016,7.491
csa_port,slow,tx_data,13,0.139,0.055,9.729,6.050,7.467
csa_port,slow,tx_data,14,0.141,0.075,9.717,6.053,7.487
csa_port,slow,tx_data,15,0.122,0.082,9.698,6.034,7.494
csa_port,slow,tx_data,16,0.120,0.061,9.710,6.031,7.473
csa_port,slow,tx_data,17,0.124,0.058,9.714,6.036,7.470
csa_port,slow,tx_data,18,0.112,0.065,9.702,6.023,7.476
csa_port,slow,tx_data,19,0.127,0.055,9.717,6.039,7.467
csa_port,fast,rx_data,0,1.771,1.151,,,
csa_port,fast,rx_data,1,1.782,1.139,,,
csa_port,fast,rx_data,2,1.789,1.132,,,
csa_port,fast,rx_data,3,1.776,1.146,,,
csa_port,fast,rx_data,4,1.763,1.158,,,
csa_port,fast,rx_data,5,1.788,1.134,,,
csa_port,fast,rx_data,6,1.796,1.126,,,
csa_port,fast,rx_data,7,1.775,1.146,,,
csa_port,fast,rx_data,8,1.768,1.153,,,
csa_port,fast,rx_data,9,1.779,1.143,,,
csa_port,fast,rx_data,10,1.774,1.146,,,
csa_port,fast,rx_data,11,1.775,1.147,,,
csa_port,fast,rx_data,12,1.762,1.159,,,
csa_port,fast,rx_data,13,1.763,1.158,,,
csa_port,fast,rx_data,14,1.780,1.141,,,
csa_port,fast,rx_data,15,1.768,1.153,,,
csa_port,fast,rx_data,16,1.783,1.137,,,
csa_port,fast,rx_data,17,1.765,1.156,,,
csa_port,fast,rx_data,18,1.757,1.163,,,
csa_port,fast,rx_data,19,1.778,1.142,,,
csa_port,fast,tx_data,0,0.017,0.294,9.535,5.928,7.706
csa_port,fast,tx_data,1,0.027,0.287,9.545,5.938,7.699
csa_port,fast,tx_data,2,0.018,0.286,9.543,5.930,7.698
csa_port,fast,tx_data,3,0.011,0.287,9.535,5.923,7.699
csa_port,fast,tx_data,4,0.017,0.293,9.536,5.929,7.705
csa_port,fast,tx_data,5,0.009,0.304,9.527,5.921,7.716
csa_port,fast,tx_data,6,0.007,0.296,9.531,5.918,7.708
csa_port,fast,tx_data,7,0.011,0.287,9.536,5.923,7.698
csa_port,fast,tx_data,8,0.016,0.288,9.540,5.927,7.700
csa_port,fast,tx_data,9,0.019,0.282,9.544,5.931,7.693
csa_port,fast,tx_data,10,0.005,0.292,9.529,5.916,7.704
csa_port,fast,tx_data,11,0.008,0.293,9.533,5.920,7.705
csa_port,fast,tx_data,12,0.005,0.296,9.530,5.917,7.707
csa_port,fast,tx_data,13,0.018,0.286,9.543,5.930,7.698
csa_port,fast,tx_data,14,0.018,0.297,9.536,5.929,7.709
csa_port,fast,tx_data,15,0.015,0.295,9.533,5.927,7.707
csa_port,fast,tx_data,16,0.014,0.285,9.539,5.926,7.697
csa_port,fast,tx_data,17,0.016,0.284,9.540,5.928,7.696
csa_port,fast,tx_data,18,0.010,0.288,9.534,5.922,7.699
csa_port,fast,tx_data,19,0.017,0.284,9.541,5.928,7.696
