level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_port,slow,rx_data,0,2.622,0.211,,,
csa_port,slow,rx_data,1,2.601,0.231,,,
csa_port,slow,rx_data,2,2.602,0.230,,,
csa_port,slow,rx_data,3,2.599,0.233,,,
csa_port,slow,rx_data,4,2.619,0.213,,,
csa_port,slow,rx_data,5,2.599,0.233,,,
csa_port,slow,rx_data,6,2.617,0.216,,,
csa_port,slow,rx_data,7,2.632,0.203,,,
csa_port,slow,rx_data,8,2.588,0.243,,,
csa_port,slow,rx_data,9,2.597,0.234,,,
csa_port,slow,rx_data,10,2.627,0.207,,,
csa_port,slow,rx_data,11,2.616,0.216,,,
csa_port,slow,rx_data,12,2.635,0.200,,,
csa_port,slow,rx_data,13,2.622,0.212,,,
csa_port,slow,rx_data,14,2.597,0.234,,,
csa_port,slow,rx_data,15,2.603,0.228,,,
csa_port,slow,rx_data,16,2.624,0.209,,,
csa_port,slow,rx_data,17,2.616,0.216,,,
csa_port,slow,rx_data,18,2.623,0.210,,,
csa_port,slow,rx_data,19,2.629,0.204,,,
csa_port,slow,tx_data,0,0.157,0.019,9.751,6.069,7.430
csa_port,slow,tx_data,1,0.127,0.045,9.720,6.039,7.457
csa_port,slow,tx_data,2,0.160,0.017,9.753,6.071,7.428
csa_port,slow,tx_data,3,0.115,0.080,9.694,6.027,7.492
csa_port,slow,tx_data,4,0.141,0.032,9.735,6.053,7.444
csa_port,slow,tx_data,5,0.155,0.022,9.748,6.066,7.434
csa_port,slow,tx_data,6,0.157,0.021,9.750,6.069,7.432
csa_port,slow,tx_data,7,0.145,0.029,9.738,6.057,7.441
csa_port,slow,tx_data,8,0.144,0.057,9.722,6.055,7.469
csa_port,slow,tx_data,9,0.109,0.095,9.688,6.021,7.507
csa_port,slow,tx_data,10,0.132,0.075,9.711,6.044,7.487
csa_port,slow,tx_data,11,0.136,0.063,9.715,6.048,7.475
csa_port,slow,tx_data,12,0.129,0.045,9.722,6.040,7.457
csa_port,slow,tx_data,13,0.145,0.030,9.738,6.057,7.442
csa_port,slow,tx_data,14,0.153,0.024,9.746,6.065,7.436
csa_port,slow,tx_data,15,0.124,0.047,9.717,6.035,7.459
csa_port,slow,tx_data,16,0.130,0.069,9.708,6.041,7.480
csa_port,slow,tx_data,17,0.127,0.044,9.720,6.039,7.455
csa_port,slow,tx_data,18,0.150,0.026,9.744,6.062,7.438
csa_port,slow,tx_data,19,0.145,0.030,9.738,6.057,7.441
csa_port,fast,rx_data,0,2.277,0.706,,,
csa_port,fast,rx_data,1,2.271,0.712,,,
csa_port,fast,rx_data,2,2.271,0.711,,,
csa_port,fast,rx_data,3,2.270,0.712,,,
csa_port,fast,rx_data,4,2.276,0.707,,,
csa_port,fast,rx_data,5,2.270,0.712,,,
csa_port,fast,rx_data,6,2.275,0.708,,,
csa_port,fast,rx_data,7,2.280,0.705,,,
csa_port,fast,rx_data,8,2.267,0.715,,,
csa_port,fast,rx_data,9,2.270,0.712,,,
csa_port,fast,rx_data,10,2.278,0.706,,,
csa_port,fast,rx_data,11,2.276,0.707,,,
csa_port,fast,rx_data,12,2.281,0.704,,,
csa_port,fast,rx_data,13,2.277,0.706,,,
csa_port,fast,rx_data,14,2.270,0.712,,,
csa_port,fast,rx_data,15,2.272,0.710,,,
csa_port,fast,rx_data,16,2.278,0.706,,,
csa_port,fast,rx_data,17,2.276,0.707,,,
csa_port,fast,rx_data,18,2.278,0.706,,,
csa_port,fast,rx_data,19,2.280,0.703,,,
csa_port,fast,tx_data,0,0.022,0.275,9.548,5.934,7.687
csa_port,fast,tx_data,1,0.013,0.283,9.538,5.925,7.695
csa_port,fast,tx_data,2,0.023,0.275,9.549,5.935,7.686
csa_port,fast,tx_data,3,0.012,0.295,9.531,5.923,7.707
csa_port,fast,tx_data,4,0.018,0.279,9.543,5.930,7.691
csa_port,fast,tx_data,5,0.023,0.276,9.548,5.935,7.688
csa_port,fast,tx_data,6,0.023,0.276,9.548,5.935,7.688
csa_port,fast,tx_data,7,0.018,0.279,9.544,5.930,7.691
csa_port,fast,tx_data,8,0.020,0.289,9.539,5.932,7.701
csa_port,fast,tx_data,9,0.008,0.303,9.527,5.919,7.715
csa_port,fast,tx_data,10,0.014,0.298,9.533,5.926,7.710
csa_port,fast,tx_data,11,0.018,0.291,9.537,5.930,7.702
csa_port,fast,tx_data,12,0.015,0.282,9.540,5.927,7.694
csa_port,fast,tx_data,13,0.020,0.278,9.546,5.932,7.690
csa_port,fast,tx_data,14,0.022,0.277,9.548,5.934,7.688
csa_port,fast,tx_data,15,0.012,0.284,9.538,5.924,7.696
csa_port,fast,tx_data,16,0.016,0.292,9.535,5.927,7.704
csa_port,fast,tx_data,17,0.014,0.282,9.539,5.926,7.694
csa_port,fast,tx_data,18,0.022,0.277,9.547,5.933,7.688
csa_port,fast,tx_data,19,0.019,0.278,9.545,5.931,7.690
