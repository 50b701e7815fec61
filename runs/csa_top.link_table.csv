level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,0.950,1.779,,,
csa_top,slow,rx_data0,1,0.976,1.758,,,
csa_top,slow,rx_data0,2,0.879,1.847,,,
csa_top,slow,rx_data0,3,0.943,1.786,,,
csa_top,slow,rx_data0,4,0.872,1.856,,,
csa_top,slow,rx_data0,5,0.873,1.856,,,
csa_top,slow,rx_data0,6,0.939,1.794,,,
csa_top,slow,rx_data0,7,0.955,1.777,,,
csa_top,slow,rx_data0,8,0.899,1.831,,,
csa_top,slow,rx_data0,9,0.910,1.819,,,
csa_top,slow,rx_data0,10,0.831,1.889,,,
csa_top,slow,rx_data0,11,0.872,1.852,,,
csa_top,slow,rx_data0,12,0.874,1.850,,,
csa_top,slow,rx_data0,13,0.865,1.860,,,
csa_top,slow,rx_data0,14,0.851,1.878,,,
csa_top,slow,rx_data0,15,0.849,1.876,,,
csa_top,slow,rx_data0,16,0.853,1.874,,,
csa_top,slow,rx_data0,17,0.919,1.808,,,
csa_top,slow,rx_data0,18,0.954,1.777,,,
csa_top,slow,rx_data0,19,0.871,1.851,,,
csa_top,slow,tx_data0,0,0.189,0.102,9.721,6.001,7.414
csa_top,slow,tx_data0,1,0.155,0.132,9.686,5.966,7.443
csa_top,slow,tx_data0,2,0.157,0.129,9.688,5.968,7.441
csa_top,slow,tx_data0,3,0.138,0.171,9.655,5.950,7.483
csa_top,slow,tx_data0,4,0.178,0.111,9.710,5.990,7.423
csa_top,slow,tx_data0,5,0.170,0.118,9.702,5.982,7.430
csa_top,slow,tx_data0,6,0.126,0.153,9.658,5.938,7.465
csa_top,slow,tx_data0,7,0.165,0.122,9.697,5.977,7.433
csa_top,slow,tx_data0,8,0.149,0.163,9.666,5.961,7.474
csa_top,slow,tx_data0,9,0.167,0.148,9.684,5.978,7.460
csa_top,slow,tx_data0,10,0.142,0.167,9.659,5.954,7.479
csa_top,slow,tx_data0,11,0.116,0.188,9.633,5.927,7.500
csa_top,slow,tx_data0,12,0.141,0.142,9.673,5.953,7.454
csa_top,slow,tx_data0,13,0.156,0.128,9.688,5.968,7.440
csa_top,slow,tx_data0,14,0.201,0.093,9.733,6.013,7.405
csa_top,slow,tx_data0,15,0.141,0.140,9.673,5.953,7.452
csa_top,slow,tx_data0,16,0.169,0.118,9.700,5.980,7.430
csa_top,slow,tx_data0,17,0.134,0.147,9.666,5.946,7.459
csa_top,slow,tx_data0,18,0.161,0.153,9.678,5.973,7.465
csa_top,slow,tx_data0,19,0.133,0.148,9.665,5.945,7.460
csa_top,slow,rx_data1,0,0.928,1.800,,,
csa_top,slow,rx_data1,1,0.978,1.757,,,
csa_top,slow,rx_data1,2,0.897,1.833,,,
csa_top,slow,rx_data1,3,0.933,1.795,,,
csa_top,slow,rx_data1,4,0.840,1.886,,,
csa_top,slow,rx_data1,5,0.881,1.850,,,
csa_top,slow,rx_data1,6,0.938,1.795,,,
csa_top,slow,rx_data1,7,0.865,1.862,,,
csa_top,slow,rx_data1,8,0.938,1.797,,,
csa_top,slow,rx_data1,9,0.838,1.887,,,
csa_top,slow,rx_data1,10,0.848,1.874,,,
csa_top,slow,rx_data1,11,0.792,1.930,,,
csa_top,slow,rx_data1,12,0.841,1.880,,,
csa_top,slow,rx_data1,13,0.862,1.863,,,
csa_top,slow,rx_data1,14,0.896,1.833,,,
csa_top,slow,rx_data1,15,0.839,1.886,,,
csa_top,slow,rx_data1,16,0.744,1.977,,,
csa_top,slow,rx_data1,17,0.892,1.833,,,
csa_top,slow,rx_data1,18,0.940,1.792,,,
csa_top,slow,rx_data1,19,0.828,1.894,,,
csa_top,slow,tx_data1,0,0.229,0.064,9.763,6.040,7.375
csa_top,slow,tx_data1,1,0.147,0.129,9.682,5.959,7.440
csa_top,slow,tx_data1,2,0.170,0.110,9.705,5.982,7.422
csa_top,slow,tx_data1,3,0.163,0.143,9.683,5.975,7.455
csa_top,slow,tx_data1,4,0.171,0.109,9.705,5.982,7.421
csa_top,slow,tx_data1,5,0.195,0.090,9.730,6.007,7.402
csa_top,slow,tx_data1,6,0.180,0.103,9.715,5.992,7.415
csa_top,slow,tx_data1,7,0.182,0.100,9.717,5.994,7.412
csa_top,slow,tx_data1,8,0.171,0.136,9.691,5.983,7.448
csa_top,slow,tx_data1,9,0.190,0.122,9.710,6.001,7.434
csa_top,slow,tx_data1,10,0.188,0.123,9.708,6.000,7.435
csa_top,slow,tx_data1,11,0.166,0.141,9.686,5.977,7.453
csa_top,slow,tx_data1,12,0.159,0.120,9.693,5.971,7.432
csa_top,slow,tx_data1,13,0.184,0.098,9.718,5.996,7.410
csa_top,slow,tx_data1,14,0.195,0.088,9.729,6.007,7.400
csa_top,slow,tx_data1,15,0.209,0.078,9.744,6.021,7.390
csa_top,slow,tx_data1,16,0.190,0.093,9.725,6.002,7.405
csa_top,slow,tx_data1,17,0.175,0.108,9.709,5.987,7.419
csa_top,slow,tx_data1,18,0.132,0.168,9.652,5.944,7.480
csa_top,slow,tx_data1,19,0.151,0.126,9.685,5.963,7.437
csa_top,slow,rx_data2,0,0.941,1.788,,,
csa_top,slow,rx_data2,1,0.958,1.776,,,
csa_top,slow,rx_data2,2,0.854,1.872,,,
csa_top,slow,rx_data2,3,0.939,1.791,,,
csa_top,slow,rx_data2,4,0.848,1.880,,,
csa_top,slow,rx_data2,5,0.917,1.816,,,
csa_top,slow,rx_data2,6,0.871,1.858,,,
csa_top,slow,rx_data2,7,0.926,1.805,,,
csa_top,slow,rx_data2,8,0.838,1.887,,,
csa_top,slow,rx_data2,9,0.866,1.860,,,
csa_top,slow,rx_data2,10,0.789,1.929,,,
csa_top,slow,rx_data2,11,0.870,1.856,,,
csa_top,slow,rx_data2,12,0.890,1.836,,,
csa_top,slow,rx_data2,13,0.829,1.893,,,
csa_top,slow,rx_data2,14,0.924,1.806,,,
csa_top,slow,rx_data2,15,0.779,1.943,,,
csa_top,slow,rx_data2,16,0.846,1.881,,,
csa_top,slow,rx_data2,17,0.942,1.788,,,
csa_top,slow,rx_data2,18,0.942,1.789,,,
csa_top,slow,rx_data2,19,0.843,1.877,,,
csa_top,slow,tx_data2,0,0.221,0.070,9.755,6.033,7.382
csa_top,slow,tx_data2,1,0.161,0.119,9.695,5.973,7.431
csa_top,slow,tx_data2,2,0.158,0.121,9.692,5.969,7.432
csa_top,slow,tx_data2,3,0.165,0.143,9.685,5.977,7.455
csa_top,slow,tx_data2,4,0.198,0.089,9.732,6.010,7.401
csa_top,slow,tx_data2,5,0.182,0.102,9.716,5.993,7.414
csa_top,slow,tx_data2,6,0.167,0.114,9.702,5.979,7.426
csa_top,slow,tx_data2,7,0.200,0.088,9.735,6.012,7.399
csa_top,slow,tx_data2,8,0.172,0.138,9.692,5.984,7.449
csa_top,slow,tx_data2,9,0.189,0.124,9.708,6.000,7.436
csa_top,slow,tx_data2,10,0.182,0.129,9.702,5.994,7.441
csa_top,slow,tx_data2,11,0.117,0.181,9.637,5.929,7.492
csa_top,slow,tx_data2,12,0.170,0.112,9.704,5.981,7.424
csa_top,slow,tx_data2,13,0.183,0.100,9.717,5.995,7.412
csa_top,slow,tx_data2,14,0.196,0.088,9.731,6.008,7.400
csa_top,slow,tx_data2,15,0.217,0.072,9.751,6.029,7.384
csa_top,slow,tx_data2,16,0.211,0.079,9.745,6.023,7.390
csa_top,slow,tx_data2,17,0.164,0.117,9.698,5.976,7.429
csa_top,slow,tx_data2,18,0.172,0.136,9.692,5.984,7.448
csa_top,slow,tx_data2,19,0.163,0.117,9.697,5.974,7.429
csa_top,slow,rx_data3,0,0.953,1.778,,,
csa_top,slow,rx_data3,1,0.954,1.780,,,
csa_top,slow,rx_data3,2,0.872,1.858,,,
csa_top,slow,rx_data3,3,0.941,1.790,,,
csa_top,slow,rx_data3,4,0.878,1.850,,,
csa_top,slow,rx_data3,5,0.937,1.799,,,
csa_top,slow,rx_data3,6,0.909,1.821,,,
csa_top,slow,rx_data3,7,0.848,1.879,,,
csa_top,slow,rx_data3,8,0.919,1.814,,,
csa_top,slow,rx_data3,9,0.814,1.909,,,
csa_top,slow,rx_data3,10,0.850,1.873,,,
csa_top,slow,rx_data3,11,0.818,1.907,,,
csa_top,slow,rx_data3,12,0.871,1.853,,,
csa_top,slow,rx_data3,13,0.864,1.862,,,
csa_top,slow,rx_data3,14,0.858,1.868,,,
csa_top,slow,rx_data3,15,0.827,1.899,,,
csa_top,slow,rx_data3,16,0.809,1.916,,,
csa_top,slow,rx_data3,17,0.879,1.847,,,
csa_top,slow,rx_data3,18,0.943,1.789,,,
csa_top,slow,rx_data3,19,0.822,1.897,,,
csa_top,slow,tx_data3,0,0.176,0.107,9.710,5.988,7.419
csa_top,slow,tx_data3,1,0.140,0.138,9.673,5.952,7.450
csa_top,slow,tx_data3,2,0.168,0.116,9.701,5.980,7.428
csa_top,slow,tx_data3,3,0.159,0.151,9.678,5.971,7.462
csa_top,slow,tx_data3,4,0.183,0.103,9.717,5.995,7.415
csa_top,slow,tx_data3,5,0.169,0.113,9.703,5.981,7.425
csa_top,slow,tx_data3,6,0.135,0.142,9.669,5.947,7.453
csa_top,slow,tx_data3,7,0.179,0.107,9.712,5.991,7.418
csa_top,slow,tx_data3,8,0.170,0.141,9.689,5.982,7.453
csa_top,slow,tx_data3,9,0.176,0.136,9.695,5.988,7.447
csa_top,slow,tx_data3,10,0.167,0.142,9.686,5.979,7.454
csa_top,slow,tx_data3,11,0.138,0.166,9.657,5.950,7.477
csa_top,slow,tx_data3,12,0.150,0.130,9.683,5.962,7.442
csa_top,slow,tx_data3,13,0.196,0.093,9.729,6.007,7.405
csa_top,slow,tx_data3,14,0.187,0.098,9.721,5.999,7.409
csa_top,slow,tx_data3,15,0.169,0.112,9.703,5.981,7.424
csa_top,slow,tx_data3,16,0.178,0.105,9.712,5.990,7.417
csa_top,slow,tx_data3,17,0.141,0.136,9.675,5.953,7.448
csa_top,slow,tx_data3,18,0.183,0.131,9.702,5.995,7.442
csa_top,slow,tx_data3,19,0.169,0.115,9.703,5.981,7.427
csa_top,fast,rx_data0,0,1.647,1.427,,,
csa_top,fast,rx_data0,1,1.655,1.420,,,
csa_top,fast,rx_data0,2,1.626,1.445,,,
csa_top,fast,rx_data0,3,1.645,1.429,,,
csa_top,fast,rx_data0,4,1.625,1.447,,,
csa_top,fast,rx_data0,5,1.624,1.448,,,
csa_top,fast,rx_data0,6,1.643,1.431,,,
csa_top,fast,rx_data0,7,1.648,1.426,,,
csa_top,fast,rx_data0,8,1.632,1.440,,,
csa_top,fast,rx_data0,9,1.636,1.436,,,
csa_top,fast,rx_data0,10,1.613,1.457,,,
csa_top,fast,rx_data0,11,1.625,1.447,,,
csa_top,fast,rx_data0,12,1.625,1.447,,,
csa_top,fast,rx_data0,13,1.623,1.449,,,
csa_top,fast,rx_data0,14,1.619,1.451,,,
csa_top,fast,rx_data0,15,1.620,1.451,,,
csa_top,fast,rx_data0,16,1.620,1.451,,,
csa_top,fast,rx_data0,17,1.639,1.433,,,
csa_top,fast,rx_data0,18,1.648,1.426,,,
csa_top,fast,rx_data0,19,1.626,1.446,,,
csa_top,fast,tx_data0,0,0.097,0.371,9.537,5.909,7.682
csa_top,fast,tx_data0,1,0.086,0.380,9.526,5.898,7.691
csa_top,fast,tx_data0,2,0.087,0.378,9.527,5.899,7.690
csa_top,fast,tx_data0,3,0.084,0.393,9.517,5.896,7.705
csa_top,fast,tx_data0,4,0.094,0.373,9.534,5.906,7.685
csa_top,fast,tx_data0,5,0.091,0.375,9.531,5.903,7.687
csa_top,fast,tx_data0,6,0.079,0.385,9.519,5.891,7.697
csa_top,fast,tx_data0,7,0.090,0.376,9.530,5.902,7.688
csa_top,fast,tx_data0,8,0.087,0.390,9.521,5.899,7.702
csa_top,fast,tx_data0,9,0.092,0.386,9.526,5.904,7.698
csa_top,fast,tx_data0,10,0.086,0.391,9.519,5.897,7.703
csa_top,fast,tx_data0,11,0.078,0.397,9.512,5.890,7.709
csa_top,fast,tx_data0,12,0.083,0.382,9.523,5.895,7.694
csa_top,fast,tx_data0,13,0.088,0.378,9.528,5.900,7.690
csa_top,fast,tx_data0,14,0.100,0.369,9.540,5.912,7.680
csa_top,fast,tx_data0,15,0.084,0.381,9.524,5.896,7.693
csa_top,fast,tx_data0,16,0.091,0.375,9.531,5.903,7.687
csa_top,fast,tx_data0,17,0.081,0.383,9.521,5.893,7.695
csa_top,fast,tx_data0,18,0.090,0.388,9.524,5.902,7.700
csa_top,fast,tx_data0,19,0.081,0.383,9.521,5.893,7.695
csa_top,fast,rx_data1,0,1.640,1.433,,,
csa_top,fast,rx_data1,1,1.655,1.420,,,
csa_top,fast,rx_data1,2,1.632,1.440,,,
csa_top,fast,rx_data1,3,1.642,1.431,,,
csa_top,fast,rx_data1,4,1.616,1.455,,,
csa_top,fast,rx_data1,5,1.627,1.445,,,
csa_top,fast,rx_data1,6,1.643,1.431,,,
csa_top,fast,rx_data1,7,1.622,1.450,,,
csa_top,fast,rx_data1,8,1.644,1.430,,,
csa_top,fast,rx_data1,9,1.615,1.456,,,
csa_top,fast,rx_data1,10,1.618,1.453,,,
csa_top,fast,rx_data1,11,1.601,1.468,,,
csa_top,fast,rx_data1,12,1.616,1.455,,,
csa_top,fast,rx_data1,13,1.622,1.450,,,
csa_top,fast,rx_data1,14,1.633,1.439,,,
csa_top,fast,rx_data1,15,1.617,1.453,,,
csa_top,fast,rx_data1,16,1.588,1.480,,,
csa_top,fast,rx_data1,17,1.632,1.440,,,
csa_top,fast,rx_data1,18,1.644,1.430,,,
csa_top,fast,rx_data1,19,1.612,1.457,,,
csa_top,fast,tx_data1,0,0.107,0.361,9.548,5.919,7.672
csa_top,fast,tx_data1,1,0.084,0.379,9.525,5.896,7.690
csa_top,fast,tx_data1,2,0.091,0.373,9.532,5.903,7.685
csa_top,fast,tx_data1,3,0.090,0.386,9.525,5.902,7.697
csa_top,fast,tx_data1,4,0.092,0.373,9.532,5.903,7.685
csa_top,fast,tx_data1,5,0.098,0.368,9.539,5.910,7.680
csa_top,fast,tx_data1,6,0.093,0.372,9.534,5.905,7.684
csa_top,fast,tx_data1,7,0.094,0.371,9.535,5.906,7.683
csa_top,fast,tx_data1,8,0.093,0.383,9.527,5.905,7.695
csa_top,fast,tx_data1,9,0.098,0.379,9.533,5.910,7.691
csa_top,fast,tx_data1,10,0.098,0.380,9.532,5.910,7.691
csa_top,fast,tx_data1,11,0.091,0.385,9.526,5.903,7.697
csa_top,fast,tx_data1,12,0.088,0.376,9.528,5.899,7.688
csa_top,fast,tx_data1,13,0.095,0.370,9.536,5.907,7.682
csa_top,fast,tx_data1,14,0.099,0.367,9.539,5.910,7.679
csa_top,fast,tx_data1,15,0.102,0.365,9.543,5.914,7.676
csa_top,fast,tx_data1,16,0.097,0.368,9.538,5.909,7.680
csa_top,fast,tx_data1,17,0.092,0.373,9.533,5.904,7.684
csa_top,fast,tx_data1,18,0.082,0.392,9.516,5.894,7.704
csa_top,fast,tx_data1,19,0.086,0.377,9.527,5.898,7.689
csa_top,fast,rx_data2,0,1.643,1.430,,,
csa_top,fast,rx_data2,1,1.649,1.426,,,
csa_top,fast,rx_data2,2,1.618,1.453,,,
csa_top,fast,rx_data2,3,1.643,1.431,,,
csa_top,fast,rx_data2,4,1.617,1.454,,,
csa_top,fast,rx_data2,5,1.637,1.437,,,
csa_top,fast,rx_data2,6,1.623,1.449,,,
csa_top,fast,rx_data2,7,1.639,1.435,,,
csa_top,fast,rx_data2,8,1.614,1.457,,,
csa_top,fast,rx_data2,9,1.623,1.449,,,
csa_top,fast,rx_data2,10,1.600,1.469,,,
csa_top,fast,rx_data2,11,1.623,1.449,,,
csa_top,fast,rx_data2,12,1.629,1.443,,,
csa_top,fast,rx_data2,13,1.611,1.459,,,
csa_top,fast,rx_data2,14,1.640,1.433,,,
csa_top,fast,rx_data2,15,1.599,1.470,,,
csa_top,fast,rx_data2,16,1.617,1.454,,,
csa_top,fast,rx_data2,17,1.645,1.428,,,
csa_top,fast,rx_data2,18,1.644,1.430,,,
csa_top,fast,rx_data2,19,1.617,1.454,,,
csa_top,fast,tx_data2,0,0.105,0.363,9.546,5.917,7.674
csa_top,fast,tx_data2,1,0.088,0.376,9.528,5.900,7.688
csa_top,fast,tx_data2,2,0.087,0.376,9.528,5.899,7.688
csa_top,fast,tx_data2,3,0.091,0.386,9.525,5.902,7.698
csa_top,fast,tx_data2,4,0.099,0.368,9.539,5.910,7.679
csa_top,fast,tx_data2,5,0.094,0.371,9.535,5.906,7.683
csa_top,fast,tx_data2,6,0.090,0.375,9.530,5.901,7.687
csa_top,fast,tx_data2,7,0.099,0.367,9.540,5.911,7.679
csa_top,fast,tx_data2,8,0.093,0.384,9.527,5.905,7.696
csa_top,fast,tx_data2,9,0.098,0.380,9.532,5.909,7.692
csa_top,fast,tx_data2,10,0.096,0.381,9.530,5.908,7.693
csa_top,fast,tx_data2,11,0.078,0.395,9.512,5.890,7.707
csa_top,fast,tx_data2,12,0.091,0.374,9.531,5.902,7.686
csa_top,fast,tx_data2,13,0.095,0.370,9.536,5.907,7.682
csa_top,fast,tx_data2,14,0.099,0.367,9.540,5.911,7.679
csa_top,fast,tx_data2,15,0.105,0.363,9.545,5.916,7.675
csa_top,fast,tx_data2,16,0.102,0.365,9.543,5.914,7.677
csa_top,fast,tx_data2,17,0.089,0.375,9.530,5.901,7.687
csa_top,fast,tx_data2,18,0.094,0.383,9.528,5.905,7.695
csa_top,fast,tx_data2,19,0.089,0.375,9.530,5.901,7.687
csa_top,fast,rx_data3,0,1.647,1.427,,,
csa_top,fast,rx_data3,1,1.648,1.427,,,
csa_top,fast,rx_data3,2,1.624,1.448,,,
csa_top,fast,rx_data3,3,1.644,1.430,,,
csa_top,fast,rx_data3,4,1.626,1.446,,,
csa_top,fast,rx_data3,5,1.643,1.432,,,
csa_top,fast,rx_data3,6,1.634,1.440,,,
csa_top,fast,rx_data3,7,1.616,1.456,,,
csa_top,fast,rx_data3,8,1.638,1.436,,,
csa_top,fast,rx_data3,9,1.607,1.463,,,
csa_top,fast,rx_data3,10,1.618,1.453,,,
csa_top,fast,rx_data3,11,1.608,1.462,,,
csa_top,fast,rx_data3,12,1.624,1.448,,,
csa_top,fast,rx_data3,13,1.622,1.450,,,
csa_top,fast,rx_data3,14,1.621,1.450,,,
csa_top,fast,rx_data3,15,1.613,1.457,,,
csa_top,fast,rx_data3,16,1.606,1.464,,,
csa_top,fast,rx_data3,17,1.627,1.445,,,
csa_top,fast,rx_data3,18,1.645,1.430,,,
csa_top,fast,rx_data3,19,1.611,1.459,,,
csa_top,fast,tx_data3,0,0.093,0.372,9.534,5.905,7.684
csa_top,fast,tx_data3,1,0.082,0.381,9.523,5.894,7.693
csa_top,fast,tx_data3,2,0.090,0.375,9.530,5.901,7.687
csa_top,fast,tx_data3,3,0.089,0.388,9.523,5.901,7.700
csa_top,fast,tx_data3,4,0.095,0.371,9.535,5.907,7.683
csa_top,fast,tx_data3,5,0.091,0.374,9.532,5.903,7.686
csa_top,fast,tx_data3,6,0.081,0.382,9.521,5.893,7.694
csa_top,fast,tx_data3,7,0.093,0.373,9.534,5.905,7.684
csa_top,fast,tx_data3,8,0.093,0.385,9.527,5.905,7.696
csa_top,fast,tx_data3,9,0.095,0.383,9.529,5.907,7.695
csa_top,fast,tx_data3,10,0.092,0.385,9.526,5.904,7.697
csa_top,fast,tx_data3,11,0.084,0.391,9.518,5.896,7.703
csa_top,fast,tx_data3,12,0.085,0.379,9.526,5.897,7.691
csa_top,fast,tx_data3,13,0.099,0.368,9.539,5.910,7.680
csa_top,fast,tx_data3,14,0.096,0.370,9.537,5.908,7.682
csa_top,fast,tx_data3,15,0.092,0.373,9.532,5.904,7.685
csa_top,fast,tx_data3,16,0.094,0.372,9.535,5.906,7.683
csa_top,fast,tx_data3,17,0.084,0.380,9.524,5.895,7.692
csa_top,fast,tx_data3,18,0.096,0.382,9.530,5.908,7.694
csa_top,fast,tx_data3,19,0.091,0.374,9.531,5.903,7.686
