level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,1.233,1.639,,,
csa_top,slow,rx_data0,1,1.260,1.612,,,
csa_top,slow,rx_data0,2,1.209,1.661,,,
csa_top,slow,rx_data0,3,1.221,1.650,,,
csa_top,slow,rx_data0,4,1.204,1.668,,,
csa_top,slow,rx_data0,5,1.163,1.706,,,
csa_top,slow,rx_data0,6,1.226,1.646,,,
csa_top,slow,rx_data0,7,1.248,1.623,,,
csa_top,slow,rx_data0,8,1.199,1.672,,,
csa_top,slow,rx_data0,9,1.231,1.644,,,
csa_top,slow,rx_data0,10,1.194,1.677,,,
csa_top,slow,rx_data0,11,1.208,1.665,,,
csa_top,slow,rx_data0,12,1.209,1.665,,,
csa_top,slow,rx_data0,13,1.223,1.650,,,
csa_top,slow,rx_data0,14,1.168,1.703,,,
csa_top,slow,rx_data0,15,1.255,1.616,,,
csa_top,slow,rx_data0,16,1.256,1.615,,,
csa_top,slow,rx_data0,17,1.240,1.630,,,
csa_top,slow,rx_data0,18,1.239,1.632,,,
csa_top,slow,rx_data0,19,1.254,1.617,,,
csa_top,slow,tx_data0,0,0.158,0.131,9.689,5.970,7.443
csa_top,slow,tx_data0,1,0.186,0.108,9.717,5.997,7.420
csa_top,slow,tx_data0,2,0.167,0.122,9.698,5.979,7.434
csa_top,slow,tx_data0,3,0.166,0.123,9.697,5.978,7.435
csa_top,slow,tx_data0,4,0.172,0.119,9.703,5.983,7.431
csa_top,slow,tx_data0,5,0.167,0.124,9.698,5.979,7.435
csa_top,slow,tx_data0,6,0.131,0.179,9.647,5.943,7.491
csa_top,slow,tx_data0,7,0.142,0.179,9.658,5.954,7.491
csa_top,slow,tx_data0,8,0.147,0.140,9.678,5.959,7.452
csa_top,slow,tx_data0,9,0.118,0.191,9.634,5.930,7.502
csa_top,slow,tx_data0,10,0.136,0.149,9.667,5.948,7.460
csa_top,slow,tx_data0,11,0.147,0.140,9.678,5.959,7.451
csa_top,slow,tx_data0,12,0.151,0.172,9.667,5.963,7.484
csa_top,slow,tx_data0,13,0.155,0.131,9.686,5.967,7.443
csa_top,slow,tx_data0,14,0.130,0.155,9.661,5.942,7.467
csa_top,slow,tx_data0,15,0.128,0.153,9.659,5.940,7.465
csa_top,slow,tx_data0,16,0.154,0.133,9.685,5.966,7.445
csa_top,slow,tx_data0,17,0.141,0.172,9.657,5.953,7.484
csa_top,slow,tx_data0,18,0.137,0.176,9.653,5.948,7.488
csa_top,slow,tx_data0,19,0.114,0.166,9.645,5.926,7.478
csa_top,slow,rx_data1,0,1.210,1.663,,,
csa_top,slow,rx_data1,1,1.261,1.611,,,
csa_top,slow,rx_data1,2,1.224,1.648,,,
csa_top,slow,rx_data1,3,1.212,1.660,,,
csa_top,slow,rx_data1,4,1.172,1.698,,,
csa_top,slow,rx_data1,5,1.169,1.702,,,
csa_top,slow,rx_data1,6,1.224,1.648,,,
csa_top,slow,rx_data1,7,1.161,1.707,,,
csa_top,slow,rx_data1,8,1.232,1.641,,,
csa_top,slow,rx_data1,9,1.161,1.712,,,
csa_top,slow,rx_data1,10,1.208,1.664,,,
csa_top,slow,rx_data1,11,1.129,1.743,,,
csa_top,slow,rx_data1,12,1.179,1.695,,,
csa_top,slow,rx_data1,13,1.220,1.653,,,
csa_top,slow,rx_data1,14,1.213,1.658,,,
csa_top,slow,rx_data1,15,1.244,1.628,,,
csa_top,slow,rx_data1,16,1.152,1.716,,,
csa_top,slow,rx_data1,17,1.214,1.656,,,
csa_top,slow,rx_data1,18,1.224,1.648,,,
csa_top,slow,rx_data1,19,1.210,1.659,,,
csa_top,slow,tx_data1,0,0.198,0.093,9.731,6.009,7.404
csa_top,slow,tx_data1,1,0.178,0.105,9.712,5.990,7.417
csa_top,slow,tx_data1,2,0.181,0.103,9.715,5.993,7.415
csa_top,slow,tx_data1,3,0.191,0.096,9.725,6.003,7.407
csa_top,slow,tx_data1,4,0.164,0.117,9.698,5.976,7.429
csa_top,slow,tx_data1,5,0.192,0.096,9.726,6.004,7.408
csa_top,slow,tx_data1,6,0.186,0.129,9.705,5.998,7.441
csa_top,slow,tx_data1,7,0.159,0.158,9.678,5.971,7.470
csa_top,slow,tx_data1,8,0.169,0.114,9.703,5.981,7.426
csa_top,slow,tx_data1,9,0.141,0.164,9.660,5.953,7.476
csa_top,slow,tx_data1,10,0.182,0.105,9.715,5.994,7.416
csa_top,slow,tx_data1,11,0.197,0.093,9.731,6.009,7.405
csa_top,slow,tx_data1,12,0.169,0.150,9.688,5.981,7.462
csa_top,slow,tx_data1,13,0.183,0.101,9.717,5.995,7.413
csa_top,slow,tx_data1,14,0.124,0.150,9.657,5.935,7.462
csa_top,slow,tx_data1,15,0.196,0.092,9.730,6.008,7.403
csa_top,slow,tx_data1,16,0.176,0.108,9.710,5.988,7.419
csa_top,slow,tx_data1,17,0.181,0.132,9.700,5.993,7.444
csa_top,slow,tx_data1,18,0.108,0.190,9.627,5.920,7.502
csa_top,slow,tx_data1,19,0.131,0.144,9.665,5.943,7.456
csa_top,slow,rx_data2,0,1.224,1.649,,,
csa_top,slow,rx_data2,1,1.243,1.628,,,
csa_top,slow,rx_data2,2,1.185,1.684,,,
csa_top,slow,rx_data2,3,1.217,1.655,,,
csa_top,slow,rx_data2,4,1.180,1.692,,,
csa_top,slow,rx_data2,5,1.205,1.667,,,
csa_top,slow,rx_data2,6,1.162,1.708,,,
csa_top,slow,rx_data2,7,1.221,1.651,,,
csa_top,slow,rx_data2,8,1.147,1.721,,,
csa_top,slow,rx_data2,9,1.191,1.683,,,
csa_top,slow,rx_data2,10,1.153,1.717,,,
csa_top,slow,rx_data2,11,1.206,1.669,,,
csa_top,slow,rx_data2,12,1.224,1.650,,,
csa_top,slow,rx_data2,13,1.192,1.680,,,
csa_top,slow,rx_data2,14,1.241,1.630,,,
csa_top,slow,rx_data2,15,1.170,1.699,,,
csa_top,slow,rx_data2,16,1.250,1.622,,,
csa_top,slow,rx_data2,17,1.261,1.611,,,
csa_top,slow,rx_data2,18,1.228,1.643,,,
csa_top,slow,rx_data2,19,1.229,1.642,,,
csa_top,slow,tx_data2,0,0.189,0.100,9.722,6.001,7.412
csa_top,slow,tx_data2,1,0.192,0.096,9.725,6.004,7.407
csa_top,slow,tx_data2,2,0.175,0.108,9.709,5.987,7.420
csa_top,slow,tx_data2,3,0.196,0.093,9.729,6.008,7.405
csa_top,slow,tx_data2,4,0.195,0.094,9.728,6.007,7.406
csa_top,slow,tx_data2,5,0.166,0.116,9.700,5.978,7.428
csa_top,slow,tx_data2,6,0.167,0.144,9.686,5.979,7.456
csa_top,slow,tx_data2,7,0.180,0.143,9.699,5.992,7.455
csa_top,slow,tx_data2,8,0.172,0.114,9.706,5.984,7.425
csa_top,slow,tx_data2,9,0.142,0.164,9.661,5.954,7.476
csa_top,slow,tx_data2,10,0.174,0.112,9.707,5.986,7.424
csa_top,slow,tx_data2,11,0.145,0.135,9.678,5.956,7.447
csa_top,slow,tx_data2,12,0.180,0.143,9.698,5.991,7.454
csa_top,slow,tx_data2,13,0.182,0.103,9.715,5.994,7.415
csa_top,slow,tx_data2,14,0.125,0.150,9.658,5.937,7.462
csa_top,slow,tx_data2,15,0.201,0.089,9.734,6.013,7.400
csa_top,slow,tx_data2,16,0.196,0.093,9.730,6.008,7.405
csa_top,slow,tx_data2,17,0.171,0.142,9.689,5.982,7.453
csa_top,slow,tx_data2,18,0.148,0.159,9.666,5.959,7.471
csa_top,slow,tx_data2,19,0.143,0.136,9.676,5.955,7.448
csa_top,slow,rx_data3,0,1.242,1.632,,,
csa_top,slow,rx_data3,1,1.236,1.636,,,
csa_top,slow,rx_data3,2,1.203,1.670,,,
csa_top,slow,rx_data3,3,1.234,1.639,,,
csa_top,slow,rx_data3,4,1.221,1.651,,,
csa_top,slow,rx_data3,5,1.224,1.648,,,
csa_top,slow,rx_data3,6,1.207,1.666,,,
csa_top,slow,rx_data3,7,1.148,1.721,,,
csa_top,slow,rx_data3,8,1.214,1.659,,,
csa_top,slow,rx_data3,9,1.146,1.727,,,
csa_top,slow,rx_data3,10,1.203,1.669,,,
csa_top,slow,rx_data3,11,1.153,1.720,,,
csa_top,slow,rx_data3,12,1.205,1.669,,,
csa_top,slow,rx_data3,13,1.221,1.653,,,
csa_top,slow,rx_data3,14,1.191,1.678,,,
csa_top,slow,rx_data3,15,1.232,1.639,,,
csa_top,slow,rx_data3,16,1.215,1.655,,,
csa_top,slow,rx_data3,17,1.202,1.668,,,
csa_top,slow,rx_data3,18,1.230,1.641,,,
csa_top,slow,rx_data3,19,1.210,1.660,,,
csa_top,slow,tx_data3,0,0.144,0.137,9.676,5.955,7.449
csa_top,slow,tx_data3,1,0.170,0.115,9.703,5.982,7.427
csa_top,slow,tx_data3,2,0.179,0.108,9.712,5.991,7.420
csa_top,slow,tx_data3,3,0.187,0.103,9.719,5.998,7.415
csa_top,slow,tx_data3,4,0.180,0.108,9.712,5.991,7.420
csa_top,slow,tx_data3,5,0.164,0.121,9.697,5.976,7.432
csa_top,slow,tx_data3,6,0.145,0.164,9.663,5.957,7.476
csa_top,slow,tx_data3,7,0.155,0.165,9.673,5.967,7.476
csa_top,slow,tx_data3,8,0.168,0.119,9.701,5.980,7.430
csa_top,slow,tx_data3,9,0.128,0.178,9.646,5.940,7.489
csa_top,slow,tx_data3,10,0.160,0.125,9.693,5.972,7.436
csa_top,slow,tx_data3,11,0.171,0.116,9.703,5.983,7.428
csa_top,slow,tx_data3,12,0.160,0.160,9.678,5.972,7.472
csa_top,slow,tx_data3,13,0.195,0.095,9.728,6.007,7.407
csa_top,slow,tx_data3,14,0.116,0.159,9.649,5.928,7.471
csa_top,slow,tx_data3,15,0.156,0.126,9.688,5.967,7.438
csa_top,slow,tx_data3,16,0.171,0.115,9.703,5.982,7.427
csa_top,slow,tx_data3,17,0.144,0.164,9.662,5.956,7.476
csa_top,slow,tx_data3,18,0.160,0.152,9.678,5.972,7.464
csa_top,slow,tx_data3,19,0.149,0.134,9.681,5.960,7.446
csa_top,fast,rx_data0,0,1.767,1.356,,,
csa_top,fast,rx_data0,1,1.775,1.349,,,
csa_top,fast,rx_data0,2,1.760,1.363,,,
csa_top,fast,rx_data0,3,1.763,1.360,,,
csa_top,fast,rx_data0,4,1.759,1.365,,,
csa_top,fast,rx_data0,5,1.746,1.376,,,
csa_top,fast,rx_data0,6,1.765,1.360,,,
csa_top,fast,rx_data0,7,1.771,1.354,,,
csa_top,fast,rx_data0,8,1.757,1.364,,,
csa_top,fast,rx_data0,9,1.765,1.357,,,
csa_top,fast,rx_data0,10,1.756,1.366,,,
csa_top,fast,rx_data0,11,1.759,1.363,,,
csa_top,fast,rx_data0,12,1.760,1.362,,,
csa_top,fast,rx_data0,13,1.764,1.358,,,
csa_top,fast,rx_data0,14,1.748,1.373,,,
csa_top,fast,rx_data0,15,1.774,1.350,,,
csa_top,fast,rx_data0,16,1.774,1.350,,,
csa_top,fast,rx_data0,17,1.770,1.354,,,
csa_top,fast,rx_data0,18,1.769,1.356,,,
csa_top,fast,rx_data0,19,1.773,1.352,,,
csa_top,fast,tx_data0,0,0.088,0.379,9.528,5.900,7.691
csa_top,fast,tx_data0,1,0.096,0.372,9.536,5.908,7.684
csa_top,fast,tx_data0,2,0.091,0.376,9.531,5.903,7.688
csa_top,fast,tx_data0,3,0.091,0.376,9.531,5.903,7.688
csa_top,fast,tx_data0,4,0.092,0.375,9.532,5.904,7.687
csa_top,fast,tx_data0,5,0.090,0.377,9.530,5.902,7.689
csa_top,fast,tx_data0,6,0.083,0.394,9.516,5.894,7.706
csa_top,fast,tx_data0,7,0.084,0.398,9.517,5.895,7.710
csa_top,fast,tx_data0,8,0.084,0.382,9.524,5.896,7.693
csa_top,fast,tx_data0,9,0.079,0.398,9.512,5.890,7.710
csa_top,fast,tx_data0,10,0.083,0.383,9.523,5.895,7.695
csa_top,fast,tx_data0,11,0.086,0.381,9.526,5.898,7.692
csa_top,fast,tx_data0,12,0.086,0.397,9.519,5.898,7.708
csa_top,fast,tx_data0,13,0.088,0.378,9.528,5.900,7.690
csa_top,fast,tx_data0,14,0.079,0.386,9.519,5.891,7.697
csa_top,fast,tx_data0,15,0.081,0.384,9.520,5.892,7.696
csa_top,fast,tx_data0,16,0.088,0.379,9.527,5.899,7.691
csa_top,fast,tx_data0,17,0.085,0.393,9.518,5.897,7.704
csa_top,fast,tx_data0,18,0.083,0.394,9.517,5.895,7.706
csa_top,fast,tx_data0,19,0.076,0.388,9.516,5.888,7.700
csa_top,fast,rx_data1,0,1.761,1.361,,,
csa_top,fast,rx_data1,1,1.776,1.347,,,
csa_top,fast,rx_data1,2,1.765,1.357,,,
csa_top,fast,rx_data1,3,1.762,1.360,,,
csa_top,fast,rx_data1,4,1.750,1.372,,,
csa_top,fast,rx_data1,5,1.749,1.373,,,
csa_top,fast,rx_data1,6,1.765,1.358,,,
csa_top,fast,rx_data1,7,1.747,1.375,,,
csa_top,fast,rx_data1,8,1.768,1.354,,,
csa_top,fast,rx_data1,9,1.747,1.374,,,
csa_top,fast,rx_data1,10,1.761,1.360,,,
csa_top,fast,rx_data1,11,1.737,1.382,,,
csa_top,fast,rx_data1,12,1.751,1.368,,,
csa_top,fast,rx_data1,13,1.764,1.357,,,
csa_top,fast,rx_data1,14,1.762,1.359,,,
csa_top,fast,rx_data1,15,1.772,1.351,,,
csa_top,fast,rx_data1,16,1.744,1.376,,,
csa_top,fast,rx_data1,17,1.763,1.359,,,
csa_top,fast,rx_data1,18,1.765,1.358,,,
csa_top,fast,rx_data1,19,1.762,1.361,,,
csa_top,fast,tx_data1,0,0.098,0.369,9.539,5.910,7.680
csa_top,fast,tx_data1,1,0.094,0.371,9.535,5.906,7.683
csa_top,fast,tx_data1,2,0.095,0.371,9.536,5.907,7.683
csa_top,fast,tx_data1,3,0.098,0.369,9.538,5.909,7.681
csa_top,fast,tx_data1,4,0.090,0.374,9.531,5.902,7.686
csa_top,fast,tx_data1,5,0.097,0.370,9.537,5.909,7.681
csa_top,fast,tx_data1,6,0.097,0.381,9.531,5.909,7.693
csa_top,fast,tx_data1,7,0.088,0.393,9.522,5.900,7.705
csa_top,fast,tx_data1,8,0.091,0.375,9.531,5.902,7.686
csa_top,fast,tx_data1,9,0.085,0.391,9.519,5.897,7.703
csa_top,fast,tx_data1,10,0.095,0.371,9.536,5.907,7.683
csa_top,fast,tx_data1,11,0.100,0.368,9.540,5.911,7.680
csa_top,fast,tx_data1,12,0.090,0.391,9.525,5.902,7.703
csa_top,fast,tx_data1,13,0.096,0.370,9.536,5.907,7.682
csa_top,fast,tx_data1,14,0.078,0.384,9.518,5.890,7.696
csa_top,fast,tx_data1,15,0.099,0.368,9.539,5.911,7.680
csa_top,fast,tx_data1,16,0.093,0.372,9.534,5.905,7.684
csa_top,fast,tx_data1,17,0.096,0.382,9.530,5.908,7.694
csa_top,fast,tx_data1,18,0.076,0.398,9.510,5.887,7.710
csa_top,fast,tx_data1,19,0.081,0.382,9.522,5.893,7.694
csa_top,fast,rx_data2,0,1.763,1.359,,,
csa_top,fast,rx_data2,1,1.769,1.354,,,
csa_top,fast,rx_data2,2,1.752,1.370,,,
csa_top,fast,rx_data2,3,1.761,1.361,,,
csa_top,fast,rx_data2,4,1.750,1.372,,,
csa_top,fast,rx_data2,5,1.757,1.366,,,
csa_top,fast,rx_data2,6,1.745,1.377,,,
csa_top,fast,rx_data2,7,1.762,1.361,,,
csa_top,fast,rx_data2,8,1.742,1.379,,,
csa_top,fast,rx_data2,9,1.753,1.368,,,
csa_top,fast,rx_data2,10,1.743,1.377,,,
csa_top,fast,rx_data2,11,1.757,1.364,,,
csa_top,fast,rx_data2,12,1.763,1.359,,,
csa_top,fast,rx_data2,13,1.754,1.367,,,
csa_top,fast,rx_data2,14,1.768,1.354,,,
csa_top,fast,rx_data2,15,1.748,1.373,,,
csa_top,fast,rx_data2,16,1.771,1.352,,,
csa_top,fast,rx_data2,17,1.774,1.349,,,
csa_top,fast,rx_data2,18,1.764,1.359,,,
csa_top,fast,rx_data2,19,1.765,1.359,,,
csa_top,fast,tx_data2,0,0.096,0.371,9.536,5.907,7.683
csa_top,fast,tx_data2,1,0.098,0.369,9.538,5.909,7.681
csa_top,fast,tx_data2,2,0.093,0.372,9.534,5.905,7.684
csa_top,fast,tx_data2,3,0.099,0.368,9.539,5.910,7.680
csa_top,fast,tx_data2,4,0.098,0.368,9.539,5.910,7.680
csa_top,fast,tx_data2,5,0.090,0.375,9.530,5.902,7.687
csa_top,fast,tx_data2,6,0.092,0.385,9.526,5.904,7.697
csa_top,fast,tx_data2,7,0.094,0.389,9.527,5.905,7.700
csa_top,fast,tx_data2,8,0.091,0.375,9.531,5.903,7.686
csa_top,fast,tx_data2,9,0.085,0.391,9.519,5.897,7.703
csa_top,fast,tx_data2,10,0.093,0.373,9.534,5.905,7.685
csa_top,fast,tx_data2,11,0.085,0.380,9.526,5.897,7.691
csa_top,fast,tx_data2,12,0.094,0.389,9.527,5.905,7.700
csa_top,fast,tx_data2,13,0.095,0.371,9.536,5.907,7.683
csa_top,fast,tx_data2,14,0.078,0.384,9.519,5.890,7.696
csa_top,fast,tx_data2,15,0.100,0.367,9.541,5.912,7.679
csa_top,fast,tx_data2,16,0.099,0.368,9.539,5.910,7.680
csa_top,fast,tx_data2,17,0.093,0.385,9.527,5.905,7.696
csa_top,fast,tx_data2,18,0.087,0.389,9.521,5.899,7.701
csa_top,fast,tx_data2,19,0.084,0.380,9.525,5.896,7.691
csa_top,fast,rx_data3,0,1.768,1.355,,,
csa_top,fast,rx_data3,1,1.767,1.356,,,
csa_top,fast,rx_data3,2,1.757,1.365,,,
csa_top,fast,rx_data3,3,1.766,1.357,,,
csa_top,fast,rx_data3,4,1.763,1.361,,,
csa_top,fast,rx_data3,5,1.763,1.361,,,
csa_top,fast,rx_data3,6,1.758,1.365,,,
csa_top,fast,rx_data3,7,1.741,1.381,,,
csa_top,fast,rx_data3,8,1.761,1.361,,,
csa_top,fast,rx_data3,9,1.740,1.380,,,
csa_top,fast,rx_data3,10,1.757,1.364,,,
csa_top,fast,rx_data3,11,1.742,1.378,,,
csa_top,fast,rx_data3,12,1.758,1.363,,,
csa_top,fast,rx_data3,13,1.762,1.360,,,
csa_top,fast,rx_data3,14,1.754,1.368,,,
csa_top,fast,rx_data3,15,1.766,1.356,,,
csa_top,fast,rx_data3,16,1.761,1.361,,,
csa_top,fast,rx_data3,17,1.757,1.365,,,
csa_top,fast,rx_data3,18,1.765,1.359,,,
csa_top,fast,rx_data3,19,1.759,1.364,,,
csa_top,fast,tx_data3,0,0.084,0.381,9.524,5.895,7.692
csa_top,fast,tx_data3,1,0.092,0.374,9.532,5.904,7.686
csa_top,fast,tx_data3,2,0.094,0.373,9.534,5.906,7.684
csa_top,fast,tx_data3,3,0.096,0.371,9.536,5.908,7.683
csa_top,fast,tx_data3,4,0.094,0.372,9.535,5.906,7.684
csa_top,fast,tx_data3,5,0.089,0.377,9.529,5.901,7.688
csa_top,fast,tx_data3,6,0.086,0.391,9.520,5.898,7.702
csa_top,fast,tx_data3,7,0.087,0.394,9.521,5.899,7.706
csa_top,fast,tx_data3,8,0.090,0.376,9.530,5.902,7.688
csa_top,fast,tx_data3,9,0.081,0.394,9.515,5.893,7.706
csa_top,fast,tx_data3,10,0.090,0.377,9.530,5.901,7.689
csa_top,fast,tx_data3,11,0.093,0.374,9.533,5.905,7.686
csa_top,fast,tx_data3,12,0.088,0.393,9.522,5.900,7.705
csa_top,fast,tx_data3,13,0.099,0.369,9.539,5.911,7.680
csa_top,fast,tx_data3,14,0.076,0.387,9.516,5.887,7.699
csa_top,fast,tx_data3,15,0.088,0.377,9.528,5.900,7.689
csa_top,fast,tx_data3,16,0.092,0.374,9.532,5.904,7.686
csa_top,fast,tx_data3,17,0.086,0.390,9.520,5.898,7.702
csa_top,fast,tx_data3,18,0.090,0.387,9.524,5.902,7.699
csa_top,fast,tx_data3,19,0.086,0.379,9.526,5.897,7.691
