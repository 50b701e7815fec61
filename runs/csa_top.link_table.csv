level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,1.237,1.635,,,
csa_top,slow,rx_data0,1,1.262,1.610,,,
csa_top,slow,rx_data0,2,1.214,1.655,,,
csa_top,slow,rx_data0,3,1.225,1.646,,,
csa_top,slow,rx_data0,4,1.207,1.664,,,
csa_top,slow,rx_data0,5,1.166,1.703,,,
csa_top,slow,rx_data0,6,1.229,1.642,,,
csa_top,slow,rx_data0,7,1.251,1.620,,,
csa_top,slow,rx_data0,8,1.202,1.669,,,
csa_top,slow,rx_data0,9,1.232,1.642,,,
csa_top,slow,rx_data0,10,1.196,1.674,,,
csa_top,slow,rx_data0,11,1.212,1.661,,,
csa_top,slow,rx_data0,12,1.213,1.660,,,
csa_top,slow,rx_data0,13,1.225,1.648,,,
csa_top,slow,rx_data0,14,1.170,1.700,,,
csa_top,slow,rx_data0,15,1.256,1.614,,,
csa_top,slow,rx_data0,16,1.259,1.611,,,
csa_top,slow,rx_data0,17,1.248,1.622,,,
csa_top,slow,rx_data0,18,1.242,1.629,,,
csa_top,slow,rx_data0,19,1.262,1.608,,,
csa_top,slow,tx_data0,0,0.158,0.131,9.689,5.970,7.443
csa_top,slow,tx_data0,1,0.185,0.108,9.716,5.997,7.420
csa_top,slow,tx_data0,2,0.167,0.123,9.698,5.978,7.435
csa_top,slow,tx_data0,3,0.166,0.124,9.696,5.977,7.436
csa_top,slow,tx_data0,4,0.171,0.119,9.702,5.983,7.431
csa_top,slow,tx_data0,5,0.167,0.124,9.698,5.979,7.436
csa_top,slow,tx_data0,6,0.142,0.171,9.658,5.954,7.482
csa_top,slow,tx_data0,7,0.142,0.179,9.658,5.954,7.491
csa_top,slow,tx_data0,8,0.147,0.141,9.678,5.958,7.453
csa_top,slow,tx_data0,9,0.118,0.191,9.634,5.930,7.502
csa_top,slow,tx_data0,10,0.136,0.149,9.667,5.948,7.461
csa_top,slow,tx_data0,11,0.147,0.140,9.678,5.958,7.452
csa_top,slow,tx_data0,12,0.152,0.171,9.668,5.964,7.483
csa_top,slow,tx_data0,13,0.155,0.132,9.686,5.967,7.443
csa_top,slow,tx_data0,14,0.130,0.155,9.661,5.942,7.467
csa_top,slow,tx_data0,15,0.126,0.155,9.657,5.938,7.467
csa_top,slow,tx_data0,16,0.154,0.134,9.684,5.965,7.446
csa_top,slow,tx_data0,17,0.128,0.182,9.645,5.940,7.494
csa_top,slow,tx_data0,18,0.129,0.182,9.645,5.940,7.494
csa_top,slow,tx_data0,19,0.108,0.171,9.639,5.920,7.483
csa_top,slow,rx_data1,0,1.214,1.658,,,
csa_top,slow,rx_data1,1,1.262,1.609,,,
csa_top,slow,rx_data1,2,1.229,1.643,,,
csa_top,slow,rx_data1,3,1.216,1.656,,,
csa_top,slow,rx_data1,4,1.176,1.694,,,
csa_top,slow,rx_data1,5,1.172,1.698,,,
csa_top,slow,rx_data1,6,1.227,1.644,,,
csa_top,slow,rx_data1,7,1.165,1.704,,,
csa_top,slow,rx_data1,8,1.235,1.638,,,
csa_top,slow,rx_data1,9,1.162,1.711,,,
csa_top,slow,rx_data1,10,1.210,1.662,,,
csa_top,slow,rx_data1,11,1.133,1.739,,,
csa_top,slow,rx_data1,12,1.183,1.691,,,
csa_top,slow,rx_data1,13,1.222,1.651,,,
csa_top,slow,rx_data1,14,1.215,1.656,,,
csa_top,slow,rx_data1,15,1.245,1.626,,,
csa_top,slow,rx_data1,16,1.155,1.712,,,
csa_top,slow,rx_data1,17,1.222,1.648,,,
csa_top,slow,rx_data1,18,1.226,1.645,,,
csa_top,slow,rx_data1,19,1.218,1.651,,,
csa_top,slow,tx_data1,0,0.202,0.088,9.736,6.014,7.400
csa_top,slow,tx_data1,1,0.182,0.100,9.716,5.994,7.412
csa_top,slow,tx_data1,2,0.185,0.099,9.719,5.997,7.411
csa_top,slow,tx_data1,3,0.195,0.091,9.729,6.007,7.403
csa_top,slow,tx_data1,4,0.168,0.112,9.702,5.980,7.424
csa_top,slow,tx_data1,5,0.196,0.091,9.730,6.008,7.403
csa_top,slow,tx_data1,6,0.201,0.116,9.720,6.013,7.428
csa_top,slow,tx_data1,7,0.164,0.153,9.683,5.975,7.465
csa_top,slow,tx_data1,8,0.173,0.110,9.707,5.985,7.422
csa_top,slow,tx_data1,9,0.145,0.159,9.665,5.957,7.471
csa_top,slow,tx_data1,10,0.186,0.100,9.720,5.998,7.412
csa_top,slow,tx_data1,11,0.202,0.088,9.736,6.014,7.400
csa_top,slow,tx_data1,12,0.170,0.148,9.689,5.981,7.460
csa_top,slow,tx_data1,13,0.187,0.097,9.721,5.998,7.409
csa_top,slow,tx_data1,14,0.128,0.146,9.662,5.939,7.458
csa_top,slow,tx_data1,15,0.199,0.089,9.733,6.010,7.400
csa_top,slow,tx_data1,16,0.178,0.105,9.712,5.990,7.417
csa_top,slow,tx_data1,17,0.175,0.136,9.694,5.987,7.448
csa_top,slow,tx_data1,18,0.104,0.192,9.624,5.916,7.504
csa_top,slow,tx_data1,19,0.130,0.144,9.664,5.942,7.456
csa_top,slow,rx_data2,0,1.228,1.644,,,
csa_top,slow,rx_data2,1,1.245,1.626,,,
csa_top,slow,rx_data2,2,1.190,1.679,,,
csa_top,slow,rx_data2,3,1.222,1.650,,,
csa_top,slow,rx_data2,4,1.183,1.688,,,
csa_top,slow,rx_data2,5,1.208,1.664,,,
csa_top,slow,rx_data2,6,1.165,1.705,,,
csa_top,slow,rx_data2,7,1.224,1.647,,,
csa_top,slow,rx_data2,8,1.150,1.718,,,
csa_top,slow,rx_data2,9,1.192,1.682,,,
csa_top,slow,rx_data2,10,1.155,1.714,,,
csa_top,slow,rx_data2,11,1.210,1.664,,,
csa_top,slow,rx_data2,12,1.228,1.646,,,
csa_top,slow,rx_data2,13,1.194,1.677,,,
csa_top,slow,rx_data2,14,1.243,1.628,,,
csa_top,slow,rx_data2,15,1.187,1.682,,,
csa_top,slow,rx_data2,16,1.253,1.618,,,
csa_top,slow,rx_data2,17,1.269,1.602,,,
csa_top,slow,rx_data2,18,1.230,1.640,,,
csa_top,slow,rx_data2,19,1.237,1.633,,,
csa_top,slow,tx_data2,0,0.189,0.101,9.722,6.000,7.412
csa_top,slow,tx_data2,1,0.192,0.096,9.725,6.003,7.408
csa_top,slow,tx_data2,2,0.176,0.108,9.709,5.988,7.420
csa_top,slow,tx_data2,3,0.193,0.095,9.727,6.005,7.407
csa_top,slow,tx_data2,4,0.191,0.097,9.724,6.003,7.409
csa_top,slow,tx_data2,5,0.178,0.108,9.711,5.990,7.420
csa_top,slow,tx_data2,6,0.188,0.128,9.706,5.999,7.440
csa_top,slow,tx_data2,7,0.177,0.145,9.696,5.989,7.457
csa_top,slow,tx_data2,8,0.172,0.114,9.705,5.984,7.426
csa_top,slow,tx_data2,9,0.142,0.165,9.661,5.954,7.476
csa_top,slow,tx_data2,10,0.174,0.112,9.707,5.986,7.424
csa_top,slow,tx_data2,11,0.144,0.135,9.678,5.956,7.447
csa_top,slow,tx_data2,12,0.181,0.142,9.699,5.992,7.454
csa_top,slow,tx_data2,13,0.181,0.104,9.715,5.993,7.415
csa_top,slow,tx_data2,14,0.125,0.150,9.659,5.937,7.462
csa_top,slow,tx_data2,15,0.199,0.090,9.732,6.011,7.402
csa_top,slow,tx_data2,16,0.196,0.094,9.729,6.008,7.406
csa_top,slow,tx_data2,17,0.159,0.151,9.677,5.970,7.463
csa_top,slow,tx_data2,18,0.140,0.165,9.658,5.952,7.477
csa_top,slow,tx_data2,19,0.137,0.141,9.671,5.949,7.452
csa_top,slow,rx_data3,0,1.246,1.628,,,
csa_top,slow,rx_data3,1,1.238,1.634,,,
csa_top,slow,rx_data3,2,1.195,1.676,,,
csa_top,slow,rx_data3,3,1.238,1.634,,,
csa_top,slow,rx_data3,4,1.225,1.646,,,
csa_top,slow,rx_data3,5,1.227,1.646,,,
csa_top,slow,rx_data3,6,1.210,1.662,,,
csa_top,slow,rx_data3,7,1.157,1.712,,,
csa_top,slow,rx_data3,8,1.219,1.653,,,
csa_top,slow,rx_data3,9,1.146,1.725,,,
csa_top,slow,rx_data3,10,1.208,1.664,,,
csa_top,slow,rx_data3,11,1.157,1.716,,,
csa_top,slow,rx_data3,12,1.209,1.665,,,
csa_top,slow,rx_data3,13,1.223,1.650,,,
csa_top,slow,rx_data3,14,1.193,1.676,,,
csa_top,slow,rx_data3,15,1.234,1.637,,,
csa_top,slow,rx_data3,16,1.219,1.651,,,
csa_top,slow,rx_data3,17,1.209,1.660,,,
csa_top,slow,rx_data3,18,1.232,1.638,,,
csa_top,slow,rx_data3,19,1.219,1.651,,,
csa_top,slow,tx_data3,0,0.145,0.136,9.678,5.957,7.448
csa_top,slow,tx_data3,1,0.171,0.115,9.704,5.983,7.426
csa_top,slow,tx_data3,2,0.178,0.109,9.711,5.990,7.421
csa_top,slow,tx_data3,3,0.187,0.103,9.719,5.999,7.415
csa_top,slow,tx_data3,4,0.180,0.108,9.712,5.991,7.420
csa_top,slow,tx_data3,5,0.167,0.119,9.699,5.978,7.430
csa_top,slow,tx_data3,6,0.156,0.155,9.673,5.967,7.467
csa_top,slow,tx_data3,7,0.156,0.164,9.674,5.968,7.476
csa_top,slow,tx_data3,8,0.168,0.119,9.701,5.980,7.431
csa_top,slow,tx_data3,9,0.128,0.178,9.646,5.940,7.489
csa_top,slow,tx_data3,10,0.164,0.122,9.696,5.976,7.434
csa_top,slow,tx_data3,11,0.170,0.116,9.703,5.982,7.428
csa_top,slow,tx_data3,12,0.161,0.159,9.679,5.973,7.471
csa_top,slow,tx_data3,13,0.194,0.096,9.727,6.006,7.408
csa_top,slow,tx_data3,14,0.116,0.159,9.649,5.928,7.471
csa_top,slow,tx_data3,15,0.155,0.127,9.687,5.966,7.439
csa_top,slow,tx_data3,16,0.167,0.118,9.699,5.978,7.430
csa_top,slow,tx_data3,17,0.136,0.170,9.654,5.948,7.482
csa_top,slow,tx_data3,18,0.151,0.160,9.668,5.962,7.472
csa_top,slow,tx_data3,19,0.143,0.139,9.675,5.954,7.451
csa_top,fast,rx_data0,0,1.768,1.355,,,
csa_top,fast,rx_data0,1,1.776,1.349,,,
csa_top,fast,rx_data0,2,1.762,1.362,,,
csa_top,fast,rx_data0,3,1.765,1.359,,,
csa_top,fast,rx_data0,4,1.760,1.364,,,
csa_top,fast,rx_data0,5,1.747,1.376,,,
csa_top,fast,rx_data0,6,1.766,1.359,,,
csa_top,fast,rx_data0,7,1.772,1.353,,,
csa_top,fast,rx_data0,8,1.758,1.364,,,
csa_top,fast,rx_data0,9,1.766,1.357,,,
csa_top,fast,rx_data0,10,1.757,1.365,,,
csa_top,fast,rx_data0,11,1.760,1.362,,,
csa_top,fast,rx_data0,12,1.761,1.361,,,
csa_top,fast,rx_data0,13,1.765,1.358,,,
csa_top,fast,rx_data0,14,1.749,1.373,,,
csa_top,fast,rx_data0,15,1.775,1.350,,,
csa_top,fast,rx_data0,16,1.775,1.349,,,
csa_top,fast,rx_data0,17,1.772,1.352,,,
csa_top,fast,rx_data0,18,1.770,1.355,,,
csa_top,fast,rx_data0,19,1.775,1.350,,,
csa_top,fast,tx_data0,0,0.088,0.379,9.528,5.900,7.691
csa_top,fast,tx_data0,1,0.096,0.372,9.536,5.908,7.684
csa_top,fast,tx_data0,2,0.091,0.376,9.531,5.903,7.688
csa_top,fast,tx_data0,3,0.091,0.376,9.531,5.903,7.688
csa_top,fast,tx_data0,4,0.092,0.375,9.532,5.904,7.687
csa_top,fast,tx_data0,5,0.090,0.377,9.530,5.902,7.689
csa_top,fast,tx_data0,6,0.086,0.392,9.519,5.898,7.704
csa_top,fast,tx_data0,7,0.084,0.398,9.517,5.895,7.710
csa_top,fast,tx_data0,8,0.084,0.382,9.524,5.896,7.694
csa_top,fast,tx_data0,9,0.078,0.398,9.512,5.890,7.710
csa_top,fast,tx_data0,10,0.083,0.383,9.523,5.895,7.695
csa_top,fast,tx_data0,11,0.086,0.381,9.526,5.898,7.693
csa_top,fast,tx_data0,12,0.086,0.396,9.519,5.898,7.708
csa_top,fast,tx_data0,13,0.088,0.378,9.528,5.900,7.690
csa_top,fast,tx_data0,14,0.079,0.386,9.519,5.891,7.698
csa_top,fast,tx_data0,15,0.080,0.385,9.520,5.892,7.696
csa_top,fast,tx_data0,16,0.087,0.379,9.527,5.899,7.691
csa_top,fast,tx_data0,17,0.081,0.396,9.515,5.893,7.707
csa_top,fast,tx_data0,18,0.081,0.396,9.514,5.893,7.708
csa_top,fast,tx_data0,19,0.074,0.389,9.514,5.886,7.701
csa_top,fast,rx_data1,0,1.763,1.359,,,
csa_top,fast,rx_data1,1,1.777,1.347,,,
csa_top,fast,rx_data1,2,1.767,1.356,,,
csa_top,fast,rx_data1,3,1.763,1.359,,,
csa_top,fast,rx_data1,4,1.751,1.371,,,
csa_top,fast,rx_data1,5,1.750,1.372,,,
csa_top,fast,rx_data1,6,1.766,1.357,,,
csa_top,fast,rx_data1,7,1.748,1.374,,,
csa_top,fast,rx_data1,8,1.769,1.353,,,
csa_top,fast,rx_data1,9,1.747,1.373,,,
csa_top,fast,rx_data1,10,1.762,1.359,,,
csa_top,fast,rx_data1,11,1.738,1.381,,,
csa_top,fast,rx_data1,12,1.753,1.367,,,
csa_top,fast,rx_data1,13,1.765,1.357,,,
csa_top,fast,rx_data1,14,1.763,1.359,,,
csa_top,fast,rx_data1,15,1.772,1.350,,,
csa_top,fast,rx_data1,16,1.746,1.375,,,
csa_top,fast,rx_data1,17,1.765,1.357,,,
csa_top,fast,rx_data1,18,1.766,1.357,,,
csa_top,fast,rx_data1,19,1.764,1.359,,,
csa_top,fast,tx_data1,0,0.099,0.367,9.540,5.911,7.679
csa_top,fast,tx_data1,1,0.095,0.370,9.536,5.907,7.682
csa_top,fast,tx_data1,2,0.096,0.370,9.537,5.908,7.681
csa_top,fast,tx_data1,3,0.099,0.368,9.539,5.910,7.679
csa_top,fast,tx_data1,4,0.091,0.373,9.532,5.903,7.685
csa_top,fast,tx_data1,5,0.098,0.369,9.538,5.910,7.680
csa_top,fast,tx_data1,6,0.101,0.378,9.535,5.913,7.689
csa_top,fast,tx_data1,7,0.089,0.392,9.523,5.901,7.703
csa_top,fast,tx_data1,8,0.092,0.373,9.532,5.903,7.685
csa_top,fast,tx_data1,9,0.086,0.389,9.520,5.898,7.701
csa_top,fast,tx_data1,10,0.097,0.370,9.537,5.908,7.682
csa_top,fast,tx_data1,11,0.101,0.367,9.541,5.913,7.679
csa_top,fast,tx_data1,12,0.091,0.390,9.525,5.903,7.702
csa_top,fast,tx_data1,13,0.096,0.369,9.537,5.908,7.681
csa_top,fast,tx_data1,14,0.079,0.383,9.519,5.891,7.695
csa_top,fast,tx_data1,15,0.100,0.367,9.540,5.911,7.679
csa_top,fast,tx_data1,16,0.094,0.371,9.534,5.906,7.683
csa_top,fast,tx_data1,17,0.094,0.383,9.528,5.906,7.695
csa_top,fast,tx_data1,18,0.074,0.398,9.508,5.886,7.710
csa_top,fast,tx_data1,19,0.080,0.382,9.521,5.892,7.694
csa_top,fast,rx_data2,0,1.764,1.358,,,
csa_top,fast,rx_data2,1,1.770,1.353,,,
csa_top,fast,rx_data2,2,1.753,1.368,,,
csa_top,fast,rx_data2,3,1.762,1.360,,,
csa_top,fast,rx_data2,4,1.751,1.371,,,
csa_top,fast,rx_data2,5,1.758,1.365,,,
csa_top,fast,rx_data2,6,1.746,1.376,,,
csa_top,fast,rx_data2,7,1.763,1.360,,,
csa_top,fast,rx_data2,8,1.743,1.378,,,
csa_top,fast,rx_data2,9,1.753,1.367,,,
csa_top,fast,rx_data2,10,1.744,1.376,,,
csa_top,fast,rx_data2,11,1.758,1.363,,,
csa_top,fast,rx_data2,12,1.764,1.357,,,
csa_top,fast,rx_data2,13,1.754,1.366,,,
csa_top,fast,rx_data2,14,1.769,1.354,,,
csa_top,fast,rx_data2,15,1.753,1.368,,,
csa_top,fast,rx_data2,16,1.772,1.351,,,
csa_top,fast,rx_data2,17,1.777,1.347,,,
csa_top,fast,rx_data2,18,1.765,1.359,,,
csa_top,fast,rx_data2,19,1.767,1.357,,,
csa_top,fast,tx_data2,0,0.095,0.371,9.536,5.907,7.683
csa_top,fast,tx_data2,1,0.098,0.369,9.538,5.909,7.681
csa_top,fast,tx_data2,2,0.093,0.372,9.534,5.905,7.684
csa_top,fast,tx_data2,3,0.098,0.369,9.538,5.910,7.681
csa_top,fast,tx_data2,4,0.097,0.369,9.538,5.909,7.681
csa_top,fast,tx_data2,5,0.093,0.373,9.533,5.905,7.685
csa_top,fast,tx_data2,6,0.098,0.381,9.532,5.910,7.693
csa_top,fast,tx_data2,7,0.093,0.389,9.527,5.905,7.701
csa_top,fast,tx_data2,8,0.091,0.375,9.531,5.902,7.687
csa_top,fast,tx_data2,9,0.085,0.391,9.519,5.897,7.703
csa_top,fast,tx_data2,10,0.093,0.373,9.534,5.905,7.685
csa_top,fast,tx_data2,11,0.085,0.380,9.526,5.897,7.692
csa_top,fast,tx_data2,12,0.094,0.388,9.528,5.906,7.700
csa_top,fast,tx_data2,13,0.095,0.371,9.536,5.907,7.683
csa_top,fast,tx_data2,14,0.078,0.384,9.519,5.890,7.696
csa_top,fast,tx_data2,15,0.100,0.367,9.540,5.912,7.679
csa_top,fast,tx_data2,16,0.098,0.368,9.539,5.910,7.680
csa_top,fast,tx_data2,17,0.089,0.387,9.523,5.901,7.699
csa_top,fast,tx_data2,18,0.085,0.391,9.518,5.896,7.703
csa_top,fast,tx_data2,19,0.083,0.381,9.523,5.895,7.693
csa_top,fast,rx_data3,0,1.769,1.354,,,
csa_top,fast,rx_data3,1,1.768,1.355,,,
csa_top,fast,rx_data3,2,1.755,1.367,,,
csa_top,fast,rx_data3,3,1.767,1.356,,,
csa_top,fast,rx_data3,4,1.764,1.360,,,
csa_top,fast,rx_data3,5,1.764,1.360,,,
csa_top,fast,rx_data3,6,1.759,1.364,,,
csa_top,fast,rx_data3,7,1.744,1.378,,,
csa_top,fast,rx_data3,8,1.762,1.359,,,
csa_top,fast,rx_data3,9,1.740,1.380,,,
csa_top,fast,rx_data3,10,1.759,1.363,,,
csa_top,fast,rx_data3,11,1.743,1.377,,,
csa_top,fast,rx_data3,12,1.759,1.362,,,
csa_top,fast,rx_data3,13,1.763,1.359,,,
csa_top,fast,rx_data3,14,1.755,1.367,,,
csa_top,fast,rx_data3,15,1.767,1.356,,,
csa_top,fast,rx_data3,16,1.762,1.360,,,
csa_top,fast,rx_data3,17,1.760,1.363,,,
csa_top,fast,rx_data3,18,1.766,1.358,,,
csa_top,fast,rx_data3,19,1.762,1.362,,,
csa_top,fast,tx_data3,0,0.084,0.380,9.524,5.896,7.692
csa_top,fast,tx_data3,1,0.092,0.374,9.532,5.904,7.686
csa_top,fast,tx_data3,2,0.093,0.373,9.534,5.905,7.685
csa_top,fast,tx_data3,3,0.096,0.371,9.536,5.908,7.683
csa_top,fast,tx_data3,4,0.094,0.372,9.535,5.906,7.684
csa_top,fast,tx_data3,5,0.090,0.376,9.530,5.902,7.688
csa_top,fast,tx_data3,6,0.089,0.388,9.523,5.901,7.700
csa_top,fast,tx_data3,7,0.087,0.394,9.521,5.899,7.706
csa_top,fast,tx_data3,8,0.090,0.376,9.530,5.902,7.688
csa_top,fast,tx_data3,9,0.081,0.394,9.515,5.893,7.706
csa_top,fast,tx_data3,10,0.091,0.376,9.531,5.902,7.688
csa_top,fast,tx_data3,11,0.093,0.374,9.533,5.905,7.686
csa_top,fast,tx_data3,12,0.089,0.393,9.522,5.901,7.705
csa_top,fast,tx_data3,13,0.099,0.369,9.539,5.910,7.681
csa_top,fast,tx_data3,14,0.076,0.387,9.516,5.887,7.699
csa_top,fast,tx_data3,15,0.088,0.377,9.528,5.900,7.689
csa_top,fast,tx_data3,16,0.091,0.375,9.531,5.903,7.686
csa_top,fast,tx_data3,17,0.084,0.392,9.518,5.896,7.704
csa_top,fast,tx_data3,18,0.087,0.390,9.521,5.899,7.701
csa_top,fast,tx_data3,19,0.084,0.381,9.524,5.896,7.692
