# What release 1.1 and its ECO release 1.2 share: limits, modes, macro,
# power, scan, crossings and exceptions. Each configuration adds its design,
# its files and, for the ECO, what stays frozen.
include = "signoff/prf.limits.toml"
# The port audits of the timing checks need about 70 minutes a mode at SS on
# 94,000 cells, and ran into their time-out of 60 minutes in run 08. Three
# times every time-out leaves them room on a loaded machine.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_shift.sdc"]

# MACROS
# The kit's view carries a placeholder internal power, which the build-time
# copy leaves out. The limits add each macro's own figure instead.
[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.v"]

# POWER
# Feed points on the M9 straps under each 16 um bump pad, five along each
# strap, as the power grid stage reports them for the current outline.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 81.920, 57.480], ["M9", 81.920, 60.680], ["M9", 81.920, 63.880], ["M9", 81.920, 67.080], ["M9", 81.920, 70.280],
  ["M9", 80.800, 57.480], ["M9", 80.800, 60.680], ["M9", 80.800, 63.880], ["M9", 80.800, 67.080], ["M9", 80.800, 70.280],
  ["M9", 79.680, 57.480], ["M9", 79.680, 60.680], ["M9", 79.680, 63.880], ["M9", 79.680, 67.080], ["M9", 79.680, 70.280],
  ["M9", 78.560, 57.480], ["M9", 78.560, 60.680], ["M9", 78.560, 63.880], ["M9", 78.560, 67.080], ["M9", 78.560, 70.280],
  ["M9", 77.440, 57.480], ["M9", 77.440, 60.680], ["M9", 77.440, 63.880], ["M9", 77.440, 67.080], ["M9", 77.440, 70.280],
  ["M9", 76.320, 57.480], ["M9", 76.320, 60.680], ["M9", 76.320, 63.880], ["M9", 76.320, 67.080], ["M9", 76.320, 70.280],
  ["M9", 75.200, 57.480], ["M9", 75.200, 60.680], ["M9", 75.200, 63.880], ["M9", 75.200, 67.080], ["M9", 75.200, 70.280],
  ["M9", 74.080, 57.480], ["M9", 74.080, 60.680], ["M9", 74.080, 63.880], ["M9", 74.080, 67.080], ["M9", 74.080, 70.280],
  ["M9", 72.960, 57.480], ["M9", 72.960, 60.680], ["M9", 72.960, 63.880], ["M9", 72.960, 67.080], ["M9", 72.960, 70.280],
  ["M9", 71.840, 57.480], ["M9", 71.840, 60.680], ["M9", 71.840, 63.880], ["M9", 71.840, 67.080], ["M9", 71.840, 70.280],
  ["M9", 70.720, 57.480], ["M9", 70.720, 60.680], ["M9", 70.720, 63.880], ["M9", 70.720, 67.080], ["M9", 70.720, 70.280],
  ["M9", 69.600, 57.480], ["M9", 69.600, 60.680], ["M9", 69.600, 63.880], ["M9", 69.600, 67.080], ["M9", 69.600, 70.280],
  ["M9", 68.480, 57.480], ["M9", 68.480, 60.680], ["M9", 68.480, 63.880], ["M9", 68.480, 67.080], ["M9", 68.480, 70.280],
  ["M9", 67.360, 57.480], ["M9", 67.360, 60.680], ["M9", 67.360, 63.880], ["M9", 67.360, 67.080], ["M9", 67.360, 70.280],
  ["M9", 182.720, 57.480], ["M9", 182.720, 60.680], ["M9", 182.720, 63.880], ["M9", 182.720, 67.080], ["M9", 182.720, 70.280],
  ["M9", 181.600, 57.480], ["M9", 181.600, 60.680], ["M9", 181.600, 63.880], ["M9", 181.600, 67.080], ["M9", 181.600, 70.280],
  ["M9", 180.480, 57.480], ["M9", 180.480, 60.680], ["M9", 180.480, 63.880], ["M9", 180.480, 67.080], ["M9", 180.480, 70.280],
  ["M9", 179.360, 57.480], ["M9", 179.360, 60.680], ["M9", 179.360, 63.880], ["M9", 179.360, 67.080], ["M9", 179.360, 70.280],
  ["M9", 178.240, 57.480], ["M9", 178.240, 60.680], ["M9", 178.240, 63.880], ["M9", 178.240, 67.080], ["M9", 178.240, 70.280],
  ["M9", 177.120, 57.480], ["M9", 177.120, 60.680], ["M9", 177.120, 63.880], ["M9", 177.120, 67.080], ["M9", 177.120, 70.280],
  ["M9", 176.000, 57.480], ["M9", 176.000, 60.680], ["M9", 176.000, 63.880], ["M9", 176.000, 67.080], ["M9", 176.000, 70.280],
  ["M9", 174.880, 57.480], ["M9", 174.880, 60.680], ["M9", 174.880, 63.880], ["M9", 174.880, 67.080], ["M9", 174.880, 70.280],
  ["M9", 173.760, 57.480], ["M9", 173.760, 60.680], ["M9", 173.760, 63.880], ["M9", 173.760, 67.080], ["M9", 173.760, 70.280],
  ["M9", 172.640, 57.480], ["M9", 172.640, 60.680], ["M9", 172.640, 63.880], ["M9", 172.640, 67.080], ["M9", 172.640, 70.280],
  ["M9", 171.520, 57.480], ["M9", 171.520, 60.680], ["M9", 171.520, 63.880], ["M9", 171.520, 67.080], ["M9", 171.520, 70.280],
  ["M9", 170.400, 57.480], ["M9", 170.400, 60.680], ["M9", 170.400, 63.880], ["M9", 170.400, 67.080], ["M9", 170.400, 70.280],
  ["M9", 169.280, 57.480], ["M9", 169.280, 60.680], ["M9", 169.280, 63.880], ["M9", 169.280, 67.080], ["M9", 169.280, 70.280],
  ["M9", 168.160, 57.480], ["M9", 168.160, 60.680], ["M9", 168.160, 63.880], ["M9", 168.160, 67.080], ["M9", 168.160, 70.280],
  ["M9", 167.040, 57.480], ["M9", 167.040, 60.680], ["M9", 167.040, 63.880], ["M9", 167.040, 67.080], ["M9", 167.040, 70.280],
  ["M9", 282.400, 57.480], ["M9", 282.400, 60.680], ["M9", 282.400, 63.880], ["M9", 282.400, 67.080], ["M9", 282.400, 70.280],
  ["M9", 281.280, 57.480], ["M9", 281.280, 60.680], ["M9", 281.280, 63.880], ["M9", 281.280, 67.080], ["M9", 281.280, 70.280],
  ["M9", 280.160, 57.480], ["M9", 280.160, 60.680], ["M9", 280.160, 63.880], ["M9", 280.160, 67.080], ["M9", 280.160, 70.280],
  ["M9", 279.040, 57.480], ["M9", 279.040, 60.680], ["M9", 279.040, 63.880], ["M9", 279.040, 67.080], ["M9", 279.040, 70.280],
  ["M9", 277.920, 57.480], ["M9", 277.920, 60.680], ["M9", 277.920, 63.880], ["M9", 277.920, 67.080], ["M9", 277.920, 70.280],
  ["M9", 276.800, 57.480], ["M9", 276.800, 60.680], ["M9", 276.800, 63.880], ["M9", 276.800, 67.080], ["M9", 276.800, 70.280],
  ["M9", 275.680, 57.480], ["M9", 275.680, 60.680], ["M9", 275.680, 63.880], ["M9", 275.680, 67.080], ["M9", 275.680, 70.280],
  ["M9", 274.560, 57.480], ["M9", 274.560, 60.680], ["M9", 274.560, 63.880], ["M9", 274.560, 67.080], ["M9", 274.560, 70.280],
  ["M9", 273.440, 57.480], ["M9", 273.440, 60.680], ["M9", 273.440, 63.880], ["M9", 273.440, 67.080], ["M9", 273.440, 70.280],
  ["M9", 272.320, 57.480], ["M9", 272.320, 60.680], ["M9", 272.320, 63.880], ["M9", 272.320, 67.080], ["M9", 272.320, 70.280],
  ["M9", 271.200, 57.480], ["M9", 271.200, 60.680], ["M9", 271.200, 63.880], ["M9", 271.200, 67.080], ["M9", 271.200, 70.280],
  ["M9", 270.080, 57.480], ["M9", 270.080, 60.680], ["M9", 270.080, 63.880], ["M9", 270.080, 67.080], ["M9", 270.080, 70.280],
  ["M9", 268.960, 57.480], ["M9", 268.960, 60.680], ["M9", 268.960, 63.880], ["M9", 268.960, 67.080], ["M9", 268.960, 70.280],
  ["M9", 267.840, 57.480], ["M9", 267.840, 60.680], ["M9", 267.840, 63.880], ["M9", 267.840, 67.080], ["M9", 267.840, 70.280],
  ["M9", 32.640, 7.480], ["M9", 32.640, 10.680], ["M9", 32.640, 13.880], ["M9", 32.640, 17.080], ["M9", 32.640, 20.280],
  ["M9", 31.520, 7.480], ["M9", 31.520, 10.680], ["M9", 31.520, 13.880], ["M9", 31.520, 17.080], ["M9", 31.520, 20.280],
  ["M9", 30.400, 7.480], ["M9", 30.400, 10.680], ["M9", 30.400, 13.880], ["M9", 30.400, 17.080], ["M9", 30.400, 20.280],
  ["M9", 29.280, 7.480], ["M9", 29.280, 10.680], ["M9", 29.280, 13.880], ["M9", 29.280, 17.080], ["M9", 29.280, 20.280],
  ["M9", 28.160, 7.480], ["M9", 28.160, 10.680], ["M9", 28.160, 13.880], ["M9", 28.160, 17.080], ["M9", 28.160, 20.280],
  ["M9", 27.040, 7.480], ["M9", 27.040, 10.680], ["M9", 27.040, 13.880], ["M9", 27.040, 17.080], ["M9", 27.040, 20.280],
  ["M9", 25.920, 7.480], ["M9", 25.920, 10.680], ["M9", 25.920, 13.880], ["M9", 25.920, 17.080], ["M9", 25.920, 20.280],
  ["M9", 24.800, 7.480], ["M9", 24.800, 10.680], ["M9", 24.800, 13.880], ["M9", 24.800, 17.080], ["M9", 24.800, 20.280],
  ["M9", 23.680, 7.480], ["M9", 23.680, 10.680], ["M9", 23.680, 13.880], ["M9", 23.680, 17.080], ["M9", 23.680, 20.280],
  ["M9", 22.560, 7.480], ["M9", 22.560, 10.680], ["M9", 22.560, 13.880], ["M9", 22.560, 17.080], ["M9", 22.560, 20.280],
  ["M9", 21.440, 7.480], ["M9", 21.440, 10.680], ["M9", 21.440, 13.880], ["M9", 21.440, 17.080], ["M9", 21.440, 20.280],
  ["M9", 20.320, 7.480], ["M9", 20.320, 10.680], ["M9", 20.320, 13.880], ["M9", 20.320, 17.080], ["M9", 20.320, 20.280],
  ["M9", 19.200, 7.480], ["M9", 19.200, 10.680], ["M9", 19.200, 13.880], ["M9", 19.200, 17.080], ["M9", 19.200, 20.280],
  ["M9", 18.080, 7.480], ["M9", 18.080, 10.680], ["M9", 18.080, 13.880], ["M9", 18.080, 17.080], ["M9", 18.080, 20.280],
  ["M9", 132.320, 7.480], ["M9", 132.320, 10.680], ["M9", 132.320, 13.880], ["M9", 132.320, 17.080], ["M9", 132.320, 20.280],
  ["M9", 131.200, 7.480], ["M9", 131.200, 10.680], ["M9", 131.200, 13.880], ["M9", 131.200, 17.080], ["M9", 131.200, 20.280],
  ["M9", 130.080, 7.480], ["M9", 130.080, 10.680], ["M9", 130.080, 13.880], ["M9", 130.080, 17.080], ["M9", 130.080, 20.280],
  ["M9", 128.960, 7.480], ["M9", 128.960, 10.680], ["M9", 128.960, 13.880], ["M9", 128.960, 17.080], ["M9", 128.960, 20.280],
  ["M9", 127.840, 7.480], ["M9", 127.840, 10.680], ["M9", 127.840, 13.880], ["M9", 127.840, 17.080], ["M9", 127.840, 20.280],
  ["M9", 126.720, 7.480], ["M9", 126.720, 10.680], ["M9", 126.720, 13.880], ["M9", 126.720, 17.080], ["M9", 126.720, 20.280],
  ["M9", 125.600, 7.480], ["M9", 125.600, 10.680], ["M9", 125.600, 13.880], ["M9", 125.600, 17.080], ["M9", 125.600, 20.280],
  ["M9", 124.480, 7.480], ["M9", 124.480, 10.680], ["M9", 124.480, 13.880], ["M9", 124.480, 17.080], ["M9", 124.480, 20.280],
  ["M9", 123.360, 7.480], ["M9", 123.360, 10.680], ["M9", 123.360, 13.880], ["M9", 123.360, 17.080], ["M9", 123.360, 20.280],
  ["M9", 122.240, 7.480], ["M9", 122.240, 10.680], ["M9", 122.240, 13.880], ["M9", 122.240, 17.080], ["M9", 122.240, 20.280],
  ["M9", 121.120, 7.480], ["M9", 121.120, 10.680], ["M9", 121.120, 13.880], ["M9", 121.120, 17.080], ["M9", 121.120, 20.280],
  ["M9", 120.000, 7.480], ["M9", 120.000, 10.680], ["M9", 120.000, 13.880], ["M9", 120.000, 17.080], ["M9", 120.000, 20.280],
  ["M9", 118.880, 7.480], ["M9", 118.880, 10.680], ["M9", 118.880, 13.880], ["M9", 118.880, 17.080], ["M9", 118.880, 20.280],
  ["M9", 117.760, 7.480], ["M9", 117.760, 10.680], ["M9", 117.760, 13.880], ["M9", 117.760, 17.080], ["M9", 117.760, 20.280],
  ["M9", 232.000, 7.480], ["M9", 232.000, 10.680], ["M9", 232.000, 13.880], ["M9", 232.000, 17.080], ["M9", 232.000, 20.280],
  ["M9", 230.880, 7.480], ["M9", 230.880, 10.680], ["M9", 230.880, 13.880], ["M9", 230.880, 17.080], ["M9", 230.880, 20.280],
  ["M9", 229.760, 7.480], ["M9", 229.760, 10.680], ["M9", 229.760, 13.880], ["M9", 229.760, 17.080], ["M9", 229.760, 20.280],
  ["M9", 228.640, 7.480], ["M9", 228.640, 10.680], ["M9", 228.640, 13.880], ["M9", 228.640, 17.080], ["M9", 228.640, 20.280],
  ["M9", 227.520, 7.480], ["M9", 227.520, 10.680], ["M9", 227.520, 13.880], ["M9", 227.520, 17.080], ["M9", 227.520, 20.280],
  ["M9", 226.400, 7.480], ["M9", 226.400, 10.680], ["M9", 226.400, 13.880], ["M9", 226.400, 17.080], ["M9", 226.400, 20.280],
  ["M9", 225.280, 7.480], ["M9", 225.280, 10.680], ["M9", 225.280, 13.880], ["M9", 225.280, 17.080], ["M9", 225.280, 20.280],
  ["M9", 224.160, 7.480], ["M9", 224.160, 10.680], ["M9", 224.160, 13.880], ["M9", 224.160, 17.080], ["M9", 224.160, 20.280],
  ["M9", 223.040, 7.480], ["M9", 223.040, 10.680], ["M9", 223.040, 13.880], ["M9", 223.040, 17.080], ["M9", 223.040, 20.280],
  ["M9", 221.920, 7.480], ["M9", 221.920, 10.680], ["M9", 221.920, 13.880], ["M9", 221.920, 17.080], ["M9", 221.920, 20.280],
  ["M9", 220.800, 7.480], ["M9", 220.800, 10.680], ["M9", 220.800, 13.880], ["M9", 220.800, 17.080], ["M9", 220.800, 20.280],
  ["M9", 219.680, 7.480], ["M9", 219.680, 10.680], ["M9", 219.680, 13.880], ["M9", 219.680, 17.080], ["M9", 219.680, 20.280],
  ["M9", 218.560, 7.480], ["M9", 218.560, 10.680], ["M9", 218.560, 13.880], ["M9", 218.560, 17.080], ["M9", 218.560, 20.280],
  ["M9", 217.440, 7.480], ["M9", 217.440, 10.680], ["M9", 217.440, 13.880], ["M9", 217.440, 17.080], ["M9", 217.440, 20.280]
]
sources.VSS = [
  ["M9", 32.080, 57.480], ["M9", 32.080, 60.680], ["M9", 32.080, 63.880], ["M9", 32.080, 67.080], ["M9", 32.080, 70.280],
  ["M9", 30.960, 57.480], ["M9", 30.960, 60.680], ["M9", 30.960, 63.880], ["M9", 30.960, 67.080], ["M9", 30.960, 70.280],
  ["M9", 29.840, 57.480], ["M9", 29.840, 60.680], ["M9", 29.840, 63.880], ["M9", 29.840, 67.080], ["M9", 29.840, 70.280],
  ["M9", 28.720, 57.480], ["M9", 28.720, 60.680], ["M9", 28.720, 63.880], ["M9", 28.720, 67.080], ["M9", 28.720, 70.280],
  ["M9", 27.600, 57.480], ["M9", 27.600, 60.680], ["M9", 27.600, 63.880], ["M9", 27.600, 67.080], ["M9", 27.600, 70.280],
  ["M9", 26.480, 57.480], ["M9", 26.480, 60.680], ["M9", 26.480, 63.880], ["M9", 26.480, 67.080], ["M9", 26.480, 70.280],
  ["M9", 25.360, 57.480], ["M9", 25.360, 60.680], ["M9", 25.360, 63.880], ["M9", 25.360, 67.080], ["M9", 25.360, 70.280],
  ["M9", 24.240, 57.480], ["M9", 24.240, 60.680], ["M9", 24.240, 63.880], ["M9", 24.240, 67.080], ["M9", 24.240, 70.280],
  ["M9", 23.120, 57.480], ["M9", 23.120, 60.680], ["M9", 23.120, 63.880], ["M9", 23.120, 67.080], ["M9", 23.120, 70.280],
  ["M9", 22.000, 57.480], ["M9", 22.000, 60.680], ["M9", 22.000, 63.880], ["M9", 22.000, 67.080], ["M9", 22.000, 70.280],
  ["M9", 20.880, 57.480], ["M9", 20.880, 60.680], ["M9", 20.880, 63.880], ["M9", 20.880, 67.080], ["M9", 20.880, 70.280],
  ["M9", 19.760, 57.480], ["M9", 19.760, 60.680], ["M9", 19.760, 63.880], ["M9", 19.760, 67.080], ["M9", 19.760, 70.280],
  ["M9", 18.640, 57.480], ["M9", 18.640, 60.680], ["M9", 18.640, 63.880], ["M9", 18.640, 67.080], ["M9", 18.640, 70.280],
  ["M9", 17.520, 57.480], ["M9", 17.520, 60.680], ["M9", 17.520, 63.880], ["M9", 17.520, 67.080], ["M9", 17.520, 70.280],
  ["M9", 132.880, 57.480], ["M9", 132.880, 60.680], ["M9", 132.880, 63.880], ["M9", 132.880, 67.080], ["M9", 132.880, 70.280],
  ["M9", 131.760, 57.480], ["M9", 131.760, 60.680], ["M9", 131.760, 63.880], ["M9", 131.760, 67.080], ["M9", 131.760, 70.280],
  ["M9", 130.640, 57.480], ["M9", 130.640, 60.680], ["M9", 130.640, 63.880], ["M9", 130.640, 67.080], ["M9", 130.640, 70.280],
  ["M9", 129.520, 57.480], ["M9", 129.520, 60.680], ["M9", 129.520, 63.880], ["M9", 129.520, 67.080], ["M9", 129.520, 70.280],
  ["M9", 128.400, 57.480], ["M9", 128.400, 60.680], ["M9", 128.400, 63.880], ["M9", 128.400, 67.080], ["M9", 128.400, 70.280],
  ["M9", 127.280, 57.480], ["M9", 127.280, 60.680], ["M9", 127.280, 63.880], ["M9", 127.280, 67.080], ["M9", 127.280, 70.280],
  ["M9", 126.160, 57.480], ["M9", 126.160, 60.680], ["M9", 126.160, 63.880], ["M9", 126.160, 67.080], ["M9", 126.160, 70.280],
  ["M9", 125.040, 57.480], ["M9", 125.040, 60.680], ["M9", 125.040, 63.880], ["M9", 125.040, 67.080], ["M9", 125.040, 70.280],
  ["M9", 123.920, 57.480], ["M9", 123.920, 60.680], ["M9", 123.920, 63.880], ["M9", 123.920, 67.080], ["M9", 123.920, 70.280],
  ["M9", 122.800, 57.480], ["M9", 122.800, 60.680], ["M9", 122.800, 63.880], ["M9", 122.800, 67.080], ["M9", 122.800, 70.280],
  ["M9", 121.680, 57.480], ["M9", 121.680, 60.680], ["M9", 121.680, 63.880], ["M9", 121.680, 67.080], ["M9", 121.680, 70.280],
  ["M9", 120.560, 57.480], ["M9", 120.560, 60.680], ["M9", 120.560, 63.880], ["M9", 120.560, 67.080], ["M9", 120.560, 70.280],
  ["M9", 119.440, 57.480], ["M9", 119.440, 60.680], ["M9", 119.440, 63.880], ["M9", 119.440, 67.080], ["M9", 119.440, 70.280],
  ["M9", 118.320, 57.480], ["M9", 118.320, 60.680], ["M9", 118.320, 63.880], ["M9", 118.320, 67.080], ["M9", 118.320, 70.280],
  ["M9", 117.200, 57.480], ["M9", 117.200, 60.680], ["M9", 117.200, 63.880], ["M9", 117.200, 67.080], ["M9", 117.200, 70.280],
  ["M9", 232.560, 57.480], ["M9", 232.560, 60.680], ["M9", 232.560, 63.880], ["M9", 232.560, 67.080], ["M9", 232.560, 70.280],
  ["M9", 231.440, 57.480], ["M9", 231.440, 60.680], ["M9", 231.440, 63.880], ["M9", 231.440, 67.080], ["M9", 231.440, 70.280],
  ["M9", 230.320, 57.480], ["M9", 230.320, 60.680], ["M9", 230.320, 63.880], ["M9", 230.320, 67.080], ["M9", 230.320, 70.280],
  ["M9", 229.200, 57.480], ["M9", 229.200, 60.680], ["M9", 229.200, 63.880], ["M9", 229.200, 67.080], ["M9", 229.200, 70.280],
  ["M9", 228.080, 57.480], ["M9", 228.080, 60.680], ["M9", 228.080, 63.880], ["M9", 228.080, 67.080], ["M9", 228.080, 70.280],
  ["M9", 226.960, 57.480], ["M9", 226.960, 60.680], ["M9", 226.960, 63.880], ["M9", 226.960, 67.080], ["M9", 226.960, 70.280],
  ["M9", 225.840, 57.480], ["M9", 225.840, 60.680], ["M9", 225.840, 63.880], ["M9", 225.840, 67.080], ["M9", 225.840, 70.280],
  ["M9", 224.720, 57.480], ["M9", 224.720, 60.680], ["M9", 224.720, 63.880], ["M9", 224.720, 67.080], ["M9", 224.720, 70.280],
  ["M9", 223.600, 57.480], ["M9", 223.600, 60.680], ["M9", 223.600, 63.880], ["M9", 223.600, 67.080], ["M9", 223.600, 70.280],
  ["M9", 222.480, 57.480], ["M9", 222.480, 60.680], ["M9", 222.480, 63.880], ["M9", 222.480, 67.080], ["M9", 222.480, 70.280],
  ["M9", 221.360, 57.480], ["M9", 221.360, 60.680], ["M9", 221.360, 63.880], ["M9", 221.360, 67.080], ["M9", 221.360, 70.280],
  ["M9", 220.240, 57.480], ["M9", 220.240, 60.680], ["M9", 220.240, 63.880], ["M9", 220.240, 67.080], ["M9", 220.240, 70.280],
  ["M9", 219.120, 57.480], ["M9", 219.120, 60.680], ["M9", 219.120, 63.880], ["M9", 219.120, 67.080], ["M9", 219.120, 70.280],
  ["M9", 218.000, 57.480], ["M9", 218.000, 60.680], ["M9", 218.000, 63.880], ["M9", 218.000, 67.080], ["M9", 218.000, 70.280],
  ["M9", 82.480, 7.480], ["M9", 82.480, 10.680], ["M9", 82.480, 13.880], ["M9", 82.480, 17.080], ["M9", 82.480, 20.280],
  ["M9", 81.360, 7.480], ["M9", 81.360, 10.680], ["M9", 81.360, 13.880], ["M9", 81.360, 17.080], ["M9", 81.360, 20.280],
  ["M9", 80.240, 7.480], ["M9", 80.240, 10.680], ["M9", 80.240, 13.880], ["M9", 80.240, 17.080], ["M9", 80.240, 20.280],
  ["M9", 79.120, 7.480], ["M9", 79.120, 10.680], ["M9", 79.120, 13.880], ["M9", 79.120, 17.080], ["M9", 79.120, 20.280],
  ["M9", 78.000, 7.480], ["M9", 78.000, 10.680], ["M9", 78.000, 13.880], ["M9", 78.000, 17.080], ["M9", 78.000, 20.280],
  ["M9", 76.880, 7.480], ["M9", 76.880, 10.680], ["M9", 76.880, 13.880], ["M9", 76.880, 17.080], ["M9", 76.880, 20.280],
  ["M9", 75.760, 7.480], ["M9", 75.760, 10.680], ["M9", 75.760, 13.880], ["M9", 75.760, 17.080], ["M9", 75.760, 20.280],
  ["M9", 74.640, 7.480], ["M9", 74.640, 10.680], ["M9", 74.640, 13.880], ["M9", 74.640, 17.080], ["M9", 74.640, 20.280],
  ["M9", 73.520, 7.480], ["M9", 73.520, 10.680], ["M9", 73.520, 13.880], ["M9", 73.520, 17.080], ["M9", 73.520, 20.280],
  ["M9", 72.400, 7.480], ["M9", 72.400, 10.680], ["M9", 72.400, 13.880], ["M9", 72.400, 17.080], ["M9", 72.400, 20.280],
  ["M9", 71.280, 7.480], ["M9", 71.280, 10.680], ["M9", 71.280, 13.880], ["M9", 71.280, 17.080], ["M9", 71.280, 20.280],
  ["M9", 70.160, 7.480], ["M9", 70.160, 10.680], ["M9", 70.160, 13.880], ["M9", 70.160, 17.080], ["M9", 70.160, 20.280],
  ["M9", 69.040, 7.480], ["M9", 69.040, 10.680], ["M9", 69.040, 13.880], ["M9", 69.040, 17.080], ["M9", 69.040, 20.280],
  ["M9", 67.920, 7.480], ["M9", 67.920, 10.680], ["M9", 67.920, 13.880], ["M9", 67.920, 17.080], ["M9", 67.920, 20.280],
  ["M9", 182.160, 7.480], ["M9", 182.160, 10.680], ["M9", 182.160, 13.880], ["M9", 182.160, 17.080], ["M9", 182.160, 20.280],
  ["M9", 181.040, 7.480], ["M9", 181.040, 10.680], ["M9", 181.040, 13.880], ["M9", 181.040, 17.080], ["M9", 181.040, 20.280],
  ["M9", 179.920, 7.480], ["M9", 179.920, 10.680], ["M9", 179.920, 13.880], ["M9", 179.920, 17.080], ["M9", 179.920, 20.280],
  ["M9", 178.800, 7.480], ["M9", 178.800, 10.680], ["M9", 178.800, 13.880], ["M9", 178.800, 17.080], ["M9", 178.800, 20.280],
  ["M9", 177.680, 7.480], ["M9", 177.680, 10.680], ["M9", 177.680, 13.880], ["M9", 177.680, 17.080], ["M9", 177.680, 20.280],
  ["M9", 176.560, 7.480], ["M9", 176.560, 10.680], ["M9", 176.560, 13.880], ["M9", 176.560, 17.080], ["M9", 176.560, 20.280],
  ["M9", 175.440, 7.480], ["M9", 175.440, 10.680], ["M9", 175.440, 13.880], ["M9", 175.440, 17.080], ["M9", 175.440, 20.280],
  ["M9", 174.320, 7.480], ["M9", 174.320, 10.680], ["M9", 174.320, 13.880], ["M9", 174.320, 17.080], ["M9", 174.320, 20.280],
  ["M9", 173.200, 7.480], ["M9", 173.200, 10.680], ["M9", 173.200, 13.880], ["M9", 173.200, 17.080], ["M9", 173.200, 20.280],
  ["M9", 172.080, 7.480], ["M9", 172.080, 10.680], ["M9", 172.080, 13.880], ["M9", 172.080, 17.080], ["M9", 172.080, 20.280],
  ["M9", 170.960, 7.480], ["M9", 170.960, 10.680], ["M9", 170.960, 13.880], ["M9", 170.960, 17.080], ["M9", 170.960, 20.280],
  ["M9", 169.840, 7.480], ["M9", 169.840, 10.680], ["M9", 169.840, 13.880], ["M9", 169.840, 17.080], ["M9", 169.840, 20.280],
  ["M9", 168.720, 7.480], ["M9", 168.720, 10.680], ["M9", 168.720, 13.880], ["M9", 168.720, 17.080], ["M9", 168.720, 20.280],
  ["M9", 167.600, 7.480], ["M9", 167.600, 10.680], ["M9", 167.600, 13.880], ["M9", 167.600, 17.080], ["M9", 167.600, 20.280],
  ["M9", 282.960, 7.480], ["M9", 282.960, 10.680], ["M9", 282.960, 13.880], ["M9", 282.960, 17.080], ["M9", 282.960, 20.280],
  ["M9", 281.840, 7.480], ["M9", 281.840, 10.680], ["M9", 281.840, 13.880], ["M9", 281.840, 17.080], ["M9", 281.840, 20.280],
  ["M9", 280.720, 7.480], ["M9", 280.720, 10.680], ["M9", 280.720, 13.880], ["M9", 280.720, 17.080], ["M9", 280.720, 20.280],
  ["M9", 279.600, 7.480], ["M9", 279.600, 10.680], ["M9", 279.600, 13.880], ["M9", 279.600, 17.080], ["M9", 279.600, 20.280],
  ["M9", 278.480, 7.480], ["M9", 278.480, 10.680], ["M9", 278.480, 13.880], ["M9", 278.480, 17.080], ["M9", 278.480, 20.280],
  ["M9", 277.360, 7.480], ["M9", 277.360, 10.680], ["M9", 277.360, 13.880], ["M9", 277.360, 17.080], ["M9", 277.360, 20.280],
  ["M9", 276.240, 7.480], ["M9", 276.240, 10.680], ["M9", 276.240, 13.880], ["M9", 276.240, 17.080], ["M9", 276.240, 20.280],
  ["M9", 275.120, 7.480], ["M9", 275.120, 10.680], ["M9", 275.120, 13.880], ["M9", 275.120, 17.080], ["M9", 275.120, 20.280],
  ["M9", 274.000, 7.480], ["M9", 274.000, 10.680], ["M9", 274.000, 13.880], ["M9", 274.000, 17.080], ["M9", 274.000, 20.280],
  ["M9", 272.880, 7.480], ["M9", 272.880, 10.680], ["M9", 272.880, 13.880], ["M9", 272.880, 17.080], ["M9", 272.880, 20.280],
  ["M9", 271.760, 7.480], ["M9", 271.760, 10.680], ["M9", 271.760, 13.880], ["M9", 271.760, 17.080], ["M9", 271.760, 20.280],
  ["M9", 270.640, 7.480], ["M9", 270.640, 10.680], ["M9", 270.640, 13.880], ["M9", 270.640, 17.080], ["M9", 270.640, 20.280],
  ["M9", 269.520, 7.480], ["M9", 269.520, 10.680], ["M9", 269.520, 13.880], ["M9", 269.520, 17.080], ["M9", 269.520, 20.280],
  ["M9", 268.400, 7.480], ["M9", 268.400, 10.680], ["M9", 268.400, 13.880], ["M9", 268.400, 17.080], ["M9", 268.400, 20.280],
  ["M9", 267.280, 7.480], ["M9", 267.280, 10.680], ["M9", 267.280, 13.880], ["M9", 267.280, 17.080], ["M9", 267.280, 20.280]
]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-stage synchronizer, on clk for the core and on ctl_clk for the control domain; the control port's responses take the core reset's assertion only through a two-stage copy on ctl_clk (from release 1.3), and its core-domain registers only through a second copy on clk (from release 1.4)"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode masks both synchronizer outputs while the chains shift, so no functional register sees the raw resets"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wstrb"]
reason = "the control registers take write data bits 5:0 and 31 only, and write strobes are ignored, as the interface specification states"

# COVERAGE
[[coverage.exclude]]
module = "prf_ctl"
text = ["parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];"]
reason = "PARITY_COUNT saturates only after 65,535 parity errors, about 330,000 cycles of corrupted copy-backs, far beyond the bench's time budget; the saturating add is a single comparison on the counter's carry"
