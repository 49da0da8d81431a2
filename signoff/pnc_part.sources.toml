# Written by scripts/landing_points.py from the routed partition and the top's grid settings.
# Each point is a crossing of a top M7 strap with a partition M6 strap of the same net, on an inner
# partition, whose corridors leave the straps over the first and last macro columns out.
[power.sources]
VDD = [
  ["M6", 3.600, 1.720],
  ["M6", 3.600, 6.040],
  ["M6", 3.600, 10.360],
  ["M6", 3.600, 14.680],
  ["M6", 3.600, 19.000],
  ["M6", 3.600, 23.320],
  ["M6", 3.600, 27.640],
  ["M6", 3.600, 31.960],
  ["M6", 3.600, 36.280],
  ["M6", 3.600, 40.600],
  ["M6", 3.600, 44.920],
  ["M6", 3.600, 49.240],
  ["M6", 3.600, 53.560],
  ["M6", 3.600, 57.880],
  ["M6", 3.600, 62.200],
  ["M6", 3.600, 66.520],
  ["M6", 3.600, 70.840],
  ["M6", 3.600, 75.160],
  ["M6", 3.600, 79.480],
  ["M6", 3.600, 83.800],
  ["M6", 6.480, 1.720],
  ["M6", 6.480, 6.040],
  ["M6", 6.480, 10.360],
  ["M6", 6.480, 14.680],
  ["M6", 6.480, 19.000],
  ["M6", 6.480, 23.320],
  ["M6", 6.480, 27.640],
  ["M6", 6.480, 31.960],
  ["M6", 6.480, 36.280],
  ["M6", 6.480, 40.600],
  ["M6", 6.480, 44.920],
  ["M6", 6.480, 49.240],
  ["M6", 6.480, 53.560],
  ["M6", 6.480, 57.880],
  ["M6", 6.480, 62.200],
  ["M6", 6.480, 66.520],
  ["M6", 6.480, 70.840],
  ["M6", 6.480, 75.160],
  ["M6", 6.480, 79.480],
  ["M6", 6.480, 83.800],
  ["M6", 9.360, 1.720],
  ["M6", 9.360, 6.040],
  ["M6", 9.360, 10.360],
  ["M6", 9.360, 14.680],
  ["M6", 9.360, 19.000],
  ["M6", 9.360, 23.320],
  ["M6", 9.360, 27.640],
  ["M6", 9.360, 31.960],
  ["M6", 9.360, 36.280],
  ["M6", 9.360, 40.600],
  ["M6", 9.360, 44.920],
  ["M6", 9.360, 49.240],
  ["M6", 9.360, 53.560],
  ["M6", 9.360, 57.880],
  ["M6", 9.360, 62.200],
  ["M6", 9.360, 66.520],
  ["M6", 9.360, 70.840],
  ["M6", 9.360, 75.160],
  ["M6", 9.360, 79.480],
  ["M6", 9.360, 83.800],
  ["M6", 12.240, 1.720],
  ["M6", 12.240, 6.040],
  ["M6", 12.240, 10.360],
  ["M6", 12.240, 14.680],
  ["M6", 12.240, 19.000],
  ["M6", 12.240, 23.320],
  ["M6", 12.240, 27.640],
  ["M6", 12.240, 31.960],
  ["M6", 12.240, 36.280],
  ["M6", 12.240, 40.600],
  ["M6", 12.240, 44.920],
  ["M6", 12.240, 49.240],
  ["M6", 12.240, 53.560],
  ["M6", 12.240, 57.880],
  ["M6", 12.240, 62.200],
  ["M6", 12.240, 66.520],
  ["M6", 12.240, 70.840],
  ["M6", 12.240, 75.160],
  ["M6", 12.240, 79.480],
  ["M6", 12.240, 83.800],
  ["M6", 15.120, 1.720],
  ["M6", 15.120, 6.040],
  ["M6", 15.120, 10.360],
  ["M6", 15.120, 14.680],
  ["M6", 15.120, 19.000],
  ["M6", 15.120, 23.320],
  ["M6", 15.120, 27.640],
  ["M6", 15.120, 31.960],
  ["M6", 15.120, 36.280],
  ["M6", 15.120, 40.600],
  ["M6", 15.120, 44.920],
  ["M6", 15.120, 49.240],
  ["M6", 15.120, 53.560],
  ["M6", 15.120, 57.880],
  ["M6", 15.120, 62.200],
  ["M6", 15.120, 66.520],
  ["M6", 15.120, 70.840],
  ["M6", 15.120, 75.160],
  ["M6", 15.120, 79.480],
  ["M6", 15.120, 83.800],
  ["M6", 18.000, 1.720],
  ["M6", 18.000, 6.040],
  ["M6", 18.000, 10.360],
  ["M6", 18.000, 14.680],
  ["M6", 18.000, 19.000],
  ["M6", 18.000, 23.320],
  ["M6", 18.000, 27.640],
  ["M6", 18.000, 31.960],
  ["M6", 18.000, 36.280],
  ["M6", 18.000, 40.600],
  ["M6", 18.000, 44.920],
  ["M6", 18.000, 49.240],
  ["M6", 18.000, 53.560],
  ["M6", 18.000, 57.880],
  ["M6", 18.000, 62.200],
  ["M6", 18.000, 66.520],
  ["M6", 18.000, 70.840],
  ["M6", 18.000, 75.160],
  ["M6", 18.000, 79.480],
  ["M6", 18.000, 83.800],
  ["M6", 20.880, 1.720],
  ["M6", 20.880, 6.040],
  ["M6", 20.880, 10.360],
  ["M6", 20.880, 14.680],
  ["M6", 20.880, 19.000],
  ["M6", 20.880, 23.320],
  ["M6", 20.880, 27.640],
  ["M6", 20.880, 31.960],
  ["M6", 20.880, 36.280],
  ["M6", 20.880, 40.600],
  ["M6", 20.880, 44.920],
  ["M6", 20.880, 49.240],
  ["M6", 20.880, 53.560],
  ["M6", 20.880, 57.880],
  ["M6", 20.880, 62.200],
  ["M6", 20.880, 66.520],
  ["M6", 20.880, 70.840],
  ["M6", 20.880, 75.160],
  ["M6", 20.880, 79.480],
  ["M6", 20.880, 83.800],
  ["M6", 32.400, 1.720],
  ["M6", 32.400, 6.040],
  ["M6", 32.400, 10.360],
  ["M6", 32.400, 14.680],
  ["M6", 32.400, 19.000],
  ["M6", 32.400, 23.320],
  ["M6", 32.400, 27.640],
  ["M6", 32.400, 31.960],
  ["M6", 32.400, 36.280],
  ["M6", 32.400, 40.600],
  ["M6", 32.400, 44.920],
  ["M6", 32.400, 49.240],
  ["M6", 32.400, 53.560],
  ["M6", 32.400, 57.880],
  ["M6", 32.400, 62.200],
  ["M6", 32.400, 66.520],
  ["M6", 32.400, 70.840],
  ["M6", 32.400, 75.160],
  ["M6", 32.400, 79.480],
  ["M6", 32.400, 83.800],
  ["M6", 35.280, 1.720],
  ["M6", 35.280, 6.040],
  ["M6", 35.280, 10.360],
  ["M6", 35.280, 14.680],
  ["M6", 35.280, 19.000],
  ["M6", 35.280, 23.320],
  ["M6", 35.280, 27.640],
  ["M6", 35.280, 31.960],
  ["M6", 35.280, 36.280],
  ["M6", 35.280, 40.600],
  ["M6", 35.280, 44.920],
  ["M6", 35.280, 49.240],
  ["M6", 35.280, 53.560],
  ["M6", 35.280, 57.880],
  ["M6", 35.280, 62.200],
  ["M6", 35.280, 66.520],
  ["M6", 35.280, 70.840],
  ["M6", 35.280, 75.160],
  ["M6", 35.280, 79.480],
  ["M6", 35.280, 83.800],
  ["M6", 38.160, 1.720],
  ["M6", 38.160, 6.040],
  ["M6", 38.160, 10.360],
  ["M6", 38.160, 14.680],
  ["M6", 38.160, 19.000],
  ["M6", 38.160, 23.320],
  ["M6", 38.160, 27.640],
  ["M6", 38.160, 31.960],
  ["M6", 38.160, 36.280],
  ["M6", 38.160, 40.600],
  ["M6", 38.160, 44.920],
  ["M6", 38.160, 49.240],
  ["M6", 38.160, 53.560],
  ["M6", 38.160, 57.880],
  ["M6", 38.160, 62.200],
  ["M6", 38.160, 66.520],
  ["M6", 38.160, 70.840],
  ["M6", 38.160, 75.160],
  ["M6", 38.160, 79.480],
  ["M6", 38.160, 83.800],
  ["M6", 41.040, 1.720],
  ["M6", 41.040, 6.040],
  ["M6", 41.040, 10.360],
  ["M6", 41.040, 14.680],
  ["M6", 41.040, 19.000],
  ["M6", 41.040, 23.320],
  ["M6", 41.040, 27.640],
  ["M6", 41.040, 31.960],
  ["M6", 41.040, 36.280],
  ["M6", 41.040, 40.600],
  ["M6", 41.040, 44.920],
  ["M6", 41.040, 49.240],
  ["M6", 41.040, 53.560],
  ["M6", 41.040, 57.880],
  ["M6", 41.040, 62.200],
  ["M6", 41.040, 66.520],
  ["M6", 41.040, 70.840],
  ["M6", 41.040, 75.160],
  ["M6", 41.040, 79.480],
  ["M6", 41.040, 83.800],
  ["M6", 43.920, 1.720],
  ["M6", 43.920, 6.040],
  ["M6", 43.920, 10.360],
  ["M6", 43.920, 14.680],
  ["M6", 43.920, 19.000],
  ["M6", 43.920, 23.320],
  ["M6", 43.920, 27.640],
  ["M6", 43.920, 31.960],
  ["M6", 43.920, 36.280],
  ["M6", 43.920, 40.600],
  ["M6", 43.920, 44.920],
  ["M6", 43.920, 49.240],
  ["M6", 43.920, 53.560],
  ["M6", 43.920, 57.880],
  ["M6", 43.920, 62.200],
  ["M6", 43.920, 66.520],
  ["M6", 43.920, 70.840],
  ["M6", 43.920, 75.160],
  ["M6", 43.920, 79.480],
  ["M6", 43.920, 83.800],
  ["M6", 46.800, 1.720],
  ["M6", 46.800, 6.040],
  ["M6", 46.800, 10.360],
  ["M6", 46.800, 14.680],
  ["M6", 46.800, 19.000],
  ["M6", 46.800, 23.320],
  ["M6", 46.800, 27.640],
  ["M6", 46.800, 31.960],
  ["M6", 46.800, 36.280],
  ["M6", 46.800, 40.600],
  ["M6", 46.800, 44.920],
  ["M6", 46.800, 49.240],
  ["M6", 46.800, 53.560],
  ["M6", 46.800, 57.880],
  ["M6", 46.800, 62.200],
  ["M6", 46.800, 66.520],
  ["M6", 46.800, 70.840],
  ["M6", 46.800, 75.160],
  ["M6", 46.800, 79.480],
  ["M6", 46.800, 83.800],
  ["M6", 49.680, 1.720],
  ["M6", 49.680, 6.040],
  ["M6", 49.680, 10.360],
  ["M6", 49.680, 14.680],
  ["M6", 49.680, 19.000],
  ["M6", 49.680, 23.320],
  ["M6", 49.680, 27.640],
  ["M6", 49.680, 31.960],
  ["M6", 49.680, 36.280],
  ["M6", 49.680, 40.600],
  ["M6", 49.680, 44.920],
  ["M6", 49.680, 49.240],
  ["M6", 49.680, 53.560],
  ["M6", 49.680, 57.880],
  ["M6", 49.680, 62.200],
  ["M6", 49.680, 66.520],
  ["M6", 49.680, 70.840],
  ["M6", 49.680, 75.160],
  ["M6", 49.680, 79.480],
  ["M6", 49.680, 83.800],
  ["M6", 52.560, 1.720],
  ["M6", 52.560, 6.040],
  ["M6", 52.560, 10.360],
  ["M6", 52.560, 14.680],
  ["M6", 52.560, 19.000],
  ["M6", 52.560, 23.320],
  ["M6", 52.560, 27.640],
  ["M6", 52.560, 31.960],
  ["M6", 52.560, 36.280],
  ["M6", 52.560, 40.600],
  ["M6", 52.560, 44.920],
  ["M6", 52.560, 49.240],
  ["M6", 52.560, 53.560],
  ["M6", 52.560, 57.880],
  ["M6", 52.560, 62.200],
  ["M6", 52.560, 66.520],
  ["M6", 52.560, 70.840],
  ["M6", 52.560, 75.160],
  ["M6", 52.560, 79.480],
  ["M6", 52.560, 83.800],
  ["M6", 55.440, 1.720],
  ["M6", 55.440, 6.040],
  ["M6", 55.440, 10.360],
  ["M6", 55.440, 14.680],
  ["M6", 55.440, 19.000],
  ["M6", 55.440, 23.320],
  ["M6", 55.440, 27.640],
  ["M6", 55.440, 31.960],
  ["M6", 55.440, 36.280],
  ["M6", 55.440, 40.600],
  ["M6", 55.440, 44.920],
  ["M6", 55.440, 49.240],
  ["M6", 55.440, 53.560],
  ["M6", 55.440, 57.880],
  ["M6", 55.440, 62.200],
  ["M6", 55.440, 66.520],
  ["M6", 55.440, 70.840],
  ["M6", 55.440, 75.160],
  ["M6", 55.440, 79.480],
  ["M6", 55.440, 83.800],
  ["M6", 58.320, 1.720],
  ["M6", 58.320, 6.040],
  ["M6", 58.320, 10.360],
  ["M6", 58.320, 14.680],
  ["M6", 58.320, 19.000],
  ["M6", 58.320, 23.320],
  ["M6", 58.320, 27.640],
  ["M6", 58.320, 31.960],
  ["M6", 58.320, 36.280],
  ["M6", 58.320, 40.600],
  ["M6", 58.320, 44.920],
  ["M6", 58.320, 49.240],
  ["M6", 58.320, 53.560],
  ["M6", 58.320, 57.880],
  ["M6", 58.320, 62.200],
  ["M6", 58.320, 66.520],
  ["M6", 58.320, 70.840],
  ["M6", 58.320, 75.160],
  ["M6", 58.320, 79.480],
  ["M6", 58.320, 83.800],
  ["M6", 61.200, 1.720],
  ["M6", 61.200, 6.040],
  ["M6", 61.200, 10.360],
  ["M6", 61.200, 14.680],
  ["M6", 61.200, 19.000],
  ["M6", 61.200, 23.320],
  ["M6", 61.200, 27.640],
  ["M6", 61.200, 31.960],
  ["M6", 61.200, 36.280],
  ["M6", 61.200, 40.600],
  ["M6", 61.200, 44.920],
  ["M6", 61.200, 49.240],
  ["M6", 61.200, 53.560],
  ["M6", 61.200, 57.880],
  ["M6", 61.200, 62.200],
  ["M6", 61.200, 66.520],
  ["M6", 61.200, 70.840],
  ["M6", 61.200, 75.160],
  ["M6", 61.200, 79.480],
  ["M6", 61.200, 83.800],
  ["M6", 64.080, 1.720],
  ["M6", 64.080, 6.040],
  ["M6", 64.080, 10.360],
  ["M6", 64.080, 14.680],
  ["M6", 64.080, 19.000],
  ["M6", 64.080, 23.320],
  ["M6", 64.080, 27.640],
  ["M6", 64.080, 31.960],
  ["M6", 64.080, 36.280],
  ["M6", 64.080, 40.600],
  ["M6", 64.080, 44.920],
  ["M6", 64.080, 49.240],
  ["M6", 64.080, 53.560],
  ["M6", 64.080, 57.880],
  ["M6", 64.080, 62.200],
  ["M6", 64.080, 66.520],
  ["M6", 64.080, 70.840],
  ["M6", 64.080, 75.160],
  ["M6", 64.080, 79.480],
  ["M6", 64.080, 83.800],
  ["M6", 66.960, 1.720],
  ["M6", 66.960, 6.040],
  ["M6", 66.960, 10.360],
  ["M6", 66.960, 14.680],
  ["M6", 66.960, 19.000],
  ["M6", 66.960, 23.320],
  ["M6", 66.960, 27.640],
  ["M6", 66.960, 31.960],
  ["M6", 66.960, 36.280],
  ["M6", 66.960, 40.600],
  ["M6", 66.960, 44.920],
  ["M6", 66.960, 49.240],
  ["M6", 66.960, 53.560],
  ["M6", 66.960, 57.880],
  ["M6", 66.960, 62.200],
  ["M6", 66.960, 66.520],
  ["M6", 66.960, 70.840],
  ["M6", 66.960, 75.160],
  ["M6", 66.960, 79.480],
  ["M6", 66.960, 83.800],
  ["M6", 69.840, 1.720],
  ["M6", 69.840, 6.040],
  ["M6", 69.840, 10.360],
  ["M6", 69.840, 14.680],
  ["M6", 69.840, 19.000],
  ["M6", 69.840, 23.320],
  ["M6", 69.840, 27.640],
  ["M6", 69.840, 31.960],
  ["M6", 69.840, 36.280],
  ["M6", 69.840, 40.600],
  ["M6", 69.840, 44.920],
  ["M6", 69.840, 49.240],
  ["M6", 69.840, 53.560],
  ["M6", 69.840, 57.880],
  ["M6", 69.840, 62.200],
  ["M6", 69.840, 66.520],
  ["M6", 69.840, 70.840],
  ["M6", 69.840, 75.160],
  ["M6", 69.840, 79.480],
  ["M6", 69.840, 83.800],
  ["M6", 72.720, 1.720],
  ["M6", 72.720, 6.040],
  ["M6", 72.720, 10.360],
  ["M6", 72.720, 14.680],
  ["M6", 72.720, 19.000],
  ["M6", 72.720, 23.320],
  ["M6", 72.720, 27.640],
  ["M6", 72.720, 31.960],
  ["M6", 72.720, 36.280],
  ["M6", 72.720, 40.600],
  ["M6", 72.720, 44.920],
  ["M6", 72.720, 49.240],
  ["M6", 72.720, 53.560],
  ["M6", 72.720, 57.880],
  ["M6", 72.720, 62.200],
  ["M6", 72.720, 66.520],
  ["M6", 72.720, 70.840],
  ["M6", 72.720, 75.160],
  ["M6", 72.720, 79.480],
  ["M6", 72.720, 83.800],
  ["M6", 75.600, 1.720],
  ["M6", 75.600, 6.040],
  ["M6", 75.600, 10.360],
  ["M6", 75.600, 14.680],
  ["M6", 75.600, 19.000],
  ["M6", 75.600, 23.320],
  ["M6", 75.600, 27.640],
  ["M6", 75.600, 31.960],
  ["M6", 75.600, 36.280],
  ["M6", 75.600, 40.600],
  ["M6", 75.600, 44.920],
  ["M6", 75.600, 49.240],
  ["M6", 75.600, 53.560],
  ["M6", 75.600, 57.880],
  ["M6", 75.600, 62.200],
  ["M6", 75.600, 66.520],
  ["M6", 75.600, 70.840],
  ["M6", 75.600, 75.160],
  ["M6", 75.600, 79.480],
  ["M6", 75.600, 83.800],
  ["M6", 78.480, 1.720],
  ["M6", 78.480, 6.040],
  ["M6", 78.480, 10.360],
  ["M6", 78.480, 14.680],
  ["M6", 78.480, 19.000],
  ["M6", 78.480, 23.320],
  ["M6", 78.480, 27.640],
  ["M6", 78.480, 31.960],
  ["M6", 78.480, 36.280],
  ["M6", 78.480, 40.600],
  ["M6", 78.480, 44.920],
  ["M6", 78.480, 49.240],
  ["M6", 78.480, 53.560],
  ["M6", 78.480, 57.880],
  ["M6", 78.480, 62.200],
  ["M6", 78.480, 66.520],
  ["M6", 78.480, 70.840],
  ["M6", 78.480, 75.160],
  ["M6", 78.480, 79.480],
  ["M6", 78.480, 83.800],
  ["M6", 81.360, 1.720],
  ["M6", 81.360, 6.040],
  ["M6", 81.360, 10.360],
  ["M6", 81.360, 14.680],
  ["M6", 81.360, 19.000],
  ["M6", 81.360, 23.320],
  ["M6", 81.360, 27.640],
  ["M6", 81.360, 31.960],
  ["M6", 81.360, 36.280],
  ["M6", 81.360, 40.600],
  ["M6", 81.360, 44.920],
  ["M6", 81.360, 49.240],
  ["M6", 81.360, 53.560],
  ["M6", 81.360, 57.880],
  ["M6", 81.360, 62.200],
  ["M6", 81.360, 66.520],
  ["M6", 81.360, 70.840],
  ["M6", 81.360, 75.160],
  ["M6", 81.360, 79.480],
  ["M6", 81.360, 83.800],
  ["M6", 84.240, 1.720],
  ["M6", 84.240, 6.040],
  ["M6", 84.240, 10.360],
  ["M6", 84.240, 14.680],
  ["M6", 84.240, 19.000],
  ["M6", 84.240, 23.320],
  ["M6", 84.240, 27.640],
  ["M6", 84.240, 31.960],
  ["M6", 84.240, 36.280],
  ["M6", 84.240, 40.600],
  ["M6", 84.240, 44.920],
  ["M6", 84.240, 49.240],
  ["M6", 84.240, 53.560],
  ["M6", 84.240, 57.880],
  ["M6", 84.240, 62.200],
  ["M6", 84.240, 66.520],
  ["M6", 84.240, 70.840],
  ["M6", 84.240, 75.160],
  ["M6", 84.240, 79.480],
  ["M6", 84.240, 83.800],
  ["M6", 87.120, 1.720],
  ["M6", 87.120, 6.040],
  ["M6", 87.120, 10.360],
  ["M6", 87.120, 14.680],
  ["M6", 87.120, 19.000],
  ["M6", 87.120, 23.320],
  ["M6", 87.120, 27.640],
  ["M6", 87.120, 31.960],
  ["M6", 87.120, 36.280],
  ["M6", 87.120, 40.600],
  ["M6", 87.120, 44.920],
  ["M6", 87.120, 49.240],
  ["M6", 87.120, 53.560],
  ["M6", 87.120, 57.880],
  ["M6", 87.120, 62.200],
  ["M6", 87.120, 66.520],
  ["M6", 87.120, 70.840],
  ["M6", 87.120, 75.160],
  ["M6", 87.120, 79.480],
  ["M6", 87.120, 83.800],
  ["M6", 90.000, 1.720],
  ["M6", 90.000, 6.040],
  ["M6", 90.000, 10.360],
  ["M6", 90.000, 14.680],
  ["M6", 90.000, 19.000],
  ["M6", 90.000, 23.320],
  ["M6", 90.000, 27.640],
  ["M6", 90.000, 31.960],
  ["M6", 90.000, 36.280],
  ["M6", 90.000, 40.600],
  ["M6", 90.000, 44.920],
  ["M6", 90.000, 49.240],
  ["M6", 90.000, 53.560],
  ["M6", 90.000, 57.880],
  ["M6", 90.000, 62.200],
  ["M6", 90.000, 66.520],
  ["M6", 90.000, 70.840],
  ["M6", 90.000, 75.160],
  ["M6", 90.000, 79.480],
  ["M6", 90.000, 83.800],
  ["M6", 92.880, 1.720],
  ["M6", 92.880, 6.040],
  ["M6", 92.880, 10.360],
  ["M6", 92.880, 14.680],
  ["M6", 92.880, 19.000],
  ["M6", 92.880, 23.320],
  ["M6", 92.880, 27.640],
  ["M6", 92.880, 31.960],
  ["M6", 92.880, 36.280],
  ["M6", 92.880, 40.600],
  ["M6", 92.880, 44.920],
  ["M6", 92.880, 49.240],
  ["M6", 92.880, 53.560],
  ["M6", 92.880, 57.880],
  ["M6", 92.880, 62.200],
  ["M6", 92.880, 66.520],
  ["M6", 92.880, 70.840],
  ["M6", 92.880, 75.160],
  ["M6", 92.880, 79.480],
  ["M6", 92.880, 83.800],
  ["M6", 95.760, 1.720],
  ["M6", 95.760, 6.040],
  ["M6", 95.760, 10.360],
  ["M6", 95.760, 14.680],
  ["M6", 95.760, 19.000],
  ["M6", 95.760, 23.320],
  ["M6", 95.760, 27.640],
  ["M6", 95.760, 31.960],
  ["M6", 95.760, 36.280],
  ["M6", 95.760, 40.600],
  ["M6", 95.760, 44.920],
  ["M6", 95.760, 49.240],
  ["M6", 95.760, 53.560],
  ["M6", 95.760, 57.880],
  ["M6", 95.760, 62.200],
  ["M6", 95.760, 66.520],
  ["M6", 95.760, 70.840],
  ["M6", 95.760, 75.160],
  ["M6", 95.760, 79.480],
  ["M6", 95.760, 83.800],
  ["M6", 110.160, 1.720],
  ["M6", 110.160, 6.040],
  ["M6", 110.160, 10.360],
  ["M6", 110.160, 14.680],
  ["M6", 110.160, 19.000],
  ["M6", 110.160, 23.320],
  ["M6", 110.160, 27.640],
  ["M6", 110.160, 31.960],
  ["M6", 110.160, 36.280],
  ["M6", 110.160, 40.600],
  ["M6", 110.160, 44.920],
  ["M6", 110.160, 49.240],
  ["M6", 110.160, 53.560],
  ["M6", 110.160, 57.880],
  ["M6", 110.160, 62.200],
  ["M6", 110.160, 66.520],
  ["M6", 110.160, 70.840],
  ["M6", 110.160, 75.160],
  ["M6", 110.160, 79.480],
  ["M6", 110.160, 83.800],
  ["M6", 113.040, 1.720],
  ["M6", 113.040, 6.040],
  ["M6", 113.040, 10.360],
  ["M6", 113.040, 14.680],
  ["M6", 113.040, 19.000],
  ["M6", 113.040, 23.320],
  ["M6", 113.040, 27.640],
  ["M6", 113.040, 31.960],
  ["M6", 113.040, 36.280],
  ["M6", 113.040, 40.600],
  ["M6", 113.040, 44.920],
  ["M6", 113.040, 49.240],
  ["M6", 113.040, 53.560],
  ["M6", 113.040, 57.880],
  ["M6", 113.040, 62.200],
  ["M6", 113.040, 66.520],
  ["M6", 113.040, 70.840],
  ["M6", 113.040, 75.160],
  ["M6", 113.040, 79.480],
  ["M6", 113.040, 83.800],
  ["M6", 115.920, 1.720],
  ["M6", 115.920, 6.040],
  ["M6", 115.920, 10.360],
  ["M6", 115.920, 14.680],
  ["M6", 115.920, 19.000],
  ["M6", 115.920, 23.320],
  ["M6", 115.920, 27.640],
  ["M6", 115.920, 31.960],
  ["M6", 115.920, 36.280],
  ["M6", 115.920, 40.600],
  ["M6", 115.920, 44.920],
  ["M6", 115.920, 49.240],
  ["M6", 115.920, 53.560],
  ["M6", 115.920, 57.880],
  ["M6", 115.920, 62.200],
  ["M6", 115.920, 66.520],
  ["M6", 115.920, 70.840],
  ["M6", 115.920, 75.160],
  ["M6", 115.920, 79.480],
  ["M6", 115.920, 83.800],
  ["M6", 118.800, 1.720],
  ["M6", 118.800, 6.040],
  ["M6", 118.800, 10.360],
  ["M6", 118.800, 14.680],
  ["M6", 118.800, 19.000],
  ["M6", 118.800, 23.320],
  ["M6", 118.800, 27.640],
  ["M6", 118.800, 31.960],
  ["M6", 118.800, 36.280],
  ["M6", 118.800, 40.600],
  ["M6", 118.800, 44.920],
  ["M6", 118.800, 49.240],
  ["M6", 118.800, 53.560],
  ["M6", 118.800, 57.880],
  ["M6", 118.800, 62.200],
  ["M6", 118.800, 66.520],
  ["M6", 118.800, 70.840],
  ["M6", 118.800, 75.160],
  ["M6", 118.800, 79.480],
  ["M6", 118.800, 83.800],
  ["M6", 121.680, 1.720],
  ["M6", 121.680, 6.040],
  ["M6", 121.680, 10.360],
  ["M6", 121.680, 14.680],
  ["M6", 121.680, 19.000],
  ["M6", 121.680, 23.320],
  ["M6", 121.680, 27.640],
  ["M6", 121.680, 31.960],
  ["M6", 121.680, 36.280],
  ["M6", 121.680, 40.600],
  ["M6", 121.680, 44.920],
  ["M6", 121.680, 49.240],
  ["M6", 121.680, 53.560],
  ["M6", 121.680, 57.880],
  ["M6", 121.680, 62.200],
  ["M6", 121.680, 66.520],
  ["M6", 121.680, 70.840],
  ["M6", 121.680, 75.160],
  ["M6", 121.680, 79.480],
  ["M6", 121.680, 83.800],
  ["M6", 124.560, 1.720],
  ["M6", 124.560, 6.040],
  ["M6", 124.560, 10.360],
  ["M6", 124.560, 14.680],
  ["M6", 124.560, 19.000],
  ["M6", 124.560, 23.320],
  ["M6", 124.560, 27.640],
  ["M6", 124.560, 31.960],
  ["M6", 124.560, 36.280],
  ["M6", 124.560, 40.600],
  ["M6", 124.560, 44.920],
  ["M6", 124.560, 49.240],
  ["M6", 124.560, 53.560],
  ["M6", 124.560, 57.880],
  ["M6", 124.560, 62.200],
  ["M6", 124.560, 66.520],
  ["M6", 124.560, 70.840],
  ["M6", 124.560, 75.160],
  ["M6", 124.560, 79.480],
  ["M6", 124.560, 83.800],
  ["M6", 127.440, 1.720],
  ["M6", 127.440, 6.040],
  ["M6", 127.440, 10.360],
  ["M6", 127.440, 14.680],
  ["M6", 127.440, 19.000],
  ["M6", 127.440, 23.320],
  ["M6", 127.440, 27.640],
  ["M6", 127.440, 31.960],
  ["M6", 127.440, 36.280],
  ["M6", 127.440, 40.600],
  ["M6", 127.440, 44.920],
  ["M6", 127.440, 49.240],
  ["M6", 127.440, 53.560],
  ["M6", 127.440, 57.880],
  ["M6", 127.440, 62.200],
  ["M6", 127.440, 66.520],
  ["M6", 127.440, 70.840],
  ["M6", 127.440, 75.160],
  ["M6", 127.440, 79.480],
  ["M6", 127.440, 83.800],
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
  ["M6", 5.040, 1.080],
  ["M6", 5.040, 5.400],
  ["M6", 5.040, 9.720],
  ["M6", 5.040, 14.040],
  ["M6", 5.040, 18.360],
  ["M6", 5.040, 22.680],
  ["M6", 5.040, 27.000],
  ["M6", 5.040, 31.320],
  ["M6", 5.040, 35.640],
  ["M6", 5.040, 39.960],
  ["M6", 5.040, 44.280],
  ["M6", 5.040, 48.600],
  ["M6", 5.040, 52.920],
  ["M6", 5.040, 57.240],
  ["M6", 5.040, 61.560],
  ["M6", 5.040, 65.880],
  ["M6", 5.040, 70.200],
  ["M6", 5.040, 74.520],
  ["M6", 5.040, 78.840],
  ["M6", 5.040, 83.160],
  ["M6", 7.920, 1.080],
  ["M6", 7.920, 5.400],
  ["M6", 7.920, 9.720],
  ["M6", 7.920, 14.040],
  ["M6", 7.920, 18.360],
  ["M6", 7.920, 22.680],
  ["M6", 7.920, 27.000],
  ["M6", 7.920, 31.320],
  ["M6", 7.920, 35.640],
  ["M6", 7.920, 39.960],
  ["M6", 7.920, 44.280],
  ["M6", 7.920, 48.600],
  ["M6", 7.920, 52.920],
  ["M6", 7.920, 57.240],
  ["M6", 7.920, 61.560],
  ["M6", 7.920, 65.880],
  ["M6", 7.920, 70.200],
  ["M6", 7.920, 74.520],
  ["M6", 7.920, 78.840],
  ["M6", 7.920, 83.160],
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
  ["M6", 13.680, 1.080],
  ["M6", 13.680, 5.400],
  ["M6", 13.680, 9.720],
  ["M6", 13.680, 14.040],
  ["M6", 13.680, 18.360],
  ["M6", 13.680, 22.680],
  ["M6", 13.680, 27.000],
  ["M6", 13.680, 31.320],
  ["M6", 13.680, 35.640],
  ["M6", 13.680, 39.960],
  ["M6", 13.680, 44.280],
  ["M6", 13.680, 48.600],
  ["M6", 13.680, 52.920],
  ["M6", 13.680, 57.240],
  ["M6", 13.680, 61.560],
  ["M6", 13.680, 65.880],
  ["M6", 13.680, 70.200],
  ["M6", 13.680, 74.520],
  ["M6", 13.680, 78.840],
  ["M6", 13.680, 83.160],
  ["M6", 16.560, 1.080],
  ["M6", 16.560, 5.400],
  ["M6", 16.560, 9.720],
  ["M6", 16.560, 14.040],
  ["M6", 16.560, 18.360],
  ["M6", 16.560, 22.680],
  ["M6", 16.560, 27.000],
  ["M6", 16.560, 31.320],
  ["M6", 16.560, 35.640],
  ["M6", 16.560, 39.960],
  ["M6", 16.560, 44.280],
  ["M6", 16.560, 48.600],
  ["M6", 16.560, 52.920],
  ["M6", 16.560, 57.240],
  ["M6", 16.560, 61.560],
  ["M6", 16.560, 65.880],
  ["M6", 16.560, 70.200],
  ["M6", 16.560, 74.520],
  ["M6", 16.560, 78.840],
  ["M6", 16.560, 83.160],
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
  ["M6", 33.840, 1.080],
  ["M6", 33.840, 5.400],
  ["M6", 33.840, 9.720],
  ["M6", 33.840, 14.040],
  ["M6", 33.840, 18.360],
  ["M6", 33.840, 22.680],
  ["M6", 33.840, 27.000],
  ["M6", 33.840, 31.320],
  ["M6", 33.840, 35.640],
  ["M6", 33.840, 39.960],
  ["M6", 33.840, 44.280],
  ["M6", 33.840, 48.600],
  ["M6", 33.840, 52.920],
  ["M6", 33.840, 57.240],
  ["M6", 33.840, 61.560],
  ["M6", 33.840, 65.880],
  ["M6", 33.840, 70.200],
  ["M6", 33.840, 74.520],
  ["M6", 33.840, 78.840],
  ["M6", 33.840, 83.160],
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
  ["M6", 39.600, 1.080],
  ["M6", 39.600, 5.400],
  ["M6", 39.600, 9.720],
  ["M6", 39.600, 14.040],
  ["M6", 39.600, 18.360],
  ["M6", 39.600, 22.680],
  ["M6", 39.600, 27.000],
  ["M6", 39.600, 31.320],
  ["M6", 39.600, 35.640],
  ["M6", 39.600, 39.960],
  ["M6", 39.600, 44.280],
  ["M6", 39.600, 48.600],
  ["M6", 39.600, 52.920],
  ["M6", 39.600, 57.240],
  ["M6", 39.600, 61.560],
  ["M6", 39.600, 65.880],
  ["M6", 39.600, 70.200],
  ["M6", 39.600, 74.520],
  ["M6", 39.600, 78.840],
  ["M6", 39.600, 83.160],
  ["M6", 42.480, 1.080],
  ["M6", 42.480, 5.400],
  ["M6", 42.480, 9.720],
  ["M6", 42.480, 14.040],
  ["M6", 42.480, 18.360],
  ["M6", 42.480, 22.680],
  ["M6", 42.480, 27.000],
  ["M6", 42.480, 31.320],
  ["M6", 42.480, 35.640],
  ["M6", 42.480, 39.960],
  ["M6", 42.480, 44.280],
  ["M6", 42.480, 48.600],
  ["M6", 42.480, 52.920],
  ["M6", 42.480, 57.240],
  ["M6", 42.480, 61.560],
  ["M6", 42.480, 65.880],
  ["M6", 42.480, 70.200],
  ["M6", 42.480, 74.520],
  ["M6", 42.480, 78.840],
  ["M6", 42.480, 83.160],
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
  ["M6", 48.240, 1.080],
  ["M6", 48.240, 5.400],
  ["M6", 48.240, 9.720],
  ["M6", 48.240, 14.040],
  ["M6", 48.240, 18.360],
  ["M6", 48.240, 22.680],
  ["M6", 48.240, 27.000],
  ["M6", 48.240, 31.320],
  ["M6", 48.240, 35.640],
  ["M6", 48.240, 39.960],
  ["M6", 48.240, 44.280],
  ["M6", 48.240, 48.600],
  ["M6", 48.240, 52.920],
  ["M6", 48.240, 57.240],
  ["M6", 48.240, 61.560],
  ["M6", 48.240, 65.880],
  ["M6", 48.240, 70.200],
  ["M6", 48.240, 74.520],
  ["M6", 48.240, 78.840],
  ["M6", 48.240, 83.160],
  ["M6", 51.120, 1.080],
  ["M6", 51.120, 5.400],
  ["M6", 51.120, 9.720],
  ["M6", 51.120, 14.040],
  ["M6", 51.120, 18.360],
  ["M6", 51.120, 22.680],
  ["M6", 51.120, 27.000],
  ["M6", 51.120, 31.320],
  ["M6", 51.120, 35.640],
  ["M6", 51.120, 39.960],
  ["M6", 51.120, 44.280],
  ["M6", 51.120, 48.600],
  ["M6", 51.120, 52.920],
  ["M6", 51.120, 57.240],
  ["M6", 51.120, 61.560],
  ["M6", 51.120, 65.880],
  ["M6", 51.120, 70.200],
  ["M6", 51.120, 74.520],
  ["M6", 51.120, 78.840],
  ["M6", 51.120, 83.160],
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
  ["M6", 56.880, 1.080],
  ["M6", 56.880, 5.400],
  ["M6", 56.880, 9.720],
  ["M6", 56.880, 14.040],
  ["M6", 56.880, 18.360],
  ["M6", 56.880, 22.680],
  ["M6", 56.880, 27.000],
  ["M6", 56.880, 31.320],
  ["M6", 56.880, 35.640],
  ["M6", 56.880, 39.960],
  ["M6", 56.880, 44.280],
  ["M6", 56.880, 48.600],
  ["M6", 56.880, 52.920],
  ["M6", 56.880, 57.240],
  ["M6", 56.880, 61.560],
  ["M6", 56.880, 65.880],
  ["M6", 56.880, 70.200],
  ["M6", 56.880, 74.520],
  ["M6", 56.880, 78.840],
  ["M6", 56.880, 83.160],
  ["M6", 59.760, 1.080],
  ["M6", 59.760, 5.400],
  ["M6", 59.760, 9.720],
  ["M6", 59.760, 14.040],
  ["M6", 59.760, 18.360],
  ["M6", 59.760, 22.680],
  ["M6", 59.760, 27.000],
  ["M6", 59.760, 31.320],
  ["M6", 59.760, 35.640],
  ["M6", 59.760, 39.960],
  ["M6", 59.760, 44.280],
  ["M6", 59.760, 48.600],
  ["M6", 59.760, 52.920],
  ["M6", 59.760, 57.240],
  ["M6", 59.760, 61.560],
  ["M6", 59.760, 65.880],
  ["M6", 59.760, 70.200],
  ["M6", 59.760, 74.520],
  ["M6", 59.760, 78.840],
  ["M6", 59.760, 83.160],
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
  ["M6", 65.520, 1.080],
  ["M6", 65.520, 5.400],
  ["M6", 65.520, 9.720],
  ["M6", 65.520, 14.040],
  ["M6", 65.520, 18.360],
  ["M6", 65.520, 22.680],
  ["M6", 65.520, 27.000],
  ["M6", 65.520, 31.320],
  ["M6", 65.520, 35.640],
  ["M6", 65.520, 39.960],
  ["M6", 65.520, 44.280],
  ["M6", 65.520, 48.600],
  ["M6", 65.520, 52.920],
  ["M6", 65.520, 57.240],
  ["M6", 65.520, 61.560],
  ["M6", 65.520, 65.880],
  ["M6", 65.520, 70.200],
  ["M6", 65.520, 74.520],
  ["M6", 65.520, 78.840],
  ["M6", 65.520, 83.160],
  ["M6", 68.400, 1.080],
  ["M6", 68.400, 5.400],
  ["M6", 68.400, 9.720],
  ["M6", 68.400, 14.040],
  ["M6", 68.400, 18.360],
  ["M6", 68.400, 22.680],
  ["M6", 68.400, 27.000],
  ["M6", 68.400, 31.320],
  ["M6", 68.400, 35.640],
  ["M6", 68.400, 39.960],
  ["M6", 68.400, 44.280],
  ["M6", 68.400, 48.600],
  ["M6", 68.400, 52.920],
  ["M6", 68.400, 57.240],
  ["M6", 68.400, 61.560],
  ["M6", 68.400, 65.880],
  ["M6", 68.400, 70.200],
  ["M6", 68.400, 74.520],
  ["M6", 68.400, 78.840],
  ["M6", 68.400, 83.160],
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
  ["M6", 74.160, 1.080],
  ["M6", 74.160, 5.400],
  ["M6", 74.160, 9.720],
  ["M6", 74.160, 14.040],
  ["M6", 74.160, 18.360],
  ["M6", 74.160, 22.680],
  ["M6", 74.160, 27.000],
  ["M6", 74.160, 31.320],
  ["M6", 74.160, 35.640],
  ["M6", 74.160, 39.960],
  ["M6", 74.160, 44.280],
  ["M6", 74.160, 48.600],
  ["M6", 74.160, 52.920],
  ["M6", 74.160, 57.240],
  ["M6", 74.160, 61.560],
  ["M6", 74.160, 65.880],
  ["M6", 74.160, 70.200],
  ["M6", 74.160, 74.520],
  ["M6", 74.160, 78.840],
  ["M6", 74.160, 83.160],
  ["M6", 77.040, 1.080],
  ["M6", 77.040, 5.400],
  ["M6", 77.040, 9.720],
  ["M6", 77.040, 14.040],
  ["M6", 77.040, 18.360],
  ["M6", 77.040, 22.680],
  ["M6", 77.040, 27.000],
  ["M6", 77.040, 31.320],
  ["M6", 77.040, 35.640],
  ["M6", 77.040, 39.960],
  ["M6", 77.040, 44.280],
  ["M6", 77.040, 48.600],
  ["M6", 77.040, 52.920],
  ["M6", 77.040, 57.240],
  ["M6", 77.040, 61.560],
  ["M6", 77.040, 65.880],
  ["M6", 77.040, 70.200],
  ["M6", 77.040, 74.520],
  ["M6", 77.040, 78.840],
  ["M6", 77.040, 83.160],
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
  ["M6", 82.800, 1.080],
  ["M6", 82.800, 5.400],
  ["M6", 82.800, 9.720],
  ["M6", 82.800, 14.040],
  ["M6", 82.800, 18.360],
  ["M6", 82.800, 22.680],
  ["M6", 82.800, 27.000],
  ["M6", 82.800, 31.320],
  ["M6", 82.800, 35.640],
  ["M6", 82.800, 39.960],
  ["M6", 82.800, 44.280],
  ["M6", 82.800, 48.600],
  ["M6", 82.800, 52.920],
  ["M6", 82.800, 57.240],
  ["M6", 82.800, 61.560],
  ["M6", 82.800, 65.880],
  ["M6", 82.800, 70.200],
  ["M6", 82.800, 74.520],
  ["M6", 82.800, 78.840],
  ["M6", 82.800, 83.160],
  ["M6", 85.680, 1.080],
  ["M6", 85.680, 5.400],
  ["M6", 85.680, 9.720],
  ["M6", 85.680, 14.040],
  ["M6", 85.680, 18.360],
  ["M6", 85.680, 22.680],
  ["M6", 85.680, 27.000],
  ["M6", 85.680, 31.320],
  ["M6", 85.680, 35.640],
  ["M6", 85.680, 39.960],
  ["M6", 85.680, 44.280],
  ["M6", 85.680, 48.600],
  ["M6", 85.680, 52.920],
  ["M6", 85.680, 57.240],
  ["M6", 85.680, 61.560],
  ["M6", 85.680, 65.880],
  ["M6", 85.680, 70.200],
  ["M6", 85.680, 74.520],
  ["M6", 85.680, 78.840],
  ["M6", 85.680, 83.160],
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
  ["M6", 91.440, 1.080],
  ["M6", 91.440, 5.400],
  ["M6", 91.440, 9.720],
  ["M6", 91.440, 14.040],
  ["M6", 91.440, 18.360],
  ["M6", 91.440, 22.680],
  ["M6", 91.440, 27.000],
  ["M6", 91.440, 31.320],
  ["M6", 91.440, 35.640],
  ["M6", 91.440, 39.960],
  ["M6", 91.440, 44.280],
  ["M6", 91.440, 48.600],
  ["M6", 91.440, 52.920],
  ["M6", 91.440, 57.240],
  ["M6", 91.440, 61.560],
  ["M6", 91.440, 65.880],
  ["M6", 91.440, 70.200],
  ["M6", 91.440, 74.520],
  ["M6", 91.440, 78.840],
  ["M6", 91.440, 83.160],
  ["M6", 94.320, 1.080],
  ["M6", 94.320, 5.400],
  ["M6", 94.320, 9.720],
  ["M6", 94.320, 14.040],
  ["M6", 94.320, 18.360],
  ["M6", 94.320, 22.680],
  ["M6", 94.320, 27.000],
  ["M6", 94.320, 31.320],
  ["M6", 94.320, 35.640],
  ["M6", 94.320, 39.960],
  ["M6", 94.320, 44.280],
  ["M6", 94.320, 48.600],
  ["M6", 94.320, 52.920],
  ["M6", 94.320, 57.240],
  ["M6", 94.320, 61.560],
  ["M6", 94.320, 65.880],
  ["M6", 94.320, 70.200],
  ["M6", 94.320, 74.520],
  ["M6", 94.320, 78.840],
  ["M6", 94.320, 83.160],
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
  ["M6", 108.720, 1.080],
  ["M6", 108.720, 5.400],
  ["M6", 108.720, 9.720],
  ["M6", 108.720, 14.040],
  ["M6", 108.720, 18.360],
  ["M6", 108.720, 22.680],
  ["M6", 108.720, 27.000],
  ["M6", 108.720, 31.320],
  ["M6", 108.720, 35.640],
  ["M6", 108.720, 39.960],
  ["M6", 108.720, 44.280],
  ["M6", 108.720, 48.600],
  ["M6", 108.720, 52.920],
  ["M6", 108.720, 57.240],
  ["M6", 108.720, 61.560],
  ["M6", 108.720, 65.880],
  ["M6", 108.720, 70.200],
  ["M6", 108.720, 74.520],
  ["M6", 108.720, 78.840],
  ["M6", 108.720, 83.160],
  ["M6", 111.600, 1.080],
  ["M6", 111.600, 5.400],
  ["M6", 111.600, 9.720],
  ["M6", 111.600, 14.040],
  ["M6", 111.600, 18.360],
  ["M6", 111.600, 22.680],
  ["M6", 111.600, 27.000],
  ["M6", 111.600, 31.320],
  ["M6", 111.600, 35.640],
  ["M6", 111.600, 39.960],
  ["M6", 111.600, 44.280],
  ["M6", 111.600, 48.600],
  ["M6", 111.600, 52.920],
  ["M6", 111.600, 57.240],
  ["M6", 111.600, 61.560],
  ["M6", 111.600, 65.880],
  ["M6", 111.600, 70.200],
  ["M6", 111.600, 74.520],
  ["M6", 111.600, 78.840],
  ["M6", 111.600, 83.160],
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
  ["M6", 117.360, 1.080],
  ["M6", 117.360, 5.400],
  ["M6", 117.360, 9.720],
  ["M6", 117.360, 14.040],
  ["M6", 117.360, 18.360],
  ["M6", 117.360, 22.680],
  ["M6", 117.360, 27.000],
  ["M6", 117.360, 31.320],
  ["M6", 117.360, 35.640],
  ["M6", 117.360, 39.960],
  ["M6", 117.360, 44.280],
  ["M6", 117.360, 48.600],
  ["M6", 117.360, 52.920],
  ["M6", 117.360, 57.240],
  ["M6", 117.360, 61.560],
  ["M6", 117.360, 65.880],
  ["M6", 117.360, 70.200],
  ["M6", 117.360, 74.520],
  ["M6", 117.360, 78.840],
  ["M6", 117.360, 83.160],
  ["M6", 120.240, 1.080],
  ["M6", 120.240, 5.400],
  ["M6", 120.240, 9.720],
  ["M6", 120.240, 14.040],
  ["M6", 120.240, 18.360],
  ["M6", 120.240, 22.680],
  ["M6", 120.240, 27.000],
  ["M6", 120.240, 31.320],
  ["M6", 120.240, 35.640],
  ["M6", 120.240, 39.960],
  ["M6", 120.240, 44.280],
  ["M6", 120.240, 48.600],
  ["M6", 120.240, 52.920],
  ["M6", 120.240, 57.240],
  ["M6", 120.240, 61.560],
  ["M6", 120.240, 65.880],
  ["M6", 120.240, 70.200],
  ["M6", 120.240, 74.520],
  ["M6", 120.240, 78.840],
  ["M6", 120.240, 83.160],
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
  ["M6", 126.000, 1.080],
  ["M6", 126.000, 5.400],
  ["M6", 126.000, 9.720],
  ["M6", 126.000, 14.040],
  ["M6", 126.000, 18.360],
  ["M6", 126.000, 22.680],
  ["M6", 126.000, 27.000],
  ["M6", 126.000, 31.320],
  ["M6", 126.000, 35.640],
  ["M6", 126.000, 39.960],
  ["M6", 126.000, 44.280],
  ["M6", 126.000, 48.600],
  ["M6", 126.000, 52.920],
  ["M6", 126.000, 57.240],
  ["M6", 126.000, 61.560],
  ["M6", 126.000, 65.880],
  ["M6", 126.000, 70.200],
  ["M6", 126.000, 74.520],
  ["M6", 126.000, 78.840],
  ["M6", 126.000, 83.160],
  ["M6", 128.880, 1.080],
  ["M6", 128.880, 5.400],
  ["M6", 128.880, 9.720],
  ["M6", 128.880, 14.040],
  ["M6", 128.880, 18.360],
  ["M6", 128.880, 22.680],
  ["M6", 128.880, 27.000],
  ["M6", 128.880, 31.320],
  ["M6", 128.880, 35.640],
  ["M6", 128.880, 39.960],
  ["M6", 128.880, 44.280],
  ["M6", 128.880, 48.600],
  ["M6", 128.880, 52.920],
  ["M6", 128.880, 57.240],
  ["M6", 128.880, 61.560],
  ["M6", 128.880, 65.880],
  ["M6", 128.880, 70.200],
  ["M6", 128.880, 74.520],
  ["M6", 128.880, 78.840],
  ["M6", 128.880, 83.160],
]
