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
    ["M5", 3.780, 5.140],
    ["M5", 3.780, 15.140],
    ["M5", 3.780, 25.140],
    ["M5", 3.780, 35.140],
    ["M5", 3.780, 45.140],
    ["M5", 3.780, 55.140],
    ["M5", 3.780, 65.140],
    ["M5", 5.940, 5.140],
    ["M5", 5.940, 15.140],
    ["M5", 5.940, 25.140],
    ["M5", 5.940, 35.140],
    ["M5", 5.940, 45.140],
    ["M5", 5.940, 55.140],
    ["M5", 5.940, 65.140],
    ["M5", 8.100, 5.140],
    ["M5", 8.100, 15.140],
    ["M5", 8.100, 25.140],
    ["M5", 8.100, 35.140],
    ["M5", 8.100, 45.140],
    ["M5", 8.100, 55.140],
    ["M5", 8.100, 65.140],
    ["M5", 10.260, 5.140],
    ["M5", 10.260, 15.140],
    ["M5", 10.260, 25.140],
    ["M5", 10.260, 35.140],
    ["M5", 10.260, 45.140],
    ["M5", 10.260, 55.140],
    ["M5", 10.260, 65.140],
    ["M5", 12.420, 5.140],
    ["M5", 12.420, 15.140],
    ["M5", 12.420, 25.140],
    ["M5", 12.420, 35.140],
    ["M5", 12.420, 45.140],
    ["M5", 12.420, 55.140],
    ["M5", 12.420, 65.140],
    ["M5", 14.580, 5.140],
    ["M5", 14.580, 15.140],
    ["M5", 14.580, 25.140],
    ["M5", 14.580, 35.140],
    ["M5", 14.580, 45.140],
    ["M5", 14.580, 55.140],
    ["M5", 14.580, 65.140],
    ["M5", 16.740, 5.140],
    ["M5", 16.740, 15.140],
    ["M5", 16.740, 25.140],
    ["M5", 16.740, 35.140],
    ["M5", 16.740, 45.140],
    ["M5", 16.740, 55.140],
    ["M5", 16.740, 65.140],
    ["M5", 18.900, 5.140],
    ["M5", 18.900, 15.140],
    ["M5", 18.900, 25.140],
    ["M5", 18.900, 35.140],
    ["M5", 18.900, 45.140],
    ["M5", 18.900, 55.140],
    ["M5", 18.900, 65.140],
    ["M5", 21.060, 5.140],
    ["M5", 21.060, 15.140],
    ["M5", 21.060, 25.140],
    ["M5", 21.060, 35.140],
    ["M5", 21.060, 45.140],
    ["M5", 21.060, 55.140],
    ["M5", 21.060, 65.140],
    ["M5", 23.220, 5.140],
    ["M5", 23.220, 15.140],
    ["M5", 23.220, 25.140],
    ["M5", 23.220, 35.140],
    ["M5", 23.220, 45.140],
    ["M5", 23.220, 55.140],
    ["M5", 23.220, 65.140],
    ["M5", 25.380, 5.140],
    ["M5", 25.380, 15.140],
    ["M5", 25.380, 25.140],
    ["M5", 25.380, 35.140],
    ["M5", 25.380, 45.140],
    ["M5", 25.380, 55.140],
    ["M5", 25.380, 65.140],
    ["M5", 27.540, 5.140],
    ["M5", 27.540, 15.140],
    ["M5", 27.540, 25.140],
    ["M5", 27.540, 35.140],
    ["M5", 27.540, 45.140],
    ["M5", 27.540, 55.140],
    ["M5", 27.540, 65.140],
    ["M5", 29.700, 5.140],
    ["M5", 29.700, 15.140],
    ["M5", 29.700, 25.140],
    ["M5", 29.700, 35.140],
    ["M5", 29.700, 45.140],
    ["M5", 29.700, 55.140],
    ["M5", 29.700, 65.140],
    ["M5", 31.860, 5.140],
    ["M5", 31.860, 15.140],
    ["M5", 31.860, 25.140],
    ["M5", 31.860, 35.140],
    ["M5", 31.860, 45.140],
    ["M5", 31.860, 55.140],
    ["M5", 31.860, 65.140],
    ["M5", 34.020, 5.140],
    ["M5", 34.020, 15.140],
    ["M5", 34.020, 25.140],
    ["M5", 34.020, 35.140],
    ["M5", 34.020, 45.140],
    ["M5", 34.020, 55.140],
    ["M5", 34.020, 65.140],
    ["M5", 36.180, 5.140],
    ["M5", 36.180, 15.140],
    ["M5", 36.180, 25.140],
    ["M5", 36.180, 35.140],
    ["M5", 36.180, 45.140],
    ["M5", 36.180, 55.140],
    ["M5", 36.180, 65.140],
    ["M5", 38.340, 5.140],
    ["M5", 38.340, 15.140],
    ["M5", 38.340, 25.140],
    ["M5", 38.340, 35.140],
    ["M5", 38.340, 45.140],
    ["M5", 38.340, 55.140],
    ["M5", 38.340, 65.140],
    ["M5", 40.500, 5.140],
    ["M5", 40.500, 15.140],
    ["M5", 40.500, 25.140],
    ["M5", 40.500, 35.140],
    ["M5", 40.500, 45.140],
    ["M5", 40.500, 55.140],
    ["M5", 40.500, 65.140],
    ["M5", 42.660, 5.140],
    ["M5", 42.660, 15.140],
    ["M5", 42.660, 25.140],
    ["M5", 42.660, 35.140],
    ["M5", 42.660, 45.140],
    ["M5", 42.660, 55.140],
    ["M5", 42.660, 65.140],
    ["M5", 44.820, 5.140],
    ["M5", 44.820, 15.140],
    ["M5", 44.820, 25.140],
    ["M5", 44.820, 35.140],
    ["M5", 44.820, 45.140],
    ["M5", 44.820, 55.140],
    ["M5", 44.820, 65.140],
    ["M5", 46.980, 5.140],
    ["M5", 46.980, 15.140],
    ["M5", 46.980, 25.140],
    ["M5", 46.980, 35.140],
    ["M5", 46.980, 45.140],
    ["M5", 46.980, 55.140],
    ["M5", 46.980, 65.140],
    ["M5", 49.140, 5.140],
    ["M5", 49.140, 15.140],
    ["M5", 49.140, 25.140],
    ["M5", 49.140, 35.140],
    ["M5", 49.140, 45.140],
    ["M5", 49.140, 55.140],
    ["M5", 49.140, 65.140],
    ["M5", 51.300, 5.140],
    ["M5", 51.300, 15.140],
    ["M5", 51.300, 25.140],
    ["M5", 51.300, 35.140],
    ["M5", 51.300, 45.140],
    ["M5", 51.300, 55.140],
    ["M5", 51.300, 65.140],
    ["M5", 53.460, 5.140],
    ["M5", 53.460, 15.140],
    ["M5", 53.460, 25.140],
    ["M5", 53.460, 35.140],
    ["M5", 53.460, 45.140],
    ["M5", 53.460, 55.140],
    ["M5", 53.460, 65.140],
    ["M5", 55.620, 5.140],
    ["M5", 55.620, 15.140],
    ["M5", 55.620, 25.140],
    ["M5", 55.620, 35.140],
    ["M5", 55.620, 45.140],
    ["M5", 55.620, 55.140],
    ["M5", 55.620, 65.140],
    ["M5", 57.780, 5.140],
    ["M5", 57.780, 15.140],
    ["M5", 57.780, 25.140],
    ["M5", 57.780, 35.140],
    ["M5", 57.780, 45.140],
    ["M5", 57.780, 55.140],
    ["M5", 57.780, 65.140],
    ["M5", 59.940, 5.140],
    ["M5", 59.940, 15.140],
    ["M5", 59.940, 25.140],
    ["M5", 59.940, 35.140],
    ["M5", 59.940, 45.140],
    ["M5", 59.940, 55.140],
    ["M5", 59.940, 65.140],
    ["M5", 62.100, 5.140],
    ["M5", 62.100, 15.140],
    ["M5", 62.100, 25.140],
    ["M5", 62.100, 35.140],
    ["M5", 62.100, 45.140],
    ["M5", 62.100, 55.140],
    ["M5", 62.100, 65.140],
    ["M5", 64.260, 5.140],
    ["M5", 64.260, 15.140],
    ["M5", 64.260, 25.140],
    ["M5", 64.260, 35.140],
    ["M5", 64.260, 45.140],
    ["M5", 64.260, 55.140],
    ["M5", 64.260, 65.140],
    ["M5", 66.420, 5.140],
    ["M5", 66.420, 15.140],
    ["M5", 66.420, 25.140],
    ["M5", 66.420, 35.140],
    ["M5", 66.420, 45.140],
    ["M5", 66.420, 55.140],
    ["M5", 66.420, 65.140],
    ["M5", 68.580, 5.140],
    ["M5", 68.580, 15.140],
    ["M5", 68.580, 25.140],
    ["M5", 68.580, 35.140],
    ["M5", 68.580, 45.140],
    ["M5", 68.580, 55.140],
    ["M5", 68.580, 65.140],
    ["M5", 70.740, 5.140],
    ["M5", 70.740, 15.140],
    ["M5", 70.740, 25.140],
    ["M5", 70.740, 35.140],
    ["M5", 70.740, 45.140],
    ["M5", 70.740, 55.140],
    ["M5", 70.740, 65.140],
    ["M5", 72.900, 5.140],
    ["M5", 72.900, 15.140],
    ["M5", 72.900, 25.140],
    ["M5", 72.900, 35.140],
    ["M5", 72.900, 45.140],
    ["M5", 72.900, 55.140],
    ["M5", 72.900, 65.140],
    ["M5", 75.060, 5.140],
    ["M5", 75.060, 15.140],
    ["M5", 75.060, 25.140],
    ["M5", 75.060, 35.140],
    ["M5", 75.060, 45.140],
    ["M5", 75.060, 55.140],
    ["M5", 75.060, 65.140],
    ["M5", 77.220, 5.140],
    ["M5", 77.220, 15.140],
    ["M5", 77.220, 25.140],
    ["M5", 77.220, 35.140],
    ["M5", 77.220, 45.140],
    ["M5", 77.220, 55.140],
    ["M5", 77.220, 65.140],
    ["M5", 79.380, 5.140],
    ["M5", 79.380, 15.140],
    ["M5", 79.380, 25.140],
    ["M5", 79.380, 35.140],
    ["M5", 79.380, 45.140],
    ["M5", 79.380, 55.140],
    ["M5", 79.380, 65.140],
    ["M5", 81.540, 5.140],
    ["M5", 81.540, 15.140],
    ["M5", 81.540, 25.140],
    ["M5", 81.540, 35.140],
    ["M5", 81.540, 45.140],
    ["M5", 81.540, 55.140],
    ["M5", 81.540, 65.140],
    ["M5", 83.700, 5.140],
    ["M5", 83.700, 15.140],
    ["M5", 83.700, 25.140],
    ["M5", 83.700, 35.140],
    ["M5", 83.700, 45.140],
    ["M5", 83.700, 55.140],
    ["M5", 83.700, 65.140],
    ["M5", 85.860, 5.140],
    ["M5", 85.860, 15.140],
    ["M5", 85.860, 25.140],
    ["M5", 85.860, 35.140],
    ["M5", 85.860, 45.140],
    ["M5", 85.860, 55.140],
    ["M5", 85.860, 65.140],
    ["M5", 88.020, 5.140],
    ["M5", 88.020, 15.140],
    ["M5", 88.020, 25.140],
    ["M5", 88.020, 35.140],
    ["M5", 88.020, 45.140],
    ["M5", 88.020, 55.140],
    ["M5", 88.020, 65.140],
    ["M5", 90.180, 5.140],
    ["M5", 90.180, 15.140],
    ["M5", 90.180, 25.140],
    ["M5", 90.180, 35.140],
    ["M5", 90.180, 45.140],
    ["M5", 90.180, 55.140],
    ["M5", 90.180, 65.140],
    ["M5", 92.340, 5.140],
    ["M5", 92.340, 15.140],
    ["M5", 92.340, 25.140],
    ["M5", 92.340, 35.140],
    ["M5", 92.340, 45.140],
    ["M5", 92.340, 55.140],
    ["M5", 92.340, 65.140],
    ["M5", 94.500, 5.140],
    ["M5", 94.500, 15.140],
    ["M5", 94.500, 25.140],
    ["M5", 94.500, 35.140],
    ["M5", 94.500, 45.140],
    ["M5", 94.500, 55.140],
    ["M5", 94.500, 65.140],
    ["M5", 96.660, 5.140],
    ["M5", 96.660, 15.140],
    ["M5", 96.660, 25.140],
    ["M5", 96.660, 35.140],
    ["M5", 96.660, 45.140],
    ["M5", 96.660, 55.140],
    ["M5", 96.660, 65.140],
    ["M5", 98.820, 5.140],
    ["M5", 98.820, 15.140],
    ["M5", 98.820, 25.140],
    ["M5", 98.820, 35.140],
    ["M5", 98.820, 45.140],
    ["M5", 98.820, 55.140],
    ["M5", 98.820, 65.140],
    ["M5", 100.980, 5.140],
    ["M5", 100.980, 15.140],
    ["M5", 100.980, 25.140],
    ["M5", 100.980, 35.140],
    ["M5", 100.980, 45.140],
    ["M5", 100.980, 55.140],
    ["M5", 100.980, 65.140],
    ["M5", 103.140, 5.140],
    ["M5", 103.140, 15.140],
    ["M5", 103.140, 25.140],
    ["M5", 103.140, 35.140],
    ["M5", 103.140, 45.140],
    ["M5", 103.140, 55.140],
    ["M5", 103.140, 65.140],
    ["M5", 105.300, 5.140],
    ["M5", 105.300, 15.140],
    ["M5", 105.300, 25.140],
    ["M5", 105.300, 35.140],
    ["M5", 105.300, 45.140],
    ["M5", 105.300, 55.140],
    ["M5", 105.300, 65.140],
    ["M5", 107.460, 5.140],
    ["M5", 107.460, 15.140],
    ["M5", 107.460, 25.140],
    ["M5", 107.460, 35.140],
    ["M5", 107.460, 45.140],
    ["M5", 107.460, 55.140],
    ["M5", 107.460, 65.140],
    ["M5", 109.620, 5.140],
    ["M5", 109.620, 15.140],
    ["M5", 109.620, 25.140],
    ["M5", 109.620, 35.140],
    ["M5", 109.620, 45.140],
    ["M5", 109.620, 55.140],
    ["M5", 109.620, 65.140],
    ["M5", 111.780, 5.140],
    ["M5", 111.780, 15.140],
    ["M5", 111.780, 25.140],
    ["M5", 111.780, 35.140],
    ["M5", 111.780, 45.140],
    ["M5", 111.780, 55.140],
    ["M5", 111.780, 65.140],
    ["M5", 113.940, 5.140],
    ["M5", 113.940, 15.140],
    ["M5", 113.940, 25.140],
    ["M5", 113.940, 35.140],
    ["M5", 113.940, 45.140],
    ["M5", 113.940, 55.140],
    ["M5", 113.940, 65.140],
    ["M5", 116.100, 5.140],
    ["M5", 116.100, 15.140],
    ["M5", 116.100, 25.140],
    ["M5", 116.100, 35.140],
    ["M5", 116.100, 45.140],
    ["M5", 116.100, 55.140],
    ["M5", 116.100, 65.140],
    ["M5", 118.260, 5.140],
    ["M5", 118.260, 15.140],
    ["M5", 118.260, 25.140],
    ["M5", 118.260, 35.140],
    ["M5", 118.260, 45.140],
    ["M5", 118.260, 55.140],
    ["M5", 118.260, 65.140],
    ["M5", 120.420, 5.140],
    ["M5", 120.420, 15.140],
    ["M5", 120.420, 25.140],
    ["M5", 120.420, 35.140],
    ["M5", 120.420, 45.140],
    ["M5", 120.420, 55.140],
    ["M5", 120.420, 65.140],
    ["M5", 122.580, 5.140],
    ["M5", 122.580, 15.140],
    ["M5", 122.580, 25.140],
    ["M5", 122.580, 35.140],
    ["M5", 122.580, 45.140],
    ["M5", 122.580, 55.140],
    ["M5", 122.580, 65.140],
    ["M5", 124.740, 5.140],
    ["M5", 124.740, 15.140],
    ["M5", 124.740, 25.140],
    ["M5", 124.740, 35.140],
    ["M5", 124.740, 45.140],
    ["M5", 124.740, 55.140],
    ["M5", 124.740, 65.140],
    ["M5", 126.900, 5.140],
    ["M5", 126.900, 15.140],
    ["M5", 126.900, 25.140],
    ["M5", 126.900, 35.140],
    ["M5", 126.900, 45.140],
    ["M5", 126.900, 55.140],
    ["M5", 126.900, 65.140],
]
sources.VSS = [
    ["M5", 2.700, 10.140],
    ["M5", 2.700, 20.140],
    ["M5", 2.700, 30.140],
    ["M5", 2.700, 40.140],
    ["M5", 2.700, 50.140],
    ["M5", 2.700, 60.140],
    ["M5", 4.860, 10.140],
    ["M5", 4.860, 20.140],
    ["M5", 4.860, 30.140],
    ["M5", 4.860, 40.140],
    ["M5", 4.860, 50.140],
    ["M5", 4.860, 60.140],
    ["M5", 7.020, 10.140],
    ["M5", 7.020, 20.140],
    ["M5", 7.020, 30.140],
    ["M5", 7.020, 40.140],
    ["M5", 7.020, 50.140],
    ["M5", 7.020, 60.140],
    ["M5", 9.180, 10.140],
    ["M5", 9.180, 20.140],
    ["M5", 9.180, 30.140],
    ["M5", 9.180, 40.140],
    ["M5", 9.180, 50.140],
    ["M5", 9.180, 60.140],
    ["M5", 11.340, 10.140],
    ["M5", 11.340, 20.140],
    ["M5", 11.340, 30.140],
    ["M5", 11.340, 40.140],
    ["M5", 11.340, 50.140],
    ["M5", 11.340, 60.140],
    ["M5", 13.500, 10.140],
    ["M5", 13.500, 20.140],
    ["M5", 13.500, 30.140],
    ["M5", 13.500, 40.140],
    ["M5", 13.500, 50.140],
    ["M5", 13.500, 60.140],
    ["M5", 15.660, 10.140],
    ["M5", 15.660, 20.140],
    ["M5", 15.660, 30.140],
    ["M5", 15.660, 40.140],
    ["M5", 15.660, 50.140],
    ["M5", 15.660, 60.140],
    ["M5", 17.820, 10.140],
    ["M5", 17.820, 20.140],
    ["M5", 17.820, 30.140],
    ["M5", 17.820, 40.140],
    ["M5", 17.820, 50.140],
    ["M5", 17.820, 60.140],
    ["M5", 19.980, 10.140],
    ["M5", 19.980, 20.140],
    ["M5", 19.980, 30.140],
    ["M5", 19.980, 40.140],
    ["M5", 19.980, 50.140],
    ["M5", 19.980, 60.140],
    ["M5", 22.140, 10.140],
    ["M5", 22.140, 20.140],
    ["M5", 22.140, 30.140],
    ["M5", 22.140, 40.140],
    ["M5", 22.140, 50.140],
    ["M5", 22.140, 60.140],
    ["M5", 24.300, 10.140],
    ["M5", 24.300, 20.140],
    ["M5", 24.300, 30.140],
    ["M5", 24.300, 40.140],
    ["M5", 24.300, 50.140],
    ["M5", 24.300, 60.140],
    ["M5", 26.460, 10.140],
    ["M5", 26.460, 20.140],
    ["M5", 26.460, 30.140],
    ["M5", 26.460, 40.140],
    ["M5", 26.460, 50.140],
    ["M5", 26.460, 60.140],
    ["M5", 28.620, 10.140],
    ["M5", 28.620, 20.140],
    ["M5", 28.620, 30.140],
    ["M5", 28.620, 40.140],
    ["M5", 28.620, 50.140],
    ["M5", 28.620, 60.140],
    ["M5", 30.780, 10.140],
    ["M5", 30.780, 20.140],
    ["M5", 30.780, 30.140],
    ["M5", 30.780, 40.140],
    ["M5", 30.780, 50.140],
    ["M5", 30.780, 60.140],
    ["M5", 32.940, 10.140],
    ["M5", 32.940, 20.140],
    ["M5", 32.940, 30.140],
    ["M5", 32.940, 40.140],
    ["M5", 32.940, 50.140],
    ["M5", 32.940, 60.140],
    ["M5", 35.100, 10.140],
    ["M5", 35.100, 20.140],
    ["M5", 35.100, 30.140],
    ["M5", 35.100, 40.140],
    ["M5", 35.100, 50.140],
    ["M5", 35.100, 60.140],
    ["M5", 37.260, 10.140],
    ["M5", 37.260, 20.140],
    ["M5", 37.260, 30.140],
    ["M5", 37.260, 40.140],
    ["M5", 37.260, 50.140],
    ["M5", 37.260, 60.140],
    ["M5", 39.420, 10.140],
    ["M5", 39.420, 20.140],
    ["M5", 39.420, 30.140],
    ["M5", 39.420, 40.140],
    ["M5", 39.420, 50.140],
    ["M5", 39.420, 60.140],
    ["M5", 41.580, 10.140],
    ["M5", 41.580, 20.140],
    ["M5", 41.580, 30.140],
    ["M5", 41.580, 40.140],
    ["M5", 41.580, 50.140],
    ["M5", 41.580, 60.140],
    ["M5", 43.740, 10.140],
    ["M5", 43.740, 20.140],
    ["M5", 43.740, 30.140],
    ["M5", 43.740, 40.140],
    ["M5", 43.740, 50.140],
    ["M5", 43.740, 60.140],
    ["M5", 45.900, 10.140],
    ["M5", 45.900, 20.140],
    ["M5", 45.900, 30.140],
    ["M5", 45.900, 40.140],
    ["M5", 45.900, 50.140],
    ["M5", 45.900, 60.140],
    ["M5", 48.060, 10.140],
    ["M5", 48.060, 20.140],
    ["M5", 48.060, 30.140],
    ["M5", 48.060, 40.140],
    ["M5", 48.060, 50.140],
    ["M5", 48.060, 60.140],
    ["M5", 50.220, 10.140],
    ["M5", 50.220, 20.140],
    ["M5", 50.220, 30.140],
    ["M5", 50.220, 40.140],
    ["M5", 50.220, 50.140],
    ["M5", 50.220, 60.140],
    ["M5", 52.380, 10.140],
    ["M5", 52.380, 20.140],
    ["M5", 52.380, 30.140],
    ["M5", 52.380, 40.140],
    ["M5", 52.380, 50.140],
    ["M5", 52.380, 60.140],
    ["M5", 54.540, 10.140],
    ["M5", 54.540, 20.140],
    ["M5", 54.540, 30.140],
    ["M5", 54.540, 40.140],
    ["M5", 54.540, 50.140],
    ["M5", 54.540, 60.140],
    ["M5", 56.700, 10.140],
    ["M5", 56.700, 20.140],
    ["M5", 56.700, 30.140],
    ["M5", 56.700, 40.140],
    ["M5", 56.700, 50.140],
    ["M5", 56.700, 60.140],
    ["M5", 58.860, 10.140],
    ["M5", 58.860, 20.140],
    ["M5", 58.860, 30.140],
    ["M5", 58.860, 40.140],
    ["M5", 58.860, 50.140],
    ["M5", 58.860, 60.140],
    ["M5", 61.020, 10.140],
    ["M5", 61.020, 20.140],
    ["M5", 61.020, 30.140],
    ["M5", 61.020, 40.140],
    ["M5", 61.020, 50.140],
    ["M5", 61.020, 60.140],
    ["M5", 63.180, 10.140],
    ["M5", 63.180, 20.140],
    ["M5", 63.180, 30.140],
    ["M5", 63.180, 40.140],
    ["M5", 63.180, 50.140],
    ["M5", 63.180, 60.140],
    ["M5", 65.340, 10.140],
    ["M5", 65.340, 20.140],
    ["M5", 65.340, 30.140],
    ["M5", 65.340, 40.140],
    ["M5", 65.340, 50.140],
    ["M5", 65.340, 60.140],
    ["M5", 67.500, 10.140],
    ["M5", 67.500, 20.140],
    ["M5", 67.500, 30.140],
    ["M5", 67.500, 40.140],
    ["M5", 67.500, 50.140],
    ["M5", 67.500, 60.140],
    ["M5", 69.660, 10.140],
    ["M5", 69.660, 20.140],
    ["M5", 69.660, 30.140],
    ["M5", 69.660, 40.140],
    ["M5", 69.660, 50.140],
    ["M5", 69.660, 60.140],
    ["M5", 71.820, 10.140],
    ["M5", 71.820, 20.140],
    ["M5", 71.820, 30.140],
    ["M5", 71.820, 40.140],
    ["M5", 71.820, 50.140],
    ["M5", 71.820, 60.140],
    ["M5", 73.980, 10.140],
    ["M5", 73.980, 20.140],
    ["M5", 73.980, 30.140],
    ["M5", 73.980, 40.140],
    ["M5", 73.980, 50.140],
    ["M5", 73.980, 60.140],
    ["M5", 76.140, 10.140],
    ["M5", 76.140, 20.140],
    ["M5", 76.140, 30.140],
    ["M5", 76.140, 40.140],
    ["M5", 76.140, 50.140],
    ["M5", 76.140, 60.140],
    ["M5", 78.300, 10.140],
    ["M5", 78.300, 20.140],
    ["M5", 78.300, 30.140],
    ["M5", 78.300, 40.140],
    ["M5", 78.300, 50.140],
    ["M5", 78.300, 60.140],
    ["M5", 80.460, 10.140],
    ["M5", 80.460, 20.140],
    ["M5", 80.460, 30.140],
    ["M5", 80.460, 40.140],
    ["M5", 80.460, 50.140],
    ["M5", 80.460, 60.140],
    ["M5", 82.620, 10.140],
    ["M5", 82.620, 20.140],
    ["M5", 82.620, 30.140],
    ["M5", 82.620, 40.140],
    ["M5", 82.620, 50.140],
    ["M5", 82.620, 60.140],
    ["M5", 84.780, 10.140],
    ["M5", 84.780, 20.140],
    ["M5", 84.780, 30.140],
    ["M5", 84.780, 40.140],
    ["M5", 84.780, 50.140],
    ["M5", 84.780, 60.140],
    ["M5", 86.940, 10.140],
    ["M5", 86.940, 20.140],
    ["M5", 86.940, 30.140],
    ["M5", 86.940, 40.140],
    ["M5", 86.940, 50.140],
    ["M5", 86.940, 60.140],
    ["M5", 89.100, 10.140],
    ["M5", 89.100, 20.140],
    ["M5", 89.100, 30.140],
    ["M5", 89.100, 40.140],
    ["M5", 89.100, 50.140],
    ["M5", 89.100, 60.140],
    ["M5", 91.260, 10.140],
    ["M5", 91.260, 20.140],
    ["M5", 91.260, 30.140],
    ["M5", 91.260, 40.140],
    ["M5", 91.260, 50.140],
    ["M5", 91.260, 60.140],
    ["M5", 93.420, 10.140],
    ["M5", 93.420, 20.140],
    ["M5", 93.420, 30.140],
    ["M5", 93.420, 40.140],
    ["M5", 93.420, 50.140],
    ["M5", 93.420, 60.140],
    ["M5", 95.580, 10.140],
    ["M5", 95.580, 20.140],
    ["M5", 95.580, 30.140],
    ["M5", 95.580, 40.140],
    ["M5", 95.580, 50.140],
    ["M5", 95.580, 60.140],
    ["M5", 97.740, 10.140],
    ["M5", 97.740, 20.140],
    ["M5", 97.740, 30.140],
    ["M5", 97.740, 40.140],
    ["M5", 97.740, 50.140],
    ["M5", 97.740, 60.140],
    ["M5", 99.900, 10.140],
    ["M5", 99.900, 20.140],
    ["M5", 99.900, 30.140],
    ["M5", 99.900, 40.140],
    ["M5", 99.900, 50.140],
    ["M5", 99.900, 60.140],
    ["M5", 102.060, 10.140],
    ["M5", 102.060, 20.140],
    ["M5", 102.060, 30.140],
    ["M5", 102.060, 40.140],
    ["M5", 102.060, 50.140],
    ["M5", 102.060, 60.140],
    ["M5", 104.220, 10.140],
    ["M5", 104.220, 20.140],
    ["M5", 104.220, 30.140],
    ["M5", 104.220, 40.140],
    ["M5", 104.220, 50.140],
    ["M5", 104.220, 60.140],
    ["M5", 106.380, 10.140],
    ["M5", 106.380, 20.140],
    ["M5", 106.380, 30.140],
    ["M5", 106.380, 40.140],
    ["M5", 106.380, 50.140],
    ["M5", 106.380, 60.140],
    ["M5", 108.540, 10.140],
    ["M5", 108.540, 20.140],
    ["M5", 108.540, 30.140],
    ["M5", 108.540, 40.140],
    ["M5", 108.540, 50.140],
    ["M5", 108.540, 60.140],
    ["M5", 110.700, 10.140],
    ["M5", 110.700, 20.140],
    ["M5", 110.700, 30.140],
    ["M5", 110.700, 40.140],
    ["M5", 110.700, 50.140],
    ["M5", 110.700, 60.140],
    ["M5", 112.860, 10.140],
    ["M5", 112.860, 20.140],
    ["M5", 112.860, 30.140],
    ["M5", 112.860, 40.140],
    ["M5", 112.860, 50.140],
    ["M5", 112.860, 60.140],
    ["M5", 115.020, 10.140],
    ["M5", 115.020, 20.140],
    ["M5", 115.020, 30.140],
    ["M5", 115.020, 40.140],
    ["M5", 115.020, 50.140],
    ["M5", 115.020, 60.140],
    ["M5", 117.180, 10.140],
    ["M5", 117.180, 20.140],
    ["M5", 117.180, 30.140],
    ["M5", 117.180, 40.140],
    ["M5", 117.180, 50.140],
    ["M5", 117.180, 60.140],
    ["M5", 119.340, 10.140],
    ["M5", 119.340, 20.140],
    ["M5", 119.340, 30.140],
    ["M5", 119.340, 40.140],
    ["M5", 119.340, 50.140],
    ["M5", 119.340, 60.140],
    ["M5", 121.500, 10.140],
    ["M5", 121.500, 20.140],
    ["M5", 121.500, 30.140],
    ["M5", 121.500, 40.140],
    ["M5", 121.500, 50.140],
    ["M5", 121.500, 60.140],
    ["M5", 123.660, 10.140],
    ["M5", 123.660, 20.140],
    ["M5", 123.660, 30.140],
    ["M5", 123.660, 40.140],
    ["M5", 123.660, 50.140],
    ["M5", 123.660, 60.140],
    ["M5", 125.820, 10.140],
    ["M5", 125.820, 20.140],
    ["M5", 125.820, 30.140],
    ["M5", 125.820, 40.140],
    ["M5", 125.820, 50.140],
    ["M5", 125.820, 60.140],
    ["M5", 127.980, 10.140],
    ["M5", 127.980, 20.140],
    ["M5", 127.980, 30.140],
    ["M5", 127.980, 40.140],
    ["M5", 127.980, 50.140],
    ["M5", 127.980, 60.140],
]
# END OF POWER SOURCES
