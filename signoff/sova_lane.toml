include = "signoff/sova_lane.limits.toml"
design = "designs/sova_lane.json"

[files]
synth = "build/sova_lane/synth.v"
def = "build/sova_lane/final.def"
gds = "build/sova_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_lane.sdc"]

# MEMORY
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT BUDGETS
# A spine register drives every input pin and captures every output pin, and the spine keeps 750 ps of each
# path. The partition registers every pin.
[[timing.port]]
name = ["smp_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.02, 0.75]

[[timing.port]]
name = ["det_*", "scan_out*"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER SOURCES (written by flow/sova_lane/ir_sources.py from the top's and the partition's DEF)
[power]
sources.VDD = [
    ["M5", 3.780, 7.300],
    ["M5", 3.780, 17.300],
    ["M5", 3.780, 27.300],
    ["M5", 3.780, 37.300],
    ["M5", 3.780, 47.300],
    ["M5", 3.780, 57.300],
    ["M5", 5.940, 7.300],
    ["M5", 5.940, 17.300],
    ["M5", 5.940, 27.300],
    ["M5", 5.940, 37.300],
    ["M5", 5.940, 47.300],
    ["M5", 5.940, 57.300],
    ["M5", 8.100, 7.300],
    ["M5", 8.100, 17.300],
    ["M5", 8.100, 27.300],
    ["M5", 8.100, 37.300],
    ["M5", 8.100, 47.300],
    ["M5", 8.100, 57.300],
    ["M5", 10.260, 7.300],
    ["M5", 10.260, 17.300],
    ["M5", 10.260, 27.300],
    ["M5", 10.260, 37.300],
    ["M5", 10.260, 47.300],
    ["M5", 10.260, 57.300],
    ["M5", 12.420, 7.300],
    ["M5", 12.420, 17.300],
    ["M5", 12.420, 27.300],
    ["M5", 12.420, 37.300],
    ["M5", 12.420, 47.300],
    ["M5", 12.420, 57.300],
    ["M5", 14.580, 7.300],
    ["M5", 14.580, 17.300],
    ["M5", 14.580, 27.300],
    ["M5", 14.580, 37.300],
    ["M5", 14.580, 47.300],
    ["M5", 14.580, 57.300],
    ["M5", 16.740, 7.300],
    ["M5", 16.740, 17.300],
    ["M5", 16.740, 27.300],
    ["M5", 16.740, 37.300],
    ["M5", 16.740, 47.300],
    ["M5", 16.740, 57.300],
    ["M5", 18.900, 7.300],
    ["M5", 18.900, 17.300],
    ["M5", 18.900, 27.300],
    ["M5", 18.900, 37.300],
    ["M5", 18.900, 47.300],
    ["M5", 18.900, 57.300],
    ["M5", 21.060, 7.300],
    ["M5", 21.060, 17.300],
    ["M5", 21.060, 27.300],
    ["M5", 21.060, 37.300],
    ["M5", 21.060, 47.300],
    ["M5", 21.060, 57.300],
    ["M5", 23.220, 7.300],
    ["M5", 23.220, 17.300],
    ["M5", 23.220, 27.300],
    ["M5", 23.220, 37.300],
    ["M5", 23.220, 47.300],
    ["M5", 23.220, 57.300],
    ["M5", 25.380, 7.300],
    ["M5", 25.380, 17.300],
    ["M5", 25.380, 27.300],
    ["M5", 25.380, 37.300],
    ["M5", 25.380, 47.300],
    ["M5", 25.380, 57.300],
    ["M5", 27.540, 7.300],
    ["M5", 27.540, 17.300],
    ["M5", 27.540, 27.300],
    ["M5", 27.540, 37.300],
    ["M5", 27.540, 47.300],
    ["M5", 27.540, 57.300],
    ["M5", 29.700, 7.300],
    ["M5", 29.700, 17.300],
    ["M5", 29.700, 27.300],
    ["M5", 29.700, 37.300],
    ["M5", 29.700, 47.300],
    ["M5", 29.700, 57.300],
    ["M5", 31.860, 7.300],
    ["M5", 31.860, 17.300],
    ["M5", 31.860, 27.300],
    ["M5", 31.860, 37.300],
    ["M5", 31.860, 47.300],
    ["M5", 31.860, 57.300],
    ["M5", 34.020, 7.300],
    ["M5", 34.020, 17.300],
    ["M5", 34.020, 27.300],
    ["M5", 34.020, 37.300],
    ["M5", 34.020, 47.300],
    ["M5", 34.020, 57.300],
    ["M5", 36.180, 7.300],
    ["M5", 36.180, 17.300],
    ["M5", 36.180, 27.300],
    ["M5", 36.180, 37.300],
    ["M5", 36.180, 47.300],
    ["M5", 36.180, 57.300],
    ["M5", 38.340, 7.300],
    ["M5", 38.340, 17.300],
    ["M5", 38.340, 27.300],
    ["M5", 38.340, 37.300],
    ["M5", 38.340, 47.300],
    ["M5", 38.340, 57.300],
    ["M5", 40.500, 7.300],
    ["M5", 40.500, 17.300],
    ["M5", 40.500, 27.300],
    ["M5", 40.500, 37.300],
    ["M5", 40.500, 47.300],
    ["M5", 40.500, 57.300],
    ["M5", 42.660, 7.300],
    ["M5", 42.660, 17.300],
    ["M5", 42.660, 27.300],
    ["M5", 42.660, 37.300],
    ["M5", 42.660, 47.300],
    ["M5", 42.660, 57.300],
    ["M5", 44.820, 7.300],
    ["M5", 44.820, 17.300],
    ["M5", 44.820, 27.300],
    ["M5", 44.820, 37.300],
    ["M5", 44.820, 47.300],
    ["M5", 44.820, 57.300],
    ["M5", 46.980, 7.300],
    ["M5", 46.980, 17.300],
    ["M5", 46.980, 27.300],
    ["M5", 46.980, 37.300],
    ["M5", 46.980, 47.300],
    ["M5", 46.980, 57.300],
    ["M5", 49.140, 7.300],
    ["M5", 49.140, 17.300],
    ["M5", 49.140, 27.300],
    ["M5", 49.140, 37.300],
    ["M5", 49.140, 47.300],
    ["M5", 49.140, 57.300],
    ["M5", 51.300, 7.300],
    ["M5", 51.300, 17.300],
    ["M5", 51.300, 27.300],
    ["M5", 51.300, 37.300],
    ["M5", 51.300, 47.300],
    ["M5", 51.300, 57.300],
    ["M5", 53.460, 7.300],
    ["M5", 53.460, 17.300],
    ["M5", 53.460, 27.300],
    ["M5", 53.460, 37.300],
    ["M5", 53.460, 47.300],
    ["M5", 53.460, 57.300],
    ["M5", 55.620, 7.300],
    ["M5", 55.620, 17.300],
    ["M5", 55.620, 27.300],
    ["M5", 55.620, 37.300],
    ["M5", 55.620, 47.300],
    ["M5", 55.620, 57.300],
    ["M5", 57.780, 7.300],
    ["M5", 57.780, 17.300],
    ["M5", 57.780, 27.300],
    ["M5", 57.780, 37.300],
    ["M5", 57.780, 47.300],
    ["M5", 57.780, 57.300],
    ["M5", 59.940, 7.300],
    ["M5", 59.940, 17.300],
    ["M5", 59.940, 27.300],
    ["M5", 59.940, 37.300],
    ["M5", 59.940, 47.300],
    ["M5", 59.940, 57.300],
    ["M5", 62.100, 7.300],
    ["M5", 62.100, 17.300],
    ["M5", 62.100, 27.300],
    ["M5", 62.100, 37.300],
    ["M5", 62.100, 47.300],
    ["M5", 62.100, 57.300],
    ["M5", 64.260, 7.300],
    ["M5", 64.260, 17.300],
    ["M5", 64.260, 27.300],
    ["M5", 64.260, 37.300],
    ["M5", 64.260, 47.300],
    ["M5", 64.260, 57.300],
    ["M5", 66.420, 7.300],
    ["M5", 66.420, 17.300],
    ["M5", 66.420, 27.300],
    ["M5", 66.420, 37.300],
    ["M5", 66.420, 47.300],
    ["M5", 66.420, 57.300],
    ["M5", 68.580, 7.300],
    ["M5", 68.580, 17.300],
    ["M5", 68.580, 27.300],
    ["M5", 68.580, 37.300],
    ["M5", 68.580, 47.300],
    ["M5", 68.580, 57.300],
    ["M5", 70.740, 7.300],
    ["M5", 70.740, 17.300],
    ["M5", 70.740, 27.300],
    ["M5", 70.740, 37.300],
    ["M5", 70.740, 47.300],
    ["M5", 70.740, 57.300],
    ["M5", 72.900, 7.300],
    ["M5", 72.900, 17.300],
    ["M5", 72.900, 27.300],
    ["M5", 72.900, 37.300],
    ["M5", 72.900, 47.300],
    ["M5", 72.900, 57.300],
    ["M5", 75.060, 7.300],
    ["M5", 75.060, 17.300],
    ["M5", 75.060, 27.300],
    ["M5", 75.060, 37.300],
    ["M5", 75.060, 47.300],
    ["M5", 75.060, 57.300],
    ["M5", 77.220, 7.300],
    ["M5", 77.220, 17.300],
    ["M5", 77.220, 27.300],
    ["M5", 77.220, 37.300],
    ["M5", 77.220, 47.300],
    ["M5", 77.220, 57.300],
    ["M5", 79.380, 7.300],
    ["M5", 79.380, 17.300],
    ["M5", 79.380, 27.300],
    ["M5", 79.380, 37.300],
    ["M5", 79.380, 47.300],
    ["M5", 79.380, 57.300],
    ["M5", 81.540, 7.300],
    ["M5", 81.540, 17.300],
    ["M5", 81.540, 27.300],
    ["M5", 81.540, 37.300],
    ["M5", 81.540, 47.300],
    ["M5", 81.540, 57.300],
    ["M5", 83.700, 7.300],
    ["M5", 83.700, 17.300],
    ["M5", 83.700, 27.300],
    ["M5", 83.700, 37.300],
    ["M5", 83.700, 47.300],
    ["M5", 83.700, 57.300],
    ["M5", 85.860, 7.300],
    ["M5", 85.860, 17.300],
    ["M5", 85.860, 27.300],
    ["M5", 85.860, 37.300],
    ["M5", 85.860, 47.300],
    ["M5", 85.860, 57.300],
    ["M5", 88.020, 7.300],
    ["M5", 88.020, 17.300],
    ["M5", 88.020, 27.300],
    ["M5", 88.020, 37.300],
    ["M5", 88.020, 47.300],
    ["M5", 88.020, 57.300],
    ["M5", 90.180, 7.300],
    ["M5", 90.180, 17.300],
    ["M5", 90.180, 27.300],
    ["M5", 90.180, 37.300],
    ["M5", 90.180, 47.300],
    ["M5", 90.180, 57.300],
    ["M5", 92.340, 7.300],
    ["M5", 92.340, 17.300],
    ["M5", 92.340, 27.300],
    ["M5", 92.340, 37.300],
    ["M5", 92.340, 47.300],
    ["M5", 92.340, 57.300],
    ["M5", 94.500, 7.300],
    ["M5", 94.500, 17.300],
    ["M5", 94.500, 27.300],
    ["M5", 94.500, 37.300],
    ["M5", 94.500, 47.300],
    ["M5", 94.500, 57.300],
    ["M5", 96.660, 7.300],
    ["M5", 96.660, 17.300],
    ["M5", 96.660, 27.300],
    ["M5", 96.660, 37.300],
    ["M5", 96.660, 47.300],
    ["M5", 96.660, 57.300],
    ["M5", 98.820, 7.300],
    ["M5", 98.820, 17.300],
    ["M5", 98.820, 27.300],
    ["M5", 98.820, 37.300],
    ["M5", 98.820, 47.300],
    ["M5", 98.820, 57.300],
    ["M5", 100.980, 7.300],
    ["M5", 100.980, 17.300],
    ["M5", 100.980, 27.300],
    ["M5", 100.980, 37.300],
    ["M5", 100.980, 47.300],
    ["M5", 100.980, 57.300],
    ["M5", 103.140, 7.300],
    ["M5", 103.140, 17.300],
    ["M5", 103.140, 27.300],
    ["M5", 103.140, 37.300],
    ["M5", 103.140, 47.300],
    ["M5", 103.140, 57.300],
    ["M5", 105.300, 7.300],
    ["M5", 105.300, 17.300],
    ["M5", 105.300, 27.300],
    ["M5", 105.300, 37.300],
    ["M5", 105.300, 47.300],
    ["M5", 105.300, 57.300],
    ["M5", 107.460, 7.300],
    ["M5", 107.460, 17.300],
    ["M5", 107.460, 27.300],
    ["M5", 107.460, 37.300],
    ["M5", 107.460, 47.300],
    ["M5", 107.460, 57.300],
    ["M5", 109.620, 7.300],
    ["M5", 109.620, 17.300],
    ["M5", 109.620, 27.300],
    ["M5", 109.620, 37.300],
    ["M5", 109.620, 47.300],
    ["M5", 109.620, 57.300],
    ["M5", 111.780, 7.300],
    ["M5", 111.780, 17.300],
    ["M5", 111.780, 27.300],
    ["M5", 111.780, 37.300],
    ["M5", 111.780, 47.300],
    ["M5", 111.780, 57.300],
    ["M5", 113.940, 7.300],
    ["M5", 113.940, 17.300],
    ["M5", 113.940, 27.300],
    ["M5", 113.940, 37.300],
    ["M5", 113.940, 47.300],
    ["M5", 113.940, 57.300],
    ["M5", 116.100, 7.300],
    ["M5", 116.100, 17.300],
    ["M5", 116.100, 27.300],
    ["M5", 116.100, 37.300],
    ["M5", 116.100, 47.300],
    ["M5", 116.100, 57.300],
    ["M5", 118.260, 7.300],
    ["M5", 118.260, 17.300],
    ["M5", 118.260, 27.300],
    ["M5", 118.260, 37.300],
    ["M5", 118.260, 47.300],
    ["M5", 118.260, 57.300],
    ["M5", 120.420, 7.300],
    ["M5", 120.420, 17.300],
    ["M5", 120.420, 27.300],
    ["M5", 120.420, 37.300],
    ["M5", 120.420, 47.300],
    ["M5", 120.420, 57.300],
    ["M5", 122.580, 7.300],
    ["M5", 122.580, 17.300],
    ["M5", 122.580, 27.300],
    ["M5", 122.580, 37.300],
    ["M5", 122.580, 47.300],
    ["M5", 122.580, 57.300],
    ["M5", 124.740, 7.300],
    ["M5", 124.740, 17.300],
    ["M5", 124.740, 27.300],
    ["M5", 124.740, 37.300],
    ["M5", 124.740, 47.300],
    ["M5", 124.740, 57.300],
]
sources.VSS = [
    ["M5", 2.700, 2.300],
    ["M5", 2.700, 12.300],
    ["M5", 2.700, 22.300],
    ["M5", 2.700, 32.300],
    ["M5", 2.700, 42.300],
    ["M5", 2.700, 52.300],
    ["M5", 2.700, 62.300],
    ["M5", 4.860, 2.300],
    ["M5", 4.860, 12.300],
    ["M5", 4.860, 22.300],
    ["M5", 4.860, 32.300],
    ["M5", 4.860, 42.300],
    ["M5", 4.860, 52.300],
    ["M5", 4.860, 62.300],
    ["M5", 7.020, 2.300],
    ["M5", 7.020, 12.300],
    ["M5", 7.020, 22.300],
    ["M5", 7.020, 32.300],
    ["M5", 7.020, 42.300],
    ["M5", 7.020, 52.300],
    ["M5", 7.020, 62.300],
    ["M5", 9.180, 2.300],
    ["M5", 9.180, 12.300],
    ["M5", 9.180, 22.300],
    ["M5", 9.180, 32.300],
    ["M5", 9.180, 42.300],
    ["M5", 9.180, 52.300],
    ["M5", 9.180, 62.300],
    ["M5", 11.340, 2.300],
    ["M5", 11.340, 12.300],
    ["M5", 11.340, 22.300],
    ["M5", 11.340, 32.300],
    ["M5", 11.340, 42.300],
    ["M5", 11.340, 52.300],
    ["M5", 11.340, 62.300],
    ["M5", 13.500, 2.300],
    ["M5", 13.500, 12.300],
    ["M5", 13.500, 22.300],
    ["M5", 13.500, 32.300],
    ["M5", 13.500, 42.300],
    ["M5", 13.500, 52.300],
    ["M5", 13.500, 62.300],
    ["M5", 15.660, 2.300],
    ["M5", 15.660, 12.300],
    ["M5", 15.660, 22.300],
    ["M5", 15.660, 32.300],
    ["M5", 15.660, 42.300],
    ["M5", 15.660, 52.300],
    ["M5", 15.660, 62.300],
    ["M5", 17.820, 2.300],
    ["M5", 17.820, 12.300],
    ["M5", 17.820, 22.300],
    ["M5", 17.820, 32.300],
    ["M5", 17.820, 42.300],
    ["M5", 17.820, 52.300],
    ["M5", 17.820, 62.300],
    ["M5", 19.980, 2.300],
    ["M5", 19.980, 12.300],
    ["M5", 19.980, 22.300],
    ["M5", 19.980, 32.300],
    ["M5", 19.980, 42.300],
    ["M5", 19.980, 52.300],
    ["M5", 19.980, 62.300],
    ["M5", 22.140, 2.300],
    ["M5", 22.140, 12.300],
    ["M5", 22.140, 22.300],
    ["M5", 22.140, 32.300],
    ["M5", 22.140, 42.300],
    ["M5", 22.140, 52.300],
    ["M5", 22.140, 62.300],
    ["M5", 24.300, 2.300],
    ["M5", 24.300, 12.300],
    ["M5", 24.300, 22.300],
    ["M5", 24.300, 32.300],
    ["M5", 24.300, 42.300],
    ["M5", 24.300, 52.300],
    ["M5", 24.300, 62.300],
    ["M5", 26.460, 2.300],
    ["M5", 26.460, 12.300],
    ["M5", 26.460, 22.300],
    ["M5", 26.460, 32.300],
    ["M5", 26.460, 42.300],
    ["M5", 26.460, 52.300],
    ["M5", 26.460, 62.300],
    ["M5", 28.620, 2.300],
    ["M5", 28.620, 12.300],
    ["M5", 28.620, 22.300],
    ["M5", 28.620, 32.300],
    ["M5", 28.620, 42.300],
    ["M5", 28.620, 52.300],
    ["M5", 28.620, 62.300],
    ["M5", 30.780, 2.300],
    ["M5", 30.780, 12.300],
    ["M5", 30.780, 22.300],
    ["M5", 30.780, 32.300],
    ["M5", 30.780, 42.300],
    ["M5", 30.780, 52.300],
    ["M5", 30.780, 62.300],
    ["M5", 32.940, 2.300],
    ["M5", 32.940, 12.300],
    ["M5", 32.940, 22.300],
    ["M5", 32.940, 32.300],
    ["M5", 32.940, 42.300],
    ["M5", 32.940, 52.300],
    ["M5", 32.940, 62.300],
    ["M5", 35.100, 2.300],
    ["M5", 35.100, 12.300],
    ["M5", 35.100, 22.300],
    ["M5", 35.100, 32.300],
    ["M5", 35.100, 42.300],
    ["M5", 35.100, 52.300],
    ["M5", 35.100, 62.300],
    ["M5", 37.260, 2.300],
    ["M5", 37.260, 12.300],
    ["M5", 37.260, 22.300],
    ["M5", 37.260, 32.300],
    ["M5", 37.260, 42.300],
    ["M5", 37.260, 52.300],
    ["M5", 37.260, 62.300],
    ["M5", 39.420, 2.300],
    ["M5", 39.420, 12.300],
    ["M5", 39.420, 22.300],
    ["M5", 39.420, 32.300],
    ["M5", 39.420, 42.300],
    ["M5", 39.420, 52.300],
    ["M5", 39.420, 62.300],
    ["M5", 41.580, 2.300],
    ["M5", 41.580, 12.300],
    ["M5", 41.580, 22.300],
    ["M5", 41.580, 32.300],
    ["M5", 41.580, 42.300],
    ["M5", 41.580, 52.300],
    ["M5", 41.580, 62.300],
    ["M5", 43.740, 2.300],
    ["M5", 43.740, 12.300],
    ["M5", 43.740, 22.300],
    ["M5", 43.740, 32.300],
    ["M5", 43.740, 42.300],
    ["M5", 43.740, 52.300],
    ["M5", 43.740, 62.300],
    ["M5", 45.900, 2.300],
    ["M5", 45.900, 12.300],
    ["M5", 45.900, 22.300],
    ["M5", 45.900, 32.300],
    ["M5", 45.900, 42.300],
    ["M5", 45.900, 52.300],
    ["M5", 45.900, 62.300],
    ["M5", 48.060, 2.300],
    ["M5", 48.060, 12.300],
    ["M5", 48.060, 22.300],
    ["M5", 48.060, 32.300],
    ["M5", 48.060, 42.300],
    ["M5", 48.060, 52.300],
    ["M5", 48.060, 62.300],
    ["M5", 50.220, 2.300],
    ["M5", 50.220, 12.300],
    ["M5", 50.220, 22.300],
    ["M5", 50.220, 32.300],
    ["M5", 50.220, 42.300],
    ["M5", 50.220, 52.300],
    ["M5", 50.220, 62.300],
    ["M5", 52.380, 2.300],
    ["M5", 52.380, 12.300],
    ["M5", 52.380, 22.300],
    ["M5", 52.380, 32.300],
    ["M5", 52.380, 42.300],
    ["M5", 52.380, 52.300],
    ["M5", 52.380, 62.300],
    ["M5", 54.540, 2.300],
    ["M5", 54.540, 12.300],
    ["M5", 54.540, 22.300],
    ["M5", 54.540, 32.300],
    ["M5", 54.540, 42.300],
    ["M5", 54.540, 52.300],
    ["M5", 54.540, 62.300],
    ["M5", 56.700, 2.300],
    ["M5", 56.700, 12.300],
    ["M5", 56.700, 22.300],
    ["M5", 56.700, 32.300],
    ["M5", 56.700, 42.300],
    ["M5", 56.700, 52.300],
    ["M5", 56.700, 62.300],
    ["M5", 58.860, 2.300],
    ["M5", 58.860, 12.300],
    ["M5", 58.860, 22.300],
    ["M5", 58.860, 32.300],
    ["M5", 58.860, 42.300],
    ["M5", 58.860, 52.300],
    ["M5", 58.860, 62.300],
    ["M5", 61.020, 2.300],
    ["M5", 61.020, 12.300],
    ["M5", 61.020, 22.300],
    ["M5", 61.020, 32.300],
    ["M5", 61.020, 42.300],
    ["M5", 61.020, 52.300],
    ["M5", 61.020, 62.300],
    ["M5", 63.180, 2.300],
    ["M5", 63.180, 12.300],
    ["M5", 63.180, 22.300],
    ["M5", 63.180, 32.300],
    ["M5", 63.180, 42.300],
    ["M5", 63.180, 52.300],
    ["M5", 63.180, 62.300],
    ["M5", 65.340, 2.300],
    ["M5", 65.340, 12.300],
    ["M5", 65.340, 22.300],
    ["M5", 65.340, 32.300],
    ["M5", 65.340, 42.300],
    ["M5", 65.340, 52.300],
    ["M5", 65.340, 62.300],
    ["M5", 67.500, 2.300],
    ["M5", 67.500, 12.300],
    ["M5", 67.500, 22.300],
    ["M5", 67.500, 32.300],
    ["M5", 67.500, 42.300],
    ["M5", 67.500, 52.300],
    ["M5", 67.500, 62.300],
    ["M5", 69.660, 2.300],
    ["M5", 69.660, 12.300],
    ["M5", 69.660, 22.300],
    ["M5", 69.660, 32.300],
    ["M5", 69.660, 42.300],
    ["M5", 69.660, 52.300],
    ["M5", 69.660, 62.300],
    ["M5", 71.820, 2.300],
    ["M5", 71.820, 12.300],
    ["M5", 71.820, 22.300],
    ["M5", 71.820, 32.300],
    ["M5", 71.820, 42.300],
    ["M5", 71.820, 52.300],
    ["M5", 71.820, 62.300],
    ["M5", 73.980, 2.300],
    ["M5", 73.980, 12.300],
    ["M5", 73.980, 22.300],
    ["M5", 73.980, 32.300],
    ["M5", 73.980, 42.300],
    ["M5", 73.980, 52.300],
    ["M5", 73.980, 62.300],
    ["M5", 76.140, 2.300],
    ["M5", 76.140, 12.300],
    ["M5", 76.140, 22.300],
    ["M5", 76.140, 32.300],
    ["M5", 76.140, 42.300],
    ["M5", 76.140, 52.300],
    ["M5", 76.140, 62.300],
    ["M5", 78.300, 2.300],
    ["M5", 78.300, 12.300],
    ["M5", 78.300, 22.300],
    ["M5", 78.300, 32.300],
    ["M5", 78.300, 42.300],
    ["M5", 78.300, 52.300],
    ["M5", 78.300, 62.300],
    ["M5", 80.460, 2.300],
    ["M5", 80.460, 12.300],
    ["M5", 80.460, 22.300],
    ["M5", 80.460, 32.300],
    ["M5", 80.460, 42.300],
    ["M5", 80.460, 52.300],
    ["M5", 80.460, 62.300],
    ["M5", 82.620, 2.300],
    ["M5", 82.620, 12.300],
    ["M5", 82.620, 22.300],
    ["M5", 82.620, 32.300],
    ["M5", 82.620, 42.300],
    ["M5", 82.620, 52.300],
    ["M5", 82.620, 62.300],
    ["M5", 84.780, 2.300],
    ["M5", 84.780, 12.300],
    ["M5", 84.780, 22.300],
    ["M5", 84.780, 32.300],
    ["M5", 84.780, 42.300],
    ["M5", 84.780, 52.300],
    ["M5", 84.780, 62.300],
    ["M5", 86.940, 2.300],
    ["M5", 86.940, 12.300],
    ["M5", 86.940, 22.300],
    ["M5", 86.940, 32.300],
    ["M5", 86.940, 42.300],
    ["M5", 86.940, 52.300],
    ["M5", 86.940, 62.300],
    ["M5", 89.100, 2.300],
    ["M5", 89.100, 12.300],
    ["M5", 89.100, 22.300],
    ["M5", 89.100, 32.300],
    ["M5", 89.100, 42.300],
    ["M5", 89.100, 52.300],
    ["M5", 89.100, 62.300],
    ["M5", 91.260, 2.300],
    ["M5", 91.260, 12.300],
    ["M5", 91.260, 22.300],
    ["M5", 91.260, 32.300],
    ["M5", 91.260, 42.300],
    ["M5", 91.260, 52.300],
    ["M5", 91.260, 62.300],
    ["M5", 93.420, 2.300],
    ["M5", 93.420, 12.300],
    ["M5", 93.420, 22.300],
    ["M5", 93.420, 32.300],
    ["M5", 93.420, 42.300],
    ["M5", 93.420, 52.300],
    ["M5", 93.420, 62.300],
    ["M5", 95.580, 2.300],
    ["M5", 95.580, 12.300],
    ["M5", 95.580, 22.300],
    ["M5", 95.580, 32.300],
    ["M5", 95.580, 42.300],
    ["M5", 95.580, 52.300],
    ["M5", 95.580, 62.300],
    ["M5", 97.740, 2.300],
    ["M5", 97.740, 12.300],
    ["M5", 97.740, 22.300],
    ["M5", 97.740, 32.300],
    ["M5", 97.740, 42.300],
    ["M5", 97.740, 52.300],
    ["M5", 97.740, 62.300],
    ["M5", 99.900, 2.300],
    ["M5", 99.900, 12.300],
    ["M5", 99.900, 22.300],
    ["M5", 99.900, 32.300],
    ["M5", 99.900, 42.300],
    ["M5", 99.900, 52.300],
    ["M5", 99.900, 62.300],
    ["M5", 102.060, 2.300],
    ["M5", 102.060, 12.300],
    ["M5", 102.060, 22.300],
    ["M5", 102.060, 32.300],
    ["M5", 102.060, 42.300],
    ["M5", 102.060, 52.300],
    ["M5", 102.060, 62.300],
    ["M5", 104.220, 2.300],
    ["M5", 104.220, 12.300],
    ["M5", 104.220, 22.300],
    ["M5", 104.220, 32.300],
    ["M5", 104.220, 42.300],
    ["M5", 104.220, 52.300],
    ["M5", 104.220, 62.300],
    ["M5", 106.380, 2.300],
    ["M5", 106.380, 12.300],
    ["M5", 106.380, 22.300],
    ["M5", 106.380, 32.300],
    ["M5", 106.380, 42.300],
    ["M5", 106.380, 52.300],
    ["M5", 106.380, 62.300],
    ["M5", 108.540, 2.300],
    ["M5", 108.540, 12.300],
    ["M5", 108.540, 22.300],
    ["M5", 108.540, 32.300],
    ["M5", 108.540, 42.300],
    ["M5", 108.540, 52.300],
    ["M5", 108.540, 62.300],
    ["M5", 110.700, 2.300],
    ["M5", 110.700, 12.300],
    ["M5", 110.700, 22.300],
    ["M5", 110.700, 32.300],
    ["M5", 110.700, 42.300],
    ["M5", 110.700, 52.300],
    ["M5", 110.700, 62.300],
    ["M5", 112.860, 2.300],
    ["M5", 112.860, 12.300],
    ["M5", 112.860, 22.300],
    ["M5", 112.860, 32.300],
    ["M5", 112.860, 42.300],
    ["M5", 112.860, 52.300],
    ["M5", 112.860, 62.300],
    ["M5", 115.020, 2.300],
    ["M5", 115.020, 12.300],
    ["M5", 115.020, 22.300],
    ["M5", 115.020, 32.300],
    ["M5", 115.020, 42.300],
    ["M5", 115.020, 52.300],
    ["M5", 115.020, 62.300],
    ["M5", 117.180, 2.300],
    ["M5", 117.180, 12.300],
    ["M5", 117.180, 22.300],
    ["M5", 117.180, 32.300],
    ["M5", 117.180, 42.300],
    ["M5", 117.180, 52.300],
    ["M5", 117.180, 62.300],
    ["M5", 119.340, 2.300],
    ["M5", 119.340, 12.300],
    ["M5", 119.340, 22.300],
    ["M5", 119.340, 32.300],
    ["M5", 119.340, 42.300],
    ["M5", 119.340, 52.300],
    ["M5", 119.340, 62.300],
    ["M5", 121.500, 2.300],
    ["M5", 121.500, 12.300],
    ["M5", 121.500, 22.300],
    ["M5", 121.500, 32.300],
    ["M5", 121.500, 42.300],
    ["M5", 121.500, 52.300],
    ["M5", 121.500, 62.300],
    ["M5", 123.660, 2.300],
    ["M5", 123.660, 12.300],
    ["M5", 123.660, 22.300],
    ["M5", 123.660, 32.300],
    ["M5", 123.660, 42.300],
    ["M5", 123.660, 52.300],
    ["M5", 123.660, 62.300],
    ["M5", 125.820, 2.300],
    ["M5", 125.820, 12.300],
    ["M5", 125.820, 22.300],
    ["M5", 125.820, 32.300],
    ["M5", 125.820, 42.300],
    ["M5", 125.820, 52.300],
    ["M5", 125.820, 62.300],
]
# END OF POWER SOURCES
