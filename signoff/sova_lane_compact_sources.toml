# POWER SOURCES (written by flow/sova_lane/ir_sources.py from the top's and the partition's DEF)
# fed as u_lane0, placed R0 at (6.480, 62.640): the same points as u_lane0, u_lane1
[power]
sources.VDD = [
    ["M5", 3.780, 5.440],
    ["M5", 3.780, 9.440],
    ["M5", 3.780, 13.440],
    ["M5", 3.780, 17.440],
    ["M5", 3.780, 21.440],
    ["M5", 3.780, 25.440],
    ["M5", 3.780, 29.440],
    ["M5", 3.780, 33.440],
    ["M5", 3.780, 37.440],
    ["M5", 3.780, 41.440],
    ["M5", 3.780, 45.440],
    ["M5", 3.780, 49.440],
    ["M5", 3.780, 53.440],
    ["M5", 5.940, 5.440],
    ["M5", 5.940, 9.440],
    ["M5", 5.940, 13.440],
    ["M5", 5.940, 17.440],
    ["M5", 5.940, 21.440],
    ["M5", 5.940, 25.440],
    ["M5", 5.940, 29.440],
    ["M5", 5.940, 33.440],
    ["M5", 5.940, 37.440],
    ["M5", 5.940, 41.440],
    ["M5", 5.940, 45.440],
    ["M5", 5.940, 49.440],
    ["M5", 5.940, 53.440],
    ["M5", 8.100, 5.440],
    ["M5", 8.100, 9.440],
    ["M5", 8.100, 13.440],
    ["M5", 8.100, 17.440],
    ["M5", 8.100, 21.440],
    ["M5", 8.100, 25.440],
    ["M5", 8.100, 29.440],
    ["M5", 8.100, 33.440],
    ["M5", 8.100, 37.440],
    ["M5", 8.100, 41.440],
    ["M5", 8.100, 45.440],
    ["M5", 8.100, 49.440],
    ["M5", 8.100, 53.440],
    ["M5", 10.260, 5.440],
    ["M5", 10.260, 9.440],
    ["M5", 10.260, 13.440],
    ["M5", 10.260, 17.440],
    ["M5", 10.260, 21.440],
    ["M5", 10.260, 25.440],
    ["M5", 10.260, 29.440],
    ["M5", 10.260, 33.440],
    ["M5", 10.260, 37.440],
    ["M5", 10.260, 41.440],
    ["M5", 10.260, 45.440],
    ["M5", 10.260, 49.440],
    ["M5", 10.260, 53.440],
    ["M5", 12.420, 5.440],
    ["M5", 12.420, 9.440],
    ["M5", 12.420, 13.440],
    ["M5", 12.420, 17.440],
    ["M5", 12.420, 21.440],
    ["M5", 12.420, 25.440],
    ["M5", 12.420, 29.440],
    ["M5", 12.420, 33.440],
    ["M5", 12.420, 37.440],
    ["M5", 12.420, 41.440],
    ["M5", 12.420, 45.440],
    ["M5", 12.420, 49.440],
    ["M5", 12.420, 53.440],
    ["M5", 14.580, 5.440],
    ["M5", 14.580, 9.440],
    ["M5", 14.580, 13.440],
    ["M5", 14.580, 17.440],
    ["M5", 14.580, 21.440],
    ["M5", 14.580, 25.440],
    ["M5", 14.580, 29.440],
    ["M5", 14.580, 33.440],
    ["M5", 14.580, 37.440],
    ["M5", 14.580, 41.440],
    ["M5", 14.580, 45.440],
    ["M5", 14.580, 49.440],
    ["M5", 14.580, 53.440],
    ["M5", 16.740, 5.440],
    ["M5", 16.740, 9.440],
    ["M5", 16.740, 13.440],
    ["M5", 16.740, 17.440],
    ["M5", 16.740, 21.440],
    ["M5", 16.740, 25.440],
    ["M5", 16.740, 29.440],
    ["M5", 16.740, 33.440],
    ["M5", 16.740, 37.440],
    ["M5", 16.740, 41.440],
    ["M5", 16.740, 45.440],
    ["M5", 16.740, 49.440],
    ["M5", 16.740, 53.440],
    ["M5", 18.900, 5.440],
    ["M5", 18.900, 9.440],
    ["M5", 18.900, 13.440],
    ["M5", 18.900, 17.440],
    ["M5", 18.900, 21.440],
    ["M5", 18.900, 25.440],
    ["M5", 18.900, 29.440],
    ["M5", 18.900, 33.440],
    ["M5", 18.900, 37.440],
    ["M5", 18.900, 41.440],
    ["M5", 18.900, 45.440],
    ["M5", 18.900, 49.440],
    ["M5", 18.900, 53.440],
    ["M5", 21.060, 5.440],
    ["M5", 21.060, 9.440],
    ["M5", 21.060, 13.440],
    ["M5", 21.060, 17.440],
    ["M5", 21.060, 21.440],
    ["M5", 21.060, 25.440],
    ["M5", 21.060, 29.440],
    ["M5", 21.060, 33.440],
    ["M5", 21.060, 37.440],
    ["M5", 21.060, 41.440],
    ["M5", 21.060, 45.440],
    ["M5", 21.060, 49.440],
    ["M5", 21.060, 53.440],
    ["M5", 23.220, 5.440],
    ["M5", 23.220, 9.440],
    ["M5", 23.220, 13.440],
    ["M5", 23.220, 17.440],
    ["M5", 23.220, 21.440],
    ["M5", 23.220, 25.440],
    ["M5", 23.220, 29.440],
    ["M5", 23.220, 33.440],
    ["M5", 23.220, 37.440],
    ["M5", 23.220, 41.440],
    ["M5", 23.220, 45.440],
    ["M5", 23.220, 49.440],
    ["M5", 23.220, 53.440],
    ["M5", 25.380, 5.440],
    ["M5", 25.380, 9.440],
    ["M5", 25.380, 13.440],
    ["M5", 25.380, 17.440],
    ["M5", 25.380, 21.440],
    ["M5", 25.380, 25.440],
    ["M5", 25.380, 29.440],
    ["M5", 25.380, 33.440],
    ["M5", 25.380, 37.440],
    ["M5", 25.380, 41.440],
    ["M5", 25.380, 45.440],
    ["M5", 25.380, 49.440],
    ["M5", 25.380, 53.440],
    ["M5", 27.540, 5.440],
    ["M5", 27.540, 9.440],
    ["M5", 27.540, 13.440],
    ["M5", 27.540, 17.440],
    ["M5", 27.540, 21.440],
    ["M5", 27.540, 25.440],
    ["M5", 27.540, 29.440],
    ["M5", 27.540, 33.440],
    ["M5", 27.540, 37.440],
    ["M5", 27.540, 41.440],
    ["M5", 27.540, 45.440],
    ["M5", 27.540, 49.440],
    ["M5", 27.540, 53.440],
    ["M5", 29.700, 5.440],
    ["M5", 29.700, 9.440],
    ["M5", 29.700, 13.440],
    ["M5", 29.700, 17.440],
    ["M5", 29.700, 21.440],
    ["M5", 29.700, 25.440],
    ["M5", 29.700, 29.440],
    ["M5", 29.700, 33.440],
    ["M5", 29.700, 37.440],
    ["M5", 29.700, 41.440],
    ["M5", 29.700, 45.440],
    ["M5", 29.700, 49.440],
    ["M5", 29.700, 53.440],
    ["M5", 31.860, 5.440],
    ["M5", 31.860, 9.440],
    ["M5", 31.860, 13.440],
    ["M5", 31.860, 17.440],
    ["M5", 31.860, 21.440],
    ["M5", 31.860, 25.440],
    ["M5", 31.860, 29.440],
    ["M5", 31.860, 33.440],
    ["M5", 31.860, 37.440],
    ["M5", 31.860, 41.440],
    ["M5", 31.860, 45.440],
    ["M5", 31.860, 49.440],
    ["M5", 31.860, 53.440],
    ["M5", 34.020, 5.440],
    ["M5", 34.020, 9.440],
    ["M5", 34.020, 13.440],
    ["M5", 34.020, 17.440],
    ["M5", 34.020, 21.440],
    ["M5", 34.020, 25.440],
    ["M5", 34.020, 29.440],
    ["M5", 34.020, 33.440],
    ["M5", 34.020, 37.440],
    ["M5", 34.020, 41.440],
    ["M5", 34.020, 45.440],
    ["M5", 34.020, 49.440],
    ["M5", 34.020, 53.440],
    ["M5", 36.180, 5.440],
    ["M5", 36.180, 9.440],
    ["M5", 36.180, 13.440],
    ["M5", 36.180, 17.440],
    ["M5", 36.180, 21.440],
    ["M5", 36.180, 25.440],
    ["M5", 36.180, 29.440],
    ["M5", 36.180, 33.440],
    ["M5", 36.180, 37.440],
    ["M5", 36.180, 41.440],
    ["M5", 36.180, 45.440],
    ["M5", 36.180, 49.440],
    ["M5", 36.180, 53.440],
    ["M5", 38.340, 5.440],
    ["M5", 38.340, 9.440],
    ["M5", 38.340, 13.440],
    ["M5", 38.340, 17.440],
    ["M5", 38.340, 21.440],
    ["M5", 38.340, 25.440],
    ["M5", 38.340, 29.440],
    ["M5", 38.340, 33.440],
    ["M5", 38.340, 37.440],
    ["M5", 38.340, 41.440],
    ["M5", 38.340, 45.440],
    ["M5", 38.340, 49.440],
    ["M5", 38.340, 53.440],
    ["M5", 40.500, 5.440],
    ["M5", 40.500, 9.440],
    ["M5", 40.500, 13.440],
    ["M5", 40.500, 17.440],
    ["M5", 40.500, 21.440],
    ["M5", 40.500, 25.440],
    ["M5", 40.500, 29.440],
    ["M5", 40.500, 33.440],
    ["M5", 40.500, 37.440],
    ["M5", 40.500, 41.440],
    ["M5", 40.500, 45.440],
    ["M5", 40.500, 49.440],
    ["M5", 40.500, 53.440],
    ["M5", 42.660, 5.440],
    ["M5", 42.660, 9.440],
    ["M5", 42.660, 13.440],
    ["M5", 42.660, 17.440],
    ["M5", 42.660, 21.440],
    ["M5", 42.660, 25.440],
    ["M5", 42.660, 29.440],
    ["M5", 42.660, 33.440],
    ["M5", 42.660, 37.440],
    ["M5", 42.660, 41.440],
    ["M5", 42.660, 45.440],
    ["M5", 42.660, 49.440],
    ["M5", 42.660, 53.440],
    ["M5", 44.820, 5.440],
    ["M5", 44.820, 9.440],
    ["M5", 44.820, 13.440],
    ["M5", 44.820, 17.440],
    ["M5", 44.820, 21.440],
    ["M5", 44.820, 25.440],
    ["M5", 44.820, 29.440],
    ["M5", 44.820, 33.440],
    ["M5", 44.820, 37.440],
    ["M5", 44.820, 41.440],
    ["M5", 44.820, 45.440],
    ["M5", 44.820, 49.440],
    ["M5", 44.820, 53.440],
    ["M5", 46.980, 5.440],
    ["M5", 46.980, 9.440],
    ["M5", 46.980, 13.440],
    ["M5", 46.980, 17.440],
    ["M5", 46.980, 21.440],
    ["M5", 46.980, 25.440],
    ["M5", 46.980, 29.440],
    ["M5", 46.980, 33.440],
    ["M5", 46.980, 37.440],
    ["M5", 46.980, 41.440],
    ["M5", 46.980, 45.440],
    ["M5", 46.980, 49.440],
    ["M5", 46.980, 53.440],
    ["M5", 49.140, 5.440],
    ["M5", 49.140, 9.440],
    ["M5", 49.140, 13.440],
    ["M5", 49.140, 17.440],
    ["M5", 49.140, 21.440],
    ["M5", 49.140, 25.440],
    ["M5", 49.140, 29.440],
    ["M5", 49.140, 33.440],
    ["M5", 49.140, 37.440],
    ["M5", 49.140, 41.440],
    ["M5", 49.140, 45.440],
    ["M5", 49.140, 49.440],
    ["M5", 49.140, 53.440],
    ["M5", 51.300, 5.440],
    ["M5", 51.300, 9.440],
    ["M5", 51.300, 13.440],
    ["M5", 51.300, 17.440],
    ["M5", 51.300, 21.440],
    ["M5", 51.300, 25.440],
    ["M5", 51.300, 29.440],
    ["M5", 51.300, 33.440],
    ["M5", 51.300, 37.440],
    ["M5", 51.300, 41.440],
    ["M5", 51.300, 45.440],
    ["M5", 51.300, 49.440],
    ["M5", 51.300, 53.440],
    ["M5", 53.460, 5.440],
    ["M5", 53.460, 9.440],
    ["M5", 53.460, 13.440],
    ["M5", 53.460, 17.440],
    ["M5", 53.460, 21.440],
    ["M5", 53.460, 25.440],
    ["M5", 53.460, 29.440],
    ["M5", 53.460, 33.440],
    ["M5", 53.460, 37.440],
    ["M5", 53.460, 41.440],
    ["M5", 53.460, 45.440],
    ["M5", 53.460, 49.440],
    ["M5", 53.460, 53.440],
    ["M5", 55.620, 5.440],
    ["M5", 55.620, 9.440],
    ["M5", 55.620, 13.440],
    ["M5", 55.620, 17.440],
    ["M5", 55.620, 21.440],
    ["M5", 55.620, 25.440],
    ["M5", 55.620, 29.440],
    ["M5", 55.620, 33.440],
    ["M5", 55.620, 37.440],
    ["M5", 55.620, 41.440],
    ["M5", 55.620, 45.440],
    ["M5", 55.620, 49.440],
    ["M5", 55.620, 53.440],
    ["M5", 57.780, 5.440],
    ["M5", 57.780, 9.440],
    ["M5", 57.780, 13.440],
    ["M5", 57.780, 17.440],
    ["M5", 57.780, 21.440],
    ["M5", 57.780, 25.440],
    ["M5", 57.780, 29.440],
    ["M5", 57.780, 33.440],
    ["M5", 57.780, 37.440],
    ["M5", 57.780, 41.440],
    ["M5", 57.780, 45.440],
    ["M5", 57.780, 49.440],
    ["M5", 57.780, 53.440],
    ["M5", 59.940, 5.440],
    ["M5", 59.940, 9.440],
    ["M5", 59.940, 13.440],
    ["M5", 59.940, 17.440],
    ["M5", 59.940, 21.440],
    ["M5", 59.940, 25.440],
    ["M5", 59.940, 29.440],
    ["M5", 59.940, 33.440],
    ["M5", 59.940, 37.440],
    ["M5", 59.940, 41.440],
    ["M5", 59.940, 45.440],
    ["M5", 59.940, 49.440],
    ["M5", 59.940, 53.440],
    ["M5", 62.100, 5.440],
    ["M5", 62.100, 9.440],
    ["M5", 62.100, 13.440],
    ["M5", 62.100, 17.440],
    ["M5", 62.100, 21.440],
    ["M5", 62.100, 25.440],
    ["M5", 62.100, 29.440],
    ["M5", 62.100, 33.440],
    ["M5", 62.100, 37.440],
    ["M5", 62.100, 41.440],
    ["M5", 62.100, 45.440],
    ["M5", 62.100, 49.440],
    ["M5", 62.100, 53.440],
    ["M5", 64.260, 5.440],
    ["M5", 64.260, 9.440],
    ["M5", 64.260, 13.440],
    ["M5", 64.260, 17.440],
    ["M5", 64.260, 21.440],
    ["M5", 64.260, 25.440],
    ["M5", 64.260, 29.440],
    ["M5", 64.260, 33.440],
    ["M5", 64.260, 37.440],
    ["M5", 64.260, 41.440],
    ["M5", 64.260, 45.440],
    ["M5", 64.260, 49.440],
    ["M5", 64.260, 53.440],
    ["M5", 66.420, 5.440],
    ["M5", 66.420, 9.440],
    ["M5", 66.420, 13.440],
    ["M5", 66.420, 17.440],
    ["M5", 66.420, 21.440],
    ["M5", 66.420, 25.440],
    ["M5", 66.420, 29.440],
    ["M5", 66.420, 33.440],
    ["M5", 66.420, 37.440],
    ["M5", 66.420, 41.440],
    ["M5", 66.420, 45.440],
    ["M5", 66.420, 49.440],
    ["M5", 66.420, 53.440],
    ["M5", 68.580, 5.440],
    ["M5", 68.580, 9.440],
    ["M5", 68.580, 13.440],
    ["M5", 68.580, 17.440],
    ["M5", 68.580, 21.440],
    ["M5", 68.580, 25.440],
    ["M5", 68.580, 29.440],
    ["M5", 68.580, 33.440],
    ["M5", 68.580, 37.440],
    ["M5", 68.580, 41.440],
    ["M5", 68.580, 45.440],
    ["M5", 68.580, 49.440],
    ["M5", 68.580, 53.440],
    ["M5", 70.740, 5.440],
    ["M5", 70.740, 9.440],
    ["M5", 70.740, 13.440],
    ["M5", 70.740, 17.440],
    ["M5", 70.740, 21.440],
    ["M5", 70.740, 25.440],
    ["M5", 70.740, 29.440],
    ["M5", 70.740, 33.440],
    ["M5", 70.740, 37.440],
    ["M5", 70.740, 41.440],
    ["M5", 70.740, 45.440],
    ["M5", 70.740, 49.440],
    ["M5", 70.740, 53.440],
    ["M5", 72.900, 5.440],
    ["M5", 72.900, 9.440],
    ["M5", 72.900, 13.440],
    ["M5", 72.900, 17.440],
    ["M5", 72.900, 21.440],
    ["M5", 72.900, 25.440],
    ["M5", 72.900, 29.440],
    ["M5", 72.900, 33.440],
    ["M5", 72.900, 37.440],
    ["M5", 72.900, 41.440],
    ["M5", 72.900, 45.440],
    ["M5", 72.900, 49.440],
    ["M5", 72.900, 53.440],
    ["M5", 75.060, 5.440],
    ["M5", 75.060, 9.440],
    ["M5", 75.060, 13.440],
    ["M5", 75.060, 17.440],
    ["M5", 75.060, 21.440],
    ["M5", 75.060, 25.440],
    ["M5", 75.060, 29.440],
    ["M5", 75.060, 33.440],
    ["M5", 75.060, 37.440],
    ["M5", 75.060, 41.440],
    ["M5", 75.060, 45.440],
    ["M5", 75.060, 49.440],
    ["M5", 75.060, 53.440],
    ["M5", 77.220, 5.440],
    ["M5", 77.220, 9.440],
    ["M5", 77.220, 13.440],
    ["M5", 77.220, 17.440],
    ["M5", 77.220, 21.440],
    ["M5", 77.220, 25.440],
    ["M5", 77.220, 29.440],
    ["M5", 77.220, 33.440],
    ["M5", 77.220, 37.440],
    ["M5", 77.220, 41.440],
    ["M5", 77.220, 45.440],
    ["M5", 77.220, 49.440],
    ["M5", 77.220, 53.440],
    ["M5", 79.380, 5.440],
    ["M5", 79.380, 9.440],
    ["M5", 79.380, 13.440],
    ["M5", 79.380, 17.440],
    ["M5", 79.380, 21.440],
    ["M5", 79.380, 25.440],
    ["M5", 79.380, 29.440],
    ["M5", 79.380, 33.440],
    ["M5", 79.380, 37.440],
    ["M5", 79.380, 41.440],
    ["M5", 79.380, 45.440],
    ["M5", 79.380, 49.440],
    ["M5", 79.380, 53.440],
    ["M5", 81.540, 5.440],
    ["M5", 81.540, 9.440],
    ["M5", 81.540, 13.440],
    ["M5", 81.540, 17.440],
    ["M5", 81.540, 21.440],
    ["M5", 81.540, 25.440],
    ["M5", 81.540, 29.440],
    ["M5", 81.540, 33.440],
    ["M5", 81.540, 37.440],
    ["M5", 81.540, 41.440],
    ["M5", 81.540, 45.440],
    ["M5", 81.540, 49.440],
    ["M5", 81.540, 53.440],
    ["M5", 83.700, 5.440],
    ["M5", 83.700, 9.440],
    ["M5", 83.700, 13.440],
    ["M5", 83.700, 17.440],
    ["M5", 83.700, 21.440],
    ["M5", 83.700, 25.440],
    ["M5", 83.700, 29.440],
    ["M5", 83.700, 33.440],
    ["M5", 83.700, 37.440],
    ["M5", 83.700, 41.440],
    ["M5", 83.700, 45.440],
    ["M5", 83.700, 49.440],
    ["M5", 83.700, 53.440],
    ["M5", 85.860, 5.440],
    ["M5", 85.860, 9.440],
    ["M5", 85.860, 13.440],
    ["M5", 85.860, 17.440],
    ["M5", 85.860, 21.440],
    ["M5", 85.860, 25.440],
    ["M5", 85.860, 29.440],
    ["M5", 85.860, 33.440],
    ["M5", 85.860, 37.440],
    ["M5", 85.860, 41.440],
    ["M5", 85.860, 45.440],
    ["M5", 85.860, 49.440],
    ["M5", 85.860, 53.440],
    ["M5", 88.020, 5.440],
    ["M5", 88.020, 9.440],
    ["M5", 88.020, 13.440],
    ["M5", 88.020, 17.440],
    ["M5", 88.020, 21.440],
    ["M5", 88.020, 25.440],
    ["M5", 88.020, 29.440],
    ["M5", 88.020, 33.440],
    ["M5", 88.020, 37.440],
    ["M5", 88.020, 41.440],
    ["M5", 88.020, 45.440],
    ["M5", 88.020, 49.440],
    ["M5", 88.020, 53.440],
    ["M5", 90.180, 5.440],
    ["M5", 90.180, 9.440],
    ["M5", 90.180, 13.440],
    ["M5", 90.180, 17.440],
    ["M5", 90.180, 21.440],
    ["M5", 90.180, 25.440],
    ["M5", 90.180, 29.440],
    ["M5", 90.180, 33.440],
    ["M5", 90.180, 37.440],
    ["M5", 90.180, 41.440],
    ["M5", 90.180, 45.440],
    ["M5", 90.180, 49.440],
    ["M5", 90.180, 53.440],
    ["M5", 92.340, 5.440],
    ["M5", 92.340, 9.440],
    ["M5", 92.340, 13.440],
    ["M5", 92.340, 17.440],
    ["M5", 92.340, 21.440],
    ["M5", 92.340, 25.440],
    ["M5", 92.340, 29.440],
    ["M5", 92.340, 33.440],
    ["M5", 92.340, 37.440],
    ["M5", 92.340, 41.440],
    ["M5", 92.340, 45.440],
    ["M5", 92.340, 49.440],
    ["M5", 92.340, 53.440],
    ["M5", 94.500, 5.440],
    ["M5", 94.500, 9.440],
    ["M5", 94.500, 13.440],
    ["M5", 94.500, 17.440],
    ["M5", 94.500, 21.440],
    ["M5", 94.500, 25.440],
    ["M5", 94.500, 29.440],
    ["M5", 94.500, 33.440],
    ["M5", 94.500, 37.440],
    ["M5", 94.500, 41.440],
    ["M5", 94.500, 45.440],
    ["M5", 94.500, 49.440],
    ["M5", 94.500, 53.440],
    ["M5", 96.660, 5.440],
    ["M5", 96.660, 9.440],
    ["M5", 96.660, 13.440],
    ["M5", 96.660, 17.440],
    ["M5", 96.660, 21.440],
    ["M5", 96.660, 25.440],
    ["M5", 96.660, 29.440],
    ["M5", 96.660, 33.440],
    ["M5", 96.660, 37.440],
    ["M5", 96.660, 41.440],
    ["M5", 96.660, 45.440],
    ["M5", 96.660, 49.440],
    ["M5", 96.660, 53.440],
    ["M5", 98.820, 5.440],
    ["M5", 98.820, 9.440],
    ["M5", 98.820, 13.440],
    ["M5", 98.820, 17.440],
    ["M5", 98.820, 21.440],
    ["M5", 98.820, 25.440],
    ["M5", 98.820, 29.440],
    ["M5", 98.820, 33.440],
    ["M5", 98.820, 37.440],
    ["M5", 98.820, 41.440],
    ["M5", 98.820, 45.440],
    ["M5", 98.820, 49.440],
    ["M5", 98.820, 53.440],
    ["M5", 100.980, 5.440],
    ["M5", 100.980, 9.440],
    ["M5", 100.980, 13.440],
    ["M5", 100.980, 17.440],
    ["M5", 100.980, 21.440],
    ["M5", 100.980, 25.440],
    ["M5", 100.980, 29.440],
    ["M5", 100.980, 33.440],
    ["M5", 100.980, 37.440],
    ["M5", 100.980, 41.440],
    ["M5", 100.980, 45.440],
    ["M5", 100.980, 49.440],
    ["M5", 100.980, 53.440],
    ["M5", 103.140, 5.440],
    ["M5", 103.140, 9.440],
    ["M5", 103.140, 13.440],
    ["M5", 103.140, 17.440],
    ["M5", 103.140, 21.440],
    ["M5", 103.140, 25.440],
    ["M5", 103.140, 29.440],
    ["M5", 103.140, 33.440],
    ["M5", 103.140, 37.440],
    ["M5", 103.140, 41.440],
    ["M5", 103.140, 45.440],
    ["M5", 103.140, 49.440],
    ["M5", 103.140, 53.440],
    ["M5", 105.300, 5.440],
    ["M5", 105.300, 9.440],
    ["M5", 105.300, 13.440],
    ["M5", 105.300, 17.440],
    ["M5", 105.300, 21.440],
    ["M5", 105.300, 25.440],
    ["M5", 105.300, 29.440],
    ["M5", 105.300, 33.440],
    ["M5", 105.300, 37.440],
    ["M5", 105.300, 41.440],
    ["M5", 105.300, 45.440],
    ["M5", 105.300, 49.440],
    ["M5", 105.300, 53.440],
    ["M5", 107.460, 5.440],
    ["M5", 107.460, 9.440],
    ["M5", 107.460, 13.440],
    ["M5", 107.460, 17.440],
    ["M5", 107.460, 21.440],
    ["M5", 107.460, 25.440],
    ["M5", 107.460, 29.440],
    ["M5", 107.460, 33.440],
    ["M5", 107.460, 37.440],
    ["M5", 107.460, 41.440],
    ["M5", 107.460, 45.440],
    ["M5", 107.460, 49.440],
    ["M5", 107.460, 53.440],
    ["M5", 109.620, 5.440],
    ["M5", 109.620, 9.440],
    ["M5", 109.620, 13.440],
    ["M5", 109.620, 17.440],
    ["M5", 109.620, 21.440],
    ["M5", 109.620, 25.440],
    ["M5", 109.620, 29.440],
    ["M5", 109.620, 33.440],
    ["M5", 109.620, 37.440],
    ["M5", 109.620, 41.440],
    ["M5", 109.620, 45.440],
    ["M5", 109.620, 49.440],
    ["M5", 109.620, 53.440],
    ["M5", 111.780, 5.440],
    ["M5", 111.780, 9.440],
    ["M5", 111.780, 13.440],
    ["M5", 111.780, 17.440],
    ["M5", 111.780, 21.440],
    ["M5", 111.780, 25.440],
    ["M5", 111.780, 29.440],
    ["M5", 111.780, 33.440],
    ["M5", 111.780, 37.440],
    ["M5", 111.780, 41.440],
    ["M5", 111.780, 45.440],
    ["M5", 111.780, 49.440],
    ["M5", 111.780, 53.440],
    ["M5", 113.940, 5.440],
    ["M5", 113.940, 9.440],
    ["M5", 113.940, 13.440],
    ["M5", 113.940, 17.440],
    ["M5", 113.940, 21.440],
    ["M5", 113.940, 25.440],
    ["M5", 113.940, 29.440],
    ["M5", 113.940, 33.440],
    ["M5", 113.940, 37.440],
    ["M5", 113.940, 41.440],
    ["M5", 113.940, 45.440],
    ["M5", 113.940, 49.440],
    ["M5", 113.940, 53.440],
    ["M5", 116.100, 5.440],
    ["M5", 116.100, 9.440],
    ["M5", 116.100, 13.440],
    ["M5", 116.100, 17.440],
    ["M5", 116.100, 21.440],
    ["M5", 116.100, 25.440],
    ["M5", 116.100, 29.440],
    ["M5", 116.100, 33.440],
    ["M5", 116.100, 37.440],
    ["M5", 116.100, 41.440],
    ["M5", 116.100, 45.440],
    ["M5", 116.100, 49.440],
    ["M5", 116.100, 53.440],
    ["M5", 118.260, 5.440],
    ["M5", 118.260, 9.440],
    ["M5", 118.260, 13.440],
    ["M5", 118.260, 17.440],
    ["M5", 118.260, 21.440],
    ["M5", 118.260, 25.440],
    ["M5", 118.260, 29.440],
    ["M5", 118.260, 33.440],
    ["M5", 118.260, 37.440],
    ["M5", 118.260, 41.440],
    ["M5", 118.260, 45.440],
    ["M5", 118.260, 49.440],
    ["M5", 118.260, 53.440],
]
sources.VSS = [
    ["M5", 2.700, 3.440],
    ["M5", 2.700, 7.440],
    ["M5", 2.700, 11.440],
    ["M5", 2.700, 15.440],
    ["M5", 2.700, 19.440],
    ["M5", 2.700, 23.440],
    ["M5", 2.700, 27.440],
    ["M5", 2.700, 31.440],
    ["M5", 2.700, 35.440],
    ["M5", 2.700, 39.440],
    ["M5", 2.700, 43.440],
    ["M5", 2.700, 47.440],
    ["M5", 2.700, 51.440],
    ["M5", 2.700, 55.440],
    ["M5", 4.860, 3.440],
    ["M5", 4.860, 7.440],
    ["M5", 4.860, 11.440],
    ["M5", 4.860, 15.440],
    ["M5", 4.860, 19.440],
    ["M5", 4.860, 23.440],
    ["M5", 4.860, 27.440],
    ["M5", 4.860, 31.440],
    ["M5", 4.860, 35.440],
    ["M5", 4.860, 39.440],
    ["M5", 4.860, 43.440],
    ["M5", 4.860, 47.440],
    ["M5", 4.860, 51.440],
    ["M5", 4.860, 55.440],
    ["M5", 7.020, 3.440],
    ["M5", 7.020, 7.440],
    ["M5", 7.020, 11.440],
    ["M5", 7.020, 15.440],
    ["M5", 7.020, 19.440],
    ["M5", 7.020, 23.440],
    ["M5", 7.020, 27.440],
    ["M5", 7.020, 31.440],
    ["M5", 7.020, 35.440],
    ["M5", 7.020, 39.440],
    ["M5", 7.020, 43.440],
    ["M5", 7.020, 47.440],
    ["M5", 7.020, 51.440],
    ["M5", 7.020, 55.440],
    ["M5", 9.180, 3.440],
    ["M5", 9.180, 7.440],
    ["M5", 9.180, 11.440],
    ["M5", 9.180, 15.440],
    ["M5", 9.180, 19.440],
    ["M5", 9.180, 23.440],
    ["M5", 9.180, 27.440],
    ["M5", 9.180, 31.440],
    ["M5", 9.180, 35.440],
    ["M5", 9.180, 39.440],
    ["M5", 9.180, 43.440],
    ["M5", 9.180, 47.440],
    ["M5", 9.180, 51.440],
    ["M5", 9.180, 55.440],
    ["M5", 11.340, 3.440],
    ["M5", 11.340, 7.440],
    ["M5", 11.340, 11.440],
    ["M5", 11.340, 15.440],
    ["M5", 11.340, 19.440],
    ["M5", 11.340, 23.440],
    ["M5", 11.340, 27.440],
    ["M5", 11.340, 31.440],
    ["M5", 11.340, 35.440],
    ["M5", 11.340, 39.440],
    ["M5", 11.340, 43.440],
    ["M5", 11.340, 47.440],
    ["M5", 11.340, 51.440],
    ["M5", 11.340, 55.440],
    ["M5", 13.500, 3.440],
    ["M5", 13.500, 7.440],
    ["M5", 13.500, 11.440],
    ["M5", 13.500, 15.440],
    ["M5", 13.500, 19.440],
    ["M5", 13.500, 23.440],
    ["M5", 13.500, 27.440],
    ["M5", 13.500, 31.440],
    ["M5", 13.500, 35.440],
    ["M5", 13.500, 39.440],
    ["M5", 13.500, 43.440],
    ["M5", 13.500, 47.440],
    ["M5", 13.500, 51.440],
    ["M5", 13.500, 55.440],
    ["M5", 15.660, 3.440],
    ["M5", 15.660, 7.440],
    ["M5", 15.660, 11.440],
    ["M5", 15.660, 15.440],
    ["M5", 15.660, 19.440],
    ["M5", 15.660, 23.440],
    ["M5", 15.660, 27.440],
    ["M5", 15.660, 31.440],
    ["M5", 15.660, 35.440],
    ["M5", 15.660, 39.440],
    ["M5", 15.660, 43.440],
    ["M5", 15.660, 47.440],
    ["M5", 15.660, 51.440],
    ["M5", 15.660, 55.440],
    ["M5", 17.820, 3.440],
    ["M5", 17.820, 7.440],
    ["M5", 17.820, 11.440],
    ["M5", 17.820, 15.440],
    ["M5", 17.820, 19.440],
    ["M5", 17.820, 23.440],
    ["M5", 17.820, 27.440],
    ["M5", 17.820, 31.440],
    ["M5", 17.820, 35.440],
    ["M5", 17.820, 39.440],
    ["M5", 17.820, 43.440],
    ["M5", 17.820, 47.440],
    ["M5", 17.820, 51.440],
    ["M5", 17.820, 55.440],
    ["M5", 19.980, 3.440],
    ["M5", 19.980, 7.440],
    ["M5", 19.980, 11.440],
    ["M5", 19.980, 15.440],
    ["M5", 19.980, 19.440],
    ["M5", 19.980, 23.440],
    ["M5", 19.980, 27.440],
    ["M5", 19.980, 31.440],
    ["M5", 19.980, 35.440],
    ["M5", 19.980, 39.440],
    ["M5", 19.980, 43.440],
    ["M5", 19.980, 47.440],
    ["M5", 19.980, 51.440],
    ["M5", 19.980, 55.440],
    ["M5", 22.140, 3.440],
    ["M5", 22.140, 7.440],
    ["M5", 22.140, 11.440],
    ["M5", 22.140, 15.440],
    ["M5", 22.140, 19.440],
    ["M5", 22.140, 23.440],
    ["M5", 22.140, 27.440],
    ["M5", 22.140, 31.440],
    ["M5", 22.140, 35.440],
    ["M5", 22.140, 39.440],
    ["M5", 22.140, 43.440],
    ["M5", 22.140, 47.440],
    ["M5", 22.140, 51.440],
    ["M5", 22.140, 55.440],
    ["M5", 24.300, 3.440],
    ["M5", 24.300, 7.440],
    ["M5", 24.300, 11.440],
    ["M5", 24.300, 15.440],
    ["M5", 24.300, 19.440],
    ["M5", 24.300, 23.440],
    ["M5", 24.300, 27.440],
    ["M5", 24.300, 31.440],
    ["M5", 24.300, 35.440],
    ["M5", 24.300, 39.440],
    ["M5", 24.300, 43.440],
    ["M5", 24.300, 47.440],
    ["M5", 24.300, 51.440],
    ["M5", 24.300, 55.440],
    ["M5", 26.460, 3.440],
    ["M5", 26.460, 7.440],
    ["M5", 26.460, 11.440],
    ["M5", 26.460, 15.440],
    ["M5", 26.460, 19.440],
    ["M5", 26.460, 23.440],
    ["M5", 26.460, 27.440],
    ["M5", 26.460, 31.440],
    ["M5", 26.460, 35.440],
    ["M5", 26.460, 39.440],
    ["M5", 26.460, 43.440],
    ["M5", 26.460, 47.440],
    ["M5", 26.460, 51.440],
    ["M5", 26.460, 55.440],
    ["M5", 28.620, 3.440],
    ["M5", 28.620, 7.440],
    ["M5", 28.620, 11.440],
    ["M5", 28.620, 15.440],
    ["M5", 28.620, 19.440],
    ["M5", 28.620, 23.440],
    ["M5", 28.620, 27.440],
    ["M5", 28.620, 31.440],
    ["M5", 28.620, 35.440],
    ["M5", 28.620, 39.440],
    ["M5", 28.620, 43.440],
    ["M5", 28.620, 47.440],
    ["M5", 28.620, 51.440],
    ["M5", 28.620, 55.440],
    ["M5", 30.780, 3.440],
    ["M5", 30.780, 7.440],
    ["M5", 30.780, 11.440],
    ["M5", 30.780, 15.440],
    ["M5", 30.780, 19.440],
    ["M5", 30.780, 23.440],
    ["M5", 30.780, 27.440],
    ["M5", 30.780, 31.440],
    ["M5", 30.780, 35.440],
    ["M5", 30.780, 39.440],
    ["M5", 30.780, 43.440],
    ["M5", 30.780, 47.440],
    ["M5", 30.780, 51.440],
    ["M5", 30.780, 55.440],
    ["M5", 32.940, 3.440],
    ["M5", 32.940, 7.440],
    ["M5", 32.940, 11.440],
    ["M5", 32.940, 15.440],
    ["M5", 32.940, 19.440],
    ["M5", 32.940, 23.440],
    ["M5", 32.940, 27.440],
    ["M5", 32.940, 31.440],
    ["M5", 32.940, 35.440],
    ["M5", 32.940, 39.440],
    ["M5", 32.940, 43.440],
    ["M5", 32.940, 47.440],
    ["M5", 32.940, 51.440],
    ["M5", 32.940, 55.440],
    ["M5", 35.100, 3.440],
    ["M5", 35.100, 7.440],
    ["M5", 35.100, 11.440],
    ["M5", 35.100, 15.440],
    ["M5", 35.100, 19.440],
    ["M5", 35.100, 23.440],
    ["M5", 35.100, 27.440],
    ["M5", 35.100, 31.440],
    ["M5", 35.100, 35.440],
    ["M5", 35.100, 39.440],
    ["M5", 35.100, 43.440],
    ["M5", 35.100, 47.440],
    ["M5", 35.100, 51.440],
    ["M5", 35.100, 55.440],
    ["M5", 37.260, 3.440],
    ["M5", 37.260, 7.440],
    ["M5", 37.260, 11.440],
    ["M5", 37.260, 15.440],
    ["M5", 37.260, 19.440],
    ["M5", 37.260, 23.440],
    ["M5", 37.260, 27.440],
    ["M5", 37.260, 31.440],
    ["M5", 37.260, 35.440],
    ["M5", 37.260, 39.440],
    ["M5", 37.260, 43.440],
    ["M5", 37.260, 47.440],
    ["M5", 37.260, 51.440],
    ["M5", 37.260, 55.440],
    ["M5", 39.420, 3.440],
    ["M5", 39.420, 7.440],
    ["M5", 39.420, 11.440],
    ["M5", 39.420, 15.440],
    ["M5", 39.420, 19.440],
    ["M5", 39.420, 23.440],
    ["M5", 39.420, 27.440],
    ["M5", 39.420, 31.440],
    ["M5", 39.420, 35.440],
    ["M5", 39.420, 39.440],
    ["M5", 39.420, 43.440],
    ["M5", 39.420, 47.440],
    ["M5", 39.420, 51.440],
    ["M5", 39.420, 55.440],
    ["M5", 41.580, 3.440],
    ["M5", 41.580, 7.440],
    ["M5", 41.580, 11.440],
    ["M5", 41.580, 15.440],
    ["M5", 41.580, 19.440],
    ["M5", 41.580, 23.440],
    ["M5", 41.580, 27.440],
    ["M5", 41.580, 31.440],
    ["M5", 41.580, 35.440],
    ["M5", 41.580, 39.440],
    ["M5", 41.580, 43.440],
    ["M5", 41.580, 47.440],
    ["M5", 41.580, 51.440],
    ["M5", 41.580, 55.440],
    ["M5", 43.740, 3.440],
    ["M5", 43.740, 7.440],
    ["M5", 43.740, 11.440],
    ["M5", 43.740, 15.440],
    ["M5", 43.740, 19.440],
    ["M5", 43.740, 23.440],
    ["M5", 43.740, 27.440],
    ["M5", 43.740, 31.440],
    ["M5", 43.740, 35.440],
    ["M5", 43.740, 39.440],
    ["M5", 43.740, 43.440],
    ["M5", 43.740, 47.440],
    ["M5", 43.740, 51.440],
    ["M5", 43.740, 55.440],
    ["M5", 45.900, 3.440],
    ["M5", 45.900, 7.440],
    ["M5", 45.900, 11.440],
    ["M5", 45.900, 15.440],
    ["M5", 45.900, 19.440],
    ["M5", 45.900, 23.440],
    ["M5", 45.900, 27.440],
    ["M5", 45.900, 31.440],
    ["M5", 45.900, 35.440],
    ["M5", 45.900, 39.440],
    ["M5", 45.900, 43.440],
    ["M5", 45.900, 47.440],
    ["M5", 45.900, 51.440],
    ["M5", 45.900, 55.440],
    ["M5", 48.060, 3.440],
    ["M5", 48.060, 7.440],
    ["M5", 48.060, 11.440],
    ["M5", 48.060, 15.440],
    ["M5", 48.060, 19.440],
    ["M5", 48.060, 23.440],
    ["M5", 48.060, 27.440],
    ["M5", 48.060, 31.440],
    ["M5", 48.060, 35.440],
    ["M5", 48.060, 39.440],
    ["M5", 48.060, 43.440],
    ["M5", 48.060, 47.440],
    ["M5", 48.060, 51.440],
    ["M5", 48.060, 55.440],
    ["M5", 50.220, 3.440],
    ["M5", 50.220, 7.440],
    ["M5", 50.220, 11.440],
    ["M5", 50.220, 15.440],
    ["M5", 50.220, 19.440],
    ["M5", 50.220, 23.440],
    ["M5", 50.220, 27.440],
    ["M5", 50.220, 31.440],
    ["M5", 50.220, 35.440],
    ["M5", 50.220, 39.440],
    ["M5", 50.220, 43.440],
    ["M5", 50.220, 47.440],
    ["M5", 50.220, 51.440],
    ["M5", 50.220, 55.440],
    ["M5", 52.380, 3.440],
    ["M5", 52.380, 7.440],
    ["M5", 52.380, 11.440],
    ["M5", 52.380, 15.440],
    ["M5", 52.380, 19.440],
    ["M5", 52.380, 23.440],
    ["M5", 52.380, 27.440],
    ["M5", 52.380, 31.440],
    ["M5", 52.380, 35.440],
    ["M5", 52.380, 39.440],
    ["M5", 52.380, 43.440],
    ["M5", 52.380, 47.440],
    ["M5", 52.380, 51.440],
    ["M5", 52.380, 55.440],
    ["M5", 54.540, 3.440],
    ["M5", 54.540, 7.440],
    ["M5", 54.540, 11.440],
    ["M5", 54.540, 15.440],
    ["M5", 54.540, 19.440],
    ["M5", 54.540, 23.440],
    ["M5", 54.540, 27.440],
    ["M5", 54.540, 31.440],
    ["M5", 54.540, 35.440],
    ["M5", 54.540, 39.440],
    ["M5", 54.540, 43.440],
    ["M5", 54.540, 47.440],
    ["M5", 54.540, 51.440],
    ["M5", 54.540, 55.440],
    ["M5", 56.700, 3.440],
    ["M5", 56.700, 7.440],
    ["M5", 56.700, 11.440],
    ["M5", 56.700, 15.440],
    ["M5", 56.700, 19.440],
    ["M5", 56.700, 23.440],
    ["M5", 56.700, 27.440],
    ["M5", 56.700, 31.440],
    ["M5", 56.700, 35.440],
    ["M5", 56.700, 39.440],
    ["M5", 56.700, 43.440],
    ["M5", 56.700, 47.440],
    ["M5", 56.700, 51.440],
    ["M5", 56.700, 55.440],
    ["M5", 58.860, 3.440],
    ["M5", 58.860, 7.440],
    ["M5", 58.860, 11.440],
    ["M5", 58.860, 15.440],
    ["M5", 58.860, 19.440],
    ["M5", 58.860, 23.440],
    ["M5", 58.860, 27.440],
    ["M5", 58.860, 31.440],
    ["M5", 58.860, 35.440],
    ["M5", 58.860, 39.440],
    ["M5", 58.860, 43.440],
    ["M5", 58.860, 47.440],
    ["M5", 58.860, 51.440],
    ["M5", 58.860, 55.440],
    ["M5", 61.020, 3.440],
    ["M5", 61.020, 7.440],
    ["M5", 61.020, 11.440],
    ["M5", 61.020, 15.440],
    ["M5", 61.020, 19.440],
    ["M5", 61.020, 23.440],
    ["M5", 61.020, 27.440],
    ["M5", 61.020, 31.440],
    ["M5", 61.020, 35.440],
    ["M5", 61.020, 39.440],
    ["M5", 61.020, 43.440],
    ["M5", 61.020, 47.440],
    ["M5", 61.020, 51.440],
    ["M5", 61.020, 55.440],
    ["M5", 63.180, 3.440],
    ["M5", 63.180, 7.440],
    ["M5", 63.180, 11.440],
    ["M5", 63.180, 15.440],
    ["M5", 63.180, 19.440],
    ["M5", 63.180, 23.440],
    ["M5", 63.180, 27.440],
    ["M5", 63.180, 31.440],
    ["M5", 63.180, 35.440],
    ["M5", 63.180, 39.440],
    ["M5", 63.180, 43.440],
    ["M5", 63.180, 47.440],
    ["M5", 63.180, 51.440],
    ["M5", 63.180, 55.440],
    ["M5", 65.340, 3.440],
    ["M5", 65.340, 7.440],
    ["M5", 65.340, 11.440],
    ["M5", 65.340, 15.440],
    ["M5", 65.340, 19.440],
    ["M5", 65.340, 23.440],
    ["M5", 65.340, 27.440],
    ["M5", 65.340, 31.440],
    ["M5", 65.340, 35.440],
    ["M5", 65.340, 39.440],
    ["M5", 65.340, 43.440],
    ["M5", 65.340, 47.440],
    ["M5", 65.340, 51.440],
    ["M5", 65.340, 55.440],
    ["M5", 67.500, 3.440],
    ["M5", 67.500, 7.440],
    ["M5", 67.500, 11.440],
    ["M5", 67.500, 15.440],
    ["M5", 67.500, 19.440],
    ["M5", 67.500, 23.440],
    ["M5", 67.500, 27.440],
    ["M5", 67.500, 31.440],
    ["M5", 67.500, 35.440],
    ["M5", 67.500, 39.440],
    ["M5", 67.500, 43.440],
    ["M5", 67.500, 47.440],
    ["M5", 67.500, 51.440],
    ["M5", 67.500, 55.440],
    ["M5", 69.660, 3.440],
    ["M5", 69.660, 7.440],
    ["M5", 69.660, 11.440],
    ["M5", 69.660, 15.440],
    ["M5", 69.660, 19.440],
    ["M5", 69.660, 23.440],
    ["M5", 69.660, 27.440],
    ["M5", 69.660, 31.440],
    ["M5", 69.660, 35.440],
    ["M5", 69.660, 39.440],
    ["M5", 69.660, 43.440],
    ["M5", 69.660, 47.440],
    ["M5", 69.660, 51.440],
    ["M5", 69.660, 55.440],
    ["M5", 71.820, 3.440],
    ["M5", 71.820, 7.440],
    ["M5", 71.820, 11.440],
    ["M5", 71.820, 15.440],
    ["M5", 71.820, 19.440],
    ["M5", 71.820, 23.440],
    ["M5", 71.820, 27.440],
    ["M5", 71.820, 31.440],
    ["M5", 71.820, 35.440],
    ["M5", 71.820, 39.440],
    ["M5", 71.820, 43.440],
    ["M5", 71.820, 47.440],
    ["M5", 71.820, 51.440],
    ["M5", 71.820, 55.440],
    ["M5", 73.980, 3.440],
    ["M5", 73.980, 7.440],
    ["M5", 73.980, 11.440],
    ["M5", 73.980, 15.440],
    ["M5", 73.980, 19.440],
    ["M5", 73.980, 23.440],
    ["M5", 73.980, 27.440],
    ["M5", 73.980, 31.440],
    ["M5", 73.980, 35.440],
    ["M5", 73.980, 39.440],
    ["M5", 73.980, 43.440],
    ["M5", 73.980, 47.440],
    ["M5", 73.980, 51.440],
    ["M5", 73.980, 55.440],
    ["M5", 76.140, 3.440],
    ["M5", 76.140, 7.440],
    ["M5", 76.140, 11.440],
    ["M5", 76.140, 15.440],
    ["M5", 76.140, 19.440],
    ["M5", 76.140, 23.440],
    ["M5", 76.140, 27.440],
    ["M5", 76.140, 31.440],
    ["M5", 76.140, 35.440],
    ["M5", 76.140, 39.440],
    ["M5", 76.140, 43.440],
    ["M5", 76.140, 47.440],
    ["M5", 76.140, 51.440],
    ["M5", 76.140, 55.440],
    ["M5", 78.300, 3.440],
    ["M5", 78.300, 7.440],
    ["M5", 78.300, 11.440],
    ["M5", 78.300, 15.440],
    ["M5", 78.300, 19.440],
    ["M5", 78.300, 23.440],
    ["M5", 78.300, 27.440],
    ["M5", 78.300, 31.440],
    ["M5", 78.300, 35.440],
    ["M5", 78.300, 39.440],
    ["M5", 78.300, 43.440],
    ["M5", 78.300, 47.440],
    ["M5", 78.300, 51.440],
    ["M5", 78.300, 55.440],
    ["M5", 80.460, 3.440],
    ["M5", 80.460, 7.440],
    ["M5", 80.460, 11.440],
    ["M5", 80.460, 15.440],
    ["M5", 80.460, 19.440],
    ["M5", 80.460, 23.440],
    ["M5", 80.460, 27.440],
    ["M5", 80.460, 31.440],
    ["M5", 80.460, 35.440],
    ["M5", 80.460, 39.440],
    ["M5", 80.460, 43.440],
    ["M5", 80.460, 47.440],
    ["M5", 80.460, 51.440],
    ["M5", 80.460, 55.440],
    ["M5", 82.620, 3.440],
    ["M5", 82.620, 7.440],
    ["M5", 82.620, 11.440],
    ["M5", 82.620, 15.440],
    ["M5", 82.620, 19.440],
    ["M5", 82.620, 23.440],
    ["M5", 82.620, 27.440],
    ["M5", 82.620, 31.440],
    ["M5", 82.620, 35.440],
    ["M5", 82.620, 39.440],
    ["M5", 82.620, 43.440],
    ["M5", 82.620, 47.440],
    ["M5", 82.620, 51.440],
    ["M5", 82.620, 55.440],
    ["M5", 84.780, 3.440],
    ["M5", 84.780, 7.440],
    ["M5", 84.780, 11.440],
    ["M5", 84.780, 15.440],
    ["M5", 84.780, 19.440],
    ["M5", 84.780, 23.440],
    ["M5", 84.780, 27.440],
    ["M5", 84.780, 31.440],
    ["M5", 84.780, 35.440],
    ["M5", 84.780, 39.440],
    ["M5", 84.780, 43.440],
    ["M5", 84.780, 47.440],
    ["M5", 84.780, 51.440],
    ["M5", 84.780, 55.440],
    ["M5", 86.940, 3.440],
    ["M5", 86.940, 7.440],
    ["M5", 86.940, 11.440],
    ["M5", 86.940, 15.440],
    ["M5", 86.940, 19.440],
    ["M5", 86.940, 23.440],
    ["M5", 86.940, 27.440],
    ["M5", 86.940, 31.440],
    ["M5", 86.940, 35.440],
    ["M5", 86.940, 39.440],
    ["M5", 86.940, 43.440],
    ["M5", 86.940, 47.440],
    ["M5", 86.940, 51.440],
    ["M5", 86.940, 55.440],
    ["M5", 89.100, 3.440],
    ["M5", 89.100, 7.440],
    ["M5", 89.100, 11.440],
    ["M5", 89.100, 15.440],
    ["M5", 89.100, 19.440],
    ["M5", 89.100, 23.440],
    ["M5", 89.100, 27.440],
    ["M5", 89.100, 31.440],
    ["M5", 89.100, 35.440],
    ["M5", 89.100, 39.440],
    ["M5", 89.100, 43.440],
    ["M5", 89.100, 47.440],
    ["M5", 89.100, 51.440],
    ["M5", 89.100, 55.440],
    ["M5", 91.260, 3.440],
    ["M5", 91.260, 7.440],
    ["M5", 91.260, 11.440],
    ["M5", 91.260, 15.440],
    ["M5", 91.260, 19.440],
    ["M5", 91.260, 23.440],
    ["M5", 91.260, 27.440],
    ["M5", 91.260, 31.440],
    ["M5", 91.260, 35.440],
    ["M5", 91.260, 39.440],
    ["M5", 91.260, 43.440],
    ["M5", 91.260, 47.440],
    ["M5", 91.260, 51.440],
    ["M5", 91.260, 55.440],
    ["M5", 93.420, 3.440],
    ["M5", 93.420, 7.440],
    ["M5", 93.420, 11.440],
    ["M5", 93.420, 15.440],
    ["M5", 93.420, 19.440],
    ["M5", 93.420, 23.440],
    ["M5", 93.420, 27.440],
    ["M5", 93.420, 31.440],
    ["M5", 93.420, 35.440],
    ["M5", 93.420, 39.440],
    ["M5", 93.420, 43.440],
    ["M5", 93.420, 47.440],
    ["M5", 93.420, 51.440],
    ["M5", 93.420, 55.440],
    ["M5", 95.580, 3.440],
    ["M5", 95.580, 7.440],
    ["M5", 95.580, 11.440],
    ["M5", 95.580, 15.440],
    ["M5", 95.580, 19.440],
    ["M5", 95.580, 23.440],
    ["M5", 95.580, 27.440],
    ["M5", 95.580, 31.440],
    ["M5", 95.580, 35.440],
    ["M5", 95.580, 39.440],
    ["M5", 95.580, 43.440],
    ["M5", 95.580, 47.440],
    ["M5", 95.580, 51.440],
    ["M5", 95.580, 55.440],
    ["M5", 97.740, 3.440],
    ["M5", 97.740, 7.440],
    ["M5", 97.740, 11.440],
    ["M5", 97.740, 15.440],
    ["M5", 97.740, 19.440],
    ["M5", 97.740, 23.440],
    ["M5", 97.740, 27.440],
    ["M5", 97.740, 31.440],
    ["M5", 97.740, 35.440],
    ["M5", 97.740, 39.440],
    ["M5", 97.740, 43.440],
    ["M5", 97.740, 47.440],
    ["M5", 97.740, 51.440],
    ["M5", 97.740, 55.440],
    ["M5", 99.900, 3.440],
    ["M5", 99.900, 7.440],
    ["M5", 99.900, 11.440],
    ["M5", 99.900, 15.440],
    ["M5", 99.900, 19.440],
    ["M5", 99.900, 23.440],
    ["M5", 99.900, 27.440],
    ["M5", 99.900, 31.440],
    ["M5", 99.900, 35.440],
    ["M5", 99.900, 39.440],
    ["M5", 99.900, 43.440],
    ["M5", 99.900, 47.440],
    ["M5", 99.900, 51.440],
    ["M5", 99.900, 55.440],
    ["M5", 102.060, 3.440],
    ["M5", 102.060, 7.440],
    ["M5", 102.060, 11.440],
    ["M5", 102.060, 15.440],
    ["M5", 102.060, 19.440],
    ["M5", 102.060, 23.440],
    ["M5", 102.060, 27.440],
    ["M5", 102.060, 31.440],
    ["M5", 102.060, 35.440],
    ["M5", 102.060, 39.440],
    ["M5", 102.060, 43.440],
    ["M5", 102.060, 47.440],
    ["M5", 102.060, 51.440],
    ["M5", 102.060, 55.440],
    ["M5", 104.220, 3.440],
    ["M5", 104.220, 7.440],
    ["M5", 104.220, 11.440],
    ["M5", 104.220, 15.440],
    ["M5", 104.220, 19.440],
    ["M5", 104.220, 23.440],
    ["M5", 104.220, 27.440],
    ["M5", 104.220, 31.440],
    ["M5", 104.220, 35.440],
    ["M5", 104.220, 39.440],
    ["M5", 104.220, 43.440],
    ["M5", 104.220, 47.440],
    ["M5", 104.220, 51.440],
    ["M5", 104.220, 55.440],
    ["M5", 106.380, 3.440],
    ["M5", 106.380, 7.440],
    ["M5", 106.380, 11.440],
    ["M5", 106.380, 15.440],
    ["M5", 106.380, 19.440],
    ["M5", 106.380, 23.440],
    ["M5", 106.380, 27.440],
    ["M5", 106.380, 31.440],
    ["M5", 106.380, 35.440],
    ["M5", 106.380, 39.440],
    ["M5", 106.380, 43.440],
    ["M5", 106.380, 47.440],
    ["M5", 106.380, 51.440],
    ["M5", 106.380, 55.440],
    ["M5", 108.540, 3.440],
    ["M5", 108.540, 7.440],
    ["M5", 108.540, 11.440],
    ["M5", 108.540, 15.440],
    ["M5", 108.540, 19.440],
    ["M5", 108.540, 23.440],
    ["M5", 108.540, 27.440],
    ["M5", 108.540, 31.440],
    ["M5", 108.540, 35.440],
    ["M5", 108.540, 39.440],
    ["M5", 108.540, 43.440],
    ["M5", 108.540, 47.440],
    ["M5", 108.540, 51.440],
    ["M5", 108.540, 55.440],
    ["M5", 110.700, 3.440],
    ["M5", 110.700, 7.440],
    ["M5", 110.700, 11.440],
    ["M5", 110.700, 15.440],
    ["M5", 110.700, 19.440],
    ["M5", 110.700, 23.440],
    ["M5", 110.700, 27.440],
    ["M5", 110.700, 31.440],
    ["M5", 110.700, 35.440],
    ["M5", 110.700, 39.440],
    ["M5", 110.700, 43.440],
    ["M5", 110.700, 47.440],
    ["M5", 110.700, 51.440],
    ["M5", 110.700, 55.440],
    ["M5", 112.860, 3.440],
    ["M5", 112.860, 7.440],
    ["M5", 112.860, 11.440],
    ["M5", 112.860, 15.440],
    ["M5", 112.860, 19.440],
    ["M5", 112.860, 23.440],
    ["M5", 112.860, 27.440],
    ["M5", 112.860, 31.440],
    ["M5", 112.860, 35.440],
    ["M5", 112.860, 39.440],
    ["M5", 112.860, 43.440],
    ["M5", 112.860, 47.440],
    ["M5", 112.860, 51.440],
    ["M5", 112.860, 55.440],
    ["M5", 115.020, 3.440],
    ["M5", 115.020, 7.440],
    ["M5", 115.020, 11.440],
    ["M5", 115.020, 15.440],
    ["M5", 115.020, 19.440],
    ["M5", 115.020, 23.440],
    ["M5", 115.020, 27.440],
    ["M5", 115.020, 31.440],
    ["M5", 115.020, 35.440],
    ["M5", 115.020, 39.440],
    ["M5", 115.020, 43.440],
    ["M5", 115.020, 47.440],
    ["M5", 115.020, 51.440],
    ["M5", 115.020, 55.440],
    ["M5", 117.180, 3.440],
    ["M5", 117.180, 7.440],
    ["M5", 117.180, 11.440],
    ["M5", 117.180, 15.440],
    ["M5", 117.180, 19.440],
    ["M5", 117.180, 23.440],
    ["M5", 117.180, 27.440],
    ["M5", 117.180, 31.440],
    ["M5", 117.180, 35.440],
    ["M5", 117.180, 39.440],
    ["M5", 117.180, 43.440],
    ["M5", 117.180, 47.440],
    ["M5", 117.180, 51.440],
    ["M5", 117.180, 55.440],
]
# END OF POWER SOURCES
