# ----------------------------------------------------------------------------
# feed_points.toml
# Feed points under the bump pads, written by scripts/feed_points.py
# ----------------------------------------------------------------------------

# Generated from the final DEF by scripts/feed_points.py (make feed-points);
# 16.0 um pads at a 43.2 um bump pitch, a point every 2.0 um along each
# M9 strap of the pad's net that lies wholly under the pad.
[power]
sources.VDD = [
  ["M9", 10.26, 14.60],
  ["M9", 10.26, 16.60],
  ["M9", 10.26, 18.60],
  ["M9", 10.26, 20.60],
  ["M9", 10.26, 22.60],
  ["M9", 10.26, 24.60],
  ["M9", 10.26, 26.60],
  ["M9", 10.26, 28.60],
  ["M9", 53.46, 14.60],
  ["M9", 53.46, 16.60],
  ["M9", 53.46, 18.60],
  ["M9", 53.46, 20.60],
  ["M9", 53.46, 22.60],
  ["M9", 53.46, 24.60],
  ["M9", 53.46, 26.60],
  ["M9", 53.46, 28.60],
  ["M9", 96.66, 14.60],
  ["M9", 96.66, 16.60],
  ["M9", 96.66, 18.60],
  ["M9", 96.66, 20.60],
  ["M9", 96.66, 22.60],
  ["M9", 96.66, 24.60],
  ["M9", 96.66, 26.60],
  ["M9", 96.66, 28.60],
  ["M9", 139.86, 14.60],
  ["M9", 139.86, 16.60],
  ["M9", 139.86, 18.60],
  ["M9", 139.86, 20.60],
  ["M9", 139.86, 22.60],
  ["M9", 139.86, 24.60],
  ["M9", 139.86, 26.60],
  ["M9", 139.86, 28.60],
  ["M9", 183.06, 14.60],
  ["M9", 183.06, 16.60],
  ["M9", 183.06, 18.60],
  ["M9", 183.06, 20.60],
  ["M9", 183.06, 22.60],
  ["M9", 183.06, 24.60],
  ["M9", 183.06, 26.60],
  ["M9", 183.06, 28.60],
  ["M9", 10.26, 57.80],
  ["M9", 10.26, 59.80],
  ["M9", 10.26, 61.80],
  ["M9", 10.26, 63.80],
  ["M9", 10.26, 65.80],
  ["M9", 10.26, 67.80],
  ["M9", 10.26, 69.80],
  ["M9", 10.26, 71.80],
  ["M9", 53.46, 57.80],
  ["M9", 53.46, 59.80],
  ["M9", 53.46, 61.80],
  ["M9", 53.46, 63.80],
  ["M9", 53.46, 65.80],
  ["M9", 53.46, 67.80],
  ["M9", 53.46, 69.80],
  ["M9", 53.46, 71.80],
  ["M9", 96.66, 57.80],
  ["M9", 96.66, 59.80],
  ["M9", 96.66, 61.80],
  ["M9", 96.66, 63.80],
  ["M9", 96.66, 65.80],
  ["M9", 96.66, 67.80],
  ["M9", 96.66, 69.80],
  ["M9", 96.66, 71.80],
  ["M9", 139.86, 57.80],
  ["M9", 139.86, 59.80],
  ["M9", 139.86, 61.80],
  ["M9", 139.86, 63.80],
  ["M9", 139.86, 65.80],
  ["M9", 139.86, 67.80],
  ["M9", 139.86, 69.80],
  ["M9", 139.86, 71.80],
  ["M9", 183.06, 57.80],
  ["M9", 183.06, 59.80],
  ["M9", 183.06, 61.80],
  ["M9", 183.06, 63.80],
  ["M9", 183.06, 65.80],
  ["M9", 183.06, 67.80],
  ["M9", 183.06, 69.80],
  ["M9", 183.06, 71.80],
  ["M9", 10.26, 101.00],
  ["M9", 10.26, 103.00],
  ["M9", 10.26, 105.00],
  ["M9", 10.26, 107.00],
  ["M9", 10.26, 109.00],
  ["M9", 10.26, 111.00],
  ["M9", 10.26, 113.00],
  ["M9", 10.26, 115.00],
  ["M9", 53.46, 101.00],
  ["M9", 53.46, 103.00],
  ["M9", 53.46, 105.00],
  ["M9", 53.46, 107.00],
  ["M9", 53.46, 109.00],
  ["M9", 53.46, 111.00],
  ["M9", 53.46, 113.00],
  ["M9", 53.46, 115.00],
  ["M9", 96.66, 101.00],
  ["M9", 96.66, 103.00],
  ["M9", 96.66, 105.00],
  ["M9", 96.66, 107.00],
  ["M9", 96.66, 109.00],
  ["M9", 96.66, 111.00],
  ["M9", 96.66, 113.00],
  ["M9", 96.66, 115.00],
  ["M9", 139.86, 101.00],
  ["M9", 139.86, 103.00],
  ["M9", 139.86, 105.00],
  ["M9", 139.86, 107.00],
  ["M9", 139.86, 109.00],
  ["M9", 139.86, 111.00],
  ["M9", 139.86, 113.00],
  ["M9", 139.86, 115.00],
  ["M9", 183.06, 101.00],
  ["M9", 183.06, 103.00],
  ["M9", 183.06, 105.00],
  ["M9", 183.06, 107.00],
  ["M9", 183.06, 109.00],
  ["M9", 183.06, 111.00],
  ["M9", 183.06, 113.00],
  ["M9", 183.06, 115.00]
]
sources.VSS = [
  ["M9", 15.66, 36.20],
  ["M9", 15.66, 38.20],
  ["M9", 15.66, 40.20],
  ["M9", 15.66, 42.20],
  ["M9", 15.66, 44.20],
  ["M9", 15.66, 46.20],
  ["M9", 15.66, 48.20],
  ["M9", 15.66, 50.20],
  ["M9", 26.46, 36.20],
  ["M9", 26.46, 38.20],
  ["M9", 26.46, 40.20],
  ["M9", 26.46, 42.20],
  ["M9", 26.46, 44.20],
  ["M9", 26.46, 46.20],
  ["M9", 26.46, 48.20],
  ["M9", 26.46, 50.20],
  ["M9", 58.86, 36.20],
  ["M9", 58.86, 38.20],
  ["M9", 58.86, 40.20],
  ["M9", 58.86, 42.20],
  ["M9", 58.86, 44.20],
  ["M9", 58.86, 46.20],
  ["M9", 58.86, 48.20],
  ["M9", 58.86, 50.20],
  ["M9", 69.66, 36.20],
  ["M9", 69.66, 38.20],
  ["M9", 69.66, 40.20],
  ["M9", 69.66, 42.20],
  ["M9", 69.66, 44.20],
  ["M9", 69.66, 46.20],
  ["M9", 69.66, 48.20],
  ["M9", 69.66, 50.20],
  ["M9", 102.06, 36.20],
  ["M9", 102.06, 38.20],
  ["M9", 102.06, 40.20],
  ["M9", 102.06, 42.20],
  ["M9", 102.06, 44.20],
  ["M9", 102.06, 46.20],
  ["M9", 102.06, 48.20],
  ["M9", 102.06, 50.20],
  ["M9", 112.86, 36.20],
  ["M9", 112.86, 38.20],
  ["M9", 112.86, 40.20],
  ["M9", 112.86, 42.20],
  ["M9", 112.86, 44.20],
  ["M9", 112.86, 46.20],
  ["M9", 112.86, 48.20],
  ["M9", 112.86, 50.20],
  ["M9", 145.26, 36.20],
  ["M9", 145.26, 38.20],
  ["M9", 145.26, 40.20],
  ["M9", 145.26, 42.20],
  ["M9", 145.26, 44.20],
  ["M9", 145.26, 46.20],
  ["M9", 145.26, 48.20],
  ["M9", 145.26, 50.20],
  ["M9", 156.06, 36.20],
  ["M9", 156.06, 38.20],
  ["M9", 156.06, 40.20],
  ["M9", 156.06, 42.20],
  ["M9", 156.06, 44.20],
  ["M9", 156.06, 46.20],
  ["M9", 156.06, 48.20],
  ["M9", 156.06, 50.20],
  ["M9", 188.46, 36.20],
  ["M9", 188.46, 38.20],
  ["M9", 188.46, 40.20],
  ["M9", 188.46, 42.20],
  ["M9", 188.46, 44.20],
  ["M9", 188.46, 46.20],
  ["M9", 188.46, 48.20],
  ["M9", 188.46, 50.20],
  ["M9", 199.26, 36.20],
  ["M9", 199.26, 38.20],
  ["M9", 199.26, 40.20],
  ["M9", 199.26, 42.20],
  ["M9", 199.26, 44.20],
  ["M9", 199.26, 46.20],
  ["M9", 199.26, 48.20],
  ["M9", 199.26, 50.20],
  ["M9", 15.66, 79.40],
  ["M9", 15.66, 81.40],
  ["M9", 15.66, 83.40],
  ["M9", 15.66, 85.40],
  ["M9", 15.66, 87.40],
  ["M9", 15.66, 89.40],
  ["M9", 15.66, 91.40],
  ["M9", 15.66, 93.40],
  ["M9", 26.46, 79.40],
  ["M9", 26.46, 81.40],
  ["M9", 26.46, 83.40],
  ["M9", 26.46, 85.40],
  ["M9", 26.46, 87.40],
  ["M9", 26.46, 89.40],
  ["M9", 26.46, 91.40],
  ["M9", 26.46, 93.40],
  ["M9", 58.86, 79.40],
  ["M9", 58.86, 81.40],
  ["M9", 58.86, 83.40],
  ["M9", 58.86, 85.40],
  ["M9", 58.86, 87.40],
  ["M9", 58.86, 89.40],
  ["M9", 58.86, 91.40],
  ["M9", 58.86, 93.40],
  ["M9", 69.66, 79.40],
  ["M9", 69.66, 81.40],
  ["M9", 69.66, 83.40],
  ["M9", 69.66, 85.40],
  ["M9", 69.66, 87.40],
  ["M9", 69.66, 89.40],
  ["M9", 69.66, 91.40],
  ["M9", 69.66, 93.40],
  ["M9", 102.06, 79.40],
  ["M9", 102.06, 81.40],
  ["M9", 102.06, 83.40],
  ["M9", 102.06, 85.40],
  ["M9", 102.06, 87.40],
  ["M9", 102.06, 89.40],
  ["M9", 102.06, 91.40],
  ["M9", 102.06, 93.40],
  ["M9", 112.86, 79.40],
  ["M9", 112.86, 81.40],
  ["M9", 112.86, 83.40],
  ["M9", 112.86, 85.40],
  ["M9", 112.86, 87.40],
  ["M9", 112.86, 89.40],
  ["M9", 112.86, 91.40],
  ["M9", 112.86, 93.40],
  ["M9", 145.26, 79.40],
  ["M9", 145.26, 81.40],
  ["M9", 145.26, 83.40],
  ["M9", 145.26, 85.40],
  ["M9", 145.26, 87.40],
  ["M9", 145.26, 89.40],
  ["M9", 145.26, 91.40],
  ["M9", 145.26, 93.40],
  ["M9", 156.06, 79.40],
  ["M9", 156.06, 81.40],
  ["M9", 156.06, 83.40],
  ["M9", 156.06, 85.40],
  ["M9", 156.06, 87.40],
  ["M9", 156.06, 89.40],
  ["M9", 156.06, 91.40],
  ["M9", 156.06, 93.40],
  ["M9", 188.46, 79.40],
  ["M9", 188.46, 81.40],
  ["M9", 188.46, 83.40],
  ["M9", 188.46, 85.40],
  ["M9", 188.46, 87.40],
  ["M9", 188.46, 89.40],
  ["M9", 188.46, 91.40],
  ["M9", 188.46, 93.40],
  ["M9", 199.26, 79.40],
  ["M9", 199.26, 81.40],
  ["M9", 199.26, 83.40],
  ["M9", 199.26, 85.40],
  ["M9", 199.26, 87.40],
  ["M9", 199.26, 89.40],
  ["M9", 199.26, 91.40],
  ["M9", 199.26, 93.40],
  ["M9", 15.66, 122.60],
  ["M9", 15.66, 124.60],
  ["M9", 15.66, 126.60],
  ["M9", 15.66, 128.60],
  ["M9", 15.66, 130.60],
  ["M9", 15.66, 132.60],
  ["M9", 15.66, 134.60],
  ["M9", 15.66, 136.60],
  ["M9", 26.46, 122.60],
  ["M9", 26.46, 124.60],
  ["M9", 26.46, 126.60],
  ["M9", 26.46, 128.60],
  ["M9", 26.46, 130.60],
  ["M9", 26.46, 132.60],
  ["M9", 26.46, 134.60],
  ["M9", 26.46, 136.60],
  ["M9", 58.86, 122.60],
  ["M9", 58.86, 124.60],
  ["M9", 58.86, 126.60],
  ["M9", 58.86, 128.60],
  ["M9", 58.86, 130.60],
  ["M9", 58.86, 132.60],
  ["M9", 58.86, 134.60],
  ["M9", 58.86, 136.60],
  ["M9", 69.66, 122.60],
  ["M9", 69.66, 124.60],
  ["M9", 69.66, 126.60],
  ["M9", 69.66, 128.60],
  ["M9", 69.66, 130.60],
  ["M9", 69.66, 132.60],
  ["M9", 69.66, 134.60],
  ["M9", 69.66, 136.60],
  ["M9", 102.06, 122.60],
  ["M9", 102.06, 124.60],
  ["M9", 102.06, 126.60],
  ["M9", 102.06, 128.60],
  ["M9", 102.06, 130.60],
  ["M9", 102.06, 132.60],
  ["M9", 102.06, 134.60],
  ["M9", 102.06, 136.60],
  ["M9", 112.86, 122.60],
  ["M9", 112.86, 124.60],
  ["M9", 112.86, 126.60],
  ["M9", 112.86, 128.60],
  ["M9", 112.86, 130.60],
  ["M9", 112.86, 132.60],
  ["M9", 112.86, 134.60],
  ["M9", 112.86, 136.60],
  ["M9", 145.26, 122.60],
  ["M9", 145.26, 124.60],
  ["M9", 145.26, 126.60],
  ["M9", 145.26, 128.60],
  ["M9", 145.26, 130.60],
  ["M9", 145.26, 132.60],
  ["M9", 145.26, 134.60],
  ["M9", 145.26, 136.60],
  ["M9", 156.06, 122.60],
  ["M9", 156.06, 124.60],
  ["M9", 156.06, 126.60],
  ["M9", 156.06, 128.60],
  ["M9", 156.06, 130.60],
  ["M9", 156.06, 132.60],
  ["M9", 156.06, 134.60],
  ["M9", 156.06, 136.60],
  ["M9", 188.46, 122.60],
  ["M9", 188.46, 124.60],
  ["M9", 188.46, 126.60],
  ["M9", 188.46, 128.60],
  ["M9", 188.46, 130.60],
  ["M9", 188.46, 132.60],
  ["M9", 188.46, 134.60],
  ["M9", 188.46, 136.60],
  ["M9", 199.26, 122.60],
  ["M9", 199.26, 124.60],
  ["M9", 199.26, 126.60],
  ["M9", 199.26, 128.60],
  ["M9", 199.26, 130.60],
  ["M9", 199.26, 132.60],
  ["M9", 199.26, 134.60],
  ["M9", 199.26, 136.60]
]
