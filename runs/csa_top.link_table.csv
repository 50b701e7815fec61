level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,1.514,1.328,,,
csa_top,slow,rx_data0,1,1.491,1.347,,,
csa_top,slow,rx_data0,2,1.450,1.386,,,
csa_top,slow,rx_data0,3,1.474,1.365,,,
csa_top,slow,rx_data0,4,1.515,1.326,,,
csa_top,slow,rx_data0,5,1.439,1.400,,,
csa_top,slow,rx_data0,6,1.498,1.343,,,
csa_top,slow,rx_data0,7,1.392,1.444,,,
csa_top,slow,rx_data0,8,1.459,1.382,,,
csa_top,slow,rx_data0,9,1.381,1.457,,,
csa_top,slow,rx_data0,10,1.456,1.385,,,
csa_top,slow,rx_data0,11,1.345,1.494,,,
csa_top,slow,rx_data0,12,1.447,1.396,,,
csa_top,slow,rx_data0,13,1.460,1.381,,,
csa_top,slow,rx_data0,14,1.461,1.377,,,
csa_top,slow,rx_data0,15,1.524,1.317,,,
csa_top,slow,rx_data0,16,1.398,1.441,,,
csa_top,slow,rx_data0,17,1.461,1.380,,,
csa_top,slow,rx_data0,18,1.509,1.333,,,
csa_top,slow,rx_data0,19,1.363,1.477,,,
csa_top,slow,tx_data0,0,0.165,0.156,9.680,5.977,7.468
csa_top,slow,tx_data0,1,0.183,0.153,9.697,5.994,7.464
csa_top,slow,tx_data0,2,0.147,0.166,9.676,5.959,7.478
csa_top,slow,tx_data0,3,0.136,0.154,9.665,5.948,7.466
csa_top,slow,tx_data0,4,0.143,0.173,9.657,5.954,7.485
csa_top,slow,tx_data0,5,0.159,0.170,9.674,5.971,7.481
csa_top,slow,tx_data0,6,0.129,0.183,9.657,5.940,7.495
csa_top,slow,tx_data0,7,0.130,0.159,9.659,5.942,7.471
csa_top,slow,tx_data0,8,0.143,0.171,9.672,5.955,7.482
csa_top,slow,tx_data0,9,0.146,0.157,9.675,5.958,7.469
csa_top,slow,tx_data0,10,0.118,0.168,9.646,5.929,7.480
csa_top,slow,tx_data0,11,0.140,0.160,9.668,5.951,7.472
csa_top,slow,tx_data0,12,0.138,0.160,9.667,5.950,7.472
csa_top,slow,tx_data0,13,0.131,0.179,9.660,5.943,7.491
csa_top,slow,tx_data0,14,0.171,0.161,9.686,5.983,7.472
csa_top,slow,tx_data0,15,0.137,0.178,9.652,5.949,7.490
csa_top,slow,tx_data0,16,0.122,0.178,9.651,5.934,7.490
csa_top,slow,tx_data0,17,0.114,0.183,9.643,5.926,7.494
csa_top,slow,tx_data0,18,0.100,0.183,9.628,5.911,7.494
csa_top,slow,tx_data0,19,0.138,0.165,9.667,5.950,7.477
csa_top,slow,rx_data1,0,1.521,1.320,,,
csa_top,slow,rx_data1,1,1.471,1.366,,,
csa_top,slow,rx_data1,2,1.439,1.396,,,
csa_top,slow,rx_data1,3,1.506,1.333,,,
csa_top,slow,rx_data1,4,1.483,1.356,,,
csa_top,slow,rx_data1,5,1.460,1.378,,,
csa_top,slow,rx_data1,6,1.512,1.328,,,
csa_top,slow,rx_data1,7,1.448,1.390,,,
csa_top,slow,rx_data1,8,1.454,1.385,,,
csa_top,slow,rx_data1,9,1.445,1.396,,,
csa_top,slow,rx_data1,10,1.467,1.372,,,
csa_top,slow,rx_data1,11,1.396,1.446,,,
csa_top,slow,rx_data1,12,1.429,1.412,,,
csa_top,slow,rx_data1,13,1.374,1.462,,,
csa_top,slow,rx_data1,14,1.462,1.375,,,
csa_top,slow,rx_data1,15,1.525,1.315,,,
csa_top,slow,rx_data1,16,1.417,1.422,,,
csa_top,slow,rx_data1,17,1.455,1.385,,,
csa_top,slow,rx_data1,18,1.410,1.427,,,
csa_top,slow,rx_data1,19,1.454,1.386,,,
csa_top,slow,tx_data1,0,0.179,0.138,9.696,5.991,7.450
csa_top,slow,tx_data1,1,0.210,0.124,9.727,6.022,7.436
csa_top,slow,tx_data1,2,0.174,0.138,9.705,5.985,7.450
csa_top,slow,tx_data1,3,0.152,0.135,9.683,5.964,7.447
csa_top,slow,tx_data1,4,0.182,0.136,9.699,5.994,7.448
csa_top,slow,tx_data1,5,0.168,0.155,9.685,5.980,7.467
csa_top,slow,tx_data1,6,0.132,0.173,9.663,5.944,7.485
csa_top,slow,tx_data1,7,0.137,0.146,9.668,5.949,7.458
csa_top,slow,tx_data1,8,0.139,0.167,9.670,5.950,7.478
csa_top,slow,tx_data1,9,0.174,0.128,9.705,5.986,7.440
csa_top,slow,tx_data1,10,0.136,0.147,9.667,5.948,7.459
csa_top,slow,tx_data1,11,0.167,0.131,9.698,5.979,7.443
csa_top,slow,tx_data1,12,0.179,0.123,9.710,5.990,7.434
csa_top,slow,tx_data1,13,0.146,0.161,9.677,5.958,7.473
csa_top,slow,tx_data1,14,0.159,0.162,9.676,5.971,7.474
csa_top,slow,tx_data1,15,0.136,0.172,9.653,5.948,7.484
csa_top,slow,tx_data1,16,0.136,0.160,9.667,5.947,7.472
csa_top,slow,tx_data1,17,0.138,0.157,9.669,5.950,7.469
csa_top,slow,tx_data1,18,0.158,0.131,9.689,5.970,7.443
csa_top,slow,tx_data1,19,0.136,0.159,9.667,5.948,7.471
csa_top,slow,rx_data2,0,1.492,1.349,,,
csa_top,slow,rx_data2,1,1.485,1.353,,,
csa_top,slow,rx_data2,2,1.454,1.382,,,
csa_top,slow,rx_data2,3,1.491,1.348,,,
csa_top,slow,rx_data2,4,1.488,1.353,,,
csa_top,slow,rx_data2,5,1.422,1.414,,,
csa_top,slow,rx_data2,6,1.511,1.329,,,
csa_top,slow,rx_data2,7,1.477,1.362,,,
csa_top,slow,rx_data2,8,1.422,1.415,,,
csa_top,slow,rx_data2,9,1.461,1.380,,,
csa_top,slow,rx_data2,10,1.434,1.405,,,
csa_top,slow,rx_data2,11,1.409,1.435,,,
csa_top,slow,rx_data2,12,1.443,1.400,,,
csa_top,slow,rx_data2,13,1.444,1.396,,,
csa_top,slow,rx_data2,14,1.388,1.448,,,
csa_top,slow,rx_data2,15,1.499,1.340,,,
csa_top,slow,rx_data2,16,1.457,1.384,,,
csa_top,slow,rx_data2,17,1.466,1.374,,,
csa_top,slow,rx_data2,18,1.516,1.325,,,
csa_top,slow,rx_data2,19,1.463,1.379,,,
csa_top,slow,tx_data2,0,0.193,0.126,9.711,6.005,7.438
csa_top,slow,tx_data2,1,0.204,0.126,9.722,6.016,7.438
csa_top,slow,tx_data2,2,0.175,0.135,9.707,5.987,7.446
csa_top,slow,tx_data2,3,0.149,0.135,9.681,5.961,7.447
csa_top,slow,tx_data2,4,0.181,0.134,9.699,5.993,7.446
csa_top,slow,tx_data2,5,0.181,0.143,9.699,5.993,7.455
csa_top,slow,tx_data2,6,0.147,0.159,9.679,5.959,7.471
csa_top,slow,tx_data2,7,0.159,0.128,9.691,5.971,7.439
csa_top,slow,tx_data2,8,0.176,0.135,9.708,5.988,7.447
csa_top,slow,tx_data2,9,0.178,0.122,9.710,5.990,7.434
csa_top,slow,tx_data2,10,0.153,0.131,9.685,5.965,7.443
csa_top,slow,tx_data2,11,0.188,0.113,9.720,6.000,7.424
csa_top,slow,tx_data2,12,0.180,0.119,9.712,5.992,7.431
csa_top,slow,tx_data2,13,0.170,0.139,9.702,5.982,7.451
csa_top,slow,tx_data2,14,0.180,0.143,9.698,5.992,7.455
csa_top,slow,tx_data2,15,0.145,0.163,9.662,5.956,7.475
csa_top,slow,tx_data2,16,0.161,0.138,9.693,5.973,7.450
csa_top,slow,tx_data2,17,0.156,0.141,9.688,5.968,7.453
csa_top,slow,tx_data2,18,0.153,0.131,9.685,5.965,7.443
csa_top,slow,tx_data2,19,0.172,0.129,9.704,5.983,7.440
csa_top,slow,rx_data3,0,1.518,1.324,,,
csa_top,slow,rx_data3,1,1.456,1.381,,,
csa_top,slow,rx_data3,2,1.500,1.338,,,
csa_top,slow,rx_data3,3,1.510,1.331,,,
csa_top,slow,rx_data3,4,1.441,1.399,,,
csa_top,slow,rx_data3,5,1.474,1.366,,,
csa_top,slow,rx_data3,6,1.486,1.355,,,
csa_top,slow,rx_data3,7,1.451,1.389,,,
csa_top,slow,rx_data3,8,1.433,1.406,,,
csa_top,slow,rx_data3,9,1.439,1.402,,,
csa_top,slow,rx_data3,10,1.421,1.420,,,
csa_top,slow,rx_data3,11,1.356,1.484,,,
csa_top,slow,rx_data3,12,1.450,1.392,,,
csa_top,slow,rx_data3,13,1.424,1.416,,,
csa_top,slow,rx_data3,14,1.475,1.365,,,
csa_top,slow,rx_data3,15,1.469,1.370,,,
csa_top,slow,rx_data3,16,1.439,1.402,,,
csa_top,slow,rx_data3,17,1.432,1.408,,,
csa_top,slow,rx_data3,18,1.509,1.332,,,
csa_top,slow,rx_data3,19,1.435,1.406,,,
csa_top,slow,tx_data3,0,0.148,0.165,9.664,5.960,7.476
csa_top,slow,tx_data3,1,0.189,0.143,9.705,6.001,7.455
csa_top,slow,tx_data3,2,0.164,0.148,9.695,5.976,7.460
csa_top,slow,tx_data3,3,0.145,0.142,9.676,5.957,7.454
csa_top,slow,tx_data3,4,0.130,0.179,9.647,5.942,7.491
csa_top,slow,tx_data3,5,0.125,0.191,9.642,5.937,7.503
csa_top,slow,tx_data3,6,0.121,0.184,9.651,5.933,7.496
csa_top,slow,tx_data3,7,0.151,0.138,9.682,5.963,7.449
csa_top,slow,tx_data3,8,0.156,0.155,9.687,5.968,7.467
csa_top,slow,tx_data3,9,0.154,0.146,9.684,5.966,7.457
csa_top,slow,tx_data3,10,0.139,0.147,9.670,5.951,7.459
csa_top,slow,tx_data3,11,0.143,0.152,9.673,5.955,7.464
csa_top,slow,tx_data3,12,0.135,0.158,9.666,5.947,7.469
csa_top,slow,tx_data3,13,0.128,0.176,9.659,5.940,7.488
csa_top,slow,tx_data3,14,0.188,0.142,9.705,6.000,7.454
csa_top,slow,tx_data3,15,0.172,0.146,9.689,5.984,7.458
csa_top,slow,tx_data3,16,0.147,0.154,9.677,5.959,7.466
csa_top,slow,tx_data3,17,0.131,0.165,9.661,5.943,7.477
csa_top,slow,tx_data3,18,0.129,0.154,9.659,5.941,7.466
csa_top,slow,tx_data3,19,0.153,0.148,9.683,5.964,7.460
csa_top,fast,rx_data0,0,1.875,1.233,,,
csa_top,fast,rx_data0,1,1.870,1.238,,,
csa_top,fast,rx_data0,2,1.857,1.249,,,
csa_top,fast,rx_data0,3,1.864,1.243,,,
csa_top,fast,rx_data0,4,1.875,1.232,,,
csa_top,fast,rx_data0,5,1.855,1.252,,,
csa_top,fast,rx_data0,6,1.871,1.236,,,
csa_top,fast,rx_data0,7,1.842,1.263,,,
csa_top,fast,rx_data0,8,1.861,1.245,,,
csa_top,fast,rx_data0,9,1.838,1.266,,,
csa_top,fast,rx_data0,10,1.859,1.247,,,
csa_top,fast,rx_data0,11,1.827,1.275,,,
csa_top,fast,rx_data0,12,1.856,1.249,,,
csa_top,fast,rx_data0,13,1.860,1.246,,,
csa_top,fast,rx_data0,14,1.862,1.245,,,
csa_top,fast,rx_data0,15,1.878,1.229,,,
csa_top,fast,rx_data0,16,1.843,1.261,,,
csa_top,fast,rx_data0,17,1.861,1.245,,,
csa_top,fast,rx_data0,18,1.874,1.233,,,
csa_top,fast,rx_data0,19,1.833,1.270,,,
csa_top,fast,tx_data0,0,0.093,0.388,9.526,5.905,7.699
csa_top,fast,tx_data0,1,0.095,0.389,9.528,5.907,7.701
csa_top,fast,tx_data0,2,0.081,0.394,9.520,5.893,7.706
csa_top,fast,tx_data0,3,0.082,0.385,9.521,5.894,7.697
csa_top,fast,tx_data0,4,0.087,0.392,9.520,5.899,7.704
csa_top,fast,tx_data0,5,0.089,0.395,9.522,5.900,7.707
csa_top,fast,tx_data0,6,0.076,0.399,9.515,5.888,7.710
csa_top,fast,tx_data0,7,0.080,0.386,9.520,5.892,7.698
csa_top,fast,tx_data0,8,0.079,0.396,9.518,5.891,7.708
csa_top,fast,tx_data0,9,0.082,0.388,9.522,5.894,7.700
csa_top,fast,tx_data0,10,0.077,0.389,9.517,5.889,7.700
csa_top,fast,tx_data0,11,0.081,0.391,9.520,5.892,7.702
csa_top,fast,tx_data0,12,0.080,0.391,9.520,5.892,7.702
csa_top,fast,tx_data0,13,0.076,0.398,9.516,5.888,7.710
csa_top,fast,tx_data0,14,0.092,0.393,9.525,5.903,7.705
csa_top,fast,tx_data0,15,0.085,0.394,9.518,5.897,7.705
csa_top,fast,tx_data0,16,0.077,0.394,9.516,5.888,7.706
csa_top,fast,tx_data0,17,0.074,0.395,9.513,5.886,7.707
csa_top,fast,tx_data0,18,0.073,0.392,9.512,5.884,7.704
csa_top,fast,tx_data0,19,0.080,0.391,9.519,5.892,7.702
csa_top,fast,rx_data1,0,1.877,1.231,,,
csa_top,fast,rx_data1,1,1.864,1.243,,,
csa_top,fast,rx_data1,2,1.854,1.252,,,
csa_top,fast,rx_data1,3,1.874,1.234,,,
csa_top,fast,rx_data1,4,1.866,1.240,,,
csa_top,fast,rx_data1,5,1.861,1.246,,,
csa_top,fast,rx_data1,6,1.875,1.232,,,
csa_top,fast,rx_data1,7,1.858,1.248,,,
csa_top,fast,rx_data1,8,1.860,1.246,,,
csa_top,fast,rx_data1,9,1.856,1.249,,,
csa_top,fast,rx_data1,10,1.863,1.243,,,
csa_top,fast,rx_data1,11,1.841,1.261,,,
csa_top,fast,rx_data1,12,1.851,1.253,,,
csa_top,fast,rx_data1,13,1.836,1.268,,,
csa_top,fast,rx_data1,14,1.862,1.244,,,
csa_top,fast,rx_data1,15,1.879,1.229,,,
csa_top,fast,rx_data1,16,1.849,1.256,,,
csa_top,fast,rx_data1,17,1.860,1.246,,,
csa_top,fast,rx_data1,18,1.846,1.259,,,
csa_top,fast,rx_data1,19,1.860,1.246,,,
csa_top,fast,tx_data1,0,0.096,0.383,9.529,5.908,7.695
csa_top,fast,tx_data1,1,0.102,0.382,9.535,5.914,7.694
csa_top,fast,tx_data1,2,0.088,0.387,9.527,5.900,7.699
csa_top,fast,tx_data1,3,0.086,0.380,9.525,5.897,7.692
csa_top,fast,tx_data1,4,0.097,0.383,9.530,5.909,7.695
csa_top,fast,tx_data1,5,0.090,0.392,9.524,5.902,7.704
csa_top,fast,tx_data1,6,0.076,0.397,9.516,5.888,7.708
csa_top,fast,tx_data1,7,0.082,0.383,9.522,5.894,7.695
csa_top,fast,tx_data1,8,0.077,0.395,9.517,5.889,7.707
csa_top,fast,tx_data1,9,0.089,0.381,9.529,5.901,7.693
csa_top,fast,tx_data1,10,0.081,0.384,9.521,5.893,7.696
csa_top,fast,tx_data1,11,0.087,0.383,9.527,5.899,7.695
csa_top,fast,tx_data1,12,0.090,0.381,9.530,5.902,7.693
csa_top,fast,tx_data1,13,0.080,0.394,9.519,5.892,7.705
csa_top,fast,tx_data1,14,0.088,0.394,9.522,5.900,7.706
csa_top,fast,tx_data1,15,0.084,0.392,9.518,5.896,7.704
csa_top,fast,tx_data1,16,0.080,0.390,9.519,5.891,7.702
csa_top,fast,tx_data1,17,0.080,0.389,9.520,5.892,7.701
csa_top,fast,tx_data1,18,0.087,0.379,9.527,5.899,7.691
csa_top,fast,tx_data1,19,0.079,0.390,9.519,5.891,7.701
csa_top,fast,rx_data2,0,1.869,1.238,,,
csa_top,fast,rx_data2,1,1.869,1.239,,,
csa_top,fast,rx_data2,2,1.859,1.248,,,
csa_top,fast,rx_data2,3,1.869,1.237,,,
csa_top,fast,rx_data2,4,1.867,1.239,,,
csa_top,fast,rx_data2,5,1.850,1.255,,,
csa_top,fast,rx_data2,6,1.875,1.232,,,
csa_top,fast,rx_data2,7,1.867,1.240,,,
csa_top,fast,rx_data2,8,1.851,1.254,,,
csa_top,fast,rx_data2,9,1.861,1.245,,,
csa_top,fast,rx_data2,10,1.853,1.252,,,
csa_top,fast,rx_data2,11,1.845,1.257,,,
csa_top,fast,rx_data2,12,1.855,1.249,,,
csa_top,fast,rx_data2,13,1.856,1.249,,,
csa_top,fast,rx_data2,14,1.840,1.264,,,
csa_top,fast,rx_data2,15,1.872,1.235,,,
csa_top,fast,rx_data2,16,1.861,1.245,,,
csa_top,fast,rx_data2,17,1.863,1.243,,,
csa_top,fast,rx_data2,18,1.876,1.230,,,
csa_top,fast,rx_data2,19,1.862,1.243,,,
csa_top,fast,tx_data2,0,0.100,0.380,9.533,5.912,7.692
csa_top,fast,tx_data2,1,0.101,0.383,9.534,5.912,7.695
csa_top,fast,tx_data2,2,0.089,0.386,9.529,5.900,7.698
csa_top,fast,tx_data2,3,0.085,0.380,9.525,5.897,7.692
csa_top,fast,tx_data2,4,0.097,0.382,9.531,5.909,7.694
csa_top,fast,tx_data2,5,0.094,0.388,9.528,5.906,7.700
csa_top,fast,tx_data2,6,0.081,0.392,9.521,5.893,7.704
csa_top,fast,tx_data2,7,0.088,0.378,9.528,5.899,7.690
csa_top,fast,tx_data2,8,0.088,0.386,9.528,5.900,7.698
csa_top,fast,tx_data2,9,0.091,0.379,9.531,5.903,7.691
csa_top,fast,tx_data2,10,0.087,0.379,9.527,5.899,7.690
csa_top,fast,tx_data2,11,0.094,0.378,9.534,5.906,7.689
csa_top,fast,tx_data2,12,0.092,0.379,9.532,5.903,7.691
csa_top,fast,tx_data2,13,0.087,0.387,9.527,5.899,7.699
csa_top,fast,tx_data2,14,0.094,0.388,9.528,5.906,7.700
csa_top,fast,tx_data2,15,0.088,0.389,9.521,5.899,7.701
csa_top,fast,tx_data2,16,0.087,0.383,9.527,5.899,7.695
csa_top,fast,tx_data2,17,0.085,0.384,9.525,5.897,7.695
csa_top,fast,tx_data2,18,0.087,0.378,9.527,5.899,7.690
csa_top,fast,tx_data2,19,0.089,0.381,9.529,5.901,7.692
csa_top,fast,rx_data3,0,1.875,1.232,,,
csa_top,fast,rx_data3,1,1.859,1.248,,,
csa_top,fast,rx_data3,2,1.871,1.237,,,
csa_top,fast,rx_data3,3,1.874,1.234,,,
csa_top,fast,rx_data3,4,1.853,1.253,,,
csa_top,fast,rx_data3,5,1.864,1.243,,,
csa_top,fast,rx_data3,6,1.866,1.240,,,
csa_top,fast,rx_data3,7,1.858,1.248,,,
csa_top,fast,rx_data3,8,1.853,1.253,,,
csa_top,fast,rx_data3,9,1.854,1.252,,,
csa_top,fast,rx_data3,10,1.848,1.257,,,
csa_top,fast,rx_data3,11,1.829,1.273,,,
csa_top,fast,rx_data3,12,1.857,1.249,,,
csa_top,fast,rx_data3,13,1.849,1.256,,,
csa_top,fast,rx_data3,14,1.865,1.242,,,
csa_top,fast,rx_data3,15,1.862,1.245,,,
csa_top,fast,rx_data3,16,1.854,1.251,,,
csa_top,fast,rx_data3,17,1.852,1.254,,,
csa_top,fast,rx_data3,18,1.874,1.233,,,
csa_top,fast,rx_data3,19,1.853,1.252,,,
csa_top,fast,tx_data3,0,0.088,0.390,9.521,5.899,7.702
csa_top,fast,tx_data3,1,0.096,0.387,9.530,5.908,7.699
csa_top,fast,tx_data3,2,0.085,0.390,9.525,5.897,7.702
csa_top,fast,tx_data3,3,0.084,0.382,9.524,5.896,7.694
csa_top,fast,tx_data3,4,0.083,0.394,9.516,5.895,7.706
csa_top,fast,tx_data3,5,0.079,0.402,9.512,5.891,7.713
csa_top,fast,tx_data3,6,0.073,0.400,9.513,5.885,7.711
csa_top,fast,tx_data3,7,0.086,0.381,9.525,5.898,7.693
csa_top,fast,tx_data3,8,0.083,0.392,9.522,5.894,7.704
csa_top,fast,tx_data3,9,0.084,0.386,9.524,5.896,7.697
csa_top,fast,tx_data3,10,0.083,0.383,9.522,5.894,7.695
csa_top,fast,tx_data3,11,0.082,0.388,9.521,5.893,7.700
csa_top,fast,tx_data3,12,0.079,0.390,9.519,5.891,7.702
csa_top,fast,tx_data3,13,0.075,0.398,9.515,5.887,7.709
csa_top,fast,tx_data3,14,0.096,0.388,9.530,5.908,7.700
csa_top,fast,tx_data3,15,0.095,0.385,9.528,5.906,7.697
csa_top,fast,tx_data3,16,0.083,0.387,9.523,5.895,7.699
csa_top,fast,tx_data3,17,0.078,0.391,9.518,5.890,7.702
csa_top,fast,tx_data3,18,0.081,0.385,9.520,5.892,7.696
csa_top,fast,tx_data3,19,0.084,0.386,9.523,5.896,7.698
