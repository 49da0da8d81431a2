# Written by scripts/landing_points.py from the routed partition and the top's grid settings.
# Each point is a crossing of a top M7 strap with a partition M6 strap of the same net, on an inner
# partition, whose corridors leave the straps over the first and last macro columns out.
[power.sources]
VDD = [
  ["M6", 4.320, 1.720],
  ["M6", 4.320, 6.040],
  ["M6", 4.320, 10.360],
  ["M6", 4.320, 14.680],
  ["M6", 4.320, 19.000],
  ["M6", 4.320, 23.320],
  ["M6", 4.320, 27.640],
  ["M6", 4.320, 31.960],
  ["M6", 4.320, 36.280],
  ["M6", 4.320, 40.600],
  ["M6", 4.320, 44.920],
  ["M6", 4.320, 49.240],
  ["M6", 4.320, 53.560],
  ["M6", 4.320, 57.880],
  ["M6", 4.320, 62.200],
  ["M6", 4.320, 66.520],
  ["M6", 4.320, 70.840],
  ["M6", 4.320, 75.160],
  ["M6", 4.320, 79.480],
  ["M6", 4.320, 83.800],
  ["M6", 8.640, 1.720],
  ["M6", 8.640, 6.040],
  ["M6", 8.640, 10.360],
  ["M6", 8.640, 14.680],
  ["M6", 8.640, 19.000],
  ["M6", 8.640, 23.320],
  ["M6", 8.640, 27.640],
  ["M6", 8.640, 31.960],
  ["M6", 8.640, 36.280],
  ["M6", 8.640, 40.600],
  ["M6", 8.640, 44.920],
  ["M6", 8.640, 49.240],
  ["M6", 8.640, 53.560],
  ["M6", 8.640, 57.880],
  ["M6", 8.640, 62.200],
  ["M6", 8.640, 66.520],
  ["M6", 8.640, 70.840],
  ["M6", 8.640, 75.160],
  ["M6", 8.640, 79.480],
  ["M6", 8.640, 83.800],
  ["M6", 12.960, 1.720],
  ["M6", 12.960, 6.040],
  ["M6", 12.960, 10.360],
  ["M6", 12.960, 14.680],
  ["M6", 12.960, 19.000],
  ["M6", 12.960, 23.320],
  ["M6", 12.960, 27.640],
  ["M6", 12.960, 31.960],
  ["M6", 12.960, 36.280],
  ["M6", 12.960, 40.600],
  ["M6", 12.960, 44.920],
  ["M6", 12.960, 49.240],
  ["M6", 12.960, 53.560],
  ["M6", 12.960, 57.880],
  ["M6", 12.960, 62.200],
  ["M6", 12.960, 66.520],
  ["M6", 12.960, 70.840],
  ["M6", 12.960, 75.160],
  ["M6", 12.960, 79.480],
  ["M6", 12.960, 83.800],
  ["M6", 17.280, 1.720],
  ["M6", 17.280, 6.040],
  ["M6", 17.280, 10.360],
  ["M6", 17.280, 14.680],
  ["M6", 17.280, 19.000],
  ["M6", 17.280, 23.320],
  ["M6", 17.280, 27.640],
  ["M6", 17.280, 31.960],
  ["M6", 17.280, 36.280],
  ["M6", 17.280, 40.600],
  ["M6", 17.280, 44.920],
  ["M6", 17.280, 49.240],
  ["M6", 17.280, 53.560],
  ["M6", 17.280, 57.880],
  ["M6", 17.280, 62.200],
  ["M6", 17.280, 66.520],
  ["M6", 17.280, 70.840],
  ["M6", 17.280, 75.160],
  ["M6", 17.280, 79.480],
  ["M6", 17.280, 83.800],
  ["M6", 21.600, 1.720],
  ["M6", 21.600, 6.040],
  ["M6", 21.600, 10.360],
  ["M6", 21.600, 14.680],
  ["M6", 21.600, 19.000],
  ["M6", 21.600, 23.320],
  ["M6", 21.600, 27.640],
  ["M6", 21.600, 31.960],
  ["M6", 21.600, 36.280],
  ["M6", 21.600, 40.600],
  ["M6", 21.600, 44.920],
  ["M6", 21.600, 49.240],
  ["M6", 21.600, 53.560],
  ["M6", 21.600, 57.880],
  ["M6", 21.600, 62.200],
  ["M6", 21.600, 66.520],
  ["M6", 21.600, 70.840],
  ["M6", 21.600, 75.160],
  ["M6", 21.600, 79.480],
  ["M6", 21.600, 83.800],
  ["M6", 34.560, 1.720],
  ["M6", 34.560, 6.040],
  ["M6", 34.560, 10.360],
  ["M6", 34.560, 14.680],
  ["M6", 34.560, 19.000],
  ["M6", 34.560, 23.320],
  ["M6", 34.560, 27.640],
  ["M6", 34.560, 31.960],
  ["M6", 34.560, 36.280],
  ["M6", 34.560, 40.600],
  ["M6", 34.560, 44.920],
  ["M6", 34.560, 49.240],
  ["M6", 34.560, 53.560],
  ["M6", 34.560, 57.880],
  ["M6", 34.560, 62.200],
  ["M6", 34.560, 66.520],
  ["M6", 34.560, 70.840],
  ["M6", 34.560, 75.160],
  ["M6", 34.560, 79.480],
  ["M6", 34.560, 83.800],
  ["M6", 38.880, 1.720],
  ["M6", 38.880, 6.040],
  ["M6", 38.880, 10.360],
  ["M6", 38.880, 14.680],
  ["M6", 38.880, 19.000],
  ["M6", 38.880, 23.320],
  ["M6", 38.880, 27.640],
  ["M6", 38.880, 31.960],
  ["M6", 38.880, 36.280],
  ["M6", 38.880, 40.600],
  ["M6", 38.880, 44.920],
  ["M6", 38.880, 49.240],
  ["M6", 38.880, 53.560],
  ["M6", 38.880, 57.880],
  ["M6", 38.880, 62.200],
  ["M6", 38.880, 66.520],
  ["M6", 38.880, 70.840],
  ["M6", 38.880, 75.160],
  ["M6", 38.880, 79.480],
  ["M6", 38.880, 83.800],
  ["M6", 43.200, 1.720],
  ["M6", 43.200, 6.040],
  ["M6", 43.200, 10.360],
  ["M6", 43.200, 14.680],
  ["M6", 43.200, 19.000],
  ["M6", 43.200, 23.320],
  ["M6", 43.200, 27.640],
  ["M6", 43.200, 31.960],
  ["M6", 43.200, 36.280],
  ["M6", 43.200, 40.600],
  ["M6", 43.200, 44.920],
  ["M6", 43.200, 49.240],
  ["M6", 43.200, 53.560],
  ["M6", 43.200, 57.880],
  ["M6", 43.200, 62.200],
  ["M6", 43.200, 66.520],
  ["M6", 43.200, 70.840],
  ["M6", 43.200, 75.160],
  ["M6", 43.200, 79.480],
  ["M6", 43.200, 83.800],
  ["M6", 47.520, 1.720],
  ["M6", 47.520, 6.040],
  ["M6", 47.520, 10.360],
  ["M6", 47.520, 14.680],
  ["M6", 47.520, 19.000],
  ["M6", 47.520, 23.320],
  ["M6", 47.520, 27.640],
  ["M6", 47.520, 31.960],
  ["M6", 47.520, 36.280],
  ["M6", 47.520, 40.600],
  ["M6", 47.520, 44.920],
  ["M6", 47.520, 49.240],
  ["M6", 47.520, 53.560],
  ["M6", 47.520, 57.880],
  ["M6", 47.520, 62.200],
  ["M6", 47.520, 66.520],
  ["M6", 47.520, 70.840],
  ["M6", 47.520, 75.160],
  ["M6", 47.520, 79.480],
  ["M6", 47.520, 83.800],
  ["M6", 51.840, 1.720],
  ["M6", 51.840, 6.040],
  ["M6", 51.840, 10.360],
  ["M6", 51.840, 14.680],
  ["M6", 51.840, 19.000],
  ["M6", 51.840, 23.320],
  ["M6", 51.840, 27.640],
  ["M6", 51.840, 31.960],
  ["M6", 51.840, 36.280],
  ["M6", 51.840, 40.600],
  ["M6", 51.840, 44.920],
  ["M6", 51.840, 49.240],
  ["M6", 51.840, 53.560],
  ["M6", 51.840, 57.880],
  ["M6", 51.840, 62.200],
  ["M6", 51.840, 66.520],
  ["M6", 51.840, 70.840],
  ["M6", 51.840, 75.160],
  ["M6", 51.840, 79.480],
  ["M6", 51.840, 83.800],
  ["M6", 56.160, 1.720],
  ["M6", 56.160, 6.040],
  ["M6", 56.160, 10.360],
  ["M6", 56.160, 14.680],
  ["M6", 56.160, 19.000],
  ["M6", 56.160, 23.320],
  ["M6", 56.160, 27.640],
  ["M6", 56.160, 31.960],
  ["M6", 56.160, 36.280],
  ["M6", 56.160, 40.600],
  ["M6", 56.160, 44.920],
  ["M6", 56.160, 49.240],
  ["M6", 56.160, 53.560],
  ["M6", 56.160, 57.880],
  ["M6", 56.160, 62.200],
  ["M6", 56.160, 66.520],
  ["M6", 56.160, 70.840],
  ["M6", 56.160, 75.160],
  ["M6", 56.160, 79.480],
  ["M6", 56.160, 83.800],
  ["M6", 60.480, 1.720],
  ["M6", 60.480, 6.040],
  ["M6", 60.480, 10.360],
  ["M6", 60.480, 14.680],
  ["M6", 60.480, 19.000],
  ["M6", 60.480, 23.320],
  ["M6", 60.480, 27.640],
  ["M6", 60.480, 31.960],
  ["M6", 60.480, 36.280],
  ["M6", 60.480, 40.600],
  ["M6", 60.480, 44.920],
  ["M6", 60.480, 49.240],
  ["M6", 60.480, 53.560],
  ["M6", 60.480, 57.880],
  ["M6", 60.480, 62.200],
  ["M6", 60.480, 66.520],
  ["M6", 60.480, 70.840],
  ["M6", 60.480, 75.160],
  ["M6", 60.480, 79.480],
  ["M6", 60.480, 83.800],
  ["M6", 64.800, 1.720],
  ["M6", 64.800, 6.040],
  ["M6", 64.800, 10.360],
  ["M6", 64.800, 14.680],
  ["M6", 64.800, 19.000],
  ["M6", 64.800, 23.320],
  ["M6", 64.800, 27.640],
  ["M6", 64.800, 31.960],
  ["M6", 64.800, 36.280],
  ["M6", 64.800, 40.600],
  ["M6", 64.800, 44.920],
  ["M6", 64.800, 49.240],
  ["M6", 64.800, 53.560],
  ["M6", 64.800, 57.880],
  ["M6", 64.800, 62.200],
  ["M6", 64.800, 66.520],
  ["M6", 64.800, 70.840],
  ["M6", 64.800, 75.160],
  ["M6", 64.800, 79.480],
  ["M6", 64.800, 83.800],
  ["M6", 69.120, 1.720],
  ["M6", 69.120, 6.040],
  ["M6", 69.120, 10.360],
  ["M6", 69.120, 14.680],
  ["M6", 69.120, 19.000],
  ["M6", 69.120, 23.320],
  ["M6", 69.120, 27.640],
  ["M6", 69.120, 31.960],
  ["M6", 69.120, 36.280],
  ["M6", 69.120, 40.600],
  ["M6", 69.120, 44.920],
  ["M6", 69.120, 49.240],
  ["M6", 69.120, 53.560],
  ["M6", 69.120, 57.880],
  ["M6", 69.120, 62.200],
  ["M6", 69.120, 66.520],
  ["M6", 69.120, 70.840],
  ["M6", 69.120, 75.160],
  ["M6", 69.120, 79.480],
  ["M6", 69.120, 83.800],
  ["M6", 73.440, 1.720],
  ["M6", 73.440, 6.040],
  ["M6", 73.440, 10.360],
  ["M6", 73.440, 14.680],
  ["M6", 73.440, 19.000],
  ["M6", 73.440, 23.320],
  ["M6", 73.440, 27.640],
  ["M6", 73.440, 31.960],
  ["M6", 73.440, 36.280],
  ["M6", 73.440, 40.600],
  ["M6", 73.440, 44.920],
  ["M6", 73.440, 49.240],
  ["M6", 73.440, 53.560],
  ["M6", 73.440, 57.880],
  ["M6", 73.440, 62.200],
  ["M6", 73.440, 66.520],
  ["M6", 73.440, 70.840],
  ["M6", 73.440, 75.160],
  ["M6", 73.440, 79.480],
  ["M6", 73.440, 83.800],
  ["M6", 77.760, 1.720],
  ["M6", 77.760, 6.040],
  ["M6", 77.760, 10.360],
  ["M6", 77.760, 14.680],
  ["M6", 77.760, 19.000],
  ["M6", 77.760, 23.320],
  ["M6", 77.760, 27.640],
  ["M6", 77.760, 31.960],
  ["M6", 77.760, 36.280],
  ["M6", 77.760, 40.600],
  ["M6", 77.760, 44.920],
  ["M6", 77.760, 49.240],
  ["M6", 77.760, 53.560],
  ["M6", 77.760, 57.880],
  ["M6", 77.760, 62.200],
  ["M6", 77.760, 66.520],
  ["M6", 77.760, 70.840],
  ["M6", 77.760, 75.160],
  ["M6", 77.760, 79.480],
  ["M6", 77.760, 83.800],
  ["M6", 82.080, 1.720],
  ["M6", 82.080, 6.040],
  ["M6", 82.080, 10.360],
  ["M6", 82.080, 14.680],
  ["M6", 82.080, 19.000],
  ["M6", 82.080, 23.320],
  ["M6", 82.080, 27.640],
  ["M6", 82.080, 31.960],
  ["M6", 82.080, 36.280],
  ["M6", 82.080, 40.600],
  ["M6", 82.080, 44.920],
  ["M6", 82.080, 49.240],
  ["M6", 82.080, 53.560],
  ["M6", 82.080, 57.880],
  ["M6", 82.080, 62.200],
  ["M6", 82.080, 66.520],
  ["M6", 82.080, 70.840],
  ["M6", 82.080, 75.160],
  ["M6", 82.080, 79.480],
  ["M6", 82.080, 83.800],
  ["M6", 86.400, 1.720],
  ["M6", 86.400, 6.040],
  ["M6", 86.400, 10.360],
  ["M6", 86.400, 14.680],
  ["M6", 86.400, 19.000],
  ["M6", 86.400, 23.320],
  ["M6", 86.400, 27.640],
  ["M6", 86.400, 31.960],
  ["M6", 86.400, 36.280],
  ["M6", 86.400, 40.600],
  ["M6", 86.400, 44.920],
  ["M6", 86.400, 49.240],
  ["M6", 86.400, 53.560],
  ["M6", 86.400, 57.880],
  ["M6", 86.400, 62.200],
  ["M6", 86.400, 66.520],
  ["M6", 86.400, 70.840],
  ["M6", 86.400, 75.160],
  ["M6", 86.400, 79.480],
  ["M6", 86.400, 83.800],
  ["M6", 90.720, 1.720],
  ["M6", 90.720, 6.040],
  ["M6", 90.720, 10.360],
  ["M6", 90.720, 14.680],
  ["M6", 90.720, 19.000],
  ["M6", 90.720, 23.320],
  ["M6", 90.720, 27.640],
  ["M6", 90.720, 31.960],
  ["M6", 90.720, 36.280],
  ["M6", 90.720, 40.600],
  ["M6", 90.720, 44.920],
  ["M6", 90.720, 49.240],
  ["M6", 90.720, 53.560],
  ["M6", 90.720, 57.880],
  ["M6", 90.720, 62.200],
  ["M6", 90.720, 66.520],
  ["M6", 90.720, 70.840],
  ["M6", 90.720, 75.160],
  ["M6", 90.720, 79.480],
  ["M6", 90.720, 83.800],
  ["M6", 95.040, 1.720],
  ["M6", 95.040, 6.040],
  ["M6", 95.040, 10.360],
  ["M6", 95.040, 14.680],
  ["M6", 95.040, 19.000],
  ["M6", 95.040, 23.320],
  ["M6", 95.040, 27.640],
  ["M6", 95.040, 31.960],
  ["M6", 95.040, 36.280],
  ["M6", 95.040, 40.600],
  ["M6", 95.040, 44.920],
  ["M6", 95.040, 49.240],
  ["M6", 95.040, 53.560],
  ["M6", 95.040, 57.880],
  ["M6", 95.040, 62.200],
  ["M6", 95.040, 66.520],
  ["M6", 95.040, 70.840],
  ["M6", 95.040, 75.160],
  ["M6", 95.040, 79.480],
  ["M6", 95.040, 83.800],
  ["M6", 108.000, 1.720],
  ["M6", 108.000, 6.040],
  ["M6", 108.000, 10.360],
  ["M6", 108.000, 14.680],
  ["M6", 108.000, 19.000],
  ["M6", 108.000, 23.320],
  ["M6", 108.000, 27.640],
  ["M6", 108.000, 31.960],
  ["M6", 108.000, 36.280],
  ["M6", 108.000, 40.600],
  ["M6", 108.000, 44.920],
  ["M6", 108.000, 49.240],
  ["M6", 108.000, 53.560],
  ["M6", 108.000, 57.880],
  ["M6", 108.000, 62.200],
  ["M6", 108.000, 66.520],
  ["M6", 108.000, 70.840],
  ["M6", 108.000, 75.160],
  ["M6", 108.000, 79.480],
  ["M6", 108.000, 83.800],
  ["M6", 112.320, 1.720],
  ["M6", 112.320, 6.040],
  ["M6", 112.320, 10.360],
  ["M6", 112.320, 14.680],
  ["M6", 112.320, 19.000],
  ["M6", 112.320, 23.320],
  ["M6", 112.320, 27.640],
  ["M6", 112.320, 31.960],
  ["M6", 112.320, 36.280],
  ["M6", 112.320, 40.600],
  ["M6", 112.320, 44.920],
  ["M6", 112.320, 49.240],
  ["M6", 112.320, 53.560],
  ["M6", 112.320, 57.880],
  ["M6", 112.320, 62.200],
  ["M6", 112.320, 66.520],
  ["M6", 112.320, 70.840],
  ["M6", 112.320, 75.160],
  ["M6", 112.320, 79.480],
  ["M6", 112.320, 83.800],
  ["M6", 116.640, 1.720],
  ["M6", 116.640, 6.040],
  ["M6", 116.640, 10.360],
  ["M6", 116.640, 14.680],
  ["M6", 116.640, 19.000],
  ["M6", 116.640, 23.320],
  ["M6", 116.640, 27.640],
  ["M6", 116.640, 31.960],
  ["M6", 116.640, 36.280],
  ["M6", 116.640, 40.600],
  ["M6", 116.640, 44.920],
  ["M6", 116.640, 49.240],
  ["M6", 116.640, 53.560],
  ["M6", 116.640, 57.880],
  ["M6", 116.640, 62.200],
  ["M6", 116.640, 66.520],
  ["M6", 116.640, 70.840],
  ["M6", 116.640, 75.160],
  ["M6", 116.640, 79.480],
  ["M6", 116.640, 83.800],
  ["M6", 120.960, 1.720],
  ["M6", 120.960, 6.040],
  ["M6", 120.960, 10.360],
  ["M6", 120.960, 14.680],
  ["M6", 120.960, 19.000],
  ["M6", 120.960, 23.320],
  ["M6", 120.960, 27.640],
  ["M6", 120.960, 31.960],
  ["M6", 120.960, 36.280],
  ["M6", 120.960, 40.600],
  ["M6", 120.960, 44.920],
  ["M6", 120.960, 49.240],
  ["M6", 120.960, 53.560],
  ["M6", 120.960, 57.880],
  ["M6", 120.960, 62.200],
  ["M6", 120.960, 66.520],
  ["M6", 120.960, 70.840],
  ["M6", 120.960, 75.160],
  ["M6", 120.960, 79.480],
  ["M6", 120.960, 83.800],
  ["M6", 125.280, 1.720],
  ["M6", 125.280, 6.040],
  ["M6", 125.280, 10.360],
  ["M6", 125.280, 14.680],
  ["M6", 125.280, 19.000],
  ["M6", 125.280, 23.320],
  ["M6", 125.280, 27.640],
  ["M6", 125.280, 31.960],
  ["M6", 125.280, 36.280],
  ["M6", 125.280, 40.600],
  ["M6", 125.280, 44.920],
  ["M6", 125.280, 49.240],
  ["M6", 125.280, 53.560],
  ["M6", 125.280, 57.880],
  ["M6", 125.280, 62.200],
  ["M6", 125.280, 66.520],
  ["M6", 125.280, 70.840],
  ["M6", 125.280, 75.160],
  ["M6", 125.280, 79.480],
  ["M6", 125.280, 83.800],
  ["M6", 129.600, 1.720],
  ["M6", 129.600, 6.040],
  ["M6", 129.600, 10.360],
  ["M6", 129.600, 14.680],
  ["M6", 129.600, 19.000],
  ["M6", 129.600, 23.320],
  ["M6", 129.600, 27.640],
  ["M6", 129.600, 31.960],
  ["M6", 129.600, 36.280],
  ["M6", 129.600, 40.600],
  ["M6", 129.600, 44.920],
  ["M6", 129.600, 49.240],
  ["M6", 129.600, 53.560],
  ["M6", 129.600, 57.880],
  ["M6", 129.600, 62.200],
  ["M6", 129.600, 66.520],
  ["M6", 129.600, 70.840],
  ["M6", 129.600, 75.160],
  ["M6", 129.600, 79.480],
  ["M6", 129.600, 83.800],
]
VSS = [
  ["M6", 2.160, 1.080],
  ["M6", 2.160, 5.400],
  ["M6", 2.160, 9.720],
  ["M6", 2.160, 14.040],
  ["M6", 2.160, 18.360],
  ["M6", 2.160, 22.680],
  ["M6", 2.160, 27.000],
  ["M6", 2.160, 31.320],
  ["M6", 2.160, 35.640],
  ["M6", 2.160, 39.960],
  ["M6", 2.160, 44.280],
  ["M6", 2.160, 48.600],
  ["M6", 2.160, 52.920],
  ["M6", 2.160, 57.240],
  ["M6", 2.160, 61.560],
  ["M6", 2.160, 65.880],
  ["M6", 2.160, 70.200],
  ["M6", 2.160, 74.520],
  ["M6", 2.160, 78.840],
  ["M6", 2.160, 83.160],
  ["M6", 6.480, 1.080],
  ["M6", 6.480, 5.400],
  ["M6", 6.480, 9.720],
  ["M6", 6.480, 14.040],
  ["M6", 6.480, 18.360],
  ["M6", 6.480, 22.680],
  ["M6", 6.480, 27.000],
  ["M6", 6.480, 31.320],
  ["M6", 6.480, 35.640],
  ["M6", 6.480, 39.960],
  ["M6", 6.480, 44.280],
  ["M6", 6.480, 48.600],
  ["M6", 6.480, 52.920],
  ["M6", 6.480, 57.240],
  ["M6", 6.480, 61.560],
  ["M6", 6.480, 65.880],
  ["M6", 6.480, 70.200],
  ["M6", 6.480, 74.520],
  ["M6", 6.480, 78.840],
  ["M6", 6.480, 83.160],
  ["M6", 10.800, 1.080],
  ["M6", 10.800, 5.400],
  ["M6", 10.800, 9.720],
  ["M6", 10.800, 14.040],
  ["M6", 10.800, 18.360],
  ["M6", 10.800, 22.680],
  ["M6", 10.800, 27.000],
  ["M6", 10.800, 31.320],
  ["M6", 10.800, 35.640],
  ["M6", 10.800, 39.960],
  ["M6", 10.800, 44.280],
  ["M6", 10.800, 48.600],
  ["M6", 10.800, 52.920],
  ["M6", 10.800, 57.240],
  ["M6", 10.800, 61.560],
  ["M6", 10.800, 65.880],
  ["M6", 10.800, 70.200],
  ["M6", 10.800, 74.520],
  ["M6", 10.800, 78.840],
  ["M6", 10.800, 83.160],
  ["M6", 15.120, 1.080],
  ["M6", 15.120, 5.400],
  ["M6", 15.120, 9.720],
  ["M6", 15.120, 14.040],
  ["M6", 15.120, 18.360],
  ["M6", 15.120, 22.680],
  ["M6", 15.120, 27.000],
  ["M6", 15.120, 31.320],
  ["M6", 15.120, 35.640],
  ["M6", 15.120, 39.960],
  ["M6", 15.120, 44.280],
  ["M6", 15.120, 48.600],
  ["M6", 15.120, 52.920],
  ["M6", 15.120, 57.240],
  ["M6", 15.120, 61.560],
  ["M6", 15.120, 65.880],
  ["M6", 15.120, 70.200],
  ["M6", 15.120, 74.520],
  ["M6", 15.120, 78.840],
  ["M6", 15.120, 83.160],
  ["M6", 19.440, 1.080],
  ["M6", 19.440, 5.400],
  ["M6", 19.440, 9.720],
  ["M6", 19.440, 14.040],
  ["M6", 19.440, 18.360],
  ["M6", 19.440, 22.680],
  ["M6", 19.440, 27.000],
  ["M6", 19.440, 31.320],
  ["M6", 19.440, 35.640],
  ["M6", 19.440, 39.960],
  ["M6", 19.440, 44.280],
  ["M6", 19.440, 48.600],
  ["M6", 19.440, 52.920],
  ["M6", 19.440, 57.240],
  ["M6", 19.440, 61.560],
  ["M6", 19.440, 65.880],
  ["M6", 19.440, 70.200],
  ["M6", 19.440, 74.520],
  ["M6", 19.440, 78.840],
  ["M6", 19.440, 83.160],
  ["M6", 32.400, 1.080],
  ["M6", 32.400, 5.400],
  ["M6", 32.400, 9.720],
  ["M6", 32.400, 14.040],
  ["M6", 32.400, 18.360],
  ["M6", 32.400, 22.680],
  ["M6", 32.400, 27.000],
  ["M6", 32.400, 31.320],
  ["M6", 32.400, 35.640],
  ["M6", 32.400, 39.960],
  ["M6", 32.400, 44.280],
  ["M6", 32.400, 48.600],
  ["M6", 32.400, 52.920],
  ["M6", 32.400, 57.240],
  ["M6", 32.400, 61.560],
  ["M6", 32.400, 65.880],
  ["M6", 32.400, 70.200],
  ["M6", 32.400, 74.520],
  ["M6", 32.400, 78.840],
  ["M6", 32.400, 83.160],
  ["M6", 36.720, 1.080],
  ["M6", 36.720, 5.400],
  ["M6", 36.720, 9.720],
  ["M6", 36.720, 14.040],
  ["M6", 36.720, 18.360],
  ["M6", 36.720, 22.680],
  ["M6", 36.720, 27.000],
  ["M6", 36.720, 31.320],
  ["M6", 36.720, 35.640],
  ["M6", 36.720, 39.960],
  ["M6", 36.720, 44.280],
  ["M6", 36.720, 48.600],
  ["M6", 36.720, 52.920],
  ["M6", 36.720, 57.240],
  ["M6", 36.720, 61.560],
  ["M6", 36.720, 65.880],
  ["M6", 36.720, 70.200],
  ["M6", 36.720, 74.520],
  ["M6", 36.720, 78.840],
  ["M6", 36.720, 83.160],
  ["M6", 41.040, 1.080],
  ["M6", 41.040, 5.400],
  ["M6", 41.040, 9.720],
  ["M6", 41.040, 14.040],
  ["M6", 41.040, 18.360],
  ["M6", 41.040, 22.680],
  ["M6", 41.040, 27.000],
  ["M6", 41.040, 31.320],
  ["M6", 41.040, 35.640],
  ["M6", 41.040, 39.960],
  ["M6", 41.040, 44.280],
  ["M6", 41.040, 48.600],
  ["M6", 41.040, 52.920],
  ["M6", 41.040, 57.240],
  ["M6", 41.040, 61.560],
  ["M6", 41.040, 65.880],
  ["M6", 41.040, 70.200],
  ["M6", 41.040, 74.520],
  ["M6", 41.040, 78.840],
  ["M6", 41.040, 83.160],
  ["M6", 45.360, 1.080],
  ["M6", 45.360, 5.400],
  ["M6", 45.360, 9.720],
  ["M6", 45.360, 14.040],
  ["M6", 45.360, 18.360],
  ["M6", 45.360, 22.680],
  ["M6", 45.360, 27.000],
  ["M6", 45.360, 31.320],
  ["M6", 45.360, 35.640],
  ["M6", 45.360, 39.960],
  ["M6", 45.360, 44.280],
  ["M6", 45.360, 48.600],
  ["M6", 45.360, 52.920],
  ["M6", 45.360, 57.240],
  ["M6", 45.360, 61.560],
  ["M6", 45.360, 65.880],
  ["M6", 45.360, 70.200],
  ["M6", 45.360, 74.520],
  ["M6", 45.360, 78.840],
  ["M6", 45.360, 83.160],
  ["M6", 49.680, 1.080],
  ["M6", 49.680, 5.400],
  ["M6", 49.680, 9.720],
  ["M6", 49.680, 14.040],
  ["M6", 49.680, 18.360],
  ["M6", 49.680, 22.680],
  ["M6", 49.680, 27.000],
  ["M6", 49.680, 31.320],
  ["M6", 49.680, 35.640],
  ["M6", 49.680, 39.960],
  ["M6", 49.680, 44.280],
  ["M6", 49.680, 48.600],
  ["M6", 49.680, 52.920],
  ["M6", 49.680, 57.240],
  ["M6", 49.680, 61.560],
  ["M6", 49.680, 65.880],
  ["M6", 49.680, 70.200],
  ["M6", 49.680, 74.520],
  ["M6", 49.680, 78.840],
  ["M6", 49.680, 83.160],
  ["M6", 54.000, 1.080],
  ["M6", 54.000, 5.400],
  ["M6", 54.000, 9.720],
  ["M6", 54.000, 14.040],
  ["M6", 54.000, 18.360],
  ["M6", 54.000, 22.680],
  ["M6", 54.000, 27.000],
  ["M6", 54.000, 31.320],
  ["M6", 54.000, 35.640],
  ["M6", 54.000, 39.960],
  ["M6", 54.000, 44.280],
  ["M6", 54.000, 48.600],
  ["M6", 54.000, 52.920],
  ["M6", 54.000, 57.240],
  ["M6", 54.000, 61.560],
  ["M6", 54.000, 65.880],
  ["M6", 54.000, 70.200],
  ["M6", 54.000, 74.520],
  ["M6", 54.000, 78.840],
  ["M6", 54.000, 83.160],
  ["M6", 58.320, 1.080],
  ["M6", 58.320, 5.400],
  ["M6", 58.320, 9.720],
  ["M6", 58.320, 14.040],
  ["M6", 58.320, 18.360],
  ["M6", 58.320, 22.680],
  ["M6", 58.320, 27.000],
  ["M6", 58.320, 31.320],
  ["M6", 58.320, 35.640],
  ["M6", 58.320, 39.960],
  ["M6", 58.320, 44.280],
  ["M6", 58.320, 48.600],
  ["M6", 58.320, 52.920],
  ["M6", 58.320, 57.240],
  ["M6", 58.320, 61.560],
  ["M6", 58.320, 65.880],
  ["M6", 58.320, 70.200],
  ["M6", 58.320, 74.520],
  ["M6", 58.320, 78.840],
  ["M6", 58.320, 83.160],
  ["M6", 62.640, 1.080],
  ["M6", 62.640, 5.400],
  ["M6", 62.640, 9.720],
  ["M6", 62.640, 14.040],
  ["M6", 62.640, 18.360],
  ["M6", 62.640, 22.680],
  ["M6", 62.640, 27.000],
  ["M6", 62.640, 31.320],
  ["M6", 62.640, 35.640],
  ["M6", 62.640, 39.960],
  ["M6", 62.640, 44.280],
  ["M6", 62.640, 48.600],
  ["M6", 62.640, 52.920],
  ["M6", 62.640, 57.240],
  ["M6", 62.640, 61.560],
  ["M6", 62.640, 65.880],
  ["M6", 62.640, 70.200],
  ["M6", 62.640, 74.520],
  ["M6", 62.640, 78.840],
  ["M6", 62.640, 83.160],
  ["M6", 66.960, 1.080],
  ["M6", 66.960, 5.400],
  ["M6", 66.960, 9.720],
  ["M6", 66.960, 14.040],
  ["M6", 66.960, 18.360],
  ["M6", 66.960, 22.680],
  ["M6", 66.960, 27.000],
  ["M6", 66.960, 31.320],
  ["M6", 66.960, 35.640],
  ["M6", 66.960, 39.960],
  ["M6", 66.960, 44.280],
  ["M6", 66.960, 48.600],
  ["M6", 66.960, 52.920],
  ["M6", 66.960, 57.240],
  ["M6", 66.960, 61.560],
  ["M6", 66.960, 65.880],
  ["M6", 66.960, 70.200],
  ["M6", 66.960, 74.520],
  ["M6", 66.960, 78.840],
  ["M6", 66.960, 83.160],
  ["M6", 71.280, 1.080],
  ["M6", 71.280, 5.400],
  ["M6", 71.280, 9.720],
  ["M6", 71.280, 14.040],
  ["M6", 71.280, 18.360],
  ["M6", 71.280, 22.680],
  ["M6", 71.280, 27.000],
  ["M6", 71.280, 31.320],
  ["M6", 71.280, 35.640],
  ["M6", 71.280, 39.960],
  ["M6", 71.280, 44.280],
  ["M6", 71.280, 48.600],
  ["M6", 71.280, 52.920],
  ["M6", 71.280, 57.240],
  ["M6", 71.280, 61.560],
  ["M6", 71.280, 65.880],
  ["M6", 71.280, 70.200],
  ["M6", 71.280, 74.520],
  ["M6", 71.280, 78.840],
  ["M6", 71.280, 83.160],
  ["M6", 75.600, 1.080],
  ["M6", 75.600, 5.400],
  ["M6", 75.600, 9.720],
  ["M6", 75.600, 14.040],
  ["M6", 75.600, 18.360],
  ["M6", 75.600, 22.680],
  ["M6", 75.600, 27.000],
  ["M6", 75.600, 31.320],
  ["M6", 75.600, 35.640],
  ["M6", 75.600, 39.960],
  ["M6", 75.600, 44.280],
  ["M6", 75.600, 48.600],
  ["M6", 75.600, 52.920],
  ["M6", 75.600, 57.240],
  ["M6", 75.600, 61.560],
  ["M6", 75.600, 65.880],
  ["M6", 75.600, 70.200],
  ["M6", 75.600, 74.520],
  ["M6", 75.600, 78.840],
  ["M6", 75.600, 83.160],
  ["M6", 79.920, 1.080],
  ["M6", 79.920, 5.400],
  ["M6", 79.920, 9.720],
  ["M6", 79.920, 14.040],
  ["M6", 79.920, 18.360],
  ["M6", 79.920, 22.680],
  ["M6", 79.920, 27.000],
  ["M6", 79.920, 31.320],
  ["M6", 79.920, 35.640],
  ["M6", 79.920, 39.960],
  ["M6", 79.920, 44.280],
  ["M6", 79.920, 48.600],
  ["M6", 79.920, 52.920],
  ["M6", 79.920, 57.240],
  ["M6", 79.920, 61.560],
  ["M6", 79.920, 65.880],
  ["M6", 79.920, 70.200],
  ["M6", 79.920, 74.520],
  ["M6", 79.920, 78.840],
  ["M6", 79.920, 83.160],
  ["M6", 84.240, 1.080],
  ["M6", 84.240, 5.400],
  ["M6", 84.240, 9.720],
  ["M6", 84.240, 14.040],
  ["M6", 84.240, 18.360],
  ["M6", 84.240, 22.680],
  ["M6", 84.240, 27.000],
  ["M6", 84.240, 31.320],
  ["M6", 84.240, 35.640],
  ["M6", 84.240, 39.960],
  ["M6", 84.240, 44.280],
  ["M6", 84.240, 48.600],
  ["M6", 84.240, 52.920],
  ["M6", 84.240, 57.240],
  ["M6", 84.240, 61.560],
  ["M6", 84.240, 65.880],
  ["M6", 84.240, 70.200],
  ["M6", 84.240, 74.520],
  ["M6", 84.240, 78.840],
  ["M6", 84.240, 83.160],
  ["M6", 88.560, 1.080],
  ["M6", 88.560, 5.400],
  ["M6", 88.560, 9.720],
  ["M6", 88.560, 14.040],
  ["M6", 88.560, 18.360],
  ["M6", 88.560, 22.680],
  ["M6", 88.560, 27.000],
  ["M6", 88.560, 31.320],
  ["M6", 88.560, 35.640],
  ["M6", 88.560, 39.960],
  ["M6", 88.560, 44.280],
  ["M6", 88.560, 48.600],
  ["M6", 88.560, 52.920],
  ["M6", 88.560, 57.240],
  ["M6", 88.560, 61.560],
  ["M6", 88.560, 65.880],
  ["M6", 88.560, 70.200],
  ["M6", 88.560, 74.520],
  ["M6", 88.560, 78.840],
  ["M6", 88.560, 83.160],
  ["M6", 92.880, 1.080],
  ["M6", 92.880, 5.400],
  ["M6", 92.880, 9.720],
  ["M6", 92.880, 14.040],
  ["M6", 92.880, 18.360],
  ["M6", 92.880, 22.680],
  ["M6", 92.880, 27.000],
  ["M6", 92.880, 31.320],
  ["M6", 92.880, 35.640],
  ["M6", 92.880, 39.960],
  ["M6", 92.880, 44.280],
  ["M6", 92.880, 48.600],
  ["M6", 92.880, 52.920],
  ["M6", 92.880, 57.240],
  ["M6", 92.880, 61.560],
  ["M6", 92.880, 65.880],
  ["M6", 92.880, 70.200],
  ["M6", 92.880, 74.520],
  ["M6", 92.880, 78.840],
  ["M6", 92.880, 83.160],
  ["M6", 97.200, 1.080],
  ["M6", 97.200, 5.400],
  ["M6", 97.200, 9.720],
  ["M6", 97.200, 14.040],
  ["M6", 97.200, 18.360],
  ["M6", 97.200, 22.680],
  ["M6", 97.200, 27.000],
  ["M6", 97.200, 31.320],
  ["M6", 97.200, 35.640],
  ["M6", 97.200, 39.960],
  ["M6", 97.200, 44.280],
  ["M6", 97.200, 48.600],
  ["M6", 97.200, 52.920],
  ["M6", 97.200, 57.240],
  ["M6", 97.200, 61.560],
  ["M6", 97.200, 65.880],
  ["M6", 97.200, 70.200],
  ["M6", 97.200, 74.520],
  ["M6", 97.200, 78.840],
  ["M6", 97.200, 83.160],
  ["M6", 110.160, 1.080],
  ["M6", 110.160, 5.400],
  ["M6", 110.160, 9.720],
  ["M6", 110.160, 14.040],
  ["M6", 110.160, 18.360],
  ["M6", 110.160, 22.680],
  ["M6", 110.160, 27.000],
  ["M6", 110.160, 31.320],
  ["M6", 110.160, 35.640],
  ["M6", 110.160, 39.960],
  ["M6", 110.160, 44.280],
  ["M6", 110.160, 48.600],
  ["M6", 110.160, 52.920],
  ["M6", 110.160, 57.240],
  ["M6", 110.160, 61.560],
  ["M6", 110.160, 65.880],
  ["M6", 110.160, 70.200],
  ["M6", 110.160, 74.520],
  ["M6", 110.160, 78.840],
  ["M6", 110.160, 83.160],
  ["M6", 114.480, 1.080],
  ["M6", 114.480, 5.400],
  ["M6", 114.480, 9.720],
  ["M6", 114.480, 14.040],
  ["M6", 114.480, 18.360],
  ["M6", 114.480, 22.680],
  ["M6", 114.480, 27.000],
  ["M6", 114.480, 31.320],
  ["M6", 114.480, 35.640],
  ["M6", 114.480, 39.960],
  ["M6", 114.480, 44.280],
  ["M6", 114.480, 48.600],
  ["M6", 114.480, 52.920],
  ["M6", 114.480, 57.240],
  ["M6", 114.480, 61.560],
  ["M6", 114.480, 65.880],
  ["M6", 114.480, 70.200],
  ["M6", 114.480, 74.520],
  ["M6", 114.480, 78.840],
  ["M6", 114.480, 83.160],
  ["M6", 118.800, 1.080],
  ["M6", 118.800, 5.400],
  ["M6", 118.800, 9.720],
  ["M6", 118.800, 14.040],
  ["M6", 118.800, 18.360],
  ["M6", 118.800, 22.680],
  ["M6", 118.800, 27.000],
  ["M6", 118.800, 31.320],
  ["M6", 118.800, 35.640],
  ["M6", 118.800, 39.960],
  ["M6", 118.800, 44.280],
  ["M6", 118.800, 48.600],
  ["M6", 118.800, 52.920],
  ["M6", 118.800, 57.240],
  ["M6", 118.800, 61.560],
  ["M6", 118.800, 65.880],
  ["M6", 118.800, 70.200],
  ["M6", 118.800, 74.520],
  ["M6", 118.800, 78.840],
  ["M6", 118.800, 83.160],
  ["M6", 123.120, 1.080],
  ["M6", 123.120, 5.400],
  ["M6", 123.120, 9.720],
  ["M6", 123.120, 14.040],
  ["M6", 123.120, 18.360],
  ["M6", 123.120, 22.680],
  ["M6", 123.120, 27.000],
  ["M6", 123.120, 31.320],
  ["M6", 123.120, 35.640],
  ["M6", 123.120, 39.960],
  ["M6", 123.120, 44.280],
  ["M6", 123.120, 48.600],
  ["M6", 123.120, 52.920],
  ["M6", 123.120, 57.240],
  ["M6", 123.120, 61.560],
  ["M6", 123.120, 65.880],
  ["M6", 123.120, 70.200],
  ["M6", 123.120, 74.520],
  ["M6", 123.120, 78.840],
  ["M6", 123.120, 83.160],
  ["M6", 127.440, 1.080],
  ["M6", 127.440, 5.400],
  ["M6", 127.440, 9.720],
  ["M6", 127.440, 14.040],
  ["M6", 127.440, 18.360],
  ["M6", 127.440, 22.680],
  ["M6", 127.440, 27.000],
  ["M6", 127.440, 31.320],
  ["M6", 127.440, 35.640],
  ["M6", 127.440, 39.960],
  ["M6", 127.440, 44.280],
  ["M6", 127.440, 48.600],
  ["M6", 127.440, 52.920],
  ["M6", 127.440, 57.240],
  ["M6", 127.440, 61.560],
  ["M6", 127.440, 65.880],
  ["M6", 127.440, 70.200],
  ["M6", 127.440, 74.520],
  ["M6", 127.440, 78.840],
  ["M6", 127.440, 83.160],
]
