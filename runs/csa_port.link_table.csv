level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,2.076,0.650,,,
csa_port,slow,rx_data,1,2.056,0.670,,,
csa_port,slow,rx_data,2,2.109,0.617,,,
csa_port,slow,rx_data,3,2.072,0.654,,,
csa_port,slow,rx_data,4,2.103,0.623,,,
csa_port,slow,rx_data,5,2.076,0.650,,,
csa_port,slow,rx_data,6,2.075,0.651,,,
csa_port,slow,rx_data,7,2.088,0.638,,,
csa_port,slow,rx_data,8,2.067,0.662,,,
csa_port,slow,rx_data,9,2.084,0.643,,,
csa_port,slow,rx_data,10,2.055,0.675,,,
csa_port,slow,rx_data,11,2.683,0.109,,,
csa_port,slow,rx_data,12,2.655,0.131,,,
csa_port,slow,rx_data,13,2.034,0.696,,,
csa_port,slow,rx_data,14,2.099,0.627,,,
csa_port,slow,rx_data,15,2.044,0.682,,,
csa_port,slow,rx_data,16,2.095,0.634,,,
csa_port,slow,rx_data,17,2.091,0.638,,,
csa_port,slow,rx_data,18,2.122,0.606,,,
csa_port,slow,rx_data,19,2.132,0.594,,,
csa_port,slow,tx_data,0,0.128,0.077,9.704,6.040,7.489
csa_port,slow,tx_data,1,0.156,0.058,9.731,6.067,7.470
csa_port,slow,tx_data,2,0.139,0.054,9.730,6.051,7.466
csa_port,slow,tx_data,3,0.109,0.067,9.699,6.020,7.479
csa_port,slow,tx_data,4,0.131,0.074,9.707,6.043,7.486
csa_port,slow,tx_data,5,0.112,0.099,9.688,6.024,7.511
csa_port,slow,tx_data,6,0.094,0.093,9.684,6.006,7.505
csa_port,slow,tx_data,7,0.116,0.061,9.706,6.028,7.473
csa_port,slow,tx_data,8,0.127,0.065,9.717,6.039,7.477
csa_port,slow,tx_data,9,0.136,0.048,9.726,6.048,7.459
csa_port,slow,tx_data,10,0.092,0.080,9.682,6.004,7.492
csa_port,slow,tx_data,11,0.117,0.068,9.708,6.029,7.480
csa_port,slow,tx_data,12,0.104,0.079,9.694,6.016,7.491
csa_port,slow,tx_data,13,0.135,0.058,9.725,6.047,7.470
csa_port,slow,tx_data,14,0.141,0.075,9.717,6.053,7.487
csa_port,slow,tx_data,15,0.126,0.079,9.702,6.038,7.491
csa_port,slow,tx_data,16,0.128,0.056,9.718,6.040,7.468
csa_port,slow,tx_data,17,0.130,0.053,9.720,6.041,7.465
csa_port,slow,tx_data,18,0.101,0.073,9.691,6.013,7.485
csa_port,slow,tx_data,19,0.110,0.069,9.700,6.022,7.481
csa_port,fast,rx_data,0,2.080,0.860,,,
csa_port,fast,rx_data,1,2.074,0.865,,,
csa_port,fast,rx_data,2,2.089,0.851,,,
csa_port,fast,rx_data,3,2.078,0.861,,,
csa_port,fast,rx_data,4,2.087,0.854,,,
csa_port,fast,rx_data,5,2.080,0.860,,,
csa_port,fast,rx_data,6,2.079,0.861,,,
csa_port,fast,rx_data,7,2.083,0.856,,,
csa_port,fast,rx_data,8,2.077,0.862,,,
csa_port,fast,rx_data,9,2.082,0.858,,,
csa_port,fast,rx_data,10,2.074,0.866,,,
csa_port,fast,rx_data,11,2.333,0.630,,,
csa_port,fast,rx_data,12,2.326,0.635,,,
csa_port,fast,rx_data,13,2.068,0.871,,,
csa_port,fast,rx_data,14,2.086,0.854,,,
csa_port,fast,rx_data,15,2.070,0.869,,,
csa_port,fast,rx_data,16,2.085,0.855,,,
csa_port,fast,rx_data,17,2.084,0.856,,,
csa_port,fast,rx_data,18,2.091,0.850,,,
csa_port,fast,rx_data,19,2.095,0.846,,,
csa_port,fast,tx_data,0,0.017,0.294,9.535,5.928,7.706
csa_port,fast,tx_data,1,0.027,0.287,9.545,5.938,7.699
csa_port,fast,tx_data,2,0.018,0.286,9.543,5.930,7.698
csa_port,fast,tx_data,3,0.009,0.288,9.534,5.921,7.700
csa_port,fast,tx_data,4,0.017,0.293,9.536,5.929,7.705
csa_port,fast,tx_data,5,0.009,0.304,9.527,5.921,7.716
csa_port,fast,tx_data,6,0.005,0.298,9.530,5.917,7.709
csa_port,fast,tx_data,7,0.011,0.287,9.536,5.923,7.698
csa_port,fast,tx_data,8,0.015,0.289,9.539,5.926,7.701
csa_port,fast,tx_data,9,0.019,0.282,9.544,5.931,7.693
csa_port,fast,tx_data,10,0.004,0.292,9.529,5.916,7.704
csa_port,fast,tx_data,11,0.009,0.293,9.533,5.920,7.705
csa_port,fast,tx_data,12,0.005,0.296,9.530,5.917,7.707
csa_port,fast,tx_data,13,0.017,0.287,9.542,5.929,7.699
csa_port,fast,tx_data,14,0.018,0.298,9.536,5.929,7.709
csa_port,fast,tx_data,15,0.016,0.294,9.534,5.928,7.706
csa_port,fast,tx_data,16,0.018,0.283,9.543,5.930,7.695
csa_port,fast,tx_data,17,0.018,0.283,9.542,5.929,7.695
csa_port,fast,tx_data,18,0.007,0.290,9.531,5.919,7.702
csa_port,fast,tx_data,19,0.012,0.288,9.536,5.923,7.699
