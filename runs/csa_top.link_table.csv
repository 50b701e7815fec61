level,corner,signal,bit,setup_slack_ns,hold_slack_ns,offset_ns,phy_setup_ns,phy_hold_ns
csa_top,slow,rx_data0,0,1.249,1.621,,,
csa_top,slow,rx_data0,1,1.235,1.637,,,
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
csa_top,slow,tx_data0,0,0.087,-0.020,9.729,5.898,7.292
csa_top,slow,tx_data0,1,0.063,0.004,9.706,5.875,7.316
csa_top,slow,tx_data0,2,0.066,0.001,9.709,5.878,7.313
csa_top,slow,tx_data0,3,0.082,-0.015,9.725,5.893,7.297
csa_top,slow,tx_data0,4,0.072,-0.005,9.715,5.883,7.306
csa_top,slow,tx_data0,5,0.027,0.041,9.670,5.839,7.353
csa_top,slow,tx_data0,6,0.012,0.054,9.655,5.824,7.365
csa_top,slow,tx_data0,7,0.053,0.044,9.681,5.864,7.356
csa_top,slow,tx_data0,8,0.022,0.072,9.651,5.834,7.384
csa_top,slow,tx_data0,9,-0.000,0.091,9.628,5.811,7.403
csa_top,slow,tx_data0,10,0.038,0.031,9.681,5.850,7.343
csa_top,slow,tx_data0,11,0.067,0.002,9.710,5.879,7.313
csa_top,slow,tx_data0,12,0.046,0.049,9.674,5.857,7.361
csa_top,slow,tx_data0,13,0.077,0.021,9.705,5.888,7.333
csa_top,slow,tx_data0,14,0.091,-0.022,9.734,5.903,7.289
csa_top,slow,tx_data0,15,0.044,0.024,9.687,5.855,7.336
csa_top,slow,tx_data0,16,0.043,0.027,9.685,5.854,7.338
csa_top,slow,tx_data0,17,0.066,-0.000,9.709,5.878,7.312
csa_top,slow,tx_data0,18,0.118,-0.050,9.761,5.930,7.262
csa_top,slow,tx_data0,19,0.076,0.021,9.705,5.888,7.332
csa_top,slow,rx_data1,0,1.262,1.609,,,
csa_top,slow,rx_data1,1,1.258,1.614,,,
csa_top,slow,rx_data1,2,1.178,1.691,,,
csa_top,slow,rx_data1,3,1.196,1.671,,,
csa_top,slow,rx_data1,4,1.247,1.625,,,
csa_top,slow,rx_data1,5,1.192,1.679,,,
csa_top,slow,rx_data1,6,1.206,1.664,,,
csa_top,slow,rx_data1,7,1.153,1.714,,,
csa_top,slow,rx_data1,8,1.222,1.649,,,
csa_top,slow,rx_data1,9,1.132,1.739,,,
csa_top,slow,rx_data1,10,1.209,1.665,,,
csa_top,slow,rx_data1,11,1.158,1.710,,,
csa_top,slow,rx_data1,12,1.223,1.647,,,
csa_top,slow,rx_data1,13,1.243,1.628,,,
csa_top,slow,rx_data1,14,1.229,1.642,,,
csa_top,slow,rx_data1,15,1.237,1.635,,,
csa_top,slow,rx_data1,16,1.179,1.692,,,
csa_top,slow,rx_data1,17,1.238,1.634,,,
csa_top,slow,rx_data1,18,1.237,1.635,,,
csa_top,slow,rx_data1,19,1.124,1.743,,,
csa_top,slow,tx_data1,0,0.167,-0.107,9.817,5.979,7.204
csa_top,slow,tx_data1,1,0.144,-0.084,9.794,5.956,7.228
csa_top,slow,tx_data1,2,0.127,-0.068,9.777,5.939,7.244
csa_top,slow,tx_data1,3,0.150,-0.090,9.799,5.962,7.222
csa_top,slow,tx_data1,4,0.060,0.002,9.710,5.872,7.313
csa_top,slow,tx_data1,5,0.111,-0.052,9.761,5.923,7.260
csa_top,slow,tx_data1,6,0.107,-0.045,9.757,5.919,7.266
csa_top,slow,tx_data1,7,0.158,-0.068,9.793,5.970,7.243
csa_top,slow,tx_data1,8,0.074,0.016,9.710,5.886,7.328
csa_top,slow,tx_data1,9,0.095,-0.007,9.730,5.906,7.305
csa_top,slow,tx_data1,10,0.137,-0.074,9.787,5.949,7.238
csa_top,slow,tx_data1,11,0.115,-0.056,9.765,5.927,7.256
csa_top,slow,tx_data1,12,0.064,0.027,9.699,5.875,7.339
csa_top,slow,tx_data1,13,0.135,-0.045,9.770,5.946,7.267
csa_top,slow,tx_data1,14,0.138,-0.078,9.788,5.950,7.234
csa_top,slow,tx_data1,15,0.134,-0.073,9.784,5.946,7.239
csa_top,slow,tx_data1,16,0.179,-0.118,9.829,5.991,7.193
csa_top,slow,tx_data1,17,0.141,-0.078,9.791,5.953,7.233
csa_top,slow,tx_data1,18,0.187,-0.125,9.836,5.999,7.186
csa_top,slow,tx_data1,19,0.166,-0.078,9.802,5.978,7.234
csa_top,slow,rx_data2,0,1.260,1.610,,,
csa_top,slow,rx_data2,1,1.223,1.649,,,
csa_top,slow,rx_data2,2,1.183,1.686,,,
csa_top,slow,rx_data2,3,1.248,1.622,,,
csa_top,slow,rx_data2,4,1.203,1.667,,,
csa_top,slow,rx_data2,5,1.225,1.647,,,
csa_top,slow,rx_data2,6,1.182,1.687,,,
csa_top,slow,rx_data2,7,1.225,1.646,,,
csa_top,slow,rx_data2,8,1.155,1.712,,,
csa_top,slow,rx_data2,9,1.161,1.711,,,
csa_top,slow,rx_data2,10,1.221,1.652,,,
csa_top,slow,rx_data2,11,1.211,1.661,,,
csa_top,slow,rx_data2,12,1.235,1.635,,,
csa_top,slow,rx_data2,13,1.221,1.649,,,
csa_top,slow,rx_data2,14,1.247,1.625,,,
csa_top,slow,rx_data2,15,1.151,1.719,,,
csa_top,slow,rx_data2,16,1.229,1.644,,,
csa_top,slow,rx_data2,17,1.227,1.644,,,
csa_top,slow,rx_data2,18,1.174,1.695,,,
csa_top,slow,rx_data2,19,1.266,1.604,,,
csa_top,slow,tx_data2,0,0.102,-0.036,9.744,5.913,7.276
csa_top,slow,tx_data2,1,0.071,-0.003,9.713,5.883,7.309
csa_top,slow,tx_data2,2,0.075,-0.009,9.717,5.887,7.303
csa_top,slow,tx_data2,3,0.057,0.011,9.699,5.869,7.323
csa_top,slow,tx_data2,4,-0.000,0.069,9.642,5.812,7.381
csa_top,slow,tx_data2,5,0.097,-0.030,9.739,5.909,7.282
csa_top,slow,tx_data2,6,0.028,0.041,9.671,5.840,7.353
csa_top,slow,tx_data2,7,-0.013,0.105,9.615,5.799,7.416
csa_top,slow,tx_data2,8,0.039,0.057,9.667,5.851,7.369
csa_top,slow,tx_data2,9,-0.023,0.118,9.605,5.789,7.430
csa_top,slow,tx_data2,10,0.054,0.015,9.696,5.866,7.327
csa_top,slow,tx_data2,11,0.033,0.033,9.676,5.845,7.345
csa_top,slow,tx_data2,12,0.054,0.042,9.683,5.866,7.354
csa_top,slow,tx_data2,13,0.010,0.085,9.638,5.821,7.397
csa_top,slow,tx_data2,14,0.031,0.038,9.674,5.843,7.350
csa_top,slow,tx_data2,15,-0.002,0.069,9.641,5.810,7.380
csa_top,slow,tx_data2,16,0.072,-0.002,9.715,5.884,7.309
csa_top,slow,tx_data2,17,0.070,-0.000,9.713,5.882,7.312
csa_top,slow,tx_data2,18,0.067,0.004,9.709,5.879,7.316
csa_top,slow,tx_data2,19,0.050,0.046,9.678,5.861,7.358
csa_top,slow,rx_data3,0,1.260,1.611,,,
csa_top,slow,rx_data3,1,1.234,1.638,,,
csa_top,slow,rx_data3,2,1.208,1.662,,,
csa_top,slow,rx_data3,3,1.257,1.613,,,
csa_top,slow,rx_data3,4,1.243,1.628,,,
csa_top,slow,rx_data3,5,1.139,1.729,,,
csa_top,slow,rx_data3,6,1.223,1.648,,,
csa_top,slow,rx_data3,7,1.214,1.656,,,
csa_top,slow,rx_data3,8,1.230,1.641,,,
csa_top,slow,rx_data3,9,1.176,1.698,,,
csa_top,slow,rx_data3,10,1.225,1.648,,,
csa_top,slow,rx_data3,11,1.203,1.666,,,
csa_top,slow,rx_data3,12,1.244,1.625,,,
csa_top,slow,rx_data3,13,1.239,1.631,,,
csa_top,slow,rx_data3,14,1.176,1.692,,,
csa_top,slow,rx_data3,15,1.220,1.653,,,
csa_top,slow,rx_data3,16,1.235,1.636,,,
csa_top,slow,rx_data3,17,1.220,1.650,,,
csa_top,slow,rx_data3,18,1.250,1.621,,,
csa_top,slow,rx_data3,19,1.222,1.646,,,
csa_top,slow,tx_data3,0,0.120,-0.054,9.765,5.931,7.258
csa_top,slow,tx_data3,1,0.080,-0.018,9.726,5.892,7.293
csa_top,slow,tx_data3,2,0.081,-0.014,9.726,5.892,7.297
csa_top,slow,tx_data3,3,0.087,-0.021,9.733,5.899,7.291
csa_top,slow,tx_data3,4,0.124,-0.059,9.769,5.936,7.252
csa_top,slow,tx_data3,5,0.109,-0.043,9.755,5.921,7.268
csa_top,slow,tx_data3,6,0.090,-0.026,9.735,5.901,7.285
csa_top,slow,tx_data3,7,0.096,-0.002,9.727,5.908,7.310
csa_top,slow,tx_data3,8,0.040,0.054,9.672,5.852,7.366
csa_top,slow,tx_data3,9,0.093,-0.003,9.724,5.904,7.309
csa_top,slow,tx_data3,10,0.074,-0.007,9.719,5.886,7.305
csa_top,slow,tx_data3,11,0.151,-0.085,9.796,5.963,7.227
csa_top,slow,tx_data3,12,0.081,0.013,9.713,5.893,7.325
csa_top,slow,tx_data3,13,0.090,0.004,9.721,5.901,7.316
csa_top,slow,tx_data3,14,0.089,-0.022,9.734,5.901,7.290
csa_top,slow,tx_data3,15,0.118,-0.052,9.763,5.930,7.259
csa_top,slow,tx_data3,16,0.083,-0.018,9.729,5.895,7.294
csa_top,slow,tx_data3,17,0.106,-0.039,9.751,5.918,7.273
csa_top,slow,tx_data3,18,0.146,-0.080,9.792,5.958,7.232
csa_top,slow,tx_data3,19,0.093,0.001,9.724,5.904,7.312
csa_top,fast,rx_data0,0,1.772,1.351,,,
csa_top,fast,rx_data0,1,1.767,1.355,,,
csa_top,fast,rx_data0,2,1.751,1.372,,,
csa_top,fast,rx_data0,3,1.766,1.357,,,
csa_top,fast,rx_data0,4,1.763,1.358,,,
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
csa_top,fast,tx_data0,0,0.059,0.315,9.547,5.871,7.627
csa_top,fast,tx_data0,1,0.051,0.321,9.540,5.863,7.633
csa_top,fast,tx_data0,2,0.054,0.320,9.542,5.865,7.632
csa_top,fast,tx_data0,3,0.058,0.316,9.547,5.870,7.627
csa_top,fast,tx_data0,4,0.054,0.318,9.543,5.866,7.630
csa_top,fast,tx_data0,5,0.041,0.330,9.529,5.853,7.642
csa_top,fast,tx_data0,6,0.038,0.334,9.527,5.850,7.646
csa_top,fast,tx_data0,7,0.050,0.333,9.533,5.862,7.645
csa_top,fast,tx_data0,8,0.044,0.341,9.526,5.855,7.653
csa_top,fast,tx_data0,9,0.035,0.351,9.517,5.847,7.663
csa_top,fast,tx_data0,10,0.046,0.327,9.535,5.858,7.639
csa_top,fast,tx_data0,11,0.055,0.319,9.544,5.867,7.631
csa_top,fast,tx_data0,12,0.050,0.335,9.533,5.862,7.647
csa_top,fast,tx_data0,13,0.059,0.326,9.541,5.871,7.638
csa_top,fast,tx_data0,14,0.061,0.313,9.550,5.873,7.625
csa_top,fast,tx_data0,15,0.047,0.325,9.535,5.858,7.637
csa_top,fast,tx_data0,16,0.048,0.325,9.536,5.860,7.637
csa_top,fast,tx_data0,17,0.056,0.319,9.544,5.867,7.630
csa_top,fast,tx_data0,18,0.070,0.306,9.559,5.882,7.618
csa_top,fast,tx_data0,19,0.058,0.326,9.540,5.870,7.638
csa_top,fast,rx_data1,0,1.778,1.347,,,
csa_top,fast,rx_data1,1,1.776,1.348,,,
csa_top,fast,rx_data1,2,1.753,1.371,,,
csa_top,fast,rx_data1,3,1.759,1.364,,,
csa_top,fast,rx_data1,4,1.773,1.351,,,
csa_top,fast,rx_data1,5,1.757,1.365,,,
csa_top,fast,rx_data1,6,1.762,1.363,,,
csa_top,fast,rx_data1,7,1.746,1.377,,,
csa_top,fast,rx_data1,8,1.766,1.358,,,
csa_top,fast,rx_data1,9,1.739,1.381,,,
csa_top,fast,rx_data1,10,1.761,1.360,,,
csa_top,fast,rx_data1,11,1.748,1.375,,,
csa_top,fast,rx_data1,12,1.767,1.358,,,
csa_top,fast,rx_data1,13,1.773,1.351,,,
csa_top,fast,rx_data1,14,1.768,1.355,,,
csa_top,fast,rx_data1,15,1.771,1.352,,,
csa_top,fast,rx_data1,16,1.754,1.368,,,
csa_top,fast,rx_data1,17,1.771,1.352,,,
csa_top,fast,rx_data1,18,1.771,1.352,,,
csa_top,fast,rx_data1,19,1.738,1.382,,,
csa_top,fast,tx_data1,0,0.081,0.291,9.571,5.893,7.603
csa_top,fast,tx_data1,1,0.073,0.297,9.564,5.885,7.609
csa_top,fast,tx_data1,2,0.070,0.301,9.560,5.881,7.613
csa_top,fast,tx_data1,3,0.076,0.295,9.567,5.888,7.607
csa_top,fast,tx_data1,4,0.048,0.318,9.538,5.859,7.630
csa_top,fast,tx_data1,5,0.065,0.306,9.556,5.877,7.617
csa_top,fast,tx_data1,6,0.064,0.306,9.554,5.875,7.618
csa_top,fast,tx_data1,7,0.080,0.303,9.564,5.892,7.615
csa_top,fast,tx_data1,8,0.055,0.324,9.540,5.867,7.636
csa_top,fast,tx_data1,9,0.060,0.324,9.544,5.872,7.635
csa_top,fast,tx_data1,10,0.072,0.299,9.563,5.884,7.611
csa_top,fast,tx_data1,11,0.068,0.304,9.559,5.880,7.616
csa_top,fast,tx_data1,12,0.052,0.327,9.537,5.864,7.638
csa_top,fast,tx_data1,13,0.074,0.309,9.559,5.886,7.620
csa_top,fast,tx_data1,14,0.074,0.299,9.565,5.886,7.610
csa_top,fast,tx_data1,15,0.071,0.299,9.562,5.883,7.611
csa_top,fast,tx_data1,16,0.086,0.287,9.577,5.898,7.599
csa_top,fast,tx_data1,17,0.074,0.297,9.565,5.886,7.609
csa_top,fast,tx_data1,18,0.089,0.285,9.579,5.901,7.597
csa_top,fast,tx_data1,19,0.083,0.300,9.567,5.895,7.612
csa_top,fast,rx_data2,0,1.775,1.348,,,
csa_top,fast,rx_data2,1,1.764,1.358,,,
csa_top,fast,rx_data2,2,1.752,1.371,,,
csa_top,fast,rx_data2,3,1.772,1.352,,,
csa_top,fast,rx_data2,4,1.759,1.363,,,
csa_top,fast,rx_data2,5,1.764,1.358,,,
csa_top,fast,rx_data2,6,1.752,1.370,,,
csa_top,fast,rx_data2,7,1.765,1.359,,,
csa_top,fast,rx_data2,8,1.745,1.377,,,
csa_top,fast,rx_data2,9,1.746,1.374,,,
csa_top,fast,rx_data2,10,1.763,1.358,,,
csa_top,fast,rx_data2,11,1.760,1.362,,,
csa_top,fast,rx_data2,12,1.768,1.356,,,
csa_top,fast,rx_data2,13,1.764,1.358,,,
csa_top,fast,rx_data2,14,1.771,1.352,,,
csa_top,fast,rx_data2,15,1.744,1.376,,,
csa_top,fast,rx_data2,16,1.766,1.356,,,
csa_top,fast,rx_data2,17,1.766,1.356,,,
csa_top,fast,rx_data2,18,1.751,1.370,,,
csa_top,fast,rx_data2,19,1.778,1.346,,,
csa_top,fast,tx_data2,0,0.064,0.311,9.552,5.875,7.623
csa_top,fast,tx_data2,1,0.054,0.319,9.542,5.865,7.631
csa_top,fast,tx_data2,2,0.057,0.317,9.545,5.868,7.629
csa_top,fast,tx_data2,3,0.050,0.322,9.539,5.862,7.634
csa_top,fast,tx_data2,4,0.033,0.337,9.521,5.844,7.648
csa_top,fast,tx_data2,5,0.063,0.312,9.551,5.875,7.624
csa_top,fast,tx_data2,6,0.042,0.330,9.530,5.854,7.642
csa_top,fast,tx_data2,7,0.033,0.351,9.515,5.845,7.662
csa_top,fast,tx_data2,8,0.048,0.336,9.530,5.860,7.648
csa_top,fast,tx_data2,9,0.027,0.357,9.510,5.839,7.669
csa_top,fast,tx_data2,10,0.051,0.324,9.539,5.863,7.635
csa_top,fast,tx_data2,11,0.046,0.328,9.535,5.858,7.640
csa_top,fast,tx_data2,12,0.053,0.332,9.535,5.864,7.644
csa_top,fast,tx_data2,13,0.041,0.344,9.523,5.852,7.656
csa_top,fast,tx_data2,14,0.044,0.329,9.533,5.856,7.640
csa_top,fast,tx_data2,15,0.034,0.337,9.523,5.846,7.649
csa_top,fast,tx_data2,16,0.057,0.318,9.545,5.869,7.630
csa_top,fast,tx_data2,17,0.057,0.318,9.545,5.868,7.630
csa_top,fast,tx_data2,18,0.055,0.319,9.543,5.867,7.631
csa_top,fast,tx_data2,19,0.051,0.333,9.533,5.862,7.645
csa_top,fast,rx_data3,0,1.776,1.348,,,
csa_top,fast,rx_data3,1,1.768,1.354,,,
csa_top,fast,rx_data3,2,1.761,1.363,,,
csa_top,fast,rx_data3,3,1.776,1.348,,,
csa_top,fast,rx_data3,4,1.771,1.352,,,
csa_top,fast,rx_data3,5,1.741,1.380,,,
csa_top,fast,rx_data3,6,1.766,1.358,,,
csa_top,fast,rx_data3,7,1.763,1.361,,,
csa_top,fast,rx_data3,8,1.768,1.357,,,
csa_top,fast,rx_data3,9,1.750,1.369,,,
csa_top,fast,rx_data3,10,1.766,1.356,,,
csa_top,fast,rx_data3,11,1.760,1.364,,,
csa_top,fast,rx_data3,12,1.772,1.353,,,
csa_top,fast,rx_data3,13,1.771,1.353,,,
csa_top,fast,rx_data3,14,1.752,1.370,,,
csa_top,fast,rx_data3,15,1.765,1.357,,,
csa_top,fast,rx_data3,16,1.769,1.354,,,
csa_top,fast,rx_data3,17,1.766,1.357,,,
csa_top,fast,rx_data3,18,1.774,1.349,,,
csa_top,fast,rx_data3,19,1.766,1.357,,,
csa_top,fast,tx_data3,0,0.067,0.305,9.556,5.879,7.617
csa_top,fast,tx_data3,1,0.056,0.315,9.545,5.868,7.627
csa_top,fast,tx_data3,2,0.056,0.315,9.545,5.867,7.627
csa_top,fast,tx_data3,3,0.058,0.313,9.547,5.869,7.625
csa_top,fast,tx_data3,4,0.068,0.304,9.558,5.880,7.616
csa_top,fast,tx_data3,5,0.064,0.308,9.554,5.876,7.619
csa_top,fast,tx_data3,6,0.060,0.313,9.549,5.872,7.625
csa_top,fast,tx_data3,7,0.062,0.321,9.545,5.874,7.632
csa_top,fast,tx_data3,8,0.046,0.335,9.530,5.858,7.646
csa_top,fast,tx_data3,9,0.060,0.327,9.544,5.872,7.638
csa_top,fast,tx_data3,10,0.055,0.317,9.544,5.867,7.629
csa_top,fast,tx_data3,11,0.079,0.297,9.568,5.891,7.609
csa_top,fast,tx_data3,12,0.059,0.324,9.542,5.871,7.636
csa_top,fast,tx_data3,13,0.062,0.322,9.545,5.874,7.634
csa_top,fast,tx_data3,14,0.060,0.312,9.549,5.871,7.624
csa_top,fast,tx_data3,15,0.068,0.305,9.557,5.879,7.617
csa_top,fast,tx_data3,16,0.059,0.314,9.549,5.871,7.626
csa_top,fast,tx_data3,17,0.066,0.308,9.555,5.877,7.620
csa_top,fast,tx_data3,18,0.078,0.297,9.567,5.890,7.609
csa_top,fast,tx_data3,19,0.062,0.321,9.545,5.874,7.633
