level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,2.162,0.576,,,
csa_port,slow,rx_data,1,2.166,0.574,,,
csa_port,slow,rx_data,2,2.137,0.603,,,
csa_port,slow,rx_data,3,2.169,0.569,,,
csa_port,slow,rx_data,4,2.128,0.613,,,
csa_port,slow,rx_data,5,2.152,0.590,,,
csa_port,slow,rx_data,6,2.157,0.584,,,
csa_port,slow,rx_data,7,2.160,0.581,,,
csa_port,slow,rx_data,8,2.150,0.591,,,
csa_port,slow,rx_data,9,2.132,0.607,,,
csa_port,slow,rx_data,10,2.136,0.602,,,
csa_port,slow,rx_data,11,2.125,0.614,,,
csa_port,slow,rx_data,12,2.141,0.598,,,
csa_port,slow,rx_data,13,2.125,0.614,,,
csa_port,slow,rx_data,14,2.154,0.586,,,
csa_port,slow,rx_data,15,2.103,0.635,,,
csa_port,slow,rx_data,16,2.099,0.639,,,
csa_port,slow,rx_data,17,2.154,0.585,,,
csa_port,slow,rx_data,18,2.164,0.575,,,
csa_port,slow,rx_data,19,2.118,0.620,,,
csa_port,slow,tx_data,0,0.170,0.005,9.764,6.082,7.417
csa_port,slow,tx_data,1,0.127,0.041,9.721,6.039,7.453
csa_port,slow,tx_data,2,0.134,0.034,9.729,6.046,7.446
csa_port,slow,tx_data,3,0.126,0.068,9.706,6.038,7.480
csa_port,slow,tx_data,4,0.160,0.013,9.754,6.072,7.425
csa_port,slow,tx_data,5,0.153,0.019,9.747,6.064,7.431
csa_port,slow,tx_data,6,0.125,0.042,9.720,6.037,7.454
csa_port,slow,tx_data,7,0.161,0.013,9.755,6.072,7.425
csa_port,slow,tx_data,8,0.136,0.060,9.716,6.048,7.472
csa_port,slow,tx_data,9,0.153,0.046,9.733,6.065,7.458
csa_port,slow,tx_data,10,0.150,0.049,9.730,6.061,7.461
csa_port,slow,tx_data,11,0.124,0.070,9.704,6.036,7.481
csa_port,slow,tx_data,12,0.129,0.039,9.723,6.041,7.451
csa_port,slow,tx_data,13,0.163,0.011,9.758,6.075,7.422
csa_port,slow,tx_data,14,0.179,-0.003,9.773,6.091,7.409
csa_port,slow,tx_data,15,0.173,0.002,9.767,6.084,7.414
csa_port,slow,tx_data,16,0.166,0.008,9.761,6.078,7.420
csa_port,slow,tx_data,17,0.130,0.038,9.725,6.042,7.450
csa_port,slow,tx_data,18,0.145,0.052,9.725,6.057,7.464
csa_port,slow,tx_data,19,0.128,0.039,9.723,6.040,7.451
csa_port,fast,rx_data,0,2.087,0.858,,,
csa_port,fast,rx_data,1,2.089,0.856,,,
csa_port,fast,rx_data,2,2.081,0.864,,,
csa_port,fast,rx_data,3,2.089,0.856,,,
csa_port,fast,rx_data,4,2.078,0.866,,,
csa_port,fast,rx_data,5,2.085,0.861,,,
csa_port,fast,rx_data,6,2.086,0.860,,,
csa_port,fast,rx_data,7,2.086,0.859,,,
csa_port,fast,rx_data,8,2.084,0.861,,,
csa_port,fast,rx_data,9,2.080,0.865,,,
csa_port,fast,rx_data,10,2.080,0.864,,,
csa_port,fast,rx_data,11,2.077,0.867,,,
csa_port,fast,rx_data,12,2.081,0.863,,,
csa_port,fast,rx_data,13,2.077,0.867,,,
csa_port,fast,rx_data,14,2.086,0.858,,,
csa_port,fast,rx_data,15,2.073,0.870,,,
csa_port,fast,rx_data,16,2.070,0.873,,,
csa_port,fast,rx_data,17,2.086,0.858,,,
csa_port,fast,rx_data,18,2.088,0.857,,,
csa_port,fast,rx_data,19,2.076,0.867,,,
csa_port,fast,tx_data,0,0.025,0.272,9.551,5.937,7.684
csa_port,fast,tx_data,1,0.012,0.282,9.538,5.924,7.694
csa_port,fast,tx_data,2,0.015,0.280,9.541,5.927,7.692
csa_port,fast,tx_data,3,0.014,0.293,9.533,5.926,7.705
csa_port,fast,tx_data,4,0.022,0.274,9.548,5.934,7.686
csa_port,fast,tx_data,5,0.020,0.276,9.546,5.932,7.688
csa_port,fast,tx_data,6,0.012,0.283,9.538,5.924,7.695
csa_port,fast,tx_data,7,0.022,0.275,9.548,5.934,7.686
csa_port,fast,tx_data,8,0.017,0.290,9.537,5.929,7.702
csa_port,fast,tx_data,9,0.022,0.286,9.542,5.934,7.698
csa_port,fast,tx_data,10,0.021,0.287,9.541,5.933,7.699
csa_port,fast,tx_data,11,0.014,0.293,9.533,5.926,7.705
csa_port,fast,tx_data,12,0.013,0.282,9.539,5.925,7.694
csa_port,fast,tx_data,13,0.023,0.274,9.549,5.935,7.686
csa_port,fast,tx_data,14,0.028,0.270,9.554,5.940,7.682
csa_port,fast,tx_data,15,0.026,0.271,9.552,5.938,7.683
csa_port,fast,tx_data,16,0.024,0.273,9.550,5.936,7.685
csa_port,fast,tx_data,17,0.014,0.281,9.540,5.926,7.693
csa_port,fast,tx_data,18,0.020,0.288,9.539,5.932,7.700
csa_port,fast,tx_data,19,0.014,0.282,9.539,5.925,7.693
