include = "signoff/tbm_slice.limits.toml"
design = "designs/tbm_slice.json"
# the constraint audit over the extracted slice ran past the default hour
patience = 3

[files]
synth = "build/tbm_slice/synth/tbm_slice.v"
def = "build/tbm_slice/final/tbm_slice.def"
gds = "build/tbm_slice/final/tbm_slice.gds"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frame_*"
input_ns = [-0.02, 0.57]
output_ns = [-0.02, 0.54]

[[timing.port]]
name = "rec_*"
input_ns = [0.01, 0.48]
output_ns = [-0.05, 0.50]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.01, 2.33]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.33]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.01, 0.57]
output_ns = [-0.01, 0.50]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.01, 2.60]
output_ns = [-0.01, 2.68]

[power]
# the top feeds the slice only where its M7 straps (14.784 um apart) cross the slice's M6 straps,
# so the drop along the M6 straps between landings counts in the slice's share
sources.VDD = [
    ["M6", 9.592, 2.292], ["M6", 9.592, 6.612], ["M6", 9.592, 10.932], ["M6", 9.592, 15.252], ["M6", 9.592, 19.572], ["M6", 9.592, 23.892],
    ["M6", 9.592, 28.212], ["M6", 9.592, 32.532], ["M6", 9.592, 36.852], ["M6", 9.592, 41.172], ["M6", 9.592, 45.492], ["M6", 9.592, 49.812],
    ["M6", 9.592, 54.132], ["M6", 9.592, 58.452], ["M6", 9.592, 62.772], ["M6", 9.592, 67.092], ["M6", 9.592, 71.412], ["M6", 9.592, 75.732],
    ["M6", 9.592, 80.052], ["M6", 9.592, 84.372], ["M6", 9.592, 88.692], ["M6", 9.592, 93.012], ["M6", 9.592, 97.332], ["M6", 9.592, 101.652],
    ["M6", 9.592, 105.972], ["M6", 9.592, 110.292], ["M6", 24.376, 2.292], ["M6", 24.376, 6.612], ["M6", 24.376, 10.932], ["M6", 24.376, 15.252],
    ["M6", 24.376, 19.572], ["M6", 24.376, 23.892], ["M6", 24.376, 28.212], ["M6", 24.376, 32.532], ["M6", 24.376, 36.852], ["M6", 24.376, 41.172],
    ["M6", 24.376, 45.492], ["M6", 24.376, 49.812], ["M6", 24.376, 54.132], ["M6", 24.376, 58.452], ["M6", 24.376, 62.772], ["M6", 24.376, 67.092],
    ["M6", 24.376, 71.412], ["M6", 24.376, 75.732], ["M6", 24.376, 80.052], ["M6", 24.376, 84.372], ["M6", 24.376, 88.692], ["M6", 24.376, 93.012],
    ["M6", 24.376, 97.332], ["M6", 24.376, 101.652], ["M6", 24.376, 105.972], ["M6", 24.376, 110.292], ["M6", 39.160, 2.292], ["M6", 39.160, 6.612],
    ["M6", 39.160, 10.932], ["M6", 39.160, 15.252], ["M6", 39.160, 19.572], ["M6", 39.160, 23.892], ["M6", 39.160, 28.212], ["M6", 39.160, 32.532],
    ["M6", 39.160, 36.852], ["M6", 39.160, 41.172], ["M6", 39.160, 45.492], ["M6", 39.160, 49.812], ["M6", 39.160, 54.132], ["M6", 39.160, 58.452],
    ["M6", 39.160, 62.772], ["M6", 39.160, 67.092], ["M6", 39.160, 71.412], ["M6", 39.160, 75.732], ["M6", 39.160, 80.052], ["M6", 39.160, 84.372],
    ["M6", 39.160, 88.692], ["M6", 39.160, 93.012], ["M6", 39.160, 97.332], ["M6", 39.160, 101.652], ["M6", 39.160, 105.972], ["M6", 39.160, 110.292],
    ["M6", 53.944, 2.292], ["M6", 53.944, 6.612], ["M6", 53.944, 10.932], ["M6", 53.944, 15.252], ["M6", 53.944, 19.572], ["M6", 53.944, 23.892],
    ["M6", 53.944, 28.212], ["M6", 53.944, 32.532], ["M6", 53.944, 36.852], ["M6", 53.944, 41.172], ["M6", 53.944, 45.492], ["M6", 53.944, 49.812],
    ["M6", 53.944, 54.132], ["M6", 53.944, 58.452], ["M6", 53.944, 62.772], ["M6", 53.944, 67.092], ["M6", 53.944, 71.412], ["M6", 53.944, 75.732],
    ["M6", 53.944, 80.052], ["M6", 53.944, 84.372], ["M6", 53.944, 88.692], ["M6", 53.944, 93.012], ["M6", 53.944, 97.332], ["M6", 53.944, 101.652],
    ["M6", 53.944, 105.972], ["M6", 53.944, 110.292], ["M6", 68.728, 2.292], ["M6", 68.728, 6.612], ["M6", 68.728, 10.932], ["M6", 68.728, 15.252],
    ["M6", 68.728, 19.572], ["M6", 68.728, 23.892], ["M6", 68.728, 28.212], ["M6", 68.728, 32.532], ["M6", 68.728, 36.852], ["M6", 68.728, 41.172],
    ["M6", 68.728, 45.492], ["M6", 68.728, 49.812], ["M6", 68.728, 54.132], ["M6", 68.728, 58.452], ["M6", 68.728, 62.772], ["M6", 68.728, 67.092],
    ["M6", 68.728, 71.412], ["M6", 68.728, 75.732], ["M6", 68.728, 80.052], ["M6", 68.728, 84.372], ["M6", 68.728, 88.692], ["M6", 68.728, 93.012],
    ["M6", 68.728, 97.332], ["M6", 68.728, 101.652], ["M6", 68.728, 105.972], ["M6", 68.728, 110.292], ["M6", 83.512, 2.292], ["M6", 83.512, 6.612],
    ["M6", 83.512, 10.932], ["M6", 83.512, 15.252], ["M6", 83.512, 19.572], ["M6", 83.512, 23.892], ["M6", 83.512, 28.212], ["M6", 83.512, 32.532],
    ["M6", 83.512, 36.852], ["M6", 83.512, 41.172], ["M6", 83.512, 45.492], ["M6", 83.512, 49.812], ["M6", 83.512, 54.132], ["M6", 83.512, 58.452],
    ["M6", 83.512, 62.772], ["M6", 83.512, 67.092], ["M6", 83.512, 71.412], ["M6", 83.512, 75.732], ["M6", 83.512, 80.052], ["M6", 83.512, 84.372],
    ["M6", 83.512, 88.692], ["M6", 83.512, 93.012], ["M6", 83.512, 97.332], ["M6", 83.512, 101.652], ["M6", 83.512, 105.972], ["M6", 83.512, 110.292],
    ["M6", 98.296, 2.292], ["M6", 98.296, 6.612], ["M6", 98.296, 10.932], ["M6", 98.296, 15.252], ["M6", 98.296, 19.572], ["M6", 98.296, 23.892],
    ["M6", 98.296, 28.212], ["M6", 98.296, 32.532], ["M6", 98.296, 36.852], ["M6", 98.296, 41.172], ["M6", 98.296, 45.492], ["M6", 98.296, 49.812],
    ["M6", 98.296, 54.132], ["M6", 98.296, 58.452], ["M6", 98.296, 62.772], ["M6", 98.296, 67.092], ["M6", 98.296, 71.412], ["M6", 98.296, 75.732],
    ["M6", 98.296, 80.052], ["M6", 98.296, 84.372], ["M6", 98.296, 88.692], ["M6", 98.296, 93.012], ["M6", 98.296, 97.332], ["M6", 98.296, 101.652],
    ["M6", 98.296, 105.972], ["M6", 98.296, 110.292], ["M6", 113.080, 2.292], ["M6", 113.080, 6.612], ["M6", 113.080, 10.932], ["M6", 113.080, 15.252],
    ["M6", 113.080, 19.572], ["M6", 113.080, 23.892], ["M6", 113.080, 28.212], ["M6", 113.080, 32.532], ["M6", 113.080, 36.852], ["M6", 113.080, 41.172],
    ["M6", 113.080, 45.492], ["M6", 113.080, 49.812], ["M6", 113.080, 54.132], ["M6", 113.080, 58.452], ["M6", 113.080, 62.772], ["M6", 113.080, 67.092],
    ["M6", 113.080, 71.412], ["M6", 113.080, 75.732], ["M6", 113.080, 80.052], ["M6", 113.080, 84.372], ["M6", 113.080, 88.692], ["M6", 113.080, 93.012],
    ["M6", 113.080, 97.332], ["M6", 113.080, 101.652], ["M6", 113.080, 105.972], ["M6", 113.080, 110.292], ["M6", 127.864, 2.292], ["M6", 127.864, 6.612],
    ["M6", 127.864, 10.932], ["M6", 127.864, 15.252], ["M6", 127.864, 19.572], ["M6", 127.864, 23.892], ["M6", 127.864, 28.212], ["M6", 127.864, 32.532],
    ["M6", 127.864, 36.852], ["M6", 127.864, 41.172], ["M6", 127.864, 45.492], ["M6", 127.864, 49.812], ["M6", 127.864, 54.132], ["M6", 127.864, 58.452],
    ["M6", 127.864, 62.772], ["M6", 127.864, 67.092], ["M6", 127.864, 71.412], ["M6", 127.864, 75.732], ["M6", 127.864, 80.052], ["M6", 127.864, 84.372],
    ["M6", 127.864, 88.692], ["M6", 127.864, 93.012], ["M6", 127.864, 97.332], ["M6", 127.864, 101.652], ["M6", 127.864, 105.972], ["M6", 127.864, 110.292],
    ["M6", 142.648, 2.292], ["M6", 142.648, 6.612], ["M6", 142.648, 10.932], ["M6", 142.648, 15.252], ["M6", 142.648, 19.572], ["M6", 142.648, 23.892],
    ["M6", 142.648, 28.212], ["M6", 142.648, 32.532], ["M6", 142.648, 36.852], ["M6", 142.648, 41.172], ["M6", 142.648, 45.492], ["M6", 142.648, 49.812],
    ["M6", 142.648, 54.132], ["M6", 142.648, 58.452], ["M6", 142.648, 62.772], ["M6", 142.648, 67.092], ["M6", 142.648, 71.412], ["M6", 142.648, 75.732],
    ["M6", 142.648, 80.052], ["M6", 142.648, 84.372], ["M6", 142.648, 88.692], ["M6", 142.648, 93.012], ["M6", 142.648, 97.332], ["M6", 142.648, 101.652],
    ["M6", 142.648, 105.972], ["M6", 142.648, 110.292], ["M6", 157.432, 2.292], ["M6", 157.432, 6.612], ["M6", 157.432, 10.932], ["M6", 157.432, 15.252],
    ["M6", 157.432, 19.572], ["M6", 157.432, 23.892], ["M6", 157.432, 28.212], ["M6", 157.432, 32.532], ["M6", 157.432, 36.852], ["M6", 157.432, 41.172],
    ["M6", 157.432, 45.492], ["M6", 157.432, 49.812], ["M6", 157.432, 54.132], ["M6", 157.432, 58.452], ["M6", 157.432, 62.772], ["M6", 157.432, 67.092],
    ["M6", 157.432, 71.412], ["M6", 157.432, 75.732], ["M6", 157.432, 80.052], ["M6", 157.432, 84.372], ["M6", 157.432, 88.692], ["M6", 157.432, 93.012],
    ["M6", 157.432, 97.332], ["M6", 157.432, 101.652], ["M6", 157.432, 105.972], ["M6", 157.432, 110.292], ["M6", 172.216, 2.292], ["M6", 172.216, 6.612],
    ["M6", 172.216, 10.932], ["M6", 172.216, 15.252], ["M6", 172.216, 19.572], ["M6", 172.216, 23.892], ["M6", 172.216, 28.212], ["M6", 172.216, 32.532],
    ["M6", 172.216, 36.852], ["M6", 172.216, 41.172], ["M6", 172.216, 45.492], ["M6", 172.216, 49.812], ["M6", 172.216, 54.132], ["M6", 172.216, 58.452],
    ["M6", 172.216, 62.772], ["M6", 172.216, 67.092], ["M6", 172.216, 71.412], ["M6", 172.216, 75.732], ["M6", 172.216, 80.052], ["M6", 172.216, 84.372],
    ["M6", 172.216, 88.692], ["M6", 172.216, 93.012], ["M6", 172.216, 97.332], ["M6", 172.216, 101.652], ["M6", 172.216, 105.972], ["M6", 172.216, 110.292],
    ["M6", 187.000, 2.292], ["M6", 187.000, 6.612], ["M6", 187.000, 10.932], ["M6", 187.000, 15.252], ["M6", 187.000, 19.572], ["M6", 187.000, 23.892],
    ["M6", 187.000, 28.212], ["M6", 187.000, 32.532], ["M6", 187.000, 36.852], ["M6", 187.000, 41.172], ["M6", 187.000, 45.492], ["M6", 187.000, 49.812],
    ["M6", 187.000, 54.132], ["M6", 187.000, 58.452], ["M6", 187.000, 62.772], ["M6", 187.000, 67.092], ["M6", 187.000, 71.412], ["M6", 187.000, 75.732],
    ["M6", 187.000, 80.052], ["M6", 187.000, 84.372], ["M6", 187.000, 88.692], ["M6", 187.000, 93.012], ["M6", 187.000, 97.332], ["M6", 187.000, 101.652],
    ["M6", 187.000, 105.972], ["M6", 187.000, 110.292],
]
sources.VSS = [
    ["M6", 8.472, 1.620], ["M6", 8.472, 5.940], ["M6", 8.472, 10.260], ["M6", 8.472, 14.580], ["M6", 8.472, 18.900], ["M6", 8.472, 23.220],
    ["M6", 8.472, 27.540], ["M6", 8.472, 31.860], ["M6", 8.472, 36.180], ["M6", 8.472, 40.500], ["M6", 8.472, 44.820], ["M6", 8.472, 49.140],
    ["M6", 8.472, 53.460], ["M6", 8.472, 57.780], ["M6", 8.472, 62.100], ["M6", 8.472, 66.420], ["M6", 8.472, 70.740], ["M6", 8.472, 75.060],
    ["M6", 8.472, 79.380], ["M6", 8.472, 83.700], ["M6", 8.472, 88.020], ["M6", 8.472, 92.340], ["M6", 8.472, 96.660], ["M6", 8.472, 100.980],
    ["M6", 8.472, 105.300], ["M6", 8.472, 109.620], ["M6", 23.256, 1.620], ["M6", 23.256, 5.940], ["M6", 23.256, 10.260], ["M6", 23.256, 14.580],
    ["M6", 23.256, 18.900], ["M6", 23.256, 23.220], ["M6", 23.256, 27.540], ["M6", 23.256, 31.860], ["M6", 23.256, 36.180], ["M6", 23.256, 40.500],
    ["M6", 23.256, 44.820], ["M6", 23.256, 49.140], ["M6", 23.256, 53.460], ["M6", 23.256, 57.780], ["M6", 23.256, 62.100], ["M6", 23.256, 66.420],
    ["M6", 23.256, 70.740], ["M6", 23.256, 75.060], ["M6", 23.256, 79.380], ["M6", 23.256, 83.700], ["M6", 23.256, 88.020], ["M6", 23.256, 92.340],
    ["M6", 23.256, 96.660], ["M6", 23.256, 100.980], ["M6", 23.256, 105.300], ["M6", 23.256, 109.620], ["M6", 38.040, 1.620], ["M6", 38.040, 5.940],
    ["M6", 38.040, 10.260], ["M6", 38.040, 14.580], ["M6", 38.040, 18.900], ["M6", 38.040, 23.220], ["M6", 38.040, 27.540], ["M6", 38.040, 31.860],
    ["M6", 38.040, 36.180], ["M6", 38.040, 40.500], ["M6", 38.040, 44.820], ["M6", 38.040, 49.140], ["M6", 38.040, 53.460], ["M6", 38.040, 57.780],
    ["M6", 38.040, 62.100], ["M6", 38.040, 66.420], ["M6", 38.040, 70.740], ["M6", 38.040, 75.060], ["M6", 38.040, 79.380], ["M6", 38.040, 83.700],
    ["M6", 38.040, 88.020], ["M6", 38.040, 92.340], ["M6", 38.040, 96.660], ["M6", 38.040, 100.980], ["M6", 38.040, 105.300], ["M6", 38.040, 109.620],
    ["M6", 52.824, 1.620], ["M6", 52.824, 5.940], ["M6", 52.824, 10.260], ["M6", 52.824, 14.580], ["M6", 52.824, 18.900], ["M6", 52.824, 23.220],
    ["M6", 52.824, 27.540], ["M6", 52.824, 31.860], ["M6", 52.824, 36.180], ["M6", 52.824, 40.500], ["M6", 52.824, 44.820], ["M6", 52.824, 49.140],
    ["M6", 52.824, 53.460], ["M6", 52.824, 57.780], ["M6", 52.824, 62.100], ["M6", 52.824, 66.420], ["M6", 52.824, 70.740], ["M6", 52.824, 75.060],
    ["M6", 52.824, 79.380], ["M6", 52.824, 83.700], ["M6", 52.824, 88.020], ["M6", 52.824, 92.340], ["M6", 52.824, 96.660], ["M6", 52.824, 100.980],
    ["M6", 52.824, 105.300], ["M6", 52.824, 109.620], ["M6", 67.608, 1.620], ["M6", 67.608, 5.940], ["M6", 67.608, 10.260], ["M6", 67.608, 14.580],
    ["M6", 67.608, 18.900], ["M6", 67.608, 23.220], ["M6", 67.608, 27.540], ["M6", 67.608, 31.860], ["M6", 67.608, 36.180], ["M6", 67.608, 40.500],
    ["M6", 67.608, 44.820], ["M6", 67.608, 49.140], ["M6", 67.608, 53.460], ["M6", 67.608, 57.780], ["M6", 67.608, 62.100], ["M6", 67.608, 66.420],
    ["M6", 67.608, 70.740], ["M6", 67.608, 75.060], ["M6", 67.608, 79.380], ["M6", 67.608, 83.700], ["M6", 67.608, 88.020], ["M6", 67.608, 92.340],
    ["M6", 67.608, 96.660], ["M6", 67.608, 100.980], ["M6", 67.608, 105.300], ["M6", 67.608, 109.620], ["M6", 82.392, 1.620], ["M6", 82.392, 5.940],
    ["M6", 82.392, 10.260], ["M6", 82.392, 14.580], ["M6", 82.392, 18.900], ["M6", 82.392, 23.220], ["M6", 82.392, 27.540], ["M6", 82.392, 31.860],
    ["M6", 82.392, 36.180], ["M6", 82.392, 40.500], ["M6", 82.392, 44.820], ["M6", 82.392, 49.140], ["M6", 82.392, 53.460], ["M6", 82.392, 57.780],
    ["M6", 82.392, 62.100], ["M6", 82.392, 66.420], ["M6", 82.392, 70.740], ["M6", 82.392, 75.060], ["M6", 82.392, 79.380], ["M6", 82.392, 83.700],
    ["M6", 82.392, 88.020], ["M6", 82.392, 92.340], ["M6", 82.392, 96.660], ["M6", 82.392, 100.980], ["M6", 82.392, 105.300], ["M6", 82.392, 109.620],
    ["M6", 97.176, 1.620], ["M6", 97.176, 5.940], ["M6", 97.176, 10.260], ["M6", 97.176, 14.580], ["M6", 97.176, 18.900], ["M6", 97.176, 23.220],
    ["M6", 97.176, 27.540], ["M6", 97.176, 31.860], ["M6", 97.176, 36.180], ["M6", 97.176, 40.500], ["M6", 97.176, 44.820], ["M6", 97.176, 49.140],
    ["M6", 97.176, 53.460], ["M6", 97.176, 57.780], ["M6", 97.176, 62.100], ["M6", 97.176, 66.420], ["M6", 97.176, 70.740], ["M6", 97.176, 75.060],
    ["M6", 97.176, 79.380], ["M6", 97.176, 83.700], ["M6", 97.176, 88.020], ["M6", 97.176, 92.340], ["M6", 97.176, 96.660], ["M6", 97.176, 100.980],
    ["M6", 97.176, 105.300], ["M6", 97.176, 109.620], ["M6", 111.960, 1.620], ["M6", 111.960, 5.940], ["M6", 111.960, 10.260], ["M6", 111.960, 14.580],
    ["M6", 111.960, 18.900], ["M6", 111.960, 23.220], ["M6", 111.960, 27.540], ["M6", 111.960, 31.860], ["M6", 111.960, 36.180], ["M6", 111.960, 40.500],
    ["M6", 111.960, 44.820], ["M6", 111.960, 49.140], ["M6", 111.960, 53.460], ["M6", 111.960, 57.780], ["M6", 111.960, 62.100], ["M6", 111.960, 66.420],
    ["M6", 111.960, 70.740], ["M6", 111.960, 75.060], ["M6", 111.960, 79.380], ["M6", 111.960, 83.700], ["M6", 111.960, 88.020], ["M6", 111.960, 92.340],
    ["M6", 111.960, 96.660], ["M6", 111.960, 100.980], ["M6", 111.960, 105.300], ["M6", 111.960, 109.620], ["M6", 126.744, 1.620], ["M6", 126.744, 5.940],
    ["M6", 126.744, 10.260], ["M6", 126.744, 14.580], ["M6", 126.744, 18.900], ["M6", 126.744, 23.220], ["M6", 126.744, 27.540], ["M6", 126.744, 31.860],
    ["M6", 126.744, 36.180], ["M6", 126.744, 40.500], ["M6", 126.744, 44.820], ["M6", 126.744, 49.140], ["M6", 126.744, 53.460], ["M6", 126.744, 57.780],
    ["M6", 126.744, 62.100], ["M6", 126.744, 66.420], ["M6", 126.744, 70.740], ["M6", 126.744, 75.060], ["M6", 126.744, 79.380], ["M6", 126.744, 83.700],
    ["M6", 126.744, 88.020], ["M6", 126.744, 92.340], ["M6", 126.744, 96.660], ["M6", 126.744, 100.980], ["M6", 126.744, 105.300], ["M6", 126.744, 109.620],
    ["M6", 141.528, 1.620], ["M6", 141.528, 5.940], ["M6", 141.528, 10.260], ["M6", 141.528, 14.580], ["M6", 141.528, 18.900], ["M6", 141.528, 23.220],
    ["M6", 141.528, 27.540], ["M6", 141.528, 31.860], ["M6", 141.528, 36.180], ["M6", 141.528, 40.500], ["M6", 141.528, 44.820], ["M6", 141.528, 49.140],
    ["M6", 141.528, 53.460], ["M6", 141.528, 57.780], ["M6", 141.528, 62.100], ["M6", 141.528, 66.420], ["M6", 141.528, 70.740], ["M6", 141.528, 75.060],
    ["M6", 141.528, 79.380], ["M6", 141.528, 83.700], ["M6", 141.528, 88.020], ["M6", 141.528, 92.340], ["M6", 141.528, 96.660], ["M6", 141.528, 100.980],
    ["M6", 141.528, 105.300], ["M6", 141.528, 109.620], ["M6", 156.312, 1.620], ["M6", 156.312, 5.940], ["M6", 156.312, 10.260], ["M6", 156.312, 14.580],
    ["M6", 156.312, 18.900], ["M6", 156.312, 23.220], ["M6", 156.312, 27.540], ["M6", 156.312, 31.860], ["M6", 156.312, 36.180], ["M6", 156.312, 40.500],
    ["M6", 156.312, 44.820], ["M6", 156.312, 49.140], ["M6", 156.312, 53.460], ["M6", 156.312, 57.780], ["M6", 156.312, 62.100], ["M6", 156.312, 66.420],
    ["M6", 156.312, 70.740], ["M6", 156.312, 75.060], ["M6", 156.312, 79.380], ["M6", 156.312, 83.700], ["M6", 156.312, 88.020], ["M6", 156.312, 92.340],
    ["M6", 156.312, 96.660], ["M6", 156.312, 100.980], ["M6", 156.312, 105.300], ["M6", 156.312, 109.620], ["M6", 171.096, 1.620], ["M6", 171.096, 5.940],
    ["M6", 171.096, 10.260], ["M6", 171.096, 14.580], ["M6", 171.096, 18.900], ["M6", 171.096, 23.220], ["M6", 171.096, 27.540], ["M6", 171.096, 31.860],
    ["M6", 171.096, 36.180], ["M6", 171.096, 40.500], ["M6", 171.096, 44.820], ["M6", 171.096, 49.140], ["M6", 171.096, 53.460], ["M6", 171.096, 57.780],
    ["M6", 171.096, 62.100], ["M6", 171.096, 66.420], ["M6", 171.096, 70.740], ["M6", 171.096, 75.060], ["M6", 171.096, 79.380], ["M6", 171.096, 83.700],
    ["M6", 171.096, 88.020], ["M6", 171.096, 92.340], ["M6", 171.096, 96.660], ["M6", 171.096, 100.980], ["M6", 171.096, 105.300], ["M6", 171.096, 109.620],
    ["M6", 185.880, 1.620], ["M6", 185.880, 5.940], ["M6", 185.880, 10.260], ["M6", 185.880, 14.580], ["M6", 185.880, 18.900], ["M6", 185.880, 23.220],
    ["M6", 185.880, 27.540], ["M6", 185.880, 31.860], ["M6", 185.880, 36.180], ["M6", 185.880, 40.500], ["M6", 185.880, 44.820], ["M6", 185.880, 49.140],
    ["M6", 185.880, 53.460], ["M6", 185.880, 57.780], ["M6", 185.880, 62.100], ["M6", 185.880, 66.420], ["M6", 185.880, 70.740], ["M6", 185.880, 75.060],
    ["M6", 185.880, 79.380], ["M6", 185.880, 83.700], ["M6", 185.880, 88.020], ["M6", 185.880, 92.340], ["M6", 185.880, 96.660], ["M6", 185.880, 100.980],
    ["M6", 185.880, 105.300], ["M6", 185.880, 109.620],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for their scan twins and stitched into chains after the floorplan, so the synthesized netlist has no scan; scan_in and scan_out stand in the RTL, with scan_out tied low there"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "rst_n clears the clk domain's two-stage reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "ring_rst_n clears the ring domain's two-stage reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_ring_node.u_bridge.u_ring_sync.stage1"]
reason = "the ring node reads the clk domain's reset through a two-stage synchronizer, so that a ring access to a register in reset ends with an error status"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.request", "u_ring_node.u_bridge.acknowledge"]
reason = "the register handshake between ring_clk and clk: request and acknowledge are levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.hold_addr", "u_ring_node.u_bridge.hold_write", "u_ring_node.u_bridge.hold_wdata"]
reason = "ring request fields, loaded only while request is low and read in the clk domain only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.ack_rdata", "u_ring_node.u_bridge.ack_status"]
reason = "register response, loaded only while acknowledge is low and taken in the ring domain only once the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = [
    "frame_data[94]", "frame_data[95]", "frame_data[96]", "frame_data[97]", "frame_data[98]",
    "frame_data[99]", "frame_data[100]", "frame_data[101]", "frame_data[102]", "frame_data[103]",
    "frame_data[104]", "frame_data[159]", "frame_data[160]", "frame_data[161]", "frame_data[162]",
    "frame_data[163]", "frame_data[164]", "frame_data[165]", "frame_data[166]", "frame_data[167]",
    "frame_data[168]", "frame_data[169]", "frame_data[465]", "frame_data[466]", "frame_data[467]",
    "frame_data[468]", "frame_data[469]", "frame_data[470]", "frame_data[471]", "frame_data[472]",
    "frame_data[473]", "frame_data[474]", "frame_data[475]", "frame_data[476]", "frame_data[477]",
    "frame_data[478]", "frame_data[479]", "frame_data[480]", "frame_data[481]", "frame_data[482]",
    "frame_data[483]", "frame_data[484]", "frame_data[485]", "frame_data[486]", "frame_data[487]",
    "frame_data[488]", "frame_data[489]", "frame_data[490]", "frame_data[491]", "frame_data[492]",
    "frame_data[493]", "frame_data[494]", "frame_data[495]", "frame_data[496]", "frame_data[497]",
    "frame_data[498]", "frame_data[499]", "frame_data[500]", "frame_data[501]", "frame_data[502]",
    "frame_data[503]", "frame_data[504]", "frame_data[505]", "frame_data[506]", "frame_data[507]",
    "frame_data[508]", "frame_data[509]", "frame_data[510]", "frame_data[511]",
]
reason = "a record carries no cache, prot or qos, so frame bits 104:94 (AW) and 169:159 (AR) are not read, and bits 511:465 of the frame are reserved"

[[allow]]
what = "constant_output"
names = ["rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "record bits 127:119 are zero in the record format"

[[mode]]
name = "func"
sdc = ["constraints/tbm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbm_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]
