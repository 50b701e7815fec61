level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,1.249,1.621,,,
csa_top,slow,rx_data0,1,1.235,1.638,,,
csa_top,slow,rx_data0,2,1.178,1.691,,,
csa_top,slow,rx_data0,3,1.228,1.642,,,
csa_top,slow,rx_data0,4,1.221,1.652,,,
csa_top,slow,rx_data0,5,1.168,1.700,,,
csa_top,slow,rx_data0,6,1.210,1.661,,,
csa_top,slow,rx_data0,7,1.234,1.637,,,
csa_top,slow,rx_data0,8,1.143,1.724,,,
csa_top,slow,rx_data0,9,1.194,1.681,,,
csa_top,slow,rx_data0,10,1.146,1.724,,,
csa_top,slow,rx_data0,11,1.202,1.669,,,
csa_top,slow,rx_data0,12,1.179,1.690,,,
csa_top,slow,rx_data0,13,1.228,1.643,,,
csa_top,slow,rx_data0,14,1.234,1.638,,,
csa_top,slow,rx_data0,15,1.207,1.664,,,
csa_top,slow,rx_data0,16,1.231,1.641,,,
csa_top,slow,rx_data0,17,1.185,1.685,,,
csa_top,slow,rx_data0,18,1.233,1.639,,,
csa_top,slow,rx_data0,19,1.244,1.627,,,
csa_top,slow,tx_data0,0,0.215,0.077,9.749,6.027,7.389
csa_top,slow,tx_data0,1,0.183,0.103,9.717,5.995,7.415
csa_top,slow,tx_data0,2,0.191,0.095,9.726,6.003,7.407
csa_top,slow,tx_data0,3,0.199,0.089,9.734,6.011,7.401
csa_top,slow,tx_data0,4,0.168,0.113,9.702,5.980,7.425
csa_top,slow,tx_data0,5,0.197,0.091,9.731,6.009,7.402
csa_top,slow,tx_data0,6,0.167,0.116,9.702,5.979,7.428
csa_top,slow,tx_data0,7,0.170,0.138,9.690,5.982,7.449
csa_top,slow,tx_data0,8,0.179,0.132,9.699,5.991,7.444
csa_top,slow,tx_data0,9,0.137,0.176,9.657,5.948,7.488
csa_top,slow,tx_data0,10,0.185,0.100,9.719,5.997,7.412
csa_top,slow,tx_data0,11,0.219,0.074,9.753,6.030,7.386
csa_top,slow,tx_data0,12,0.151,0.154,9.671,5.963,7.466
csa_top,slow,tx_data0,13,0.160,0.147,9.680,5.971,7.458
csa_top,slow,tx_data0,14,0.176,0.109,9.710,5.988,7.421
csa_top,slow,tx_data0,15,0.185,0.101,9.719,5.997,7.413
csa_top,slow,tx_data0,16,0.192,0.096,9.727,6.004,7.407
csa_top,slow,tx_data0,17,0.206,0.085,9.740,6.018,7.397
csa_top,slow,tx_data0,18,0.175,0.108,9.709,5.987,7.420
csa_top,slow,tx_data0,19,0.142,0.160,9.662,5.954,7.472
csa_top,slow,rx_data1,0,1.262,1.608,,,
csa_top,slow,rx_data1,1,1.258,1.614,,,
csa_top,slow,rx_data1,2,1.178,1.690,,,
csa_top,slow,rx_data1,3,1.197,1.671,,,
csa_top,slow,rx_data1,4,1.247,1.625,,,
csa_top,slow,rx_data1,5,1.192,1.678,,,
csa_top,slow,rx_data1,6,1.206,1.664,,,
csa_top,slow,rx_data1,7,1.153,1.714,,,
csa_top,slow,rx_data1,8,1.223,1.648,,,
csa_top,slow,rx_data1,9,1.132,1.739,,,
csa_top,slow,rx_data1,10,1.209,1.665,,,
csa_top,slow,rx_data1,11,1.158,1.710,,,
csa_top,slow,rx_data1,12,1.229,1.641,,,
csa_top,slow,rx_data1,13,1.243,1.628,,,
csa_top,slow,rx_data1,14,1.229,1.642,,,
csa_top,slow,rx_data1,15,1.238,1.635,,,
csa_top,slow,rx_data1,16,1.179,1.692,,,
csa_top,slow,rx_data1,17,1.238,1.634,,,
csa_top,slow,rx_data1,18,1.237,1.635,,,
csa_top,slow,rx_data1,19,1.124,1.743,,,
csa_top,slow,tx_data1,0,0.216,0.072,9.751,6.027,7.384
csa_top,slow,tx_data1,1,0.178,0.102,9.714,5.990,7.414
csa_top,slow,tx_data1,2,0.188,0.093,9.724,6.000,7.404
csa_top,slow,tx_data1,3,0.200,0.084,9.736,6.012,7.396
csa_top,slow,tx_data1,4,0.180,0.100,9.715,5.992,7.412
csa_top,slow,tx_data1,5,0.210,0.075,9.746,6.022,7.387
csa_top,slow,tx_data1,6,0.182,0.101,9.717,5.993,7.413
csa_top,slow,tx_data1,7,0.179,0.126,9.701,5.991,7.437
csa_top,slow,tx_data1,8,0.172,0.134,9.693,5.984,7.445
csa_top,slow,tx_data1,9,0.160,0.154,9.681,5.971,7.466
csa_top,slow,tx_data1,10,0.200,0.084,9.736,6.012,7.396
csa_top,slow,tx_data1,11,0.209,0.077,9.745,6.021,7.389
csa_top,slow,tx_data1,12,0.175,0.131,9.697,5.987,7.443
csa_top,slow,tx_data1,13,0.183,0.125,9.705,5.995,7.437
csa_top,slow,tx_data1,14,0.192,0.093,9.727,6.004,7.405
csa_top,slow,tx_data1,15,0.187,0.094,9.723,5.999,7.406
csa_top,slow,tx_data1,16,0.182,0.099,9.718,5.994,7.411
csa_top,slow,tx_data1,17,0.202,0.083,9.737,6.014,7.395
csa_top,slow,tx_data1,18,0.216,0.072,9.752,6.028,7.383
csa_top,slow,tx_data1,19,0.200,0.111,9.722,6.012,7.423
csa_top,slow,rx_data2,0,1.260,1.610,,,
csa_top,slow,rx_data2,1,1.223,1.649,,,
csa_top,slow,rx_data2,2,1.183,1.686,,,
csa_top,slow,rx_data2,3,1.248,1.622,,,
csa_top,slow,rx_data2,4,1.205,1.665,,,
csa_top,slow,rx_data2,5,1.225,1.647,,,
csa_top,slow,rx_data2,6,1.182,1.687,,,
csa_top,slow,rx_data2,7,1.225,1.646,,,
csa_top,slow,rx_data2,8,1.156,1.710,,,
csa_top,slow,rx_data2,9,1.161,1.711,,,
csa_top,slow,rx_data2,10,1.222,1.651,,,
csa_top,slow,rx_data2,11,1.205,1.667,,,
csa_top,slow,rx_data2,12,1.236,1.634,,,
csa_top,slow,rx_data2,13,1.221,1.648,,,
csa_top,slow,rx_data2,14,1.248,1.624,,,
csa_top,slow,rx_data2,15,1.150,1.720,,,
csa_top,slow,rx_data2,16,1.227,1.645,,,
csa_top,slow,rx_data2,17,1.230,1.641,,,
csa_top,slow,rx_data2,18,1.174,1.695,,,
csa_top,slow,rx_data2,19,1.266,1.605,,,
csa_top,slow,tx_data2,0,0.197,0.086,9.733,6.009,7.398
csa_top,slow,tx_data2,1,0.181,0.100,9.717,5.993,7.412
csa_top,slow,tx_data2,2,0.189,0.092,9.725,6.001,7.404
csa_top,slow,tx_data2,3,0.209,0.078,9.745,6.021,7.390
csa_top,slow,tx_data2,4,0.188,0.094,9.724,6.000,7.406
csa_top,slow,tx_data2,5,0.209,0.076,9.745,6.021,7.388
csa_top,slow,tx_data2,6,0.195,0.091,9.731,6.007,7.403
csa_top,slow,tx_data2,7,0.192,0.117,9.713,6.003,7.428
csa_top,slow,tx_data2,8,0.195,0.116,9.716,6.006,7.428
csa_top,slow,tx_data2,9,0.141,0.168,9.663,5.953,7.479
csa_top,slow,tx_data2,10,0.211,0.075,9.747,6.023,7.387
csa_top,slow,tx_data2,11,0.220,0.068,9.756,6.032,7.380
csa_top,slow,tx_data2,12,0.174,0.132,9.696,5.986,7.444
csa_top,slow,tx_data2,13,0.198,0.113,9.719,6.010,7.425
csa_top,slow,tx_data2,14,0.168,0.111,9.703,5.979,7.422
csa_top,slow,tx_data2,15,0.168,0.109,9.704,5.980,7.421
csa_top,slow,tx_data2,16,0.210,0.078,9.745,6.021,7.389
csa_top,slow,tx_data2,17,0.194,0.089,9.730,6.006,7.401
csa_top,slow,tx_data2,18,0.223,0.066,9.759,6.035,7.378
csa_top,slow,tx_data2,19,0.186,0.121,9.708,5.998,7.433
csa_top,slow,rx_data3,0,1.266,1.605,,,
csa_top,slow,rx_data3,1,1.240,1.632,,,
csa_top,slow,rx_data3,2,1.211,1.658,,,
csa_top,slow,rx_data3,3,1.259,1.611,,,
csa_top,slow,rx_data3,4,1.235,1.636,,,
csa_top,slow,rx_data3,5,1.124,1.743,,,
csa_top,slow,rx_data3,6,1.224,1.648,,,
csa_top,slow,rx_data3,7,1.213,1.658,,,
csa_top,slow,rx_data3,8,1.224,1.647,,,
csa_top,slow,rx_data3,9,1.175,1.699,,,
csa_top,slow,rx_data3,10,1.223,1.650,,,
csa_top,slow,rx_data3,11,1.207,1.663,,,
csa_top,slow,rx_data3,12,1.246,1.623,,,
csa_top,slow,rx_data3,13,1.238,1.632,,,
csa_top,slow,rx_data3,14,1.169,1.699,,,
csa_top,slow,rx_data3,15,1.220,1.653,,,
csa_top,slow,rx_data3,16,1.235,1.636,,,
csa_top,slow,rx_data3,17,1.217,1.653,,,
csa_top,slow,rx_data3,18,1.250,1.621,,,
csa_top,slow,rx_data3,19,1.221,1.647,,,
csa_top,slow,tx_data3,0,0.205,0.083,9.740,6.017,7.395
csa_top,slow,tx_data3,1,0.163,0.116,9.698,5.975,7.428
csa_top,slow,tx_data3,2,0.187,0.096,9.722,5.999,7.408
csa_top,slow,tx_data3,3,0.185,0.098,9.720,5.997,7.410
csa_top,slow,tx_data3,4,0.175,0.106,9.710,5.987,7.418
csa_top,slow,tx_data3,5,0.164,0.114,9.699,5.976,7.426
csa_top,slow,tx_data3,6,0.181,0.104,9.716,5.993,7.416
csa_top,slow,tx_data3,7,0.189,0.122,9.709,6.000,7.434
csa_top,slow,tx_data3,8,0.199,0.115,9.720,6.011,7.427
csa_top,slow,tx_data3,9,0.143,0.169,9.664,5.955,7.481
csa_top,slow,tx_data3,10,0.185,0.098,9.720,5.997,7.410
csa_top,slow,tx_data3,11,0.203,0.084,9.738,6.014,7.396
csa_top,slow,tx_data3,12,0.166,0.141,9.687,5.978,7.452
csa_top,slow,tx_data3,13,0.158,0.147,9.679,5.970,7.459
csa_top,slow,tx_data3,14,0.156,0.122,9.690,5.967,7.434
csa_top,slow,tx_data3,15,0.199,0.087,9.734,6.011,7.399
csa_top,slow,tx_data3,16,0.196,0.090,9.731,6.008,7.402
csa_top,slow,tx_data3,17,0.192,0.093,9.727,6.004,7.404
csa_top,slow,tx_data3,18,0.214,0.076,9.749,6.026,7.387
csa_top,slow,tx_data3,19,0.177,0.131,9.698,5.989,7.443
csa_top,fast,rx_data0,0,1.772,1.351,,,
csa_top,fast,rx_data0,1,1.767,1.355,,,
csa_top,fast,rx_data0,2,1.751,1.372,,,
csa_top,fast,rx_data0,3,1.766,1.357,,,
csa_top,fast,rx_data0,4,1.763,1.359,,,
csa_top,fast,rx_data0,5,1.748,1.373,,,
csa_top,fast,rx_data0,6,1.761,1.363,,,
csa_top,fast,rx_data0,7,1.768,1.356,,,
csa_top,fast,rx_data0,8,1.741,1.380,,,
csa_top,fast,rx_data0,9,1.755,1.365,,,
csa_top,fast,rx_data0,10,1.742,1.378,,,
csa_top,fast,rx_data0,11,1.758,1.365,,,
csa_top,fast,rx_data0,12,1.751,1.371,,,
csa_top,fast,rx_data0,13,1.766,1.356,,,
csa_top,fast,rx_data0,14,1.767,1.355,,,
csa_top,fast,rx_data0,15,1.760,1.361,,,
csa_top,fast,rx_data0,16,1.767,1.355,,,
csa_top,fast,rx_data0,17,1.754,1.368,,,
csa_top,fast,rx_data0,18,1.768,1.354,,,
csa_top,fast,rx_data0,19,1.771,1.352,,,
csa_top,fast,tx_data0,0,0.103,0.364,9.544,5.915,7.676
csa_top,fast,tx_data0,1,0.094,0.371,9.535,5.906,7.683
csa_top,fast,tx_data0,2,0.097,0.368,9.539,5.909,7.680
csa_top,fast,tx_data0,3,0.099,0.366,9.541,5.911,7.678
csa_top,fast,tx_data0,4,0.090,0.373,9.532,5.902,7.685
csa_top,fast,tx_data0,5,0.099,0.367,9.540,5.911,7.679
csa_top,fast,tx_data0,6,0.091,0.374,9.533,5.903,7.686
csa_top,fast,tx_data0,7,0.093,0.382,9.528,5.905,7.694
csa_top,fast,tx_data0,8,0.097,0.381,9.532,5.908,7.692
csa_top,fast,tx_data0,9,0.082,0.396,9.517,5.894,7.708
csa_top,fast,tx_data0,10,0.097,0.369,9.538,5.909,7.681
csa_top,fast,tx_data0,11,0.106,0.362,9.548,5.918,7.674
csa_top,fast,tx_data0,12,0.089,0.386,9.525,5.901,7.698
csa_top,fast,tx_data0,13,0.092,0.384,9.527,5.904,7.696
csa_top,fast,tx_data0,14,0.094,0.371,9.535,5.906,7.683
csa_top,fast,tx_data0,15,0.096,0.369,9.537,5.908,7.681
csa_top,fast,tx_data0,16,0.099,0.367,9.541,5.911,7.679
csa_top,fast,tx_data0,17,0.103,0.364,9.544,5.915,7.676
csa_top,fast,tx_data0,18,0.095,0.370,9.536,5.907,7.682
csa_top,fast,tx_data0,19,0.086,0.388,9.521,5.898,7.700
csa_top,fast,rx_data1,0,1.778,1.347,,,
csa_top,fast,rx_data1,1,1.776,1.348,,,
csa_top,fast,rx_data1,2,1.753,1.371,,,
csa_top,fast,rx_data1,3,1.759,1.364,,,
csa_top,fast,rx_data1,4,1.773,1.351,,,
csa_top,fast,rx_data1,5,1.757,1.365,,,
csa_top,fast,rx_data1,6,1.762,1.363,,,
csa_top,fast,rx_data1,7,1.746,1.377,,,
csa_top,fast,rx_data1,8,1.766,1.358,,,
csa_top,fast,rx_data1,9,1.740,1.381,,,
csa_top,fast,rx_data1,10,1.761,1.360,,,
csa_top,fast,rx_data1,11,1.748,1.375,,,
csa_top,fast,rx_data1,12,1.768,1.356,,,
csa_top,fast,rx_data1,13,1.773,1.351,,,
csa_top,fast,rx_data1,14,1.768,1.355,,,
csa_top,fast,rx_data1,15,1.771,1.352,,,
csa_top,fast,rx_data1,16,1.754,1.368,,,
csa_top,fast,rx_data1,17,1.771,1.352,,,
csa_top,fast,rx_data1,18,1.771,1.352,,,
csa_top,fast,rx_data1,19,1.738,1.382,,,
csa_top,fast,tx_data1,0,0.103,0.363,9.545,5.915,7.675
csa_top,fast,tx_data1,1,0.092,0.371,9.534,5.904,7.683
csa_top,fast,tx_data1,2,0.096,0.367,9.538,5.908,7.679
csa_top,fast,tx_data1,3,0.099,0.365,9.541,5.911,7.677
csa_top,fast,tx_data1,4,0.093,0.370,9.535,5.905,7.682
csa_top,fast,tx_data1,5,0.102,0.363,9.544,5.914,7.675
csa_top,fast,tx_data1,6,0.094,0.370,9.536,5.906,7.682
csa_top,fast,tx_data1,7,0.096,0.379,9.531,5.908,7.691
csa_top,fast,tx_data1,8,0.094,0.382,9.530,5.906,7.693
csa_top,fast,tx_data1,9,0.087,0.391,9.523,5.899,7.703
csa_top,fast,tx_data1,10,0.100,0.366,9.542,5.912,7.678
csa_top,fast,tx_data1,11,0.103,0.364,9.545,5.915,7.675
csa_top,fast,tx_data1,12,0.095,0.381,9.531,5.907,7.692
csa_top,fast,tx_data1,13,0.098,0.379,9.533,5.909,7.691
csa_top,fast,tx_data1,14,0.098,0.368,9.539,5.909,7.679
csa_top,fast,tx_data1,15,0.096,0.368,9.538,5.908,7.680
csa_top,fast,tx_data1,16,0.096,0.369,9.538,5.908,7.680
csa_top,fast,tx_data1,17,0.101,0.364,9.543,5.913,7.676
csa_top,fast,tx_data1,18,0.105,0.361,9.547,5.917,7.673
csa_top,fast,tx_data1,19,0.101,0.375,9.537,5.913,7.687
csa_top,fast,rx_data2,0,1.775,1.348,,,
csa_top,fast,rx_data2,1,1.764,1.358,,,
csa_top,fast,rx_data2,2,1.752,1.371,,,
csa_top,fast,rx_data2,3,1.772,1.351,,,
csa_top,fast,rx_data2,4,1.759,1.363,,,
csa_top,fast,rx_data2,5,1.764,1.357,,,
csa_top,fast,rx_data2,6,1.752,1.370,,,
csa_top,fast,rx_data2,7,1.765,1.359,,,
csa_top,fast,rx_data2,8,1.745,1.377,,,
csa_top,fast,rx_data2,9,1.746,1.374,,,
csa_top,fast,rx_data2,10,1.764,1.358,,,
csa_top,fast,rx_data2,11,1.758,1.364,,,
csa_top,fast,rx_data2,12,1.768,1.356,,,
csa_top,fast,rx_data2,13,1.764,1.358,,,
csa_top,fast,rx_data2,14,1.771,1.351,,,
csa_top,fast,rx_data2,15,1.744,1.376,,,
csa_top,fast,rx_data2,16,1.765,1.356,,,
csa_top,fast,rx_data2,17,1.767,1.355,,,
csa_top,fast,rx_data2,18,1.751,1.370,,,
csa_top,fast,rx_data2,19,1.777,1.346,,,
csa_top,fast,tx_data2,0,0.098,0.367,9.540,5.910,7.679
csa_top,fast,tx_data2,1,0.093,0.371,9.535,5.905,7.682
csa_top,fast,tx_data2,2,0.096,0.368,9.538,5.908,7.679
csa_top,fast,tx_data2,3,0.101,0.364,9.543,5.913,7.676
csa_top,fast,tx_data2,4,0.095,0.368,9.537,5.907,7.680
csa_top,fast,tx_data2,5,0.102,0.363,9.544,5.914,7.675
csa_top,fast,tx_data2,6,0.098,0.368,9.540,5.910,7.679
csa_top,fast,tx_data2,7,0.099,0.377,9.535,5.911,7.689
csa_top,fast,tx_data2,8,0.100,0.376,9.536,5.912,7.688
csa_top,fast,tx_data2,9,0.083,0.394,9.518,5.895,7.706
csa_top,fast,tx_data2,10,0.104,0.363,9.545,5.915,7.675
csa_top,fast,tx_data2,11,0.107,0.361,9.548,5.918,7.672
csa_top,fast,tx_data2,12,0.095,0.380,9.531,5.907,7.692
csa_top,fast,tx_data2,13,0.102,0.375,9.538,5.914,7.687
csa_top,fast,tx_data2,14,0.092,0.372,9.533,5.903,7.684
csa_top,fast,tx_data2,15,0.091,0.372,9.533,5.903,7.683
csa_top,fast,tx_data2,16,0.104,0.363,9.545,5.916,7.674
csa_top,fast,tx_data2,17,0.100,0.366,9.542,5.912,7.677
csa_top,fast,tx_data2,18,0.108,0.360,9.549,5.919,7.671
csa_top,fast,tx_data2,19,0.098,0.378,9.534,5.910,7.689
csa_top,fast,rx_data3,0,1.778,1.346,,,
csa_top,fast,rx_data3,1,1.770,1.353,,,
csa_top,fast,rx_data3,2,1.762,1.362,,,
csa_top,fast,rx_data3,3,1.776,1.348,,,
csa_top,fast,rx_data3,4,1.769,1.354,,,
csa_top,fast,rx_data3,5,1.736,1.384,,,
csa_top,fast,rx_data3,6,1.766,1.358,,,
csa_top,fast,rx_data3,7,1.762,1.361,,,
csa_top,fast,rx_data3,8,1.766,1.358,,,
csa_top,fast,rx_data3,9,1.750,1.369,,,
csa_top,fast,rx_data3,10,1.765,1.357,,,
csa_top,fast,rx_data3,11,1.761,1.363,,,
csa_top,fast,rx_data3,12,1.772,1.353,,,
csa_top,fast,rx_data3,13,1.771,1.353,,,
csa_top,fast,rx_data3,14,1.750,1.372,,,
csa_top,fast,rx_data3,15,1.765,1.357,,,
csa_top,fast,rx_data3,16,1.770,1.353,,,
csa_top,fast,rx_data3,17,1.765,1.358,,,
csa_top,fast,rx_data3,18,1.774,1.349,,,
csa_top,fast,rx_data3,19,1.766,1.357,,,
csa_top,fast,tx_data3,0,0.100,0.366,9.541,5.912,7.678
csa_top,fast,tx_data3,1,0.088,0.375,9.530,5.900,7.686
csa_top,fast,tx_data3,2,0.096,0.368,9.538,5.908,7.680
csa_top,fast,tx_data3,3,0.095,0.369,9.537,5.907,7.681
csa_top,fast,tx_data3,4,0.092,0.372,9.534,5.904,7.683
csa_top,fast,tx_data3,5,0.090,0.373,9.531,5.902,7.685
csa_top,fast,tx_data3,6,0.094,0.371,9.536,5.906,7.683
csa_top,fast,tx_data3,7,0.098,0.378,9.533,5.910,7.690
csa_top,fast,tx_data3,8,0.102,0.376,9.537,5.914,7.688
csa_top,fast,tx_data3,9,0.083,0.395,9.519,5.895,7.707
csa_top,fast,tx_data3,10,0.097,0.369,9.538,5.909,7.681
csa_top,fast,tx_data3,11,0.102,0.365,9.544,5.914,7.677
csa_top,fast,tx_data3,12,0.093,0.383,9.528,5.905,7.695
csa_top,fast,tx_data3,13,0.092,0.384,9.527,5.903,7.696
csa_top,fast,tx_data3,14,0.089,0.375,9.530,5.901,7.687
csa_top,fast,tx_data3,15,0.100,0.366,9.541,5.912,7.678
csa_top,fast,tx_data3,16,0.100,0.366,9.542,5.912,7.678
csa_top,fast,tx_data3,17,0.100,0.366,9.541,5.911,7.678
csa_top,fast,tx_data3,18,0.105,0.362,9.547,5.917,7.674
csa_top,fast,tx_data3,19,0.096,0.380,9.531,5.908,7.692
