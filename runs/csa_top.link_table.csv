level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,0.879,1.841,,,
csa_top,slow,rx_data0,1,0.853,1.867,,,
csa_top,slow,rx_data0,2,0.861,1.856,,,
csa_top,slow,rx_data0,3,0.815,1.902,,,
csa_top,slow,rx_data0,4,0.888,1.831,,,
csa_top,slow,rx_data0,5,0.809,1.907,,,
csa_top,slow,rx_data0,6,0.829,1.889,,,
csa_top,slow,rx_data0,7,0.788,1.925,,,
csa_top,slow,rx_data0,8,0.856,1.868,,,
csa_top,slow,rx_data0,9,0.792,1.923,,,
csa_top,slow,rx_data0,10,0.809,1.911,,,
csa_top,slow,rx_data0,11,1.347,1.461,,,
csa_top,slow,rx_data0,12,1.385,1.428,,,
csa_top,slow,rx_data0,13,0.777,1.942,,,
csa_top,slow,rx_data0,14,0.840,1.874,,,
csa_top,slow,rx_data0,15,0.803,1.912,,,
csa_top,slow,rx_data0,16,0.775,1.938,,,
csa_top,slow,rx_data0,17,0.873,1.850,,,
csa_top,slow,rx_data0,18,0.872,1.845,,,
csa_top,slow,rx_data0,19,0.835,1.882,,,
csa_top,slow,tx_data0,0,0.162,0.162,9.676,5.974,7.473
csa_top,slow,tx_data0,1,0.170,0.166,9.684,5.982,7.477
csa_top,slow,tx_data0,2,0.151,0.165,9.679,5.963,7.476
csa_top,slow,tx_data0,3,0.131,0.160,9.659,5.943,7.472
csa_top,slow,tx_data0,4,0.134,0.183,9.648,5.946,7.495
csa_top,slow,tx_data0,5,0.132,0.195,9.646,5.944,7.507
csa_top,slow,tx_data0,6,0.113,0.197,9.641,5.925,7.509
csa_top,slow,tx_data0,7,0.134,0.158,9.662,5.946,7.470
csa_top,slow,tx_data0,8,0.151,0.165,9.679,5.963,7.477
csa_top,slow,tx_data0,9,0.142,0.163,9.670,5.953,7.474
csa_top,slow,tx_data0,10,0.100,0.185,9.628,5.912,7.497
csa_top,slow,tx_data0,11,0.135,0.166,9.663,5.946,7.478
csa_top,slow,tx_data0,12,0.102,0.192,9.630,5.914,7.503
csa_top,slow,tx_data0,13,0.138,0.175,9.666,5.950,7.487
csa_top,slow,tx_data0,14,0.151,0.178,9.665,5.963,7.490
csa_top,slow,tx_data0,15,0.128,0.188,9.642,5.940,7.500
csa_top,slow,tx_data0,16,0.140,0.166,9.668,5.952,7.478
csa_top,slow,tx_data0,17,0.125,0.176,9.653,5.937,7.487
csa_top,slow,tx_data0,18,0.084,0.198,9.612,5.895,7.510
csa_top,slow,tx_data0,19,0.125,0.177,9.653,5.936,7.489
csa_top,slow,rx_data1,0,0.887,1.832,,,
csa_top,slow,rx_data1,1,0.831,1.887,,,
csa_top,slow,rx_data1,2,0.849,1.866,,,
csa_top,slow,rx_data1,3,0.849,1.868,,,
csa_top,slow,rx_data1,4,0.855,1.860,,,
csa_top,slow,rx_data1,5,0.832,1.885,,,
csa_top,slow,rx_data1,6,0.844,1.873,,,
csa_top,slow,rx_data1,7,0.847,1.870,,,
csa_top,slow,rx_data1,8,0.848,1.873,,,
csa_top,slow,rx_data1,9,0.861,1.859,,,
csa_top,slow,rx_data1,10,0.824,1.896,,,
csa_top,slow,rx_data1,11,1.402,1.409,,,
csa_top,slow,rx_data1,12,1.372,1.442,,,
csa_top,slow,rx_data1,13,0.675,2.040,,,
csa_top,slow,rx_data1,14,0.838,1.874,,,
csa_top,slow,rx_data1,15,0.805,1.909,,,
csa_top,slow,rx_data1,16,0.802,1.911,,,
csa_top,slow,rx_data1,17,0.869,1.852,,,
csa_top,slow,rx_data1,18,0.768,1.940,,,
csa_top,slow,rx_data1,19,0.930,1.788,,,
csa_top,slow,tx_data1,0,0.174,0.146,9.690,5.986,7.458
csa_top,slow,tx_data1,1,0.195,0.140,9.711,6.007,7.452
csa_top,slow,tx_data1,2,0.175,0.140,9.705,5.987,7.451
csa_top,slow,tx_data1,3,0.146,0.143,9.676,5.957,7.455
csa_top,slow,tx_data1,4,0.171,0.147,9.687,5.982,7.459
csa_top,slow,tx_data1,5,0.137,0.184,9.653,5.948,7.496
csa_top,slow,tx_data1,6,0.115,0.190,9.645,5.927,7.501
csa_top,slow,tx_data1,7,0.142,0.145,9.672,5.954,7.456
csa_top,slow,tx_data1,8,0.142,0.166,9.672,5.954,7.478
csa_top,slow,tx_data1,9,0.163,0.139,9.693,5.975,7.451
csa_top,slow,tx_data1,10,0.114,0.168,9.644,5.926,7.480
csa_top,slow,tx_data1,11,0.151,0.147,9.681,5.963,7.458
csa_top,slow,tx_data1,12,0.148,0.150,9.678,5.960,7.462
csa_top,slow,tx_data1,13,0.153,0.158,9.683,5.965,7.469
csa_top,slow,tx_data1,14,0.147,0.175,9.663,5.959,7.487
csa_top,slow,tx_data1,15,0.132,0.178,9.648,5.944,7.490
csa_top,slow,tx_data1,16,0.144,0.156,9.674,5.956,7.468
csa_top,slow,tx_data1,17,0.150,0.150,9.680,5.962,7.462
csa_top,slow,tx_data1,18,0.150,0.140,9.680,5.961,7.452
csa_top,slow,tx_data1,19,0.121,0.173,9.651,5.933,7.485
csa_top,slow,rx_data2,0,0.856,1.862,,,
csa_top,slow,rx_data2,1,0.847,1.872,,,
csa_top,slow,rx_data2,2,0.867,1.850,,,
csa_top,slow,rx_data2,3,0.834,1.883,,,
csa_top,slow,rx_data2,4,0.860,1.857,,,
csa_top,slow,rx_data2,5,0.792,1.921,,,
csa_top,slow,rx_data2,6,0.844,1.873,,,
csa_top,slow,rx_data2,7,0.879,1.839,,,
csa_top,slow,rx_data2,8,0.813,1.905,,,
csa_top,slow,rx_data2,9,0.879,1.842,,,
csa_top,slow,rx_data2,10,0.785,1.932,,,
csa_top,slow,rx_data2,11,1.411,1.399,,,
csa_top,slow,rx_data2,12,1.374,1.437,,,
csa_top,slow,rx_data2,13,0.759,1.957,,,
csa_top,slow,rx_data2,14,0.766,1.946,,,
csa_top,slow,rx_data2,15,0.775,1.935,,,
csa_top,slow,rx_data2,16,0.841,1.875,,,
csa_top,slow,rx_data2,17,0.874,1.847,,,
csa_top,slow,rx_data2,18,0.878,1.837,,,
csa_top,slow,rx_data2,19,0.939,1.780,,,
csa_top,slow,tx_data2,0,0.188,0.133,9.705,6.000,7.445
csa_top,slow,tx_data2,1,0.190,0.142,9.706,6.001,7.454
csa_top,slow,tx_data2,2,0.176,0.136,9.707,5.988,7.448
csa_top,slow,tx_data2,3,0.145,0.141,9.676,5.956,7.453
csa_top,slow,tx_data2,4,0.170,0.145,9.687,5.982,7.457
csa_top,slow,tx_data2,5,0.154,0.168,9.671,5.966,7.480
csa_top,slow,tx_data2,6,0.136,0.171,9.667,5.948,7.483
csa_top,slow,tx_data2,7,0.164,0.126,9.695,5.976,7.438
csa_top,slow,tx_data2,8,0.179,0.135,9.710,5.991,7.447
csa_top,slow,tx_data2,9,0.170,0.132,9.700,5.981,7.443
csa_top,slow,tx_data2,10,0.131,0.151,9.662,5.943,7.463
csa_top,slow,tx_data2,11,0.172,0.127,9.703,5.984,7.439
csa_top,slow,tx_data2,12,0.149,0.147,9.680,5.961,7.458
csa_top,slow,tx_data2,13,0.177,0.136,9.708,5.989,7.447
csa_top,slow,tx_data2,14,0.168,0.156,9.685,5.980,7.467
csa_top,slow,tx_data2,15,0.141,0.169,9.658,5.953,7.481
csa_top,slow,tx_data2,16,0.170,0.133,9.701,5.982,7.445
csa_top,slow,tx_data2,17,0.168,0.134,9.699,5.980,7.445
csa_top,slow,tx_data2,18,0.145,0.140,9.676,5.957,7.452
csa_top,slow,tx_data2,19,0.157,0.143,9.687,5.968,7.455
csa_top,slow,rx_data3,0,0.886,1.834,,,
csa_top,slow,rx_data3,1,0.816,1.901,,,
csa_top,slow,rx_data3,2,0.917,1.803,,,
csa_top,slow,rx_data3,3,0.856,1.864,,,
csa_top,slow,rx_data3,4,0.815,1.902,,,
csa_top,slow,rx_data3,5,0.848,1.870,,,
csa_top,slow,rx_data3,6,0.817,1.899,,,
csa_top,slow,rx_data3,7,0.853,1.866,,,
csa_top,slow,rx_data3,8,0.828,1.893,,,
csa_top,slow,rx_data3,9,0.856,1.864,,,
csa_top,slow,rx_data3,10,0.777,1.944,,,
csa_top,slow,rx_data3,11,1.361,1.449,,,
csa_top,slow,rx_data3,12,1.390,1.421,,,
csa_top,slow,rx_data3,13,0.739,1.976,,,
csa_top,slow,rx_data3,14,0.858,1.859,,,
csa_top,slow,rx_data3,15,0.747,1.964,,,
csa_top,slow,rx_data3,16,0.823,1.892,,,
csa_top,slow,rx_data3,17,0.846,1.876,,,
csa_top,slow,rx_data3,18,0.873,1.842,,,
csa_top,slow,rx_data3,19,0.911,1.807,,,
csa_top,slow,tx_data3,0,0.143,0.172,9.658,5.955,7.484
csa_top,slow,tx_data3,1,0.174,0.158,9.689,5.986,7.470
csa_top,slow,tx_data3,2,0.166,0.149,9.695,5.977,7.461
csa_top,slow,tx_data3,3,0.139,0.150,9.668,5.950,7.462
csa_top,slow,tx_data3,4,0.119,0.191,9.635,5.931,7.502
csa_top,slow,tx_data3,5,0.094,0.221,9.609,5.906,7.532
csa_top,slow,tx_data3,6,0.103,0.201,9.633,5.915,7.513
csa_top,slow,tx_data3,7,0.156,0.136,9.686,5.968,7.448
csa_top,slow,tx_data3,8,0.160,0.154,9.689,5.972,7.466
csa_top,slow,tx_data3,9,0.143,0.157,9.672,5.955,7.469
csa_top,slow,tx_data3,10,0.117,0.167,9.646,5.929,7.479
csa_top,slow,tx_data3,11,0.127,0.167,9.657,5.939,7.479
csa_top,slow,tx_data3,12,0.105,0.185,9.634,5.916,7.497
csa_top,slow,tx_data3,13,0.135,0.173,9.665,5.947,7.485
csa_top,slow,tx_data3,14,0.176,0.155,9.691,5.988,7.467
csa_top,slow,tx_data3,15,0.169,0.152,9.684,5.981,7.464
csa_top,slow,tx_data3,16,0.155,0.150,9.685,5.967,7.461
csa_top,slow,tx_data3,17,0.143,0.158,9.672,5.954,7.470
csa_top,slow,tx_data3,18,0.121,0.164,9.650,5.932,7.476
csa_top,slow,tx_data3,19,0.137,0.162,9.667,5.949,7.474
csa_top,fast,rx_data0,0,1.641,1.429,,,
csa_top,fast,rx_data0,1,1.635,1.435,,,
csa_top,fast,rx_data0,2,1.636,1.433,,,
csa_top,fast,rx_data0,3,1.623,1.446,,,
csa_top,fast,rx_data0,4,1.644,1.427,,,
csa_top,fast,rx_data0,5,1.621,1.447,,,
csa_top,fast,rx_data0,6,1.627,1.442,,,
csa_top,fast,rx_data0,7,1.615,1.452,,,
csa_top,fast,rx_data0,8,1.635,1.434,,,
csa_top,fast,rx_data0,9,1.616,1.452,,,
csa_top,fast,rx_data0,10,1.622,1.447,,,
csa_top,fast,rx_data0,11,1.859,1.233,,,
csa_top,fast,rx_data0,12,1.869,1.222,,,
csa_top,fast,rx_data0,13,1.613,1.455,,,
csa_top,fast,rx_data0,14,1.630,1.439,,,
csa_top,fast,rx_data0,15,1.620,1.449,,,
csa_top,fast,rx_data0,16,1.611,1.456,,,
csa_top,fast,rx_data0,17,1.640,1.430,,,
csa_top,fast,rx_data0,18,1.638,1.432,,,
csa_top,fast,rx_data0,19,1.627,1.441,,,
csa_top,fast,tx_data0,0,0.092,0.389,9.525,5.904,7.701
csa_top,fast,tx_data0,1,0.092,0.393,9.524,5.904,7.705
csa_top,fast,tx_data0,2,0.083,0.393,9.522,5.895,7.705
csa_top,fast,tx_data0,3,0.082,0.386,9.521,5.893,7.698
csa_top,fast,tx_data0,4,0.085,0.395,9.517,5.897,7.706
csa_top,fast,tx_data0,5,0.081,0.402,9.514,5.893,7.714
csa_top,fast,tx_data0,6,0.072,0.402,9.511,5.884,7.714
csa_top,fast,tx_data0,7,0.082,0.386,9.521,5.894,7.697
csa_top,fast,tx_data0,8,0.082,0.394,9.521,5.894,7.706
csa_top,fast,tx_data0,9,0.082,0.389,9.521,5.893,7.701
csa_top,fast,tx_data0,10,0.073,0.393,9.512,5.885,7.704
csa_top,fast,tx_data0,11,0.080,0.392,9.519,5.891,7.704
csa_top,fast,tx_data0,12,0.071,0.399,9.510,5.883,7.710
csa_top,fast,tx_data0,13,0.079,0.397,9.518,5.891,7.708
csa_top,fast,tx_data0,14,0.087,0.398,9.519,5.899,7.710
csa_top,fast,tx_data0,15,0.083,0.396,9.516,5.895,7.708
csa_top,fast,tx_data0,16,0.082,0.390,9.521,5.894,7.702
csa_top,fast,tx_data0,17,0.077,0.393,9.516,5.889,7.705
csa_top,fast,tx_data0,18,0.068,0.396,9.507,5.880,7.708
csa_top,fast,tx_data0,19,0.076,0.394,9.515,5.888,7.705
csa_top,fast,rx_data1,0,1.644,1.426,,,
csa_top,fast,rx_data1,1,1.628,1.441,,,
csa_top,fast,rx_data1,2,1.632,1.436,,,
csa_top,fast,rx_data1,3,1.633,1.437,,,
csa_top,fast,rx_data1,4,1.634,1.435,,,
csa_top,fast,rx_data1,5,1.628,1.441,,,
csa_top,fast,rx_data1,6,1.631,1.438,,,
csa_top,fast,rx_data1,7,1.632,1.436,,,
csa_top,fast,rx_data1,8,1.633,1.435,,,
csa_top,fast,rx_data1,9,1.636,1.434,,,
csa_top,fast,rx_data1,10,1.626,1.442,,,
csa_top,fast,rx_data1,11,1.874,1.218,,,
csa_top,fast,rx_data1,12,1.864,1.226,,,
csa_top,fast,rx_data1,13,1.580,1.485,,,
csa_top,fast,rx_data1,14,1.629,1.439,,,
csa_top,fast,rx_data1,15,1.620,1.448,,,
csa_top,fast,rx_data1,16,1.618,1.448,,,
csa_top,fast,rx_data1,17,1.638,1.430,,,
csa_top,fast,rx_data1,18,1.607,1.458,,,
csa_top,fast,rx_data1,19,1.655,1.415,,,
csa_top,fast,tx_data1,0,0.095,0.385,9.528,5.907,7.697
csa_top,fast,tx_data1,1,0.098,0.387,9.531,5.910,7.698
csa_top,fast,tx_data1,2,0.089,0.387,9.528,5.901,7.699
csa_top,fast,tx_data1,3,0.085,0.382,9.524,5.897,7.694
csa_top,fast,tx_data1,4,0.094,0.386,9.527,5.906,7.698
csa_top,fast,tx_data1,5,0.082,0.400,9.515,5.894,7.712
csa_top,fast,tx_data1,6,0.072,0.401,9.511,5.883,7.713
csa_top,fast,tx_data1,7,0.084,0.382,9.524,5.896,7.694
csa_top,fast,tx_data1,8,0.079,0.395,9.519,5.891,7.707
csa_top,fast,tx_data1,9,0.087,0.384,9.527,5.899,7.695
csa_top,fast,tx_data1,10,0.075,0.389,9.515,5.887,7.701
csa_top,fast,tx_data1,11,0.083,0.387,9.523,5.895,7.699
csa_top,fast,tx_data1,12,0.083,0.388,9.522,5.894,7.700
csa_top,fast,tx_data1,13,0.082,0.392,9.522,5.894,7.704
csa_top,fast,tx_data1,14,0.085,0.397,9.518,5.897,7.709
csa_top,fast,tx_data1,15,0.084,0.394,9.517,5.895,7.706
csa_top,fast,tx_data1,16,0.083,0.388,9.522,5.894,7.700
csa_top,fast,tx_data1,17,0.084,0.386,9.523,5.895,7.698
csa_top,fast,tx_data1,18,0.085,0.381,9.525,5.897,7.693
csa_top,fast,tx_data1,19,0.075,0.393,9.514,5.887,7.705
csa_top,fast,rx_data2,0,1.635,1.435,,,
csa_top,fast,rx_data2,1,1.633,1.437,,,
csa_top,fast,rx_data2,2,1.638,1.431,,,
csa_top,fast,rx_data2,3,1.628,1.441,,,
csa_top,fast,rx_data2,4,1.635,1.434,,,
csa_top,fast,rx_data2,5,1.616,1.451,,,
csa_top,fast,rx_data2,6,1.631,1.438,,,
csa_top,fast,rx_data2,7,1.641,1.428,,,
csa_top,fast,rx_data2,8,1.623,1.445,,,
csa_top,fast,rx_data2,9,1.641,1.429,,,
csa_top,fast,rx_data2,10,1.615,1.453,,,
csa_top,fast,rx_data2,11,1.877,1.215,,,
csa_top,fast,rx_data2,12,1.866,1.225,,,
csa_top,fast,rx_data2,13,1.608,1.459,,,
csa_top,fast,rx_data2,14,1.608,1.458,,,
csa_top,fast,rx_data2,15,1.611,1.456,,,
csa_top,fast,rx_data2,16,1.630,1.438,,,
csa_top,fast,rx_data2,17,1.640,1.429,,,
csa_top,fast,rx_data2,18,1.640,1.430,,,
csa_top,fast,rx_data2,19,1.658,1.413,,,
csa_top,fast,tx_data2,0,0.099,0.382,9.532,5.911,7.693
csa_top,fast,tx_data2,1,0.097,0.387,9.530,5.909,7.699
csa_top,fast,tx_data2,2,0.090,0.386,9.529,5.901,7.697
csa_top,fast,tx_data2,3,0.085,0.381,9.525,5.897,7.693
csa_top,fast,tx_data2,4,0.095,0.385,9.528,5.906,7.697
csa_top,fast,tx_data2,5,0.087,0.395,9.520,5.899,7.707
csa_top,fast,tx_data2,6,0.078,0.395,9.518,5.890,7.707
csa_top,fast,tx_data2,7,0.090,0.377,9.530,5.902,7.689
csa_top,fast,tx_data2,8,0.090,0.386,9.529,5.901,7.697
csa_top,fast,tx_data2,9,0.090,0.381,9.529,5.901,7.693
csa_top,fast,tx_data2,10,0.081,0.384,9.521,5.893,7.696
csa_top,fast,tx_data2,11,0.090,0.381,9.530,5.902,7.693
csa_top,fast,tx_data2,12,0.084,0.387,9.523,5.895,7.698
csa_top,fast,tx_data2,13,0.090,0.386,9.529,5.901,7.698
csa_top,fast,tx_data2,14,0.091,0.392,9.524,5.903,7.704
csa_top,fast,tx_data2,15,0.087,0.391,9.520,5.899,7.703
csa_top,fast,tx_data2,16,0.090,0.381,9.530,5.902,7.693
csa_top,fast,tx_data2,17,0.089,0.381,9.529,5.901,7.693
csa_top,fast,tx_data2,18,0.085,0.380,9.525,5.897,7.692
csa_top,fast,tx_data2,19,0.085,0.384,9.525,5.897,7.696
csa_top,fast,rx_data3,0,1.643,1.427,,,
csa_top,fast,rx_data3,1,1.624,1.445,,,
csa_top,fast,rx_data3,2,1.652,1.418,,,
csa_top,fast,rx_data3,3,1.634,1.435,,,
csa_top,fast,rx_data3,4,1.622,1.447,,,
csa_top,fast,rx_data3,5,1.633,1.437,,,
csa_top,fast,rx_data3,6,1.623,1.445,,,
csa_top,fast,rx_data3,7,1.634,1.435,,,
csa_top,fast,rx_data3,8,1.627,1.441,,,
csa_top,fast,rx_data3,9,1.635,1.435,,,
csa_top,fast,rx_data3,10,1.612,1.456,,,
csa_top,fast,rx_data3,11,1.862,1.229,,,
csa_top,fast,rx_data3,12,1.871,1.221,,,
csa_top,fast,rx_data3,13,1.602,1.465,,,
csa_top,fast,rx_data3,14,1.635,1.434,,,
csa_top,fast,rx_data3,15,1.603,1.463,,,
csa_top,fast,rx_data3,16,1.625,1.443,,,
csa_top,fast,rx_data3,17,1.631,1.437,,,
csa_top,fast,rx_data3,18,1.638,1.432,,,
csa_top,fast,rx_data3,19,1.650,1.421,,,
csa_top,fast,tx_data3,0,0.087,0.392,9.519,5.898,7.704
csa_top,fast,tx_data3,1,0.092,0.391,9.525,5.904,7.703
csa_top,fast,tx_data3,2,0.086,0.390,9.526,5.898,7.701
csa_top,fast,tx_data3,3,0.083,0.384,9.522,5.895,7.695
csa_top,fast,tx_data3,4,0.080,0.397,9.513,5.892,7.709
csa_top,fast,tx_data3,5,0.070,0.409,9.503,5.882,7.721
csa_top,fast,tx_data3,6,0.069,0.404,9.508,5.880,7.716
csa_top,fast,tx_data3,7,0.088,0.380,9.527,5.900,7.692
csa_top,fast,tx_data3,8,0.084,0.391,9.524,5.896,7.703
csa_top,fast,tx_data3,9,0.082,0.388,9.521,5.894,7.700
csa_top,fast,tx_data3,10,0.077,0.388,9.516,5.889,7.700
csa_top,fast,tx_data3,11,0.078,0.392,9.517,5.889,7.704
csa_top,fast,tx_data3,12,0.071,0.397,9.511,5.883,7.709
csa_top,fast,tx_data3,13,0.078,0.396,9.517,5.890,7.708
csa_top,fast,tx_data3,14,0.093,0.392,9.526,5.905,7.704
csa_top,fast,tx_data3,15,0.094,0.387,9.527,5.906,7.699
csa_top,fast,tx_data3,16,0.086,0.386,9.526,5.898,7.697
csa_top,fast,tx_data3,17,0.082,0.388,9.521,5.894,7.700
csa_top,fast,tx_data3,18,0.079,0.387,9.518,5.890,7.699
csa_top,fast,tx_data3,19,0.080,0.390,9.519,5.892,7.702
