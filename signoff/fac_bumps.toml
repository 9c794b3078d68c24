# Supply points of the top, written by scripts/power_sources.py from build/fac/final/fac.def: bump pads on M9 as the plan places them.
[power]
# Each slice draws 11 mW of logic (its own run) and 24 mW of memory (the specification's figures).
macro_mw.fac_slice = 35.0
sources.VDD = [
    ["M9", 17.497, 24.389],
    ["M9", 17.497, 28.789],
    ["M9", 17.497, 33.189],
    ["M9", 69.883, 24.389],
    ["M9", 69.883, 28.789],
    ["M9", 69.883, 33.189],
    ["M9", 122.269, 24.389],
    ["M9", 122.269, 28.789],
    ["M9", 122.269, 33.189],
    ["M9", 174.655, 24.389],
    ["M9", 174.655, 28.789],
    ["M9", 174.655, 33.189],
    ["M9", 227.041, 24.389],
    ["M9", 227.041, 28.789],
    ["M9", 227.041, 33.189],
    ["M9", 279.427, 24.389],
    ["M9", 279.427, 28.789],
    ["M9", 279.427, 33.189],
    ["M9", 331.813, 24.389],
    ["M9", 331.813, 28.789],
    ["M9", 331.813, 33.189],
    ["M9", 384.199, 24.389],
    ["M9", 384.199, 28.789],
    ["M9", 384.199, 33.189],
    ["M9", 436.585, 24.389],
    ["M9", 436.585, 28.789],
    ["M9", 436.585, 33.189],
    ["M9", 488.971, 24.389],
    ["M9", 488.971, 28.789],
    ["M9", 488.971, 33.189],
    ["M9", 541.357, 24.389],
    ["M9", 541.357, 28.789],
    ["M9", 541.357, 33.189],
    ["M9", 593.743, 24.389],
    ["M9", 593.743, 28.789],
    ["M9", 593.743, 33.189],
    ["M9", 646.129, 24.389],
    ["M9", 646.129, 28.789],
    ["M9", 646.129, 33.189],
    ["M9", 698.515, 24.389],
    ["M9", 698.515, 28.789],
    ["M9", 698.515, 33.189],
    ["M9", 750.901, 24.389],
    ["M9", 750.901, 28.789],
    ["M9", 750.901, 33.189],
    ["M9", 803.287, 24.389],
    ["M9", 803.287, 28.789],
    ["M9", 803.287, 33.189],
    ["M9", 855.673, 24.389],
    ["M9", 855.673, 28.789],
    ["M9", 855.673, 33.189],
    ["M9", 908.059, 24.389],
    ["M9", 908.059, 28.789],
    ["M9", 908.059, 33.189],
    ["M9", 960.445, 24.389],
    ["M9", 960.445, 28.789],
    ["M9", 960.445, 33.189],
    ["M9", 1012.831, 24.389],
    ["M9", 1012.831, 28.789],
    ["M9", 1012.831, 33.189],
    ["M9", 43.690, 81.966],
    ["M9", 43.690, 86.366],
    ["M9", 43.690, 90.766],
    ["M9", 96.076, 81.966],
    ["M9", 96.076, 86.366],
    ["M9", 96.076, 90.766],
    ["M9", 148.462, 81.966],
    ["M9", 148.462, 86.366],
    ["M9", 148.462, 90.766],
    ["M9", 200.848, 81.966],
    ["M9", 200.848, 86.366],
    ["M9", 200.848, 90.766],
    ["M9", 253.234, 81.966],
    ["M9", 253.234, 86.366],
    ["M9", 253.234, 90.766],
    ["M9", 305.620, 81.966],
    ["M9", 305.620, 86.366],
    ["M9", 305.620, 90.766],
    ["M9", 358.006, 81.966],
    ["M9", 358.006, 86.366],
    ["M9", 358.006, 90.766],
    ["M9", 410.392, 81.966],
    ["M9", 410.392, 86.366],
    ["M9", 410.392, 90.766],
    ["M9", 462.778, 81.966],
    ["M9", 462.778, 86.366],
    ["M9", 462.778, 90.766],
    ["M9", 515.164, 81.966],
    ["M9", 515.164, 86.366],
    ["M9", 515.164, 90.766],
    ["M9", 567.550, 81.966],
    ["M9", 567.550, 86.366],
    ["M9", 567.550, 90.766],
    ["M9", 619.936, 81.966],
    ["M9", 619.936, 86.366],
    ["M9", 619.936, 90.766],
    ["M9", 672.322, 81.966],
    ["M9", 672.322, 86.366],
    ["M9", 672.322, 90.766],
    ["M9", 724.708, 81.966],
    ["M9", 724.708, 86.366],
    ["M9", 724.708, 90.766],
    ["M9", 777.094, 81.966],
    ["M9", 777.094, 86.366],
    ["M9", 777.094, 90.766],
    ["M9", 829.480, 81.966],
    ["M9", 829.480, 86.366],
    ["M9", 829.480, 90.766],
    ["M9", 881.866, 81.966],
    ["M9", 881.866, 86.366],
    ["M9", 881.866, 90.766],
    ["M9", 934.252, 81.966],
    ["M9", 934.252, 86.366],
    ["M9", 934.252, 90.766],
    ["M9", 986.638, 81.966],
    ["M9", 986.638, 86.366],
    ["M9", 986.638, 90.766],
    ["M9", 1039.024, 81.966],
    ["M9", 1039.024, 86.366],
    ["M9", 1039.024, 90.766],
    ["M9", 17.497, 139.544],
    ["M9", 17.497, 143.944],
    ["M9", 17.497, 148.344],
    ["M9", 69.883, 139.544],
    ["M9", 69.883, 143.944],
    ["M9", 69.883, 148.344],
    ["M9", 122.269, 139.544],
    ["M9", 122.269, 143.944],
    ["M9", 122.269, 148.344],
    ["M9", 174.655, 139.544],
    ["M9", 174.655, 143.944],
    ["M9", 174.655, 148.344],
    ["M9", 227.041, 139.544],
    ["M9", 227.041, 143.944],
    ["M9", 227.041, 148.344],
    ["M9", 279.427, 139.544],
    ["M9", 279.427, 143.944],
    ["M9", 279.427, 148.344],
    ["M9", 331.813, 139.544],
    ["M9", 331.813, 143.944],
    ["M9", 331.813, 148.344],
    ["M9", 384.199, 139.544],
    ["M9", 384.199, 143.944],
    ["M9", 384.199, 148.344],
    ["M9", 436.585, 139.544],
    ["M9", 436.585, 143.944],
    ["M9", 436.585, 148.344],
    ["M9", 488.971, 139.544],
    ["M9", 488.971, 143.944],
    ["M9", 488.971, 148.344],
    ["M9", 541.357, 139.544],
    ["M9", 541.357, 143.944],
    ["M9", 541.357, 148.344],
    ["M9", 593.743, 139.544],
    ["M9", 593.743, 143.944],
    ["M9", 593.743, 148.344],
    ["M9", 646.129, 139.544],
    ["M9", 646.129, 143.944],
    ["M9", 646.129, 148.344],
    ["M9", 698.515, 139.544],
    ["M9", 698.515, 143.944],
    ["M9", 698.515, 148.344],
    ["M9", 750.901, 139.544],
    ["M9", 750.901, 143.944],
    ["M9", 750.901, 148.344],
    ["M9", 803.287, 139.544],
    ["M9", 803.287, 143.944],
    ["M9", 803.287, 148.344],
    ["M9", 855.673, 139.544],
    ["M9", 855.673, 143.944],
    ["M9", 855.673, 148.344],
    ["M9", 908.059, 139.544],
    ["M9", 908.059, 143.944],
    ["M9", 908.059, 148.344],
    ["M9", 960.445, 139.544],
    ["M9", 960.445, 143.944],
    ["M9", 960.445, 148.344],
    ["M9", 1012.831, 139.544],
    ["M9", 1012.831, 143.944],
    ["M9", 1012.831, 148.344],
    ["M9", 43.690, 197.121],
    ["M9", 43.690, 201.521],
    ["M9", 43.690, 205.921],
    ["M9", 96.076, 197.121],
    ["M9", 96.076, 201.521],
    ["M9", 96.076, 205.921],
    ["M9", 148.462, 197.121],
    ["M9", 148.462, 201.521],
    ["M9", 148.462, 205.921],
    ["M9", 200.848, 197.121],
    ["M9", 200.848, 201.521],
    ["M9", 200.848, 205.921],
    ["M9", 253.234, 197.121],
    ["M9", 253.234, 201.521],
    ["M9", 253.234, 205.921],
    ["M9", 305.620, 197.121],
    ["M9", 305.620, 201.521],
    ["M9", 305.620, 205.921],
    ["M9", 358.006, 197.121],
    ["M9", 358.006, 201.521],
    ["M9", 358.006, 205.921],
    ["M9", 410.392, 197.121],
    ["M9", 410.392, 201.521],
    ["M9", 410.392, 205.921],
    ["M9", 462.778, 197.121],
    ["M9", 462.778, 201.521],
    ["M9", 462.778, 205.921],
    ["M9", 515.164, 197.121],
    ["M9", 515.164, 201.521],
    ["M9", 515.164, 205.921],
    ["M9", 567.550, 197.121],
    ["M9", 567.550, 201.521],
    ["M9", 567.550, 205.921],
    ["M9", 619.936, 197.121],
    ["M9", 619.936, 201.521],
    ["M9", 619.936, 205.921],
    ["M9", 672.322, 197.121],
    ["M9", 672.322, 201.521],
    ["M9", 672.322, 205.921],
    ["M9", 724.708, 197.121],
    ["M9", 724.708, 201.521],
    ["M9", 724.708, 205.921],
    ["M9", 777.094, 197.121],
    ["M9", 777.094, 201.521],
    ["M9", 777.094, 205.921],
    ["M9", 829.480, 197.121],
    ["M9", 829.480, 201.521],
    ["M9", 829.480, 205.921],
    ["M9", 881.866, 197.121],
    ["M9", 881.866, 201.521],
    ["M9", 881.866, 205.921],
    ["M9", 934.252, 197.121],
    ["M9", 934.252, 201.521],
    ["M9", 934.252, 205.921],
    ["M9", 986.638, 197.121],
    ["M9", 986.638, 201.521],
    ["M9", 986.638, 205.921],
    ["M9", 1039.024, 197.121],
    ["M9", 1039.024, 201.521],
    ["M9", 1039.024, 205.921],
]
sources.VSS = [
    ["M9", 34.890, 24.389],
    ["M9", 34.890, 28.789],
    ["M9", 34.890, 33.189],
    ["M9", 87.276, 24.389],
    ["M9", 87.276, 28.789],
    ["M9", 87.276, 33.189],
    ["M9", 139.662, 24.389],
    ["M9", 139.662, 28.789],
    ["M9", 139.662, 33.189],
    ["M9", 192.048, 24.389],
    ["M9", 192.048, 28.789],
    ["M9", 192.048, 33.189],
    ["M9", 244.434, 24.389],
    ["M9", 244.434, 28.789],
    ["M9", 244.434, 33.189],
    ["M9", 296.820, 24.389],
    ["M9", 296.820, 28.789],
    ["M9", 296.820, 33.189],
    ["M9", 349.206, 24.389],
    ["M9", 349.206, 28.789],
    ["M9", 349.206, 33.189],
    ["M9", 401.592, 24.389],
    ["M9", 401.592, 28.789],
    ["M9", 401.592, 33.189],
    ["M9", 453.978, 24.389],
    ["M9", 453.978, 28.789],
    ["M9", 453.978, 33.189],
    ["M9", 506.364, 24.389],
    ["M9", 506.364, 28.789],
    ["M9", 506.364, 33.189],
    ["M9", 558.750, 24.389],
    ["M9", 558.750, 28.789],
    ["M9", 558.750, 33.189],
    ["M9", 611.136, 24.389],
    ["M9", 611.136, 28.789],
    ["M9", 611.136, 33.189],
    ["M9", 663.522, 24.389],
    ["M9", 663.522, 28.789],
    ["M9", 663.522, 33.189],
    ["M9", 715.908, 24.389],
    ["M9", 715.908, 28.789],
    ["M9", 715.908, 33.189],
    ["M9", 768.294, 24.389],
    ["M9", 768.294, 28.789],
    ["M9", 768.294, 33.189],
    ["M9", 820.680, 24.389],
    ["M9", 820.680, 28.789],
    ["M9", 820.680, 33.189],
    ["M9", 873.066, 24.389],
    ["M9", 873.066, 28.789],
    ["M9", 873.066, 33.189],
    ["M9", 925.452, 24.389],
    ["M9", 925.452, 28.789],
    ["M9", 925.452, 33.189],
    ["M9", 977.838, 24.389],
    ["M9", 977.838, 28.789],
    ["M9", 977.838, 33.189],
    ["M9", 1030.224, 24.389],
    ["M9", 1030.224, 28.789],
    ["M9", 1030.224, 33.189],
    ["M9", 8.697, 81.966],
    ["M9", 8.697, 86.366],
    ["M9", 8.697, 90.766],
    ["M9", 61.083, 81.966],
    ["M9", 61.083, 86.366],
    ["M9", 61.083, 90.766],
    ["M9", 113.469, 81.966],
    ["M9", 113.469, 86.366],
    ["M9", 113.469, 90.766],
    ["M9", 165.855, 81.966],
    ["M9", 165.855, 86.366],
    ["M9", 165.855, 90.766],
    ["M9", 218.241, 81.966],
    ["M9", 218.241, 86.366],
    ["M9", 218.241, 90.766],
    ["M9", 270.627, 81.966],
    ["M9", 270.627, 86.366],
    ["M9", 270.627, 90.766],
    ["M9", 323.013, 81.966],
    ["M9", 323.013, 86.366],
    ["M9", 323.013, 90.766],
    ["M9", 375.399, 81.966],
    ["M9", 375.399, 86.366],
    ["M9", 375.399, 90.766],
    ["M9", 427.785, 81.966],
    ["M9", 427.785, 86.366],
    ["M9", 427.785, 90.766],
    ["M9", 480.171, 81.966],
    ["M9", 480.171, 86.366],
    ["M9", 480.171, 90.766],
    ["M9", 532.557, 81.966],
    ["M9", 532.557, 86.366],
    ["M9", 532.557, 90.766],
    ["M9", 584.943, 81.966],
    ["M9", 584.943, 86.366],
    ["M9", 584.943, 90.766],
    ["M9", 637.329, 81.966],
    ["M9", 637.329, 86.366],
    ["M9", 637.329, 90.766],
    ["M9", 689.715, 81.966],
    ["M9", 689.715, 86.366],
    ["M9", 689.715, 90.766],
    ["M9", 742.101, 81.966],
    ["M9", 742.101, 86.366],
    ["M9", 742.101, 90.766],
    ["M9", 794.487, 81.966],
    ["M9", 794.487, 86.366],
    ["M9", 794.487, 90.766],
    ["M9", 846.873, 81.966],
    ["M9", 846.873, 86.366],
    ["M9", 846.873, 90.766],
    ["M9", 899.259, 81.966],
    ["M9", 899.259, 86.366],
    ["M9", 899.259, 90.766],
    ["M9", 951.645, 81.966],
    ["M9", 951.645, 86.366],
    ["M9", 951.645, 90.766],
    ["M9", 1004.031, 81.966],
    ["M9", 1004.031, 86.366],
    ["M9", 1004.031, 90.766],
    ["M9", 34.890, 139.544],
    ["M9", 34.890, 143.944],
    ["M9", 34.890, 148.344],
    ["M9", 87.276, 139.544],
    ["M9", 87.276, 143.944],
    ["M9", 87.276, 148.344],
    ["M9", 139.662, 139.544],
    ["M9", 139.662, 143.944],
    ["M9", 139.662, 148.344],
    ["M9", 192.048, 139.544],
    ["M9", 192.048, 143.944],
    ["M9", 192.048, 148.344],
    ["M9", 244.434, 139.544],
    ["M9", 244.434, 143.944],
    ["M9", 244.434, 148.344],
    ["M9", 296.820, 139.544],
    ["M9", 296.820, 143.944],
    ["M9", 296.820, 148.344],
    ["M9", 349.206, 139.544],
    ["M9", 349.206, 143.944],
    ["M9", 349.206, 148.344],
    ["M9", 401.592, 139.544],
    ["M9", 401.592, 143.944],
    ["M9", 401.592, 148.344],
    ["M9", 453.978, 139.544],
    ["M9", 453.978, 143.944],
    ["M9", 453.978, 148.344],
    ["M9", 506.364, 139.544],
    ["M9", 506.364, 143.944],
    ["M9", 506.364, 148.344],
    ["M9", 558.750, 139.544],
    ["M9", 558.750, 143.944],
    ["M9", 558.750, 148.344],
    ["M9", 611.136, 139.544],
    ["M9", 611.136, 143.944],
    ["M9", 611.136, 148.344],
    ["M9", 663.522, 139.544],
    ["M9", 663.522, 143.944],
    ["M9", 663.522, 148.344],
    ["M9", 715.908, 139.544],
    ["M9", 715.908, 143.944],
    ["M9", 715.908, 148.344],
    ["M9", 768.294, 139.544],
    ["M9", 768.294, 143.944],
    ["M9", 768.294, 148.344],
    ["M9", 820.680, 139.544],
    ["M9", 820.680, 143.944],
    ["M9", 820.680, 148.344],
    ["M9", 873.066, 139.544],
    ["M9", 873.066, 143.944],
    ["M9", 873.066, 148.344],
    ["M9", 925.452, 139.544],
    ["M9", 925.452, 143.944],
    ["M9", 925.452, 148.344],
    ["M9", 977.838, 139.544],
    ["M9", 977.838, 143.944],
    ["M9", 977.838, 148.344],
    ["M9", 1030.224, 139.544],
    ["M9", 1030.224, 143.944],
    ["M9", 1030.224, 148.344],
    ["M9", 8.697, 197.121],
    ["M9", 8.697, 201.521],
    ["M9", 8.697, 205.921],
    ["M9", 61.083, 197.121],
    ["M9", 61.083, 201.521],
    ["M9", 61.083, 205.921],
    ["M9", 113.469, 197.121],
    ["M9", 113.469, 201.521],
    ["M9", 113.469, 205.921],
    ["M9", 165.855, 197.121],
    ["M9", 165.855, 201.521],
    ["M9", 165.855, 205.921],
    ["M9", 218.241, 197.121],
    ["M9", 218.241, 201.521],
    ["M9", 218.241, 205.921],
    ["M9", 270.627, 197.121],
    ["M9", 270.627, 201.521],
    ["M9", 270.627, 205.921],
    ["M9", 323.013, 197.121],
    ["M9", 323.013, 201.521],
    ["M9", 323.013, 205.921],
    ["M9", 375.399, 197.121],
    ["M9", 375.399, 201.521],
    ["M9", 375.399, 205.921],
    ["M9", 427.785, 197.121],
    ["M9", 427.785, 201.521],
    ["M9", 427.785, 205.921],
    ["M9", 480.171, 197.121],
    ["M9", 480.171, 201.521],
    ["M9", 480.171, 205.921],
    ["M9", 532.557, 197.121],
    ["M9", 532.557, 201.521],
    ["M9", 532.557, 205.921],
    ["M9", 584.943, 197.121],
    ["M9", 584.943, 201.521],
    ["M9", 584.943, 205.921],
    ["M9", 637.329, 197.121],
    ["M9", 637.329, 201.521],
    ["M9", 637.329, 205.921],
    ["M9", 689.715, 197.121],
    ["M9", 689.715, 201.521],
    ["M9", 689.715, 205.921],
    ["M9", 742.101, 197.121],
    ["M9", 742.101, 201.521],
    ["M9", 742.101, 205.921],
    ["M9", 794.487, 197.121],
    ["M9", 794.487, 201.521],
    ["M9", 794.487, 205.921],
    ["M9", 846.873, 197.121],
    ["M9", 846.873, 201.521],
    ["M9", 846.873, 205.921],
    ["M9", 899.259, 197.121],
    ["M9", 899.259, 201.521],
    ["M9", 899.259, 205.921],
    ["M9", 951.645, 197.121],
    ["M9", 951.645, 201.521],
    ["M9", 951.645, 205.921],
    ["M9", 1004.031, 197.121],
    ["M9", 1004.031, 201.521],
    ["M9", 1004.031, 205.921],
]
