# Supply points of the top, written by scripts/power_sources.py from build/fac/final/fac.def: bump pads on M9 as the plan places them.
[power]
# Each slice draws 11 mW of logic (its own run) and 24 mW of memory (the specification's figures).
macro_mw.fac_slice = 35.0
sources.VDD = [
    ["M9", 15.497, 23.789],
    ["M9", 15.497, 28.789],
    ["M9", 15.497, 33.789],
    ["M9", 67.883, 23.789],
    ["M9", 67.883, 28.789],
    ["M9", 67.883, 33.789],
    ["M9", 120.269, 23.789],
    ["M9", 120.269, 28.789],
    ["M9", 120.269, 33.789],
    ["M9", 172.655, 23.789],
    ["M9", 172.655, 28.789],
    ["M9", 172.655, 33.789],
    ["M9", 225.041, 23.789],
    ["M9", 225.041, 28.789],
    ["M9", 225.041, 33.789],
    ["M9", 277.427, 23.789],
    ["M9", 277.427, 28.789],
    ["M9", 277.427, 33.789],
    ["M9", 329.813, 23.789],
    ["M9", 329.813, 28.789],
    ["M9", 329.813, 33.789],
    ["M9", 382.199, 23.789],
    ["M9", 382.199, 28.789],
    ["M9", 382.199, 33.789],
    ["M9", 434.585, 23.789],
    ["M9", 434.585, 28.789],
    ["M9", 434.585, 33.789],
    ["M9", 486.971, 23.789],
    ["M9", 486.971, 28.789],
    ["M9", 486.971, 33.789],
    ["M9", 539.357, 23.789],
    ["M9", 539.357, 28.789],
    ["M9", 539.357, 33.789],
    ["M9", 591.743, 23.789],
    ["M9", 591.743, 28.789],
    ["M9", 591.743, 33.789],
    ["M9", 644.129, 23.789],
    ["M9", 644.129, 28.789],
    ["M9", 644.129, 33.789],
    ["M9", 696.515, 23.789],
    ["M9", 696.515, 28.789],
    ["M9", 696.515, 33.789],
    ["M9", 748.901, 23.789],
    ["M9", 748.901, 28.789],
    ["M9", 748.901, 33.789],
    ["M9", 801.287, 23.789],
    ["M9", 801.287, 28.789],
    ["M9", 801.287, 33.789],
    ["M9", 853.673, 23.789],
    ["M9", 853.673, 28.789],
    ["M9", 853.673, 33.789],
    ["M9", 906.059, 23.789],
    ["M9", 906.059, 28.789],
    ["M9", 906.059, 33.789],
    ["M9", 958.445, 23.789],
    ["M9", 958.445, 28.789],
    ["M9", 958.445, 33.789],
    ["M9", 1010.831, 23.789],
    ["M9", 1010.831, 28.789],
    ["M9", 1010.831, 33.789],
    ["M9", 41.690, 81.366],
    ["M9", 41.690, 86.366],
    ["M9", 41.690, 91.366],
    ["M9", 94.076, 81.366],
    ["M9", 94.076, 86.366],
    ["M9", 94.076, 91.366],
    ["M9", 146.462, 81.366],
    ["M9", 146.462, 86.366],
    ["M9", 146.462, 91.366],
    ["M9", 198.848, 81.366],
    ["M9", 198.848, 86.366],
    ["M9", 198.848, 91.366],
    ["M9", 251.234, 81.366],
    ["M9", 251.234, 86.366],
    ["M9", 251.234, 91.366],
    ["M9", 303.620, 81.366],
    ["M9", 303.620, 86.366],
    ["M9", 303.620, 91.366],
    ["M9", 356.006, 81.366],
    ["M9", 356.006, 86.366],
    ["M9", 356.006, 91.366],
    ["M9", 408.392, 81.366],
    ["M9", 408.392, 86.366],
    ["M9", 408.392, 91.366],
    ["M9", 460.778, 81.366],
    ["M9", 460.778, 86.366],
    ["M9", 460.778, 91.366],
    ["M9", 513.164, 81.366],
    ["M9", 513.164, 86.366],
    ["M9", 513.164, 91.366],
    ["M9", 565.550, 81.366],
    ["M9", 565.550, 86.366],
    ["M9", 565.550, 91.366],
    ["M9", 617.936, 81.366],
    ["M9", 617.936, 86.366],
    ["M9", 617.936, 91.366],
    ["M9", 670.322, 81.366],
    ["M9", 670.322, 86.366],
    ["M9", 670.322, 91.366],
    ["M9", 722.708, 81.366],
    ["M9", 722.708, 86.366],
    ["M9", 722.708, 91.366],
    ["M9", 775.094, 81.366],
    ["M9", 775.094, 86.366],
    ["M9", 775.094, 91.366],
    ["M9", 827.480, 81.366],
    ["M9", 827.480, 86.366],
    ["M9", 827.480, 91.366],
    ["M9", 879.866, 81.366],
    ["M9", 879.866, 86.366],
    ["M9", 879.866, 91.366],
    ["M9", 932.252, 81.366],
    ["M9", 932.252, 86.366],
    ["M9", 932.252, 91.366],
    ["M9", 984.638, 81.366],
    ["M9", 984.638, 86.366],
    ["M9", 984.638, 91.366],
    ["M9", 1037.024, 81.366],
    ["M9", 1037.024, 86.366],
    ["M9", 1037.024, 91.366],
    ["M9", 15.497, 138.944],
    ["M9", 15.497, 143.944],
    ["M9", 15.497, 148.944],
    ["M9", 67.883, 138.944],
    ["M9", 67.883, 143.944],
    ["M9", 67.883, 148.944],
    ["M9", 120.269, 138.944],
    ["M9", 120.269, 143.944],
    ["M9", 120.269, 148.944],
    ["M9", 172.655, 138.944],
    ["M9", 172.655, 143.944],
    ["M9", 172.655, 148.944],
    ["M9", 225.041, 138.944],
    ["M9", 225.041, 143.944],
    ["M9", 225.041, 148.944],
    ["M9", 277.427, 138.944],
    ["M9", 277.427, 143.944],
    ["M9", 277.427, 148.944],
    ["M9", 329.813, 138.944],
    ["M9", 329.813, 143.944],
    ["M9", 329.813, 148.944],
    ["M9", 382.199, 138.944],
    ["M9", 382.199, 143.944],
    ["M9", 382.199, 148.944],
    ["M9", 434.585, 138.944],
    ["M9", 434.585, 143.944],
    ["M9", 434.585, 148.944],
    ["M9", 486.971, 138.944],
    ["M9", 486.971, 143.944],
    ["M9", 486.971, 148.944],
    ["M9", 539.357, 138.944],
    ["M9", 539.357, 143.944],
    ["M9", 539.357, 148.944],
    ["M9", 591.743, 138.944],
    ["M9", 591.743, 143.944],
    ["M9", 591.743, 148.944],
    ["M9", 644.129, 138.944],
    ["M9", 644.129, 143.944],
    ["M9", 644.129, 148.944],
    ["M9", 696.515, 138.944],
    ["M9", 696.515, 143.944],
    ["M9", 696.515, 148.944],
    ["M9", 748.901, 138.944],
    ["M9", 748.901, 143.944],
    ["M9", 748.901, 148.944],
    ["M9", 801.287, 138.944],
    ["M9", 801.287, 143.944],
    ["M9", 801.287, 148.944],
    ["M9", 853.673, 138.944],
    ["M9", 853.673, 143.944],
    ["M9", 853.673, 148.944],
    ["M9", 906.059, 138.944],
    ["M9", 906.059, 143.944],
    ["M9", 906.059, 148.944],
    ["M9", 958.445, 138.944],
    ["M9", 958.445, 143.944],
    ["M9", 958.445, 148.944],
    ["M9", 1010.831, 138.944],
    ["M9", 1010.831, 143.944],
    ["M9", 1010.831, 148.944],
    ["M9", 41.690, 196.521],
    ["M9", 41.690, 201.521],
    ["M9", 41.690, 206.521],
    ["M9", 94.076, 196.521],
    ["M9", 94.076, 201.521],
    ["M9", 94.076, 206.521],
    ["M9", 146.462, 196.521],
    ["M9", 146.462, 201.521],
    ["M9", 146.462, 206.521],
    ["M9", 198.848, 196.521],
    ["M9", 198.848, 201.521],
    ["M9", 198.848, 206.521],
    ["M9", 251.234, 196.521],
    ["M9", 251.234, 201.521],
    ["M9", 251.234, 206.521],
    ["M9", 303.620, 196.521],
    ["M9", 303.620, 201.521],
    ["M9", 303.620, 206.521],
    ["M9", 356.006, 196.521],
    ["M9", 356.006, 201.521],
    ["M9", 356.006, 206.521],
    ["M9", 408.392, 196.521],
    ["M9", 408.392, 201.521],
    ["M9", 408.392, 206.521],
    ["M9", 460.778, 196.521],
    ["M9", 460.778, 201.521],
    ["M9", 460.778, 206.521],
    ["M9", 513.164, 196.521],
    ["M9", 513.164, 201.521],
    ["M9", 513.164, 206.521],
    ["M9", 565.550, 196.521],
    ["M9", 565.550, 201.521],
    ["M9", 565.550, 206.521],
    ["M9", 617.936, 196.521],
    ["M9", 617.936, 201.521],
    ["M9", 617.936, 206.521],
    ["M9", 670.322, 196.521],
    ["M9", 670.322, 201.521],
    ["M9", 670.322, 206.521],
    ["M9", 722.708, 196.521],
    ["M9", 722.708, 201.521],
    ["M9", 722.708, 206.521],
    ["M9", 775.094, 196.521],
    ["M9", 775.094, 201.521],
    ["M9", 775.094, 206.521],
    ["M9", 827.480, 196.521],
    ["M9", 827.480, 201.521],
    ["M9", 827.480, 206.521],
    ["M9", 879.866, 196.521],
    ["M9", 879.866, 201.521],
    ["M9", 879.866, 206.521],
    ["M9", 932.252, 196.521],
    ["M9", 932.252, 201.521],
    ["M9", 932.252, 206.521],
    ["M9", 984.638, 196.521],
    ["M9", 984.638, 201.521],
    ["M9", 984.638, 206.521],
    ["M9", 1037.024, 196.521],
    ["M9", 1037.024, 201.521],
    ["M9", 1037.024, 206.521],
]
sources.VSS = [
    ["M9", 36.890, 23.789],
    ["M9", 36.890, 28.789],
    ["M9", 36.890, 33.789],
    ["M9", 89.276, 23.789],
    ["M9", 89.276, 28.789],
    ["M9", 89.276, 33.789],
    ["M9", 141.662, 23.789],
    ["M9", 141.662, 28.789],
    ["M9", 141.662, 33.789],
    ["M9", 194.048, 23.789],
    ["M9", 194.048, 28.789],
    ["M9", 194.048, 33.789],
    ["M9", 246.434, 23.789],
    ["M9", 246.434, 28.789],
    ["M9", 246.434, 33.789],
    ["M9", 298.820, 23.789],
    ["M9", 298.820, 28.789],
    ["M9", 298.820, 33.789],
    ["M9", 351.206, 23.789],
    ["M9", 351.206, 28.789],
    ["M9", 351.206, 33.789],
    ["M9", 403.592, 23.789],
    ["M9", 403.592, 28.789],
    ["M9", 403.592, 33.789],
    ["M9", 455.978, 23.789],
    ["M9", 455.978, 28.789],
    ["M9", 455.978, 33.789],
    ["M9", 508.364, 23.789],
    ["M9", 508.364, 28.789],
    ["M9", 508.364, 33.789],
    ["M9", 560.750, 23.789],
    ["M9", 560.750, 28.789],
    ["M9", 560.750, 33.789],
    ["M9", 613.136, 23.789],
    ["M9", 613.136, 28.789],
    ["M9", 613.136, 33.789],
    ["M9", 665.522, 23.789],
    ["M9", 665.522, 28.789],
    ["M9", 665.522, 33.789],
    ["M9", 717.908, 23.789],
    ["M9", 717.908, 28.789],
    ["M9", 717.908, 33.789],
    ["M9", 770.294, 23.789],
    ["M9", 770.294, 28.789],
    ["M9", 770.294, 33.789],
    ["M9", 822.680, 23.789],
    ["M9", 822.680, 28.789],
    ["M9", 822.680, 33.789],
    ["M9", 875.066, 23.789],
    ["M9", 875.066, 28.789],
    ["M9", 875.066, 33.789],
    ["M9", 927.452, 23.789],
    ["M9", 927.452, 28.789],
    ["M9", 927.452, 33.789],
    ["M9", 979.838, 23.789],
    ["M9", 979.838, 28.789],
    ["M9", 979.838, 33.789],
    ["M9", 1032.224, 23.789],
    ["M9", 1032.224, 28.789],
    ["M9", 1032.224, 33.789],
    ["M9", 10.697, 81.366],
    ["M9", 10.697, 86.366],
    ["M9", 10.697, 91.366],
    ["M9", 63.083, 81.366],
    ["M9", 63.083, 86.366],
    ["M9", 63.083, 91.366],
    ["M9", 115.469, 81.366],
    ["M9", 115.469, 86.366],
    ["M9", 115.469, 91.366],
    ["M9", 167.855, 81.366],
    ["M9", 167.855, 86.366],
    ["M9", 167.855, 91.366],
    ["M9", 220.241, 81.366],
    ["M9", 220.241, 86.366],
    ["M9", 220.241, 91.366],
    ["M9", 272.627, 81.366],
    ["M9", 272.627, 86.366],
    ["M9", 272.627, 91.366],
    ["M9", 325.013, 81.366],
    ["M9", 325.013, 86.366],
    ["M9", 325.013, 91.366],
    ["M9", 377.399, 81.366],
    ["M9", 377.399, 86.366],
    ["M9", 377.399, 91.366],
    ["M9", 429.785, 81.366],
    ["M9", 429.785, 86.366],
    ["M9", 429.785, 91.366],
    ["M9", 482.171, 81.366],
    ["M9", 482.171, 86.366],
    ["M9", 482.171, 91.366],
    ["M9", 534.557, 81.366],
    ["M9", 534.557, 86.366],
    ["M9", 534.557, 91.366],
    ["M9", 586.943, 81.366],
    ["M9", 586.943, 86.366],
    ["M9", 586.943, 91.366],
    ["M9", 639.329, 81.366],
    ["M9", 639.329, 86.366],
    ["M9", 639.329, 91.366],
    ["M9", 691.715, 81.366],
    ["M9", 691.715, 86.366],
    ["M9", 691.715, 91.366],
    ["M9", 744.101, 81.366],
    ["M9", 744.101, 86.366],
    ["M9", 744.101, 91.366],
    ["M9", 796.487, 81.366],
    ["M9", 796.487, 86.366],
    ["M9", 796.487, 91.366],
    ["M9", 848.873, 81.366],
    ["M9", 848.873, 86.366],
    ["M9", 848.873, 91.366],
    ["M9", 901.259, 81.366],
    ["M9", 901.259, 86.366],
    ["M9", 901.259, 91.366],
    ["M9", 953.645, 81.366],
    ["M9", 953.645, 86.366],
    ["M9", 953.645, 91.366],
    ["M9", 1006.031, 81.366],
    ["M9", 1006.031, 86.366],
    ["M9", 1006.031, 91.366],
    ["M9", 36.890, 138.944],
    ["M9", 36.890, 143.944],
    ["M9", 36.890, 148.944],
    ["M9", 89.276, 138.944],
    ["M9", 89.276, 143.944],
    ["M9", 89.276, 148.944],
    ["M9", 141.662, 138.944],
    ["M9", 141.662, 143.944],
    ["M9", 141.662, 148.944],
    ["M9", 194.048, 138.944],
    ["M9", 194.048, 143.944],
    ["M9", 194.048, 148.944],
    ["M9", 246.434, 138.944],
    ["M9", 246.434, 143.944],
    ["M9", 246.434, 148.944],
    ["M9", 298.820, 138.944],
    ["M9", 298.820, 143.944],
    ["M9", 298.820, 148.944],
    ["M9", 351.206, 138.944],
    ["M9", 351.206, 143.944],
    ["M9", 351.206, 148.944],
    ["M9", 403.592, 138.944],
    ["M9", 403.592, 143.944],
    ["M9", 403.592, 148.944],
    ["M9", 455.978, 138.944],
    ["M9", 455.978, 143.944],
    ["M9", 455.978, 148.944],
    ["M9", 508.364, 138.944],
    ["M9", 508.364, 143.944],
    ["M9", 508.364, 148.944],
    ["M9", 560.750, 138.944],
    ["M9", 560.750, 143.944],
    ["M9", 560.750, 148.944],
    ["M9", 613.136, 138.944],
    ["M9", 613.136, 143.944],
    ["M9", 613.136, 148.944],
    ["M9", 665.522, 138.944],
    ["M9", 665.522, 143.944],
    ["M9", 665.522, 148.944],
    ["M9", 717.908, 138.944],
    ["M9", 717.908, 143.944],
    ["M9", 717.908, 148.944],
    ["M9", 770.294, 138.944],
    ["M9", 770.294, 143.944],
    ["M9", 770.294, 148.944],
    ["M9", 822.680, 138.944],
    ["M9", 822.680, 143.944],
    ["M9", 822.680, 148.944],
    ["M9", 875.066, 138.944],
    ["M9", 875.066, 143.944],
    ["M9", 875.066, 148.944],
    ["M9", 927.452, 138.944],
    ["M9", 927.452, 143.944],
    ["M9", 927.452, 148.944],
    ["M9", 979.838, 138.944],
    ["M9", 979.838, 143.944],
    ["M9", 979.838, 148.944],
    ["M9", 1032.224, 138.944],
    ["M9", 1032.224, 143.944],
    ["M9", 1032.224, 148.944],
    ["M9", 10.697, 196.521],
    ["M9", 10.697, 201.521],
    ["M9", 10.697, 206.521],
    ["M9", 63.083, 196.521],
    ["M9", 63.083, 201.521],
    ["M9", 63.083, 206.521],
    ["M9", 115.469, 196.521],
    ["M9", 115.469, 201.521],
    ["M9", 115.469, 206.521],
    ["M9", 167.855, 196.521],
    ["M9", 167.855, 201.521],
    ["M9", 167.855, 206.521],
    ["M9", 220.241, 196.521],
    ["M9", 220.241, 201.521],
    ["M9", 220.241, 206.521],
    ["M9", 272.627, 196.521],
    ["M9", 272.627, 201.521],
    ["M9", 272.627, 206.521],
    ["M9", 325.013, 196.521],
    ["M9", 325.013, 201.521],
    ["M9", 325.013, 206.521],
    ["M9", 377.399, 196.521],
    ["M9", 377.399, 201.521],
    ["M9", 377.399, 206.521],
    ["M9", 429.785, 196.521],
    ["M9", 429.785, 201.521],
    ["M9", 429.785, 206.521],
    ["M9", 482.171, 196.521],
    ["M9", 482.171, 201.521],
    ["M9", 482.171, 206.521],
    ["M9", 534.557, 196.521],
    ["M9", 534.557, 201.521],
    ["M9", 534.557, 206.521],
    ["M9", 586.943, 196.521],
    ["M9", 586.943, 201.521],
    ["M9", 586.943, 206.521],
    ["M9", 639.329, 196.521],
    ["M9", 639.329, 201.521],
    ["M9", 639.329, 206.521],
    ["M9", 691.715, 196.521],
    ["M9", 691.715, 201.521],
    ["M9", 691.715, 206.521],
    ["M9", 744.101, 196.521],
    ["M9", 744.101, 201.521],
    ["M9", 744.101, 206.521],
    ["M9", 796.487, 196.521],
    ["M9", 796.487, 201.521],
    ["M9", 796.487, 206.521],
    ["M9", 848.873, 196.521],
    ["M9", 848.873, 201.521],
    ["M9", 848.873, 206.521],
    ["M9", 901.259, 196.521],
    ["M9", 901.259, 201.521],
    ["M9", 901.259, 206.521],
    ["M9", 953.645, 196.521],
    ["M9", 953.645, 201.521],
    ["M9", 953.645, 206.521],
    ["M9", 1006.031, 196.521],
    ["M9", 1006.031, 201.521],
    ["M9", 1006.031, 206.521],
]
