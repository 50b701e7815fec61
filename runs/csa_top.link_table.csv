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
csa_top,slow,tx_data0,0,0.243,0.038,9.777,6.055,7.350
csa_top,slow,tx_data0,1,0.215,0.060,9.749,6.027,7.372
csa_top,slow,tx_data0,2,0.224,0.052,9.758,6.036,7.364
csa_top,slow,tx_data0,3,0.228,0.049,9.763,6.040,7.361
csa_top,slow,tx_data0,4,0.196,0.074,9.731,6.008,7.385
csa_top,slow,tx_data0,5,0.232,0.045,9.767,6.044,7.357
csa_top,slow,tx_data0,6,0.201,0.073,9.735,6.012,7.384
csa_top,slow,tx_data0,7,0.198,0.098,9.718,6.010,7.409
csa_top,slow,tx_data0,8,0.215,0.087,9.735,6.027,7.398
csa_top,slow,tx_data0,9,0.168,0.134,9.688,5.980,7.446
csa_top,slow,tx_data0,10,0.224,0.052,9.758,6.035,7.364
csa_top,slow,tx_data0,11,0.250,0.032,9.784,6.062,7.344
csa_top,slow,tx_data0,12,0.185,0.110,9.705,5.997,7.421
csa_top,slow,tx_data0,13,0.198,0.099,9.719,6.010,7.410
csa_top,slow,tx_data0,14,0.216,0.060,9.751,6.028,7.371
csa_top,slow,tx_data0,15,0.213,0.061,9.748,6.025,7.372
csa_top,slow,tx_data0,16,0.229,0.049,9.763,6.041,7.361
csa_top,slow,tx_data0,17,0.243,0.039,9.777,6.054,7.350
csa_top,slow,tx_data0,18,0.202,0.070,9.736,6.014,7.382
csa_top,slow,tx_data0,19,0.171,0.120,9.691,5.983,7.431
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
csa_top,slow,tx_data1,0,0.241,0.034,9.777,6.053,7.346
csa_top,slow,tx_data1,1,0.209,0.060,9.744,6.020,7.372
csa_top,slow,tx_data1,2,0.219,0.051,9.755,6.031,7.363
csa_top,slow,tx_data1,3,0.230,0.043,9.766,6.042,7.354
csa_top,slow,tx_data1,4,0.219,0.052,9.755,6.031,7.364
csa_top,slow,tx_data1,5,0.242,0.033,9.777,6.053,7.345
csa_top,slow,tx_data1,6,0.215,0.057,9.751,6.027,7.369
csa_top,slow,tx_data1,7,0.213,0.082,9.735,6.025,7.393
csa_top,slow,tx_data1,8,0.214,0.083,9.736,6.026,7.394
csa_top,slow,tx_data1,9,0.192,0.111,9.714,6.004,7.423
csa_top,slow,tx_data1,10,0.230,0.043,9.766,6.042,7.355
csa_top,slow,tx_data1,11,0.246,0.030,9.782,6.058,7.342
csa_top,slow,tx_data1,12,0.218,0.080,9.740,6.030,7.392
csa_top,slow,tx_data1,13,0.217,0.080,9.739,6.029,7.392
csa_top,slow,tx_data1,14,0.218,0.053,9.754,6.030,7.365
csa_top,slow,tx_data1,15,0.191,0.074,9.727,6.003,7.385
csa_top,slow,tx_data1,16,0.212,0.058,9.748,6.024,7.370
csa_top,slow,tx_data1,17,0.231,0.042,9.767,6.043,7.354
csa_top,slow,tx_data1,18,0.251,0.027,9.786,6.062,7.339
csa_top,slow,tx_data1,19,0.231,0.069,9.753,6.043,7.381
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
csa_top,slow,tx_data2,0,0.232,0.041,9.768,6.044,7.353
csa_top,slow,tx_data2,1,0.218,0.054,9.753,6.029,7.365
csa_top,slow,tx_data2,2,0.229,0.043,9.765,6.041,7.355
csa_top,slow,tx_data2,3,0.240,0.036,9.776,6.052,7.347
csa_top,slow,tx_data2,4,0.220,0.051,9.755,6.032,7.363
csa_top,slow,tx_data2,5,0.231,0.041,9.767,6.043,7.353
csa_top,slow,tx_data2,6,0.220,0.053,9.756,6.032,7.365
csa_top,slow,tx_data2,7,0.222,0.075,9.744,6.034,7.387
csa_top,slow,tx_data2,8,0.229,0.072,9.750,6.040,7.383
csa_top,slow,tx_data2,9,0.173,0.126,9.694,5.984,7.437
csa_top,slow,tx_data2,10,0.239,0.036,9.774,6.050,7.348
csa_top,slow,tx_data2,11,0.255,0.023,9.791,6.067,7.335
csa_top,slow,tx_data2,12,0.210,0.086,9.732,6.022,7.398
csa_top,slow,tx_data2,13,0.228,0.071,9.750,6.040,7.383
csa_top,slow,tx_data2,14,0.201,0.067,9.736,6.012,7.379
csa_top,slow,tx_data2,15,0.191,0.073,9.727,6.003,7.385
csa_top,slow,tx_data2,16,0.241,0.035,9.777,6.053,7.347
csa_top,slow,tx_data2,17,0.225,0.047,9.761,6.037,7.359
csa_top,slow,tx_data2,18,0.256,0.023,9.792,6.068,7.335
csa_top,slow,tx_data2,19,0.217,0.080,9.739,6.029,7.392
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
csa_top,slow,tx_data3,0,0.245,0.033,9.780,6.056,7.345
csa_top,slow,tx_data3,1,0.197,0.070,9.732,6.009,7.382
csa_top,slow,tx_data3,2,0.225,0.048,9.761,6.037,7.359
csa_top,slow,tx_data3,3,0.222,0.050,9.757,6.034,7.362
csa_top,slow,tx_data3,4,0.215,0.056,9.751,6.027,7.368
csa_top,slow,tx_data3,5,0.206,0.062,9.742,6.018,7.374
csa_top,slow,tx_data3,6,0.221,0.054,9.757,6.033,7.366
csa_top,slow,tx_data3,7,0.230,0.071,9.751,6.042,7.382
csa_top,slow,tx_data3,8,0.236,0.067,9.757,6.048,7.379
csa_top,slow,tx_data3,9,0.178,0.123,9.699,5.989,7.435
csa_top,slow,tx_data3,10,0.226,0.048,9.761,6.037,7.359
csa_top,slow,tx_data3,11,0.239,0.037,9.774,6.051,7.349
csa_top,slow,tx_data3,12,0.204,0.092,9.725,6.016,7.404
csa_top,slow,tx_data3,13,0.197,0.097,9.719,6.009,7.409
csa_top,slow,tx_data3,14,0.189,0.077,9.725,6.001,7.389
csa_top,slow,tx_data3,15,0.238,0.038,9.774,6.050,7.350
csa_top,slow,tx_data3,16,0.234,0.042,9.769,6.046,7.354
csa_top,slow,tx_data3,17,0.222,0.050,9.758,6.034,7.362
csa_top,slow,tx_data3,18,0.244,0.033,9.779,6.055,7.345
csa_top,slow,tx_data3,19,0.211,0.086,9.732,6.023,7.397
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
csa_top,fast,tx_data0,0,0.113,0.349,9.555,5.925,7.661
csa_top,fast,tx_data0,1,0.105,0.355,9.547,5.917,7.667
csa_top,fast,tx_data0,2,0.109,0.352,9.550,5.921,7.664
csa_top,fast,tx_data0,3,0.110,0.351,9.551,5.922,7.663
csa_top,fast,tx_data0,4,0.101,0.358,9.542,5.913,7.670
csa_top,fast,tx_data0,5,0.111,0.351,9.553,5.923,7.662
csa_top,fast,tx_data0,6,0.103,0.358,9.544,5.915,7.670
csa_top,fast,tx_data0,7,0.104,0.367,9.539,5.916,7.679
csa_top,fast,tx_data0,8,0.109,0.364,9.544,5.921,7.676
csa_top,fast,tx_data0,9,0.093,0.381,9.528,5.905,7.692
csa_top,fast,tx_data0,10,0.110,0.352,9.552,5.922,7.664
csa_top,fast,tx_data0,11,0.118,0.346,9.559,5.929,7.658
csa_top,fast,tx_data0,12,0.101,0.370,9.536,5.913,7.682
csa_top,fast,tx_data0,13,0.106,0.367,9.541,5.917,7.678
csa_top,fast,tx_data0,14,0.108,0.354,9.549,5.920,7.665
csa_top,fast,tx_data0,15,0.106,0.354,9.548,5.918,7.666
csa_top,fast,tx_data0,16,0.112,0.351,9.553,5.924,7.662
csa_top,fast,tx_data0,17,0.116,0.348,9.557,5.927,7.659
csa_top,fast,tx_data0,18,0.105,0.356,9.546,5.917,7.668
csa_top,fast,tx_data0,19,0.097,0.372,9.532,5.909,7.684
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
csa_top,fast,tx_data1,0,0.112,0.349,9.554,5.924,7.660
csa_top,fast,tx_data1,1,0.103,0.355,9.545,5.915,7.667
csa_top,fast,tx_data1,2,0.107,0.352,9.549,5.919,7.664
csa_top,fast,tx_data1,3,0.110,0.350,9.552,5.922,7.662
csa_top,fast,tx_data1,4,0.106,0.353,9.548,5.918,7.665
csa_top,fast,tx_data1,5,0.113,0.348,9.555,5.925,7.660
csa_top,fast,tx_data1,6,0.106,0.354,9.548,5.918,7.666
csa_top,fast,tx_data1,7,0.108,0.363,9.543,5.920,7.675
csa_top,fast,tx_data1,8,0.108,0.363,9.544,5.920,7.675
csa_top,fast,tx_data1,9,0.099,0.375,9.534,5.911,7.687
csa_top,fast,tx_data1,10,0.111,0.350,9.553,5.923,7.662
csa_top,fast,tx_data1,11,0.116,0.346,9.558,5.928,7.658
csa_top,fast,tx_data1,12,0.110,0.362,9.545,5.922,7.674
csa_top,fast,tx_data1,13,0.110,0.362,9.545,5.921,7.674
csa_top,fast,tx_data1,14,0.108,0.352,9.550,5.920,7.664
csa_top,fast,tx_data1,15,0.100,0.358,9.542,5.912,7.670
csa_top,fast,tx_data1,16,0.107,0.353,9.549,5.919,7.665
csa_top,fast,tx_data1,17,0.112,0.349,9.554,5.924,7.661
csa_top,fast,tx_data1,18,0.118,0.345,9.559,5.929,7.657
csa_top,fast,tx_data1,19,0.113,0.360,9.548,5.924,7.671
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
csa_top,fast,tx_data2,0,0.110,0.350,9.552,5.922,7.662
csa_top,fast,tx_data2,1,0.106,0.354,9.547,5.917,7.665
csa_top,fast,tx_data2,2,0.110,0.350,9.552,5.922,7.662
csa_top,fast,tx_data2,3,0.112,0.348,9.554,5.924,7.660
csa_top,fast,tx_data2,4,0.107,0.353,9.549,5.919,7.664
csa_top,fast,tx_data2,5,0.111,0.350,9.553,5.923,7.661
csa_top,fast,tx_data2,6,0.107,0.353,9.549,5.919,7.665
csa_top,fast,tx_data2,7,0.110,0.361,9.545,5.922,7.673
csa_top,fast,tx_data2,8,0.113,0.360,9.548,5.924,7.672
csa_top,fast,tx_data2,9,0.094,0.379,9.530,5.906,7.691
csa_top,fast,tx_data2,10,0.114,0.348,9.556,5.926,7.660
csa_top,fast,tx_data2,11,0.119,0.344,9.561,5.931,7.656
csa_top,fast,tx_data2,12,0.108,0.364,9.543,5.920,7.676
csa_top,fast,tx_data2,13,0.113,0.360,9.549,5.925,7.671
csa_top,fast,tx_data2,14,0.104,0.356,9.545,5.915,7.668
csa_top,fast,tx_data2,15,0.100,0.358,9.542,5.912,7.669
csa_top,fast,tx_data2,16,0.115,0.347,9.557,5.927,7.659
csa_top,fast,tx_data2,17,0.111,0.350,9.553,5.923,7.662
csa_top,fast,tx_data2,18,0.119,0.344,9.561,5.931,7.655
csa_top,fast,tx_data2,19,0.109,0.362,9.545,5.921,7.674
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
csa_top,fast,tx_data3,0,0.113,0.348,9.555,5.925,7.660
csa_top,fast,tx_data3,1,0.100,0.358,9.542,5.912,7.670
csa_top,fast,tx_data3,2,0.109,0.351,9.551,5.921,7.663
csa_top,fast,tx_data3,3,0.108,0.352,9.550,5.920,7.664
csa_top,fast,tx_data3,4,0.106,0.354,9.547,5.917,7.666
csa_top,fast,tx_data3,5,0.104,0.355,9.546,5.916,7.667
csa_top,fast,tx_data3,6,0.108,0.353,9.550,5.920,7.665
csa_top,fast,tx_data3,7,0.112,0.360,9.548,5.924,7.672
csa_top,fast,tx_data3,8,0.115,0.359,9.550,5.927,7.671
csa_top,fast,tx_data3,9,0.095,0.378,9.531,5.907,7.690
csa_top,fast,tx_data3,10,0.111,0.351,9.552,5.922,7.663
csa_top,fast,tx_data3,11,0.115,0.348,9.556,5.927,7.659
csa_top,fast,tx_data3,12,0.106,0.365,9.542,5.918,7.677
csa_top,fast,tx_data3,13,0.105,0.366,9.541,5.917,7.678
csa_top,fast,tx_data3,14,0.101,0.358,9.542,5.913,7.670
csa_top,fast,tx_data3,15,0.113,0.348,9.555,5.925,7.660
csa_top,fast,tx_data3,16,0.113,0.349,9.555,5.925,7.660
csa_top,fast,tx_data3,17,0.110,0.351,9.552,5.922,7.663
csa_top,fast,tx_data3,18,0.116,0.346,9.558,5.928,7.658
csa_top,fast,tx_data3,19,0.108,0.363,9.543,5.920,7.675
